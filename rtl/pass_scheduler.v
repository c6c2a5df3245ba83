// Pass scheduler

module pass_scheduler #(
  parameter TILE_ROWS = 8,
  parameter INDEX_BITS = (TILE_ROWS > 8) ? 6 : (TILE_ROWS > 4) ? 5 : 4
) (
  input wire clk,
  input wire rst_n,
  input wire cfg_run,
  input wire cfg_stop_at_end,
  input wire [15:0] cfg_int_len,
  input wire [31:0] cfg_rx_mask,
  input wire cmd_restart,
  input wire cmd_resume,
  input wire cmd_win_read,
  input wire cmd_win_write,
  input wire [3:0] cmd_irq_clear,
  input wire [1:0] window_lane,
  output reg sts_idle,
  output reg sts_busy,
  output reg sts_complete,
  output reg sts_stopped,
  output reg sts_core_ready,
  output reg sts_emitting,
  output reg [3:0] irq_status,
  output reg [31:0] block_count,
  output reg [31:0] int_count,
  output reg [15:0] drop_count,
  output reg [15:0] frame_count,
  output reg [31:0] win_rdata,
  output reg en,
  output wire run_enable,
  output wire block_start,
  output wire start_ready,
  output wire last_read,
  input wire block_ready,
  input wire drop_event,
  input wire frame_event,
  output wire next_valid,
  output wire [7:0] next_word,
  output wire next_first,
  output wire [3:0] next_pass,
  output wire [TILE_ROWS+7:0] next_mask,
  output reg unload_valid,
  output reg [INDEX_BITS-1:0] unload_index,
  output reg [8:0] unload_addr,
  output reg unload_overwrite,
  output reg window_read,
  output reg window_write,
  input wire [3:0] sat_events,
  input wire [127:0] lane_data,
  output wire emit_active,
  output reg [8:0] count,
  output reg [3:0] pass,
  input wire [2:0] reserved,
  input wire emit_read,
  input wire last_taken
);

  localparam PARTIALS = TILE_ROWS * 4;
  localparam PASSES = 128 / TILE_ROWS;
  localparam [3:0] LAST_PASS = PASSES[3:0] - 4'd1;
  localparam [8:0] LAST_COUNT = 256 + PARTIALS - 1;
  localparam [8:0] LAST_WORD = 9'd255;
  localparam [8:0] UNLOAD_COUNT = 9'd260;
  localparam [INDEX_BITS-1:0] LAST_INDEX = PARTIALS - 1;
  localparam [3:0] FIFO_DEPTH = 4'd4;

  // Take each command pulse at one edge. The copies reset to 1, so a pulse that meets the reset release is ignored.
  reg restart_seen;
  reg resume_seen;
  reg win_read_seen;
  reg win_write_seen;
  reg [3:0] clear_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_seen <= 1'b1;
      resume_seen <= 1'b1;
      win_read_seen <= 1'b1;
      win_write_seen <= 1'b1;
      clear_seen <= 4'hF;
    end else begin
      restart_seen <= cmd_restart;
      resume_seen <= cmd_resume;
      win_read_seen <= cmd_win_read;
      win_write_seen <= cmd_win_write;
      clear_seen <= cmd_irq_clear;
    end
  end

  wire take_restart = cmd_restart & ~restart_seen;
  wire take_resume = cmd_resume & ~resume_seen;
  wire take_win_read = cmd_win_read & ~win_read_seen;
  wire take_win_write = cmd_win_write & ~win_write_seen;
  wire [3:0] take_clear = cmd_irq_clear & ~clear_seen;

  // Pass and block sequence, next state as if the enable is high
  reg active;
  reg block_first;
  reg block_last;
  reg block_emit;
  reg next_is_first;
  reg [15:0] blocks_left;
  reg [31:0] mask;
  reg claimed;
  reg unload_last;
  reg unload_int;
  reg [2:0] tail;
  reg [2:0] tail_int;

  assign run_enable = cfg_run & ~sts_stopped;

  wire at_end = active & (pass == LAST_PASS) & (count == LAST_COUNT);
  assign start_ready = run_enable & block_ready & (~active | at_end);
  assign block_start = en & start_ready;
  assign last_read = en & active & (pass == LAST_PASS) & (count == LAST_WORD);
  assign emit_active = active & block_emit;

  reg active_next;
  reg [3:0] pass_next;
  reg [8:0] count_next;

  always @* begin
    active_next = active;
    pass_next = pass;
    count_next = count;
    if (start_ready) begin
      active_next = 1'b1;
      pass_next = 4'd0;
      count_next = 9'd0;
    end else if (active) begin
      if (count == LAST_COUNT) begin
        count_next = 9'd0;
        if (pass == LAST_PASS) begin
          active_next = 1'b0;
          pass_next = 4'd0;
        end else begin
          pass_next = pass + 4'd1;
        end
      end else begin
        count_next = count + 9'd1;
      end
    end
  end

  // Settings of the block that starts
  wire [15:0] int_len = (cfg_int_len == 16'd0) ? 16'd1 : cfg_int_len;
  wire last_now = next_is_first ? (int_len == 16'd1) : (blocks_left == 16'd1);
  wire tail_completing = (unload_valid & unload_last & unload_int) | |(tail & tail_int);
  wire emit_now = next_is_first & (sts_complete | tail_completing);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pass <= 4'd0;
      count <= 9'd0;
      block_first <= 1'b0;
      block_last <= 1'b0;
      block_emit <= 1'b0;
      blocks_left <= 16'd0;
    end else if (en) begin
      active <= active_next;
      pass <= pass_next;
      count <= count_next;
      if (start_ready) begin
        block_first <= next_is_first;
        block_last <= last_now;
        block_emit <= emit_now;
        blocks_left <= next_is_first ? int_len - 16'd1 : blocks_left - 16'd1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_is_first <= 1'b1;
    end else if (take_restart) begin
      next_is_first <= 1'b1;
    end else if (block_start) begin
      next_is_first <= last_now;
    end
  end

  always @(posedge clk) begin
    if (block_start & next_is_first) begin
      mask <= cfg_rx_mask;
    end
  end

  // Replay address of the next cycle, with the mask of its row and column groups
  wire [31:0] mask_next = (start_ready & next_is_first) ? cfg_rx_mask : mask;
  wire [1:0] row_group = pass_next[3:2];
  wire [1:0] col_group = pass_next[1:0];

  assign next_valid = active_next & ~count_next[8];
  assign next_word = count_next[7:0];
  assign next_first = (count_next == 9'd0);
  assign next_pass = pass_next;
  assign next_mask = {mask_next[col_group*8 +: 8], mask_next[row_group*TILE_ROWS +: TILE_ROWS]};

  // Unload sequence, one partial per lane per cycle
  wire unload_begin = active & (count == UNLOAD_COUNT);
  wire unload_end = unload_valid & (unload_index == LAST_INDEX);
  wire [8:0] pass_base = {pass[8-INDEX_BITS:0], {INDEX_BITS{1'b0}}};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_valid <= 1'b0;
      unload_index <= {INDEX_BITS{1'b0}};
      unload_addr <= 9'd0;
      unload_overwrite <= 1'b0;
      unload_last <= 1'b0;
      unload_int <= 1'b0;
    end else if (en) begin
      if (unload_begin) begin
        unload_valid <= 1'b1;
        unload_index <= {INDEX_BITS{1'b0}};
        unload_addr <= pass_base;
        unload_overwrite <= block_first;
        unload_last <= (pass == LAST_PASS);
        unload_int <= block_last;
      end else if (unload_end) begin
        unload_valid <= 1'b0;
      end else if (unload_valid) begin
        unload_index <= unload_index + 1'b1;
        unload_addr <= unload_addr + 9'd1;
      end
    end
  end

  // Last three writes of a block
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= 3'b000;
      tail_int <= 3'b000;
    end else begin
      tail <= {tail[1:0], en & unload_end & unload_last};
      tail_int <= {tail_int[1:0], unload_int};
    end
  end

  wire done_event = tail[2] & tail_int[2];
  wire unload_valid_next = en ? (unload_begin | (unload_valid & ~unload_end)) : unload_valid;
  wire busy_next = (en ? active_next : active) | unload_valid_next | |tail[1:0] | (en & unload_end & unload_last);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= 1'b0;
    end else if (done_event) begin
      claimed <= 1'b0;
    end else if (block_start & next_is_first & tail_completing) begin
      claimed <= 1'b1;
    end
  end

  // Global enable, dropped while the output FIFO could not take another emission read
  wire [3:0] booked = {1'b0, reserved} + {3'd0, en & emit_read};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en <= 1'b1;
    end else begin
      en <= ~emit_active | (booked < FIFO_DEPTH);
    end
  end

  // Window requests, which the register side sends only while idle with RUN at 0
  reg [1:0] window_wait;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_read <= 1'b0;
      window_write <= 1'b0;
      window_wait <= 2'b00;
    end else begin
      window_read <= take_win_read;
      window_write <= take_win_write;
      window_wait <= {window_wait[0], window_read};
    end
  end

  // Status, events and counts, reset synchronously because the register side reads them
  wire [3:0] events = {frame_event, drop_event, |sat_events, done_event};
  wire stop_event = last_read & block_last & cfg_stop_at_end;
  wire frame_begin = block_start & emit_now;
  reg [1:0] frames_open;
  wire [1:0] frames_open_next = frames_open + {1'b0, frame_begin} - {1'b0, last_taken};

  always @(posedge clk) begin
    if (!rst_n) begin
      sts_core_ready <= 1'b0;
      sts_idle <= 1'b1;
      sts_busy <= 1'b0;
      sts_complete <= 1'b0;
      sts_stopped <= 1'b0;
      sts_emitting <= 1'b0;
      frames_open <= 2'd0;
      irq_status <= 4'd0;
      block_count <= 32'd0;
      int_count <= 32'd0;
      drop_count <= 16'd0;
      frame_count <= 16'd0;
      win_rdata <= 32'd0;
    end else begin
      sts_core_ready <= 1'b1;
      sts_idle <= ~busy_next;
      sts_busy <= busy_next;
      if (block_start & next_is_first) begin
        sts_complete <= 1'b0;
      end else if (done_event & ~claimed) begin
        sts_complete <= 1'b1;
      end else if (window_write) begin
        sts_complete <= 1'b0;
      end
      if (take_resume) begin
        sts_stopped <= 1'b0;
      end else if (stop_event) begin
        sts_stopped <= 1'b1;
      end
      frames_open <= frames_open_next;
      sts_emitting <= (frames_open_next != 2'd0);
      irq_status <= events | (irq_status & ~take_clear);
      block_count <= block_count + {31'd0, block_start};
      int_count <= int_count + {31'd0, done_event};
      if (drop_event & ~&drop_count) begin
        drop_count <= drop_count + 16'd1;
      end
      if (frame_event & ~&frame_count) begin
        frame_count <= frame_count + 16'd1;
      end
      if (window_wait[1]) begin
        win_rdata <= lane_data[window_lane*32 +: 32];
      end
    end
  end

endmodule
