// ---------------------------------------------------------------------------
// kuban_isp_tb.sv    KUBAN-ISP self-checking top-level testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

`include "tb/kuban_tb_pkg.sv"
`include "tb/ring_master.sv"
`include "tb/sensor_driver.sv"
`include "tb/dma_model.sv"
`include "tb/output_monitor.sv"

module kuban_isp_tb;

  import kuban_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  real  pix_period   = 10.0;
  real  ring_period  = 50.0;
  real  ring_phase   = 13.0;
  real  ring_stretch = 0.0;

  logic pix_clk      = 1'b0;
  logic ring_clk     = 1'b0;
  logic pix_rst_n    = 1'b1;
  logic ring_rst_n   = 1'b1;

  initial begin
    if ($value$plusargs("period_ns=%f", pix_period)) begin
      $display("pix_clk period %0.3f ns", pix_period);
    end
    forever begin
      #(pix_period / 2.0) pix_clk = ~pix_clk;
    end
  end

  // The ring clock phase moves by ring_stretch once, at its next low phase
  initial begin
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0 + ring_stretch);
      ring_stretch = 0.0;
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic [13:0] sen_data;
  logic        sen_valid;
  logic        sen_sof;
  logic        sen_eol;
  logic [15:0] dma_wr_data;
  logic        dma_wr_valid;
  logic        dma_wr_sof;
  logic        dma_wr_ready;
  logic [15:0] dma_rd_data;
  logic        dma_rd_valid;
  logic        dma_rd_sof;
  logic        dma_rd_ready;
  logic [23:0] out_rgb;
  logic [7:0]  out_luma;
  logic        out_valid;
  logic        out_sof;
  logic        out_eol;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [7:0]  scan_out;

  kuban_isp dut (
    .sen_data       (sen_data),
    .sen_valid      (sen_valid),
    .sen_sof        (sen_sof),
    .sen_eol        (sen_eol),
    .dma_wr_data    (dma_wr_data),
    .dma_wr_valid   (dma_wr_valid),
    .dma_wr_sof     (dma_wr_sof),
    .dma_wr_ready   (dma_wr_ready),
    .dma_rd_data    (dma_rd_data),
    .dma_rd_valid   (dma_rd_valid),
    .dma_rd_sof     (dma_rd_sof),
    .dma_rd_ready   (dma_rd_ready),
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .out_rgb        (out_rgb),
    .out_luma       (out_luma),
    .out_valid      (out_valid),
    .out_sof        (out_sof),
    .out_eol        (out_eol),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  sensor_driver u_sensor (
    .pix_clk   (pix_clk),
    .sen_data  (sen_data),
    .sen_valid (sen_valid),
    .sen_sof   (sen_sof),
    .sen_eol   (sen_eol)
  );

  dma_model u_dma (
    .pix_clk      (pix_clk),
    .dma_wr_data  (dma_wr_data),
    .dma_wr_valid (dma_wr_valid),
    .dma_wr_sof   (dma_wr_sof),
    .dma_wr_ready (dma_wr_ready),
    .dma_rd_data  (dma_rd_data),
    .dma_rd_valid (dma_rd_valid),
    .dma_rd_sof   (dma_rd_sof),
    .dma_rd_ready (dma_rd_ready)
  );

  output_monitor u_monitor (
    .pix_clk   (pix_clk),
    .out_rgb   (out_rgb),
    .out_luma  (out_luma),
    .out_valid (out_valid),
    .out_sof   (out_sof),
    .out_eol   (out_eol)
  );

  // ---------------------------------------------------------------------------
  // Port checks
  // ---------------------------------------------------------------------------

  int pix_reset_cycles  = 0;
  int ring_reset_cycles = 0;
  bit store_quiet       = 1'b0;
  bit idle_window       = 1'b0;
  int idle_cycles       = 0;

  // The reset is asserted asynchronously, so ports are judged from the first full cycle
  always @(negedge pix_clk) begin
    if (!pix_rst_n) begin
      pix_reset_cycles++;
      if (pix_reset_cycles >= 2) begin
        check(!out_valid && !dma_wr_valid && !dma_rd_ready,
              $sformatf("pix reset: out_valid %0d dma_wr_valid %0d dma_rd_ready %0d", out_valid, dma_wr_valid,
                        dma_rd_ready));
      end
    end else begin
      pix_reset_cycles = 0;
    end
    if (store_quiet && dma_wr_valid) begin
      fail("dma_wr_valid while the store stream must be stopped");
    end
    if (idle_window) begin
      idle_cycles++;
      check(!out_valid && !dma_wr_valid, $sformatf("idle: out_valid %0d dma_wr_valid %0d", out_valid,
                                                   dma_wr_valid));
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_cycles++;
      if (ring_reset_cycles >= 2) begin
        check(!ring_out_valid, "ring reset: ring_out_valid high");
      end
    end else begin
      ring_reset_cycles = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  task automatic pix_cycles(input int count);
    repeat (count) @(negedge pix_clk);
  endtask

  // Minimum-length resets start at a falling ring edge and end at one, so that the
  // caller can send a packet in the first ring cycle after the release
  task automatic pulse_reset(input bit pix, input bit ring);
    @(negedge ring_clk);
    if (pix) begin
      pix_rst_n = 1'b0;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
    end
    repeat (4) @(negedge ring_clk);
    pix_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  task automatic boot();
    pix_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    #(3.0 * ring_period);
    pulse_reset(1'b1, 1'b1);
    u_ring.wait_cycles(8);
  endtask

  task automatic expect_reset_values(input bit now = 1'b0);
    u_ring.expect_read(REG_ID,        ID_VALUE,     32'hFFFF_FFFF, now);
    u_ring.expect_read(REG_CTRL,      32'h0);
    u_ring.expect_read(REG_FRAME,     32'h0300_0400);
    u_ring.expect_read(REG_DL_SIZE,   32'h0);
    u_ring.expect_read(REG_SP_WEIGHT, 32'h0);
    u_ring.expect_read(REG_SP_SHIFT,  32'h0);
    u_ring.expect_read(REG_TF_ALPHA,  32'hFFFF_FFFF);
    u_ring.expect_read(REG_TF_SHIFT,  32'h0);
    u_ring.expect_read(REG_PLATEAU,   32'h000F_FFFF);
    u_ring.expect_read(REG_STATUS,    32'h0);
    u_ring.expect_read(REG_DL_COUNT,  32'h0);
  endtask

  // Register writes of the case, then its list and palette while RUN is 0
  task automatic program_case(input bit tables);
    bit raw;
    for (int i = 0; i < case_config_count; i++) begin
      u_ring.write(config_words[2*i][15:0], config_words[2*i+1]);
    end
    for (int i = 0; i < case_config_count; i++) begin
      u_ring.expect_read(config_words[2*i][15:0], config_words[2*i+1]);
    end
    if (!tables) begin
      return;
    end
    raw = 1'b0;
    for (int i = 0; i < case_dl_count; i++) begin
      if (dl_words[2*i][0] != raw) begin
        raw = dl_words[2*i][0];
        u_ring.write(REG_CTRL, raw ? CTRL_DL_RAW : 32'h0);
      end
      u_ring.write(DL_BASE + 16'(i), dl_words[2*i+1]);
    end
    if (raw) begin
      u_ring.write(REG_CTRL, 32'h0);
    end
    for (int i = 0; i < case_pal_count; i++) begin
      u_ring.write(PAL_BASE + 16'(i), 32'(pal_words[i]));
    end
  endtask

  task automatic start_run(input bit resume);
    u_dma.start(resume);
    clear_records();
    u_monitor.start();
    store_quiet = 1'b0;
    u_ring.write(REG_STATUS, STATUS_ALL);
    u_ring.write(REG_CTRL, CTRL_RUN);
    pix_cycles(CLEAR_WAIT);
  endtask

  task automatic stop_run();
    u_ring.write(REG_CTRL, 32'h0);
    u_monitor.release_output();
    u_dma.stop();
  endtask

  function automatic int frame_budget(int frame);
    return (case_height + 8) * (case_width + case_hblank + 64) + vertical_blank(frame) + 4000;
  endfunction

  task automatic wait_frame_out(input int frame, output bit done);
    int waited;
    waited = 0;
    while (out_count[frame] < frame_size && waited < 4 * frame_budget(frame)) begin
      @(negedge pix_clk);
      waited++;
    end
    done = (out_count[frame] == frame_size);
    check(done, $sformatf("%s out frame %0d: %0d of %0d pixels", case_name, frame, out_count[frame],
                          frame_size));
  endtask

  // DL_COUNT is read after each frame has left, well before the next frame latches it
  task automatic read_counts(input int first, input int last);
    bit done;
    for (int frame = first; frame <= last; frame++) begin
      wait_frame_out(frame, done);
      if (!done) begin
        return;
      end
      pix_cycles(64);
      u_ring.expect_read(REG_DL_COUNT, expect_regs[frame]);
    end
  endtask

  task automatic wait_stores(input int last);
    int waited;
    waited = 0;
    while (store_count[last] < frame_size && !drops_allowed[last] && waited < 20000) begin
      @(negedge pix_clk);
      waited++;
    end
    pix_cycles(500);
  endtask

  task automatic check_complete(input int first, input int last);
    for (int frame = first; frame <= last; frame++) begin
      check(out_count[frame] == frame_size,
            $sformatf("%s frame %0d: %0d out pixels", case_name, frame, out_count[frame]));
      if (!drops_allowed[frame]) begin
        check(store_count[frame] == frame_size,
              $sformatf("%s frame %0d: %0d store words", case_name, frame, store_count[frame]));
      end
    end
  endtask

  task automatic play_case(input int first, input int last);
    fork
      u_sensor.send_case(first, last);
      read_counts(first, last);
    join
    wait_stores(last);
    check_complete(first, last);
  endtask

  // stream_bits lists the DMA-dependent STATUS bits that must be set; maybe_bits may be
  task automatic check_status(input logic [31:0] stream_bits, input logic [31:0] maybe_bits = 32'h0);
    logic [31:0] status;
    u_ring.read(REG_STATUS, status);
    check((status & STATUS_MODEL) == (expect_regs[case_frames] & STATUS_MODEL),
          $sformatf("%s STATUS %08h, case expects %08h in %08h", case_name, status, expect_regs[case_frames],
                    STATUS_MODEL));
    check((status & STATUS_STREAM & ~maybe_bits) == stream_bits,
          $sformatf("%s STATUS %08h, expected stream bits %08h", case_name, status, stream_bits));
  endtask

  task automatic run_case(input string name);
    if (!load_case(name)) begin
      return;
    end
    program_case(1'b1);
    start_run(1'b0);
    play_case(0, case_frames - 1);
    check_status(32'h0);
  endtask

  `include "tb/kuban_isp_runs.svh"
  `include "tb/kuban_isp_polarity.svh"

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  real watchdog_ns = 40.0e6;

  initial begin
    string test;
    string root;
    int    seed;
    $timeformat(-9, 1, " ns", 12);
    if ($value$plusargs("cases=%s", root)) begin
      case_root = root;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $display("run %s", test);
    case (test)
      "workload":       run_workload();
      "idle":           run_idle();
      "reset_pix":      run_reset_pix();
      "reset_ring":     run_reset_ring();
      "reset_both":     run_reset_both();
      "reset_crossing": run_reset_crossing();
      "hist":           run_hist();
      "stream":         run_stream();
      "frame_err":      run_frame_err();
      "ecc":            run_ecc();
      "ring":           run_ring();
      "size":           run_size();
      default:          fail({"unknown test ", test});
    endcase
    finish_run();
  end

  initial begin
    #(watchdog_ns);
    fail("watchdog expired");
    finish_run();
  end

endmodule
