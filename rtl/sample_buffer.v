// Sample buffer

module sample_buffer #(
  parameter MASK_BITS = 16
) (
  input wire clk,
  input wire rst_n,
  input wire en,
  input wire scan_en,
  input wire run_enable,
  input wire smp_valid,
  input wire smp_frame,
  input wire [63:0] smp_data,
  input wire block_start,
  input wire start_ready,
  input wire last_read,
  input wire next_valid,
  input wire [7:0] next_word,
  input wire next_first,
  input wire [3:0] next_pass,
  input wire [MASK_BITS-1:0] next_mask,
  output wire block_ready,
  output reg drop_event,
  output reg frame_event,
  output reg pin_load,
  output reg [63:0] pin_data0,
  output reg [63:0] pin_data1,
  output reg pin_valid,
  output reg pin_buffer,
  output reg pin_first,
  output reg [3:0] pin_pass,
  output reg [MASK_BITS-1:0] pin_mask
);

  localparam [1:0] WAITING = 2'd0;
  localparam [1:0] FILLING = 2'd1;
  localparam [1:0] DROPPING = 2'd2;

  // Input registers
  reg in_valid;
  reg in_frame;
  reg [63:0] in_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_frame <= 1'b0;
    end else begin
      in_valid <= smp_valid;
      in_frame <= smp_frame;
    end
  end

  always @(posedge clk) begin
    in_data <= smp_data;
  end

  // Write side state
  reg [1:0] state;
  reg [7:0] write_count;
  reg write_buffer;
  reg armed;
  reg [1:0] stored;
  reg [1:0] replaying;
  reg oldest;
  reg replay_buffer;

  wire push = in_valid & run_enable;
  wire free0 = ~stored[0] & ~replaying[0];
  wire free1 = ~stored[1] & ~replaying[1];
  wire any_free = free0 | free1;
  wire filling = (state == FILLING);
  wire take_buffer = push & in_frame & ~filling & any_free;
  wire drop_block = push & in_frame & ~filling & ~any_free;
  wire restart_block = push & in_frame & filling;
  wire store_word = push & ~in_frame & filling;
  wire block_done = store_word & (write_count == 8'd255);
  wire drop_done = push & ~in_frame & (state == DROPPING) & (write_count == 8'd255);
  wire stray_word = push & ~in_frame & (state == WAITING) & armed;

  // Pick the buffer written in this cycle
  wire write_enable = take_buffer | restart_block | store_word;
  wire write_target = filling ? write_buffer : ~free0;
  wire [7:0] write_addr = in_frame ? 8'd0 : write_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAITING;
      write_count <= 8'd0;
      write_buffer <= 1'b0;
      armed <= 1'b0;
      drop_event <= 1'b0;
      frame_event <= 1'b0;
    end else begin
      drop_event <= drop_block;
      frame_event <= restart_block | stray_word;
      if (!run_enable) begin
        state <= WAITING;
        armed <= 1'b0;
      end else if (take_buffer | restart_block) begin
        state <= FILLING;
        write_buffer <= write_target;
        write_count <= 8'd1;
      end else if (drop_block) begin
        state <= DROPPING;
        write_count <= 8'd1;
      end else if (block_done | drop_done) begin
        state <= WAITING;
        armed <= 1'b1;
      end else if (stray_word) begin
        armed <= 1'b0;
      end else if (store_word | (push & ~in_frame & (state == DROPPING))) begin
        write_count <= write_count + 8'd1;
      end
    end
  end

  // Block queue, oldest first
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= 2'b00;
      replaying <= 2'b00;
      oldest <= 1'b0;
      replay_buffer <= 1'b0;
    end else begin
      if (!run_enable) begin
        stored <= 2'b00;
      end else begin
        if (block_start) begin
          stored[oldest] <= 1'b0;
        end
        if (block_done) begin
          stored[write_buffer] <= 1'b1;
        end
      end
      if (block_start) begin
        replaying[oldest] <= 1'b1;
        replay_buffer <= oldest;
      end else if (last_read) begin
        replaying[replay_buffer] <= 1'b0;
      end
      if (block_done & (block_start | ~stored[~write_buffer])) begin
        oldest <= write_buffer;
      end else if (block_start) begin
        oldest <= ~oldest;
      end
    end
  end

  assign block_ready = |stored;

  // Replay address register
  reg replay_valid;
  reg [7:0] replay_word;
  reg replay_first;
  reg [3:0] replay_pass;
  reg [MASK_BITS-1:0] replay_mask;
  reg replay_target;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
      replay_target <= 1'b0;
    end else if (en) begin
      replay_valid <= next_valid;
      replay_target <= start_ready ? oldest : replay_buffer;
    end
  end

  always @(posedge clk) begin
    if (en) begin
      replay_word <= next_word;
      replay_first <= next_first;
      replay_pass <= next_pass;
      replay_mask <= next_mask;
    end
  end

  // Macro ports
  wire read0 = en & replay_valid & ~replay_target;
  wire read1 = en & replay_valid & replay_target;
  wire write0 = write_enable & ~write_target;
  wire write1 = write_enable & write_target;
  wire [63:0] read_data0;
  wire [63:0] read_data1;

  sram_256x64 u_buf0 (
    .clk(clk),
    .enable(read0 | write0),
    .write(write0),
    .addr(write0 ? write_addr : replay_word),
    .wdata(in_data),
    .rdata(read_data0)
  );

  sram_256x64 u_buf1 (
    .clk(clk),
    .enable(read1 | write1),
    .write(write1),
    .addr(write1 ? write_addr : replay_word),
    .wdata(in_data),
    .rdata(read_data1)
  );

  // Word in the macro
  reg macro_valid;
  reg macro_buffer;
  reg macro_first;
  reg [3:0] macro_pass;
  reg [MASK_BITS-1:0] macro_mask;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      pin_valid <= 1'b0;
      pin_load <= 1'b0;
    end else begin
      pin_load <= read0 | read1;
      if (en) begin
        macro_valid <= replay_valid;
        pin_valid <= macro_valid;
      end
    end
  end

  always @(posedge clk) begin
    if (en) begin
      macro_buffer <= replay_target;
      macro_first <= replay_first;
      macro_pass <= replay_pass;
      macro_mask <= replay_mask;
      pin_buffer <= macro_buffer;
      pin_first <= macro_first;
      pin_pass <= macro_pass;
      pin_mask <= macro_mask;
    end
  end

  // Capture read data only at the edge after a read, because the macro output between reads is not documented.
  // Clock gates select that edge, so nothing but a register follows the macro pins.
  reg load_buffer;
  wire pin_clk0;
  wire pin_clk1;

  always @(posedge clk) begin
    load_buffer <= replay_target;
  end

  clock_gate u_pin_gate0 (
    .clk(clk),
    .enable(pin_load & ~load_buffer),
    .test_enable(scan_en),
    .gated_clk(pin_clk0)
  );

  clock_gate u_pin_gate1 (
    .clk(clk),
    .enable(pin_load & load_buffer),
    .test_enable(scan_en),
    .gated_clk(pin_clk1)
  );

  always @(posedge pin_clk0) begin
    pin_data0 <= read_data0;
  end

  always @(posedge pin_clk1) begin
    pin_data1 <= read_data1;
  end

endmodule
