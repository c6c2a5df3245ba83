// AXI4-Lite register side

module axi_regs (
  input wire aclk,
  input wire arst_n,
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
  output wire cfg_run,
  output wire cfg_stop_at_end,
  output wire [15:0] cfg_int_len,
  output wire [31:0] cfg_rx_mask,
  output wire [10:0] win_addr,
  output wire [31:0] win_wdata,
  output wire [3:0] win_wstrb,
  output wire cmd_restart,
  output wire cmd_resume,
  output wire cmd_win_read,
  output wire cmd_win_write,
  output wire [3:0] cmd_irq_clear,
  input wire sts_idle,
  input wire sts_busy,
  input wire sts_complete,
  input wire sts_stopped,
  input wire sts_core_ready,
  input wire sts_emitting,
  input wire [3:0] irq_status,
  input wire [31:0] block_count,
  input wire [31:0] int_count,
  input wire [15:0] drop_count,
  input wire [15:0] frame_count,
  input wire [31:0] win_rdata
);

  // Word offsets
  localparam [5:0] ADDR_ID = 6'h00;
  localparam [5:0] ADDR_CTRL = 6'h01;
  localparam [5:0] ADDR_STATUS = 6'h02;
  localparam [5:0] ADDR_INT_LEN = 6'h03;
  localparam [5:0] ADDR_RX_MASK = 6'h04;
  localparam [5:0] ADDR_IRQ_ENABLE = 6'h05;
  localparam [5:0] ADDR_IRQ_STATUS = 6'h06;
  localparam [5:0] ADDR_BLOCK_COUNT = 6'h07;
  localparam [5:0] ADDR_INT_COUNT = 6'h08;
  localparam [5:0] ADDR_ERR_COUNT = 6'h09;
  localparam [5:0] ADDR_VIS_ADDR = 6'h0A;
  localparam [5:0] ADDR_VIS_DATA = 6'h0B;

  // [15:8] counts the releases that change what the block does (interface
  // description, Register map): 1 up to release 1.3, 2 from release 1.4
  localparam [31:0] ID_VALUE = 32'h4C43_0208;

  localparam [1:0] RESP_OKAY = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_WRITE = 3'd1;
  localparam [2:0] STATE_READ = 3'd2;
  localparam [2:0] STATE_WINDOW = 3'd3;
  localparam [2:0] STATE_WRITE_RESPONSE = 3'd4;
  localparam [2:0] STATE_READ_RESPONSE = 3'd5;

  // Every register resets synchronously from arst_n, so the core never sees an asynchronous change.
  // Readies, valids and irq are gated with arst_n, so they drop at once and the channels open at the third aclk edge after aresetn rises.

  reg [2:0] state;
  reg aw_taken;
  reg w_taken;
  reg aw_open;
  reg w_open;
  reg ar_open;
  reg read_pending;
  reg [5:0] write_index;
  reg [5:0] read_index;
  reg [31:0] write_data;
  reg [3:0] write_strobe;

  reg bvalid;
  reg [1:0] bresp;
  reg rvalid;
  reg [1:0] rresp;
  reg [31:0] rdata;
  reg irq_line;

  reg run;
  reg stop_at_end;
  reg [15:0] int_len;
  reg [31:0] rx_mask;
  reg [3:0] irq_enable;
  reg [10:0] vis_addr;

  reg window_write;
  reg [1:0] window_wait;
  reg window_fault;

  reg restart_command;
  reg resume_command;
  reg window_read_command;
  reg window_write_command;
  reg [3:0] irq_clear_command;

  reg [31:0] read_value;

  // Channel handshakes
  wire aw_handshake = s_axi_awvalid && s_axi_awready;
  wire w_handshake = s_axi_wvalid && s_axi_wready;
  wire ar_handshake = s_axi_arvalid && s_axi_arready;
  wire b_handshake = s_axi_bvalid && s_axi_bready;
  wire r_handshake = s_axi_rvalid && s_axi_rready;
  wire aw_held = aw_taken || aw_handshake;
  wire w_held = w_taken || w_handshake;
  wire write_complete = aw_held && w_held;

  // Decode
  wire write_step = state == STATE_WRITE;
  wire read_step = state == STATE_READ;
  wire write_to_register = write_index < ADDR_VIS_DATA;
  wire write_to_window = write_index == ADDR_VIS_DATA;
  wire read_from_register = read_index < ADDR_VIS_DATA;
  wire read_from_window = read_index == ADDR_VIS_DATA;
  wire [31:0] byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  wire ctrl_write = write_step && write_index == ADDR_CTRL && write_strobe[0];
  wire int_len_write = write_step && write_index == ADDR_INT_LEN;
  wire rx_mask_write = write_step && write_index == ADDR_RX_MASK;
  wire irq_enable_write = write_step && write_index == ADDR_IRQ_ENABLE;
  wire irq_status_write = write_step && write_index == ADDR_IRQ_STATUS;
  wire vis_addr_write = write_step && write_index == ADDR_VIS_ADDR;

  // Window requests and answers
  wire window_allowed = !run && sts_idle && sts_core_ready;
  wire window_write_start = write_step && write_to_window && window_allowed;
  wire window_read_start = read_step && read_from_window && window_allowed;
  wire window_answer = state == STATE_WINDOW && window_wait == 2'd0;
  wire window_okay = !window_fault && sts_core_ready;
  wire write_answer = (write_step && !window_write_start) || (window_answer && window_write);
  wire read_answer = (read_step && !window_read_start) || (window_answer && !window_write);

  // Transaction sequence
  always @(posedge aclk) begin
    if (!arst_n) begin
      state <= STATE_IDLE;
      aw_taken <= 1'b0;
      w_taken <= 1'b0;
      aw_open <= 1'b1;
      w_open <= 1'b1;
      ar_open <= 1'b1;
      read_pending <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (write_complete) begin
            state <= STATE_WRITE;
            aw_taken <= 1'b0;
            w_taken <= 1'b0;
            aw_open <= 1'b0;
            w_open <= 1'b0;
            ar_open <= 1'b0;
            read_pending <= ar_handshake;
          end else if (ar_handshake) begin
            state <= STATE_READ;
            aw_taken <= aw_handshake;
            w_taken <= w_handshake;
            aw_open <= 1'b0;
            w_open <= 1'b0;
            ar_open <= 1'b0;
          end else begin
            aw_taken <= aw_held;
            w_taken <= w_held;
            aw_open <= !aw_held;
            w_open <= !w_held;
            ar_open <= !aw_held && !w_held;
          end
        end
        STATE_WRITE: begin
          state <= window_write_start ? STATE_WINDOW : STATE_WRITE_RESPONSE;
        end
        STATE_READ: begin
          state <= window_read_start ? STATE_WINDOW : STATE_READ_RESPONSE;
        end
        STATE_WINDOW: begin
          if (window_answer) begin
            state <= window_write ? STATE_WRITE_RESPONSE : STATE_READ_RESPONSE;
          end
        end
        STATE_WRITE_RESPONSE: begin
          if (b_handshake && read_pending) begin
            state <= STATE_READ;
            read_pending <= 1'b0;
          end else if (b_handshake) begin
            state <= STATE_IDLE;
            aw_open <= 1'b1;
            w_open <= 1'b1;
            ar_open <= 1'b1;
          end
        end
        STATE_READ_RESPONSE: begin
          if (r_handshake) begin
            state <= STATE_IDLE;
            aw_open <= !aw_taken;
            w_open <= !w_taken;
            ar_open <= !aw_taken && !w_taken;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Capture request fields
  always @(posedge aclk) begin
    if (!arst_n) begin
      write_index <= 6'd0;
      write_data <= 32'd0;
      write_strobe <= 4'd0;
      read_index <= 6'd0;
    end else begin
      if (aw_handshake) begin
        write_index <= s_axi_awaddr[7:2];
      end
      if (w_handshake) begin
        write_data <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
      end
      if (ar_handshake) begin
        read_index <= s_axi_araddr[7:2];
      end
    end
  end

  // Configuration registers
  always @(posedge aclk) begin
    if (!arst_n) begin
      run <= 1'b0;
      stop_at_end <= 1'b0;
      int_len <= 16'd1;
      rx_mask <= 32'd0;
      irq_enable <= 4'd0;
      vis_addr <= 11'd0;
    end else begin
      // A CTRL write wins over the core's stop at the same edge
      if (ctrl_write) begin
        run <= write_data[0];
        stop_at_end <= write_data[2];
      end else if (sts_stopped) begin
        run <= 1'b0;
      end

      if (int_len_write) begin
        int_len <= (int_len & ~byte_mask[15:0]) | (write_data[15:0] & byte_mask[15:0]);
      end

      if (rx_mask_write) begin
        rx_mask <= (rx_mask & ~byte_mask) | (write_data & byte_mask);
      end

      if (irq_enable_write) begin
        irq_enable <= (irq_enable & ~byte_mask[3:0]) | (write_data[3:0] & byte_mask[3:0]);
      end

      if (window_answer && window_okay) begin
        vis_addr <= vis_addr + 11'd1;
      end else if (vis_addr_write) begin
        vis_addr <= (vis_addr & ~byte_mask[10:0]) | (write_data[10:0] & byte_mask[10:0]);
      end
    end
  end

  // Track the window wait and core resets during it
  always @(posedge aclk) begin
    if (!arst_n) begin
      window_write <= 1'b0;
      window_wait <= 2'd0;
      window_fault <= 1'b0;
    end else if (window_write_start || window_read_start) begin
      window_write <= window_write_start;
      window_wait <= 2'd2;
      window_fault <= 1'b0;
    end else if (state == STATE_WINDOW && window_wait != 2'd0) begin
      window_wait <= window_wait - 2'd1;
      window_fault <= window_fault || !sts_core_ready;
    end
  end

  // Issue one-cycle commands
  always @(posedge aclk) begin
    if (!arst_n) begin
      restart_command <= 1'b0;
      resume_command <= 1'b0;
      window_read_command <= 1'b0;
      window_write_command <= 1'b0;
      irq_clear_command <= 4'd0;
    end else begin
      restart_command <= ctrl_write && write_data[1];
      resume_command <= ctrl_write && write_data[0];
      window_read_command <= window_read_start;
      window_write_command <= window_write_start;
      irq_clear_command <= irq_status_write ? write_data[3:0] & byte_mask[3:0] : 4'd0;
    end
  end

  // Select read value
  always @(*) begin
    case (read_index)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {29'd0, stop_at_end, 1'b0, run};
      ADDR_STATUS: read_value = {26'd0, sts_emitting, sts_core_ready, sts_stopped, sts_complete, sts_busy, sts_idle};
      ADDR_INT_LEN: read_value = {16'd0, int_len};
      ADDR_RX_MASK: read_value = rx_mask;
      ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable};
      ADDR_IRQ_STATUS: read_value = {28'd0, irq_status};
      ADDR_BLOCK_COUNT: read_value = block_count;
      ADDR_INT_COUNT: read_value = int_count;
      ADDR_ERR_COUNT: read_value = {frame_count, drop_count};
      ADDR_VIS_ADDR: read_value = {21'd0, vis_addr};
      default: read_value = 32'd0;
    endcase
  end

  // Response fields
  always @(posedge aclk) begin
    if (!arst_n) begin
      bresp <= RESP_OKAY;
      rresp <= RESP_OKAY;
      rdata <= 32'd0;
    end else begin
      if (write_step) begin
        bresp <= write_to_register ? RESP_OKAY : RESP_SLVERR;
      end else if (window_answer && window_write) begin
        bresp <= window_okay ? RESP_OKAY : RESP_SLVERR;
      end

      if (read_step) begin
        rresp <= read_from_register ? RESP_OKAY : RESP_SLVERR;
        rdata <= read_value;
      end else if (window_answer && !window_write) begin
        rresp <= window_okay ? RESP_OKAY : RESP_SLVERR;
        rdata <= window_okay ? win_rdata : 32'd0;
      end
    end
  end

  // Response valids and interrupt
  always @(posedge aclk) begin
    if (!arst_n) begin
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      irq_line <= 1'b0;
    end else begin
      if (write_answer) begin
        bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        bvalid <= 1'b0;
      end

      if (read_answer) begin
        rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        rvalid <= 1'b0;
      end

      irq_line <= |(irq_status & irq_enable);
    end
  end

  // Outputs
  assign s_axi_awready = aw_open && arst_n;
  assign s_axi_wready = w_open && arst_n;
  assign s_axi_arready = ar_open && arst_n;
  assign s_axi_bresp = bresp;
  assign s_axi_bvalid = bvalid && arst_n;
  assign s_axi_rdata = rdata;
  assign s_axi_rresp = rresp;
  assign s_axi_rvalid = rvalid && arst_n;
  assign irq = irq_line && arst_n;
  assign cfg_run = run;
  assign cfg_stop_at_end = stop_at_end;
  assign cfg_int_len = int_len;
  assign cfg_rx_mask = rx_mask;
  assign win_addr = vis_addr;
  assign win_wdata = write_data;
  assign win_wstrb = write_strobe;
  assign cmd_restart = restart_command;
  assign cmd_resume = resume_command;
  assign cmd_win_read = window_read_command;
  assign cmd_win_write = window_write_command;
  assign cmd_irq_clear = irq_clear_command;

endmodule
