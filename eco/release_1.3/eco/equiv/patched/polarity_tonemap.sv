// ---------------------------------------------------------------------------
// polarity_tonemap.sv    Patched tonemap with POLARITY held at 0
// ---------------------------------------------------------------------------

module polarity_tonemap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        run_toggle,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic [13:0] in_data,
  input  logic        tt_write,
  input  logic [9:0]  tt_addr,
  input  logic [15:0] tt_wdata,
  input  logic        table_valid,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eol,
  output logic [7:0]  out_luma
);

  tonemap u_tonemap (
    .*,
    .cfg_polarity (1'b0)
  );

endmodule
