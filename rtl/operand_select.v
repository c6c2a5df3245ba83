// Operand select and broadcast

module operand_select #(
  parameter TILE_ROWS = 8
) (
  input wire clk,
  input wire rst_n,
  input wire en,
  input wire pin_load,
  input wire [63:0] pin_data0,
  input wire [63:0] pin_data1,
  input wire pin_valid,
  input wire pin_buffer,
  input wire pin_first,
  input wire [3:0] pin_pass,
  input wire [TILE_ROWS+7:0] pin_mask,
  output wire [TILE_ROWS-1:0] bc_valid,
  output wire [TILE_ROWS-1:0] bc_first,
  output wire [TILE_ROWS*3-1:0] bc_row,
  output wire [TILE_ROWS*24-1:0] bc_col,
  output wire [TILE_ROWS*24-1:0] bc_hist
);

  // Ping-pong read mux
  wire [63:0] pin_word = pin_buffer ? pin_data1 : pin_data0;

  // Keep the word that a read during a freeze pushes out of the pin register
  reg hold_full;
  reg [63:0] hold_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
    end else if (en) begin
      hold_full <= 1'b0;
    end else if (pin_load) begin
      hold_full <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (pin_load & ~en) begin
      hold_word <= pin_word;
    end
  end

  wire [63:0] word = hold_full ? hold_word : pin_word;

  // Group select
  wire [1:0] row_group = pin_pass[3:2];
  wire [1:0] col_group = pin_pass[1:0];
  reg select_valid;
  reg select_first;
  reg [TILE_ROWS*3-1:0] select_row;
  reg [23:0] select_col;
  reg [23:0] select_hist;
  integer index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (en) begin
      select_valid <= pin_valid;
    end
  end

  always @(posedge clk) begin
    if (en) begin
      select_first <= pin_first;
      for (index = 0; index < TILE_ROWS; index = index + 1) begin
        select_row[index*3 +: 3] <= {~pin_mask[index], word[(row_group*TILE_ROWS + index)*2 +: 2]};
      end
      for (index = 0; index < 8; index = index + 1) begin
        select_col[index*3 +: 3] <= {~pin_mask[TILE_ROWS + index], word[(col_group*8 + index)*2 +: 2]};
      end
      select_hist <= pin_first ? 24'd0 : select_col;
    end
  end

  // Broadcast registers, one copy per array row
  genvar row;

  generate
    for (row = 0; row < TILE_ROWS; row = row + 1) begin : g_row
      (* keep *) reg bcast_valid;
      (* keep *) reg bcast_first;
      (* keep *) reg [2:0] bcast_row;
      (* keep *) reg [23:0] bcast_col;
      (* keep *) reg [23:0] bcast_hist;

      // Keep the copies apart, because synthesis would merge identical registers
      (* keep *)
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          bcast_valid <= 1'b0;
        end else if (en) begin
          bcast_valid <= select_valid;
        end
      end

      (* keep *)
      always @(posedge clk) begin
        if (en) begin
          bcast_first <= select_first;
          bcast_row <= select_row[row*3 +: 3];
          bcast_col <= select_col;
          bcast_hist <= select_hist;
        end
      end

      assign bc_valid[row] = bcast_valid;
      assign bc_first[row] = bcast_first;
      assign bc_row[row*3 +: 3] = bcast_row;
      assign bc_col[row*24 +: 24] = bcast_col;
      assign bc_hist[row*24 +: 24] = bcast_hist;
    end
  endgenerate

endmodule
