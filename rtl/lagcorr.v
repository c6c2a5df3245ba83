// Lag correlator top

module lagcorr #(
  parameter TILE_ROWS = 8
) (
  input wire clk,
  input wire rst_n,
  input wire aclk,
  input wire aresetn,
  input wire smp_valid,
  input wire smp_frame,
  input wire [63:0] smp_data,
  output wire vis_valid,
  input wire vis_ready,
  output wire [31:0] vis_data,
  output wire vis_last,
  input wire [7:0] s_axi_awaddr,
  input wire s_axi_awvalid,
  output wire s_axi_awready,
  input wire [31:0] s_axi_wdata,
  input wire [3:0] s_axi_wstrb,
  input wire s_axi_wvalid,
  output wire s_axi_wready,
  output wire [1:0] s_axi_bresp,
  output wire s_axi_bvalid,
  input wire s_axi_bready,
  input wire [7:0] s_axi_araddr,
  input wire s_axi_arvalid,
  output wire s_axi_arready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0] s_axi_rresp,
  output wire s_axi_rvalid,
  input wire s_axi_rready,
  output wire irq,
  input wire scan_en,
  input wire test_mode,
  input wire [7:0] scan_in,
  output wire [7:0] scan_out
);

  localparam INDEX_BITS = (TILE_ROWS > 8) ? 6 : (TILE_ROWS > 4) ? 5 : 4;
  localparam LANE_WIDTH = TILE_ROWS * 4 * 13;
  localparam MASK_BITS = TILE_ROWS + 8;

  // Tie scan outputs low until the flow stitches the chains
  assign scan_out = 8'd0;

  // Resets
  wire core_rst_n;
  wire axi_rst_n;

  reset_sync u_rst_sync_clk (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  reset_sync u_rst_sync_aclk (
    .clk(aclk),
    .rst_n(aresetn),
    .test_mode(test_mode),
    .rst_sync_n(axi_rst_n)
  );

  // Register side
  wire cfg_run;
  wire cfg_stop_at_end;
  wire [15:0] cfg_int_len;
  wire [31:0] cfg_rx_mask;
  wire [10:0] win_addr;
  wire [31:0] win_wdata;
  wire [3:0] win_wstrb;
  wire cmd_restart;
  wire cmd_resume;
  wire cmd_win_read;
  wire cmd_win_write;
  wire [3:0] cmd_irq_clear;
  wire sts_idle;
  wire sts_busy;
  wire sts_complete;
  wire sts_stopped;
  wire sts_core_ready;
  wire sts_emitting;
  wire [3:0] irq_status;
  wire [31:0] block_count;
  wire [31:0] int_count;
  wire [15:0] drop_count;
  wire [15:0] frame_count;
  wire [31:0] win_rdata;

  axi_regs u_axi_regs (
    .aclk(aclk),
    .arst_n(axi_rst_n),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .cfg_run(cfg_run),
    .cfg_stop_at_end(cfg_stop_at_end),
    .cfg_int_len(cfg_int_len),
    .cfg_rx_mask(cfg_rx_mask),
    .win_addr(win_addr),
    .win_wdata(win_wdata),
    .win_wstrb(win_wstrb),
    .cmd_restart(cmd_restart),
    .cmd_resume(cmd_resume),
    .cmd_win_read(cmd_win_read),
    .cmd_win_write(cmd_win_write),
    .cmd_irq_clear(cmd_irq_clear),
    .sts_idle(sts_idle),
    .sts_busy(sts_busy),
    .sts_complete(sts_complete),
    .sts_stopped(sts_stopped),
    .sts_core_ready(sts_core_ready),
    .sts_emitting(sts_emitting),
    .irq_status(irq_status),
    .block_count(block_count),
    .int_count(int_count),
    .drop_count(drop_count),
    .frame_count(frame_count),
    .win_rdata(win_rdata)
  );

  // Scheduler
  wire en;
  wire run_enable;
  wire block_start;
  wire start_ready;
  wire last_read;
  wire block_ready;
  wire drop_event;
  wire frame_event;
  wire next_valid;
  wire [7:0] next_word;
  wire next_first;
  wire [3:0] next_pass;
  wire [MASK_BITS-1:0] next_mask;
  wire unload_valid;
  wire [INDEX_BITS-1:0] unload_index;
  wire [8:0] unload_addr;
  wire unload_overwrite;
  wire window_read;
  wire window_write;
  wire [3:0] sat_events;
  wire [127:0] lane_data;
  wire emit_active;
  wire [8:0] count;
  wire [3:0] pass;
  wire [2:0] reserved;
  wire emit_valid;
  wire [1:0] emit_lane;
  wire [8:0] emit_addr;
  wire last_taken;

  pass_scheduler #(
    .TILE_ROWS(TILE_ROWS)
  ) u_pass_scheduler (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_run(cfg_run),
    .cfg_stop_at_end(cfg_stop_at_end),
    .cfg_int_len(cfg_int_len),
    .cfg_rx_mask(cfg_rx_mask),
    .cmd_restart(cmd_restart),
    .cmd_resume(cmd_resume),
    .cmd_win_read(cmd_win_read),
    .cmd_win_write(cmd_win_write),
    .cmd_irq_clear(cmd_irq_clear),
    .window_lane(win_addr[INDEX_BITS+1:INDEX_BITS]),
    .sts_idle(sts_idle),
    .sts_busy(sts_busy),
    .sts_complete(sts_complete),
    .sts_stopped(sts_stopped),
    .sts_core_ready(sts_core_ready),
    .sts_emitting(sts_emitting),
    .irq_status(irq_status),
    .block_count(block_count),
    .int_count(int_count),
    .drop_count(drop_count),
    .frame_count(frame_count),
    .win_rdata(win_rdata),
    .en(en),
    .run_enable(run_enable),
    .block_start(block_start),
    .start_ready(start_ready),
    .last_read(last_read),
    .block_ready(block_ready),
    .drop_event(drop_event),
    .frame_event(frame_event),
    .next_valid(next_valid),
    .next_word(next_word),
    .next_first(next_first),
    .next_pass(next_pass),
    .next_mask(next_mask),
    .unload_valid(unload_valid),
    .unload_index(unload_index),
    .unload_addr(unload_addr),
    .unload_overwrite(unload_overwrite),
    .window_read(window_read),
    .window_write(window_write),
    .sat_events(sat_events),
    .lane_data(lane_data),
    .emit_active(emit_active),
    .count(count),
    .pass(pass),
    .reserved(reserved),
    .emit_read(emit_valid),
    .last_taken(last_taken)
  );

  // Sample buffer
  wire pin_load;
  wire [63:0] pin_data0;
  wire [63:0] pin_data1;
  wire pin_valid;
  wire pin_buffer;
  wire pin_first;
  wire [3:0] pin_pass;
  wire [MASK_BITS-1:0] pin_mask;

  sample_buffer #(
    .MASK_BITS(MASK_BITS)
  ) u_sample_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .en(en),
    .scan_en(scan_en),
    .run_enable(run_enable),
    .smp_valid(smp_valid),
    .smp_frame(smp_frame),
    .smp_data(smp_data),
    .block_start(block_start),
    .start_ready(start_ready),
    .last_read(last_read),
    .next_valid(next_valid),
    .next_word(next_word),
    .next_first(next_first),
    .next_pass(next_pass),
    .next_mask(next_mask),
    .block_ready(block_ready),
    .drop_event(drop_event),
    .frame_event(frame_event),
    .pin_load(pin_load),
    .pin_data0(pin_data0),
    .pin_data1(pin_data1),
    .pin_valid(pin_valid),
    .pin_buffer(pin_buffer),
    .pin_first(pin_first),
    .pin_pass(pin_pass),
    .pin_mask(pin_mask)
  );

  // Operand select and broadcast
  wire [TILE_ROWS-1:0] bc_valid;
  wire [TILE_ROWS-1:0] bc_first;
  wire [TILE_ROWS*3-1:0] bc_row;
  wire [TILE_ROWS*24-1:0] bc_col;
  wire [TILE_ROWS*24-1:0] bc_hist;

  operand_select #(
    .TILE_ROWS(TILE_ROWS)
  ) u_operand_select (
    .clk(clk),
    .rst_n(core_rst_n),
    .en(en),
    .pin_load(pin_load),
    .pin_data0(pin_data0),
    .pin_data1(pin_data1),
    .pin_valid(pin_valid),
    .pin_buffer(pin_buffer),
    .pin_first(pin_first),
    .pin_pass(pin_pass),
    .pin_mask(pin_mask),
    .bc_valid(bc_valid),
    .bc_first(bc_first),
    .bc_row(bc_row),
    .bc_col(bc_col),
    .bc_hist(bc_hist)
  );

  // Array
  wire [4*LANE_WIDTH-1:0] partials;

  corr_array #(
    .TILE_ROWS(TILE_ROWS)
  ) u_corr_array (
    .clk(clk),
    .en(en),
    .scan_en(scan_en),
    .bc_valid(bc_valid),
    .bc_first(bc_first),
    .bc_row(bc_row),
    .bc_col(bc_col),
    .bc_hist(bc_hist),
    .partials(partials)
  );

  // Lanes
  acc_lane #(
    .LANE(0),
    .TILE_ROWS(TILE_ROWS)
  ) u_lane0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .en(en),
    .partials(partials[0*LANE_WIDTH +: LANE_WIDTH]),
    .unload_valid(unload_valid),
    .unload_index(unload_index),
    .unload_addr(unload_addr),
    .unload_overwrite(unload_overwrite),
    .emit_valid(emit_valid),
    .emit_lane(emit_lane),
    .emit_addr(emit_addr),
    .window_read(window_read),
    .window_write(window_write),
    .window_index(win_addr),
    .window_wdata(win_wdata),
    .window_wstrb(win_wstrb),
    .read_data(lane_data[0*32 +: 32]),
    .sat_event(sat_events[0])
  );

  acc_lane #(
    .LANE(1),
    .TILE_ROWS(TILE_ROWS)
  ) u_lane1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .en(en),
    .partials(partials[1*LANE_WIDTH +: LANE_WIDTH]),
    .unload_valid(unload_valid),
    .unload_index(unload_index),
    .unload_addr(unload_addr),
    .unload_overwrite(unload_overwrite),
    .emit_valid(emit_valid),
    .emit_lane(emit_lane),
    .emit_addr(emit_addr),
    .window_read(window_read),
    .window_write(window_write),
    .window_index(win_addr),
    .window_wdata(win_wdata),
    .window_wstrb(win_wstrb),
    .read_data(lane_data[1*32 +: 32]),
    .sat_event(sat_events[1])
  );

  acc_lane #(
    .LANE(2),
    .TILE_ROWS(TILE_ROWS)
  ) u_lane2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .en(en),
    .partials(partials[2*LANE_WIDTH +: LANE_WIDTH]),
    .unload_valid(unload_valid),
    .unload_index(unload_index),
    .unload_addr(unload_addr),
    .unload_overwrite(unload_overwrite),
    .emit_valid(emit_valid),
    .emit_lane(emit_lane),
    .emit_addr(emit_addr),
    .window_read(window_read),
    .window_write(window_write),
    .window_index(win_addr),
    .window_wdata(win_wdata),
    .window_wstrb(win_wstrb),
    .read_data(lane_data[2*32 +: 32]),
    .sat_event(sat_events[2])
  );

  acc_lane #(
    .LANE(3),
    .TILE_ROWS(TILE_ROWS)
  ) u_lane3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .en(en),
    .partials(partials[3*LANE_WIDTH +: LANE_WIDTH]),
    .unload_valid(unload_valid),
    .unload_index(unload_index),
    .unload_addr(unload_addr),
    .unload_overwrite(unload_overwrite),
    .emit_valid(emit_valid),
    .emit_lane(emit_lane),
    .emit_addr(emit_addr),
    .window_read(window_read),
    .window_write(window_write),
    .window_index(win_addr),
    .window_wdata(win_wdata),
    .window_wstrb(win_wstrb),
    .read_data(lane_data[3*32 +: 32]),
    .sat_event(sat_events[3])
  );

  // Visibility stream
  vis_output #(
    .TILE_ROWS(TILE_ROWS)
  ) u_vis_output (
    .clk(clk),
    .rst_n(core_rst_n),
    .en(en),
    .emit_active(emit_active),
    .count(count),
    .pass(pass),
    .lane_data(lane_data),
    .vis_ready(vis_ready),
    .vis_valid(vis_valid),
    .vis_data(vis_data),
    .vis_last(vis_last),
    .emit_valid(emit_valid),
    .emit_lane(emit_lane),
    .emit_addr(emit_addr),
    .reserved(reserved),
    .last_taken(last_taken)
  );

endmodule
