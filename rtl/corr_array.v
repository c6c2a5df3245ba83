// Correlator array

module corr_array #(
  parameter TILE_ROWS = 8
) (
  input wire clk,
  input wire en,
  input wire scan_en,
  input wire [TILE_ROWS-1:0] bc_valid,
  input wire [TILE_ROWS-1:0] bc_first,
  input wire [TILE_ROWS*3-1:0] bc_row,
  input wire [TILE_ROWS*24-1:0] bc_col,
  input wire [TILE_ROWS*24-1:0] bc_hist,
  output wire [TILE_ROWS*16*13-1:0] partials
);

  genvar row;
  genvar col;

  generate
    for (row = 0; row < TILE_ROWS; row = row + 1) begin : g_row
      for (col = 0; col < 8; col = col + 1) begin : g_col
        wire gated_clk;

        // Gate each cell pair for a valid word under the global enable
        clock_gate u_gate (
          .clk(clk),
          .enable(en & bc_valid[row]),
          .test_enable(scan_en),
          .gated_clk(gated_clk)
        );

        corr_cell u_lag0 (
          .gated_clk(gated_clk),
          .first(bc_first[row]),
          .row_operand(bc_row[row*3 +: 3]),
          .col_operand(bc_col[row*24 + col*3 +: 3]),
          .total(partials[((row*8 + col)*2)*13 +: 13])
        );

        corr_cell u_lag1 (
          .gated_clk(gated_clk),
          .first(bc_first[row]),
          .row_operand(bc_row[row*3 +: 3]),
          .col_operand(bc_hist[row*24 + col*3 +: 3]),
          .total(partials[((row*8 + col)*2 + 1)*13 +: 13])
        );
      end
    end
  endgenerate

endmodule
