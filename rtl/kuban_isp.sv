// ---------------------------------------------------------------------------
// kuban_isp.sv    KUBAN-ISP thermal image pipeline top level
// ---------------------------------------------------------------------------

module kuban_isp #(
  parameter int SPATIAL_SIZE = 5
) (
  // west: sensor
  input  logic [13:0] sen_data,
  input  logic        sen_valid,
  input  logic        sen_sof,
  input  logic        sen_eol,

  // south: frame store, clock and reset
  output logic [15:0] dma_wr_data,
  output logic        dma_wr_valid,
  output logic        dma_wr_sof,
  input  logic        dma_wr_ready,
  input  logic [15:0] dma_rd_data,
  input  logic        dma_rd_valid,
  input  logic        dma_rd_sof,
  output logic        dma_rd_ready,
  input  logic        pix_clk,
  input  logic        pix_rst_n,

  // east: video output
  output logic [23:0] out_rgb,
  output logic [7:0]  out_luma,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eol,

  // north: register ring and test
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Driven by the chains once scan is stitched
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic pix_rst_sync_n;
  logic ring_rst_sync_n;

  reset_sync u_pix_reset (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (pix_rst_sync_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Register ring and crossing
  // ---------------------------------------------------------------------------

  logic        req_toggle;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ring_alive;
  logic        ack_toggle;
  logic        ack_error;
  logic [31:0] ack_rdata;
  logic        pix_alive;

  ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ring_alive     (ring_alive),
    .ack_toggle     (ack_toggle),
    .ack_error      (ack_error),
    .ack_rdata      (ack_rdata),
    .pix_alive      (pix_alive)
  );

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  logic        run;
  logic        run_toggle;
  logic [10:0] cfg_width;
  logic [9:0]  cfg_height;
  logic [10:0] cfg_dl_count;
  logic [31:0] cfg_sp_weight;
  logic [3:0]  cfg_sp_shift;
  logic [31:0] cfg_tf_alpha;
  logic [3:0]  cfg_tf_shift;
  logic [19:0] cfg_plateau;
  logic        cfg_polarity;
  logic        frame_start;
  logic [12:0] evt;
  logic [31:0] dl_counts;

  logic        dl_tbl_req;
  logic        dl_tbl_write;
  logic        dl_tbl_raw;
  logic [9:0]  dl_tbl_addr;
  logic [31:0] dl_tbl_wdata;
  logic        dl_tbl_done;
  logic [31:0] dl_tbl_rdata;
  logic        pal_tbl_req;
  logic        pal_tbl_write;
  logic [7:0]  pal_tbl_addr;
  logic [23:0] pal_tbl_wdata;
  logic        pal_tbl_done;
  logic [23:0] pal_tbl_rdata;

  regs u_regs (
    .clk           (pix_clk),
    .rst_n         (pix_rst_sync_n),
    .scan_en       (scan_en),
    .req_toggle    (req_toggle),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ring_alive    (ring_alive),
    .ack_toggle    (ack_toggle),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata),
    .pix_alive     (pix_alive),
    .run           (run),
    .run_toggle    (run_toggle),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .cfg_dl_count  (cfg_dl_count),
    .cfg_sp_weight (cfg_sp_weight),
    .cfg_sp_shift  (cfg_sp_shift),
    .cfg_tf_alpha  (cfg_tf_alpha),
    .cfg_tf_shift  (cfg_tf_shift),
    .cfg_plateau   (cfg_plateau),
    .cfg_polarity  (cfg_polarity),
    .frame_start   (frame_start),
    .evt           (evt),
    .dl_counts     (dl_counts),
    .dl_tbl_req    (dl_tbl_req),
    .dl_tbl_write  (dl_tbl_write),
    .dl_tbl_raw    (dl_tbl_raw),
    .dl_tbl_addr   (dl_tbl_addr),
    .dl_tbl_wdata  (dl_tbl_wdata),
    .dl_tbl_done   (dl_tbl_done),
    .dl_tbl_rdata  (dl_tbl_rdata),
    .pal_tbl_req   (pal_tbl_req),
    .pal_tbl_write (pal_tbl_write),
    .pal_tbl_addr  (pal_tbl_addr),
    .pal_tbl_wdata (pal_tbl_wdata),
    .pal_tbl_done  (pal_tbl_done),
    .pal_tbl_rdata (pal_tbl_rdata)
  );

  // ---------------------------------------------------------------------------
  // Status events
  // ---------------------------------------------------------------------------

  logic evt_line_short;
  logic evt_line_long;
  logic evt_row_extra;
  logic evt_sof_early;
  logic evt_sof_ignored;
  logic evt_fetch_underrun;
  logic evt_fetch_sof_unexpected;
  logic evt_fetch_sof_missing;
  logic evt_store_overflow;
  logic evt_hist_late;
  logic evt_dl_corrected;
  logic evt_dl_uncorrectable;
  logic evt_dl_order;

  assign evt = {
    evt_dl_order,
    evt_dl_uncorrectable,
    evt_dl_corrected,
    evt_hist_late,
    evt_store_overflow,
    evt_fetch_sof_missing,
    evt_fetch_sof_unexpected,
    evt_fetch_underrun,
    evt_sof_ignored,
    evt_sof_early,
    evt_row_extra,
    evt_line_long,
    evt_line_short
  };

  // ---------------------------------------------------------------------------
  // Sensor interface
  // ---------------------------------------------------------------------------

  logic        sensor_valid;
  logic        sensor_sof;
  logic        sensor_eol;
  logic        sensor_eof;
  logic        sensor_err;
  logic [13:0] sensor_data;

  sensor_if #(
    .SPATIAL_SIZE (SPATIAL_SIZE)
  ) u_sensor_if (
    .clk             (pix_clk),
    .rst_n           (pix_rst_sync_n),
    .scan_en         (scan_en),
    .run             (run),
    .run_toggle      (run_toggle),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .sen_data        (sen_data),
    .sen_valid       (sen_valid),
    .sen_sof         (sen_sof),
    .sen_eol         (sen_eol),
    .out_valid       (sensor_valid),
    .out_sof         (sensor_sof),
    .out_eol         (sensor_eol),
    .out_eof         (sensor_eof),
    .out_err         (sensor_err),
    .out_data        (sensor_data),
    .frame_start     (frame_start),
    .evt_line_short  (evt_line_short),
    .evt_line_long   (evt_line_long),
    .evt_row_extra   (evt_row_extra),
    .evt_sof_early   (evt_sof_early),
    .evt_sof_ignored (evt_sof_ignored)
  );

  // ---------------------------------------------------------------------------
  // Defect replacement
  // ---------------------------------------------------------------------------

  logic        defect_valid;
  logic        defect_sof;
  logic        defect_eol;
  logic        defect_eof;
  logic        defect_err;
  logic [13:0] defect_data;

  defect #(
    .SPATIAL_SIZE (SPATIAL_SIZE)
  ) u_defect (
    .clk                  (pix_clk),
    .rst_n                (pix_rst_sync_n),
    .scan_en              (scan_en),
    .run                  (run),
    .run_toggle           (run_toggle),
    .cfg_width            (cfg_width),
    .cfg_height           (cfg_height),
    .cfg_dl_count         (cfg_dl_count),
    .in_valid             (sensor_valid),
    .in_sof               (sensor_sof),
    .in_eol               (sensor_eol),
    .in_eof               (sensor_eof),
    .in_err               (sensor_err),
    .in_data              (sensor_data),
    .tbl_req              (dl_tbl_req),
    .tbl_write            (dl_tbl_write),
    .tbl_raw              (dl_tbl_raw),
    .tbl_addr             (dl_tbl_addr),
    .tbl_wdata            (dl_tbl_wdata),
    .out_valid            (defect_valid),
    .out_sof              (defect_sof),
    .out_eol              (defect_eol),
    .out_eof              (defect_eof),
    .out_err              (defect_err),
    .out_data             (defect_data),
    .tbl_done             (dl_tbl_done),
    .tbl_rdata            (dl_tbl_rdata),
    .dl_counts            (dl_counts),
    .evt_dl_corrected     (evt_dl_corrected),
    .evt_dl_uncorrectable (evt_dl_uncorrectable),
    .evt_dl_order         (evt_dl_order)
  );

  // ---------------------------------------------------------------------------
  // Spatial filter
  // ---------------------------------------------------------------------------

  logic        spatial_valid;
  logic        spatial_sof;
  logic        spatial_eol;
  logic        spatial_eof;
  logic        spatial_err;
  logic [13:0] spatial_data;

  spatial #(
    .SPATIAL_SIZE (SPATIAL_SIZE)
  ) u_spatial (
    .clk        (pix_clk),
    .rst_n      (pix_rst_sync_n),
    .scan_en    (scan_en),
    .run        (run),
    .run_toggle (run_toggle),
    .cfg_width  (cfg_width),
    .cfg_height (cfg_height),
    .cfg_weight (cfg_sp_weight),
    .cfg_shift  (cfg_sp_shift),
    .in_valid   (defect_valid),
    .in_sof     (defect_sof),
    .in_eol     (defect_eol),
    .in_eof     (defect_eof),
    .in_err     (defect_err),
    .in_data    (defect_data),
    .out_valid  (spatial_valid),
    .out_sof    (spatial_sof),
    .out_eol    (spatial_eol),
    .out_eof    (spatial_eof),
    .out_err    (spatial_err),
    .out_data   (spatial_data)
  );

  // ---------------------------------------------------------------------------
  // Temporal filter and frame store streams
  // ---------------------------------------------------------------------------

  logic        temporal_valid;
  logic        temporal_sof;
  logic        temporal_eol;
  logic        temporal_eof;
  logic [13:0] temporal_data;

  temporal u_temporal (
    .clk                      (pix_clk),
    .rst_n                    (pix_rst_sync_n),
    .scan_en                  (scan_en),
    .run                      (run),
    .run_toggle               (run_toggle),
    .cfg_alpha                (cfg_tf_alpha),
    .cfg_shift                (cfg_tf_shift),
    .in_valid                 (spatial_valid),
    .in_sof                   (spatial_sof),
    .in_eol                   (spatial_eol),
    .in_eof                   (spatial_eof),
    .in_err                   (spatial_err),
    .in_data                  (spatial_data),
    .dma_rd_data              (dma_rd_data),
    .dma_rd_valid             (dma_rd_valid),
    .dma_rd_sof               (dma_rd_sof),
    .dma_wr_ready             (dma_wr_ready),
    .out_valid                (temporal_valid),
    .out_sof                  (temporal_sof),
    .out_eol                  (temporal_eol),
    .out_eof                  (temporal_eof),
    .out_data                 (temporal_data),
    .dma_rd_ready             (dma_rd_ready),
    .dma_wr_data              (dma_wr_data),
    .dma_wr_valid             (dma_wr_valid),
    .dma_wr_sof               (dma_wr_sof),
    .evt_fetch_underrun       (evt_fetch_underrun),
    .evt_fetch_sof_unexpected (evt_fetch_sof_unexpected),
    .evt_fetch_sof_missing    (evt_fetch_sof_missing),
    .evt_store_overflow       (evt_store_overflow)
  );

  // ---------------------------------------------------------------------------
  // Histogram and table build
  // ---------------------------------------------------------------------------

  logic        tt_write;
  logic [9:0]  tt_addr;
  logic [15:0] tt_wdata;
  logic        table_valid;

  histogram u_histogram (
    .clk           (pix_clk),
    .rst_n         (pix_rst_sync_n),
    .scan_en       (scan_en),
    .run           (run),
    .run_toggle    (run_toggle),
    .cfg_plateau   (cfg_plateau),
    .in_valid      (temporal_valid),
    .in_sof        (temporal_sof),
    .in_eof        (temporal_eof),
    .in_data       (temporal_data),
    .tt_write      (tt_write),
    .tt_addr       (tt_addr),
    .tt_wdata      (tt_wdata),
    .table_valid   (table_valid),
    .evt_hist_late (evt_hist_late)
  );

  // ---------------------------------------------------------------------------
  // Tone map
  // ---------------------------------------------------------------------------

  logic       tonemap_valid;
  logic       tonemap_sof;
  logic       tonemap_eol;
  logic [7:0] tonemap_luma;

  tonemap u_tonemap (
    .clk          (pix_clk),
    .rst_n        (pix_rst_sync_n),
    .scan_en      (scan_en),
    .run          (run),
    .run_toggle   (run_toggle),
    .in_valid     (temporal_valid),
    .in_sof       (temporal_sof),
    .in_eol       (temporal_eol),
    .in_data      (temporal_data),
    .tt_write     (tt_write),
    .tt_addr      (tt_addr),
    .tt_wdata     (tt_wdata),
    .table_valid  (table_valid),
    .cfg_polarity (cfg_polarity),
    .out_valid    (tonemap_valid),
    .out_sof      (tonemap_sof),
    .out_eol      (tonemap_eol),
    .out_luma     (tonemap_luma)
  );

  // ---------------------------------------------------------------------------
  // Palette and output registers
  // ---------------------------------------------------------------------------

  palette u_palette (
    .clk        (pix_clk),
    .rst_n      (pix_rst_sync_n),
    .scan_en    (scan_en),
    .run        (run),
    .run_toggle (run_toggle),
    .in_valid   (tonemap_valid),
    .in_sof     (tonemap_sof),
    .in_eol     (tonemap_eol),
    .in_luma    (tonemap_luma),
    .tbl_req    (pal_tbl_req),
    .tbl_write  (pal_tbl_write),
    .tbl_addr   (pal_tbl_addr),
    .tbl_wdata  (pal_tbl_wdata),
    .out_valid  (out_valid),
    .out_sof    (out_sof),
    .out_eol    (out_eol),
    .out_luma   (out_luma),
    .out_rgb    (out_rgb),
    .tbl_done   (pal_tbl_done),
    .tbl_rdata  (pal_tbl_rdata)
  );

endmodule
