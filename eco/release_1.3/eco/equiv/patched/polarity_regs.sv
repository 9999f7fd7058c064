// ---------------------------------------------------------------------------
// polarity_regs.sv    Patched regs under the ports of the frozen one
// ---------------------------------------------------------------------------

module polarity_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic        ring_alive,
  output logic        ack_toggle,
  output logic        ack_error,
  output logic [31:0] ack_rdata,
  output logic        pix_alive,
  output logic        run,
  output logic        run_toggle,
  output logic [10:0] cfg_width,
  output logic [9:0]  cfg_height,
  output logic [10:0] cfg_dl_count,
  output logic [31:0] cfg_sp_weight,
  output logic [3:0]  cfg_sp_shift,
  output logic [31:0] cfg_tf_alpha,
  output logic [3:0]  cfg_tf_shift,
  output logic [19:0] cfg_plateau,
  output logic        cfg_polarity,
  input  logic        frame_start,
  input  logic [12:0] evt,
  input  logic [31:0] dl_counts,
  output logic        dl_tbl_req,
  output logic        dl_tbl_write,
  output logic        dl_tbl_raw,
  output logic [9:0]  dl_tbl_addr,
  output logic [31:0] dl_tbl_wdata,
  input  logic        dl_tbl_done,
  input  logic [31:0] dl_tbl_rdata,
  output logic        pal_tbl_req,
  output logic        pal_tbl_write,
  output logic [7:0]  pal_tbl_addr,
  output logic [23:0] pal_tbl_wdata,
  input  logic        pal_tbl_done,
  input  logic [23:0] pal_tbl_rdata
);

  regs u_regs (.*);

endmodule
