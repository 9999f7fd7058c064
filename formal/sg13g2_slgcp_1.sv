// ---------------------------------------------------------------------------
// sg13g2_slgcp_1.sv    Clock gate cell model for equivalence runs
// ---------------------------------------------------------------------------

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latch;

  // Enable latch, transparent while CLK is low
  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
