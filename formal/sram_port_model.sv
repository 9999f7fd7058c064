// ---------------------------------------------------------------------------
// sram_port_model.sv    Single-port SRAM model for equivalence runs
// ---------------------------------------------------------------------------

module sram_port_model #(
  parameter int WORDS = 512,
  parameter int WIDTH = 32
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic                     read,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic [WIDTH-1:0]         mask,
  output logic [WIDTH-1:0]         rdata
);

  logic [WIDTH-1:0] memory [WORDS];
  logic [WIDTH-1:0] merged;

  // Masked write, read through on a write with read enabled
  assign merged = (memory[addr] & ~mask) | (wdata & mask);

  always_ff @(posedge clk) begin
    if (enable && write) begin
      memory[addr] <= merged;
      if (read) begin
        rdata <= merged;
      end
    end else if (enable && read) begin
      rdata <= memory[addr];
    end
  end

endmodule
