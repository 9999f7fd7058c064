// ---------------------------------------------------------------------------
// spatial_weight.sv    Range weight of one window neighbour
// ---------------------------------------------------------------------------

module spatial_weight (
  input  logic        difference_clk,
  input  logic        index_clk,
  input  logic [13:0] neighbour,
  input  logic [13:0] centre,
  input  logic [3:0]  shift,
  input  logic [31:0] weights,
  output logic [3:0]  weight
);

  logic [14:0] difference;
  logic [13:0] magnitude;
  logic [13:0] scaled;
  logic [2:0]  index;

  // Difference to the centre
  always_ff @(posedge difference_clk) begin
    difference <= {1'b0, neighbour} - {1'b0, centre};
  end

  // Weight index
  always_comb begin
    magnitude = difference[14] ? 14'(-difference) : difference[13:0];
    scaled    = magnitude >> shift;
  end

  always_ff @(posedge index_clk) begin
    index <= (scaled > 14'd7) ? 3'd7 : scaled[2:0];
  end

  // Weight field
  assign weight = weights[4 * index +: 4];

endmodule
