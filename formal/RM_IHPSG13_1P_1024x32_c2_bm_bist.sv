// ---------------------------------------------------------------------------
// RM_IHPSG13_1P_1024x32_c2_bm_bist.sv    SRAM macro model for equivalence runs
// ---------------------------------------------------------------------------

module RM_IHPSG13_1P_1024x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  // Function port only, the BIST port is tied off in every wrapper
  sram_port_model #(
    .WORDS (1024),
    .WIDTH (32)
  ) u_port (
    .clk    (A_CLK),
    .enable (A_MEN),
    .write  (A_WEN),
    .read   (A_REN),
    .addr   (A_ADDR),
    .wdata  (A_DIN),
    .mask   (A_BM),
    .rdata  (A_DOUT)
  );

endmodule
