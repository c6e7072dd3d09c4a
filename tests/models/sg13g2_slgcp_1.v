// ============================================================================
// sg13g2_slgcp_1.v : simulation model of the kit clock gate
// ============================================================================

// Follows the state table in the cell's Liberty. The enable latch is open
// while CLK is low and takes GATE or SCE.
module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input  CLK;
  input  GATE;
  input  SCE;

  reg enable_latch;

  always @(CLK or GATE or SCE)
    if (!CLK) enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;
endmodule
