// Clock gate cell models

// Yosys read_liberty skips cells described by a statetable, so the two
// latch-based clock gates of the kit are modelled here.
module sg13g2_slgcp_1 (
  input wire CLK,
  input wire GATE,
  input wire SCE,
  output wire GCLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK) enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_lgcp_1 (
  input wire CLK,
  input wire GATE,
  output wire GCLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK) enable_latch = GATE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
