// Visibility output

module vis_output #(
  parameter TILE_ROWS = 8,
  parameter INDEX_BITS = (TILE_ROWS > 8) ? 6 : (TILE_ROWS > 4) ? 5 : 4
) (
  input wire clk,
  input wire rst_n,
  input wire en,
  input wire emit_active,
  input wire [8:0] count,
  input wire [3:0] pass,
  input wire [127:0] lane_data,
  input wire vis_ready,
  output reg vis_valid,
  output reg [31:0] vis_data,
  output reg vis_last,
  output reg emit_valid,
  output reg [1:0] emit_lane,
  output reg [8:0] emit_addr,
  output reg [2:0] reserved,
  output wire last_taken
);

  localparam PARTIALS = TILE_ROWS * 4;
  localparam PASSES = 128 / TILE_ROWS;
  localparam [3:0] LAST_PASS = PASSES[3:0] - 4'd1;
  localparam [8:0] FIRST_SLOT = 9'd5;
  localparam [8:0] LAST_SLOT = 9'd5 + 2 * (4 * PARTIALS - 1);
  localparam [INDEX_BITS+1:0] LAST_READ = 4 * PARTIALS - 1;

  // Emission read of the next cycle, at counts 6, 8 and on
  wire slot = emit_active & count[0] & (count >= FIRST_SLOT) & (count <= LAST_SLOT);
  wire [INDEX_BITS+1:0] read_index = count[INDEX_BITS+2:1] - {{INDEX_BITS{1'b0}}, 2'd2};
  wire [8:0] pass_base = {pass[8-INDEX_BITS:0], {INDEX_BITS{1'b0}}};
  reg emit_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
    end else if (en) begin
      emit_valid <= slot;
    end
  end

  always @(posedge clk) begin
    if (en) begin
      emit_lane <= read_index[INDEX_BITS+1:INDEX_BITS];
      emit_addr <= pass_base | {{(9-INDEX_BITS){1'b0}}, read_index[INDEX_BITS-1:0]};
      emit_last <= (pass == LAST_PASS) & (read_index == LAST_READ);
    end
  end

  // Follow each read through the pin register
  reg [1:0] flight_valid;
  reg [1:0] flight_lane0;
  reg [1:0] flight_lane1;
  reg [1:0] flight_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 2'b00;
    end else begin
      flight_valid <= {flight_valid[0], en & emit_valid};
    end
  end

  always @(posedge clk) begin
    flight_lane0 <= emit_lane;
    flight_lane1 <= flight_lane0;
    flight_last <= {flight_last[0], emit_last};
  end

  // FIFO
  reg [32:0] fifo [0:3];
  reg [1:0] write_ptr;
  reg [1:0] read_ptr;
  reg [2:0] fill;

  wire push = flight_valid[1];
  wire pop = (fill != 3'd0) & (~vis_valid | vis_ready);
  wire [31:0] lane_word = lane_data[flight_lane1*32 +: 32];

  always @(posedge clk) begin
    if (push) begin
      fifo[write_ptr] <= {flight_last[1], lane_word};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      fill <= 3'd0;
      reserved <= 3'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      fill <= fill + {2'd0, push} - {2'd0, pop};
      reserved <= reserved + {2'd0, en & emit_valid} - {2'd0, pop};
    end
  end

  // Stream register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vis_valid <= 1'b0;
      vis_data <= 32'd0;
      vis_last <= 1'b0;
    end else if (pop) begin
      vis_valid <= 1'b1;
      vis_data <= fifo[read_ptr][31:0];
      vis_last <= fifo[read_ptr][32];
    end else if (vis_ready) begin
      vis_valid <= 1'b0;
    end
  end

  assign last_taken = vis_valid & vis_ready & vis_last;

endmodule
