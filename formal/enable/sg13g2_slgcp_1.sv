// ---------------------------------------------------------------------------
// sg13g2_slgcp_1.sv    Clock gate as a load enable
// ---------------------------------------------------------------------------

// Used by units proved with clock=enable. Every net that the real cell
// drives as a gated clock carries here the condition that its domain loads
// at the next edge of the root clock, and equiv_prep.tcl turns each flop on
// such a net into an enable flop on one step clock.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latch;

  // The latch passes its input in the low phase, so at the edge it holds
  // the value that settled in the cycle before
  assign enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
