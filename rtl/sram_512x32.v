// Lane SRAM, 512 x 32, port A reads and port B writes

module sram_512x32 (
  input wire clk,
  input wire read_enable,
  input wire [8:0] read_addr,
  output wire [31:0] rdata,
  input wire write_enable,
  input wire [8:0] write_addr,
  input wire [31:0] wdata,
  input wire [31:0] wmask
);

  // A_DLY and B_DLY must be tied to 1, and both BIST ports stay idle
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(read_enable),
    .A_WEN(1'b0),
    .A_REN(1'b1),
    .A_ADDR(read_addr),
    .A_DIN(32'd0),
    .A_DLY(1'b1),
    .A_DOUT(rdata),
    .A_BM(32'd0),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(write_enable),
    .B_WEN(1'b1),
    .B_REN(1'b0),
    .B_ADDR(write_addr),
    .B_DIN(wdata),
    .B_DLY(1'b1),
    .B_DOUT(),
    .B_BM(wmask),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

endmodule
