// Correlator cell

module corr_cell (
  input wire gated_clk,
  input wire first,
  input wire [2:0] row_operand,
  input wire [2:0] col_operand,
  output reg [12:0] total
);

  // Form the 4-level product, zero unless both operands are valid
  wire valid = row_operand[2] & col_operand[2];
  wire negative = row_operand[1] ^ col_operand[1];
  wire [3:0] magnitude = (row_operand[0] & col_operand[0]) ? 4'd9 : (row_operand[0] | col_operand[0]) ? 4'd3 : 4'd1;
  wire [4:0] product = ~valid ? 5'd0 : negative ? -{1'b0, magnitude} : {1'b0, magnitude};

  // Start from zero on the first word of a pass
  wire [12:0] base = first ? 13'd0 : total;

  always @(posedge gated_clk) begin
    total <= base + {{8{product[4]}}, product};
  end

endmodule
