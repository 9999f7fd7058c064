// ---------------------------------------------------------------------------
// temporal_ready_select.sv    Late ready select of the store FIFO state
// ---------------------------------------------------------------------------

module temporal_ready_select #(
  parameter int WIDTH = 36
) (
  input  logic             ready,
  input  logic [WIDTH-1:0] ready_low,
  input  logic [WIDTH-1:0] ready_high,
  output logic [WIDTH-1:0] selected
);

  assign selected = ready ? ready_high : ready_low;

endmodule
