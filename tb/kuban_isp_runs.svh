// ---------------------------------------------------------------------------
// kuban_isp_runs.svh    Runs of the top-level testbench
// ---------------------------------------------------------------------------

  function automatic bit at_row(int frame, int row);
    return u_sensor.frame_now == frame && u_sensor.row_now == row;
  endfunction

  task automatic wait_row(input int frame, input int row);
    while (!at_row(frame, row)) begin
      @(negedge pix_clk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Workload and idle
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    real start_ns;
    real end_ns;
    boot();
    if (!load_case("workload")) begin
      return;
    end
    program_case(1'b1);
    start_run(1'b0);
    start_ns = now_ns();
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    play_case(0, case_frames - 1);
    end_ns = u_monitor.last_pixel_ns;
    $display("FIGURE workload_end_ns %0d", int'(end_ns));
    $display("FIGURE throughput_pct %0d", u_monitor.throughput_min);
    $display("FIGURE cycles %0d", int'((end_ns - start_ns) / pix_period));
    check(u_monitor.rows_seen == case_frames * case_height,
          $sformatf("workload: %0d output rows", u_monitor.rows_seen));
    check_status(32'h0);
  endtask

  task automatic run_idle();
    boot();
    if (!load_case("workload")) begin
      return;
    end
    program_case(1'b1);
    u_dma.fetch_limit = 2;
    start_run(1'b0);
    play_case(0, 1);

    // Idle begins once the table build of the last frame is over
    pix_cycles(3000);
    u_monitor.hush();
    idle_window = 1'b1;
    $display("FIGURE idle_start_ns %0d", int'(now_ns()));
    pix_cycles(int'(25000.0 / pix_period));
    $display("FIGURE idle_end_ns %0d", int'(now_ns()));
    idle_window = 1'b0;
    check(idle_cycles * pix_period >= 20000.0, $sformatf("idle window of %0d cycles", idle_cycles));
    u_monitor.release_output();
    check_status(32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic run_reset_pix();
    boot();
    if (!load_case("reset")) begin
      return;
    end
    program_case(1'b1);
    start_run(1'b0);
    fork
      u_sensor.send_case(0, 1);
      begin
        read_counts(0, 0);
        wait_row(1, 6);
        u_monitor.release_output();
        pulse_reset(1'b1, 1'b0);
        u_ring.expect_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, 1'b1);
        u_monitor.hush();
        expect_reset_values();
      end
    join

    // Registers only: the tables are held in macros that no reset clears
    program_case(1'b0);
    start_run(1'b1);
    play_case(0, case_frames - 1);
    check_status(32'h0, (32'h1 << STATUS_FETCH_UNDERRUN) | (32'h1 << STATUS_FETCH_SOF_MISS));
  endtask

  task automatic run_reset_ring();
    logic [7:0]  bytes [7];
    logic [31:0] weight;
    int          earlier;
    boot();
    if (!load_case("reset")) begin
      return;
    end
    program_case(1'b1);
    start_run(1'b0);
    weight = config_value(REG_SP_WEIGHT, 32'h0);
    fork
      play_case(0, case_frames - 1);
      begin
        wait_row(1, 6);

        // A read held in its crossing is lost with the reset
        u_ring.strict = 1'b0;
        u_ring.make_packet(bytes, 0, 1'b1, 2'd0, REG_STATUS, 32'h0);
        earlier = u_ring.packet_count;
        u_ring.send_raw(bytes, 7);
        pulse_reset(1'b0, 1'b1);
        check(u_ring.packet_count == earlier, "ring reset: a read caught in its crossing was answered");
        u_ring.expect_read(REG_SP_WEIGHT, weight, 32'hFFFF_FFFF, 1'b1);
        u_ring.strict = 1'b1;
        u_ring.expect_read(REG_TF_ALPHA, config_value(REG_TF_ALPHA, 32'hFFFF_FFFF));
        u_ring.expect_read(REG_CTRL, CTRL_RUN);
      end
    join
    check_status(32'h0);
  endtask

  task automatic run_reset_both();
    real delay;

    // After the first edge, so that the modules' own initial values are in place
    @(negedge ring_clk);
    u_ring.strict     = 1'b0;
    u_dma.random_mode = 1'b1;
    fork
      u_sensor.random_traffic(800);
      u_ring.random_traffic(16);
    join
    delay = real'($urandom % 1000) / 20.0;
    #(delay);
    pix_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    #(4.0 * ring_period);
    pix_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
    u_dma.random_mode = 1'b0;
    @(negedge ring_clk);
    u_ring.strict = 1'b1;
    expect_reset_values(1'b1);
    run_case("reset");
  endtask

  // ---------------------------------------------------------------------------
  // Resets across a register access
  // ---------------------------------------------------------------------------

  // A held write must not run again after a reset of either side
  task automatic crossing_repeats();
    for (int extra = 0; extra < 2; extra++) begin
      pulse_reset(1'b1, 1'b1);
      u_ring.wait_cycles(8);
      if (extra != 0) begin
        u_ring.expect_read(REG_ID, ID_VALUE);
      end
      u_ring.write(REG_CTRL, CTRL_RUN);
      u_ring.wait_cycles(4);
      pulse_reset(1'b1, 1'b0);
      u_ring.expect_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, 1'b1);
      u_ring.wait_cycles(8);
      u_ring.expect_read(REG_CTRL, 32'h0);
    end

    // The last write before the ring reset clears LINE_SHORT, which a short line then sets
    for (int extra = 0; extra < 2; extra++) begin
      pulse_reset(1'b1, 1'b1);
      u_ring.wait_cycles(8);
      if (extra != 0) begin
        u_ring.expect_read(REG_ID, ID_VALUE);
      end
      u_ring.write(REG_FRAME, 32'h0008_0010);
      u_ring.write(REG_CTRL, CTRL_RUN);
      pix_cycles(CLEAR_WAIT);
      u_ring.write(REG_STATUS, 32'h1);
      u_sensor.synthetic = 1'b1;
      u_sensor.send_frame(0, 16, 8, {4'd1, 2'd0, 10'd2, 5'd0, 11'd5}, HBLANK_MIN, 300);
      u_sensor.synthetic = 1'b0;
      pulse_reset(1'b0, 1'b1);
      u_ring.expect_read(REG_STATUS, 32'h1, 32'h1, 1'b1);
      u_ring.wait_cycles(8);
      u_ring.expect_read(REG_STATUS, 32'h1, 32'h1);
      u_ring.write(REG_CTRL, 32'h0);
    end
  endtask

  // Outcomes seen, by reset kind: done, refused, unanswered
  int outcomes [2][3];

  task automatic crossing_trial(input bit pix_kind, input bit write_op, input real offset_ns,
                                input int index, inout logic [31:0] weight);
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] after;
    logic [1:0]  status;
    bit          answered;
    bit          early;
    string       name;

    value = 32'h5A00_0000 ^ 32'(index * 40503);
    if (!write_op) begin
      u_ring.write(REG_SP_WEIGHT, value);
      weight = value;
    end
    u_ring.strict = pix_kind;
    @(negedge ring_clk);
    fork
      u_ring.access(write_op, REG_SP_WEIGHT, value, answered, status, rdata, 1'b1);
      begin
        #(offset_ns);
        if (pix_kind) begin
          pix_rst_n = 1'b0;
        end else begin
          ring_rst_n = 1'b0;
        end
        #(4.0 * ring_period);
        pix_rst_n  = 1'b1;
        ring_rst_n = 1'b1;
      end
    join
    u_ring.wait_cycles(6);
    u_ring.strict = 1'b1;
    u_ring.read(REG_SP_WEIGHT, after);

    // Before the seventh byte is taken the access cannot have been carried out
    early = offset_ns < 6.0 * ring_period;
    name  = $sformatf("%s reset at %0.1f ns into a %s: answered %0d STATUS %0d data %08h, then %08h (was %08h, sent %08h)",
                      pix_kind ? "pix" : "ring", offset_ns, write_op ? "write" : "read", answered, status,
                      rdata, after, weight, value);
    outcomes[pix_kind][answered ? int'(status) - 1 : 2]++;
    if (pix_kind) begin
      check(answered, name);
      check(after == 32'h0 || (write_op && after == value && status == 2'd1), name);
      if (write_op && status == 2'd1 && early) begin
        check(after == value, {name, ": success for a write that the reset prevented"});
      end
      if (!write_op && status == 2'd1) begin
        check(rdata == weight || rdata == 32'h0, name);
      end
    end else begin
      if (answered) begin
        check(status == 2'd1, name);
        check(write_op ? after == value : (after == weight && rdata == weight), name);
      end else begin
        check(after == weight || (write_op && after == value), name);
      end
    end
    weight = after;
  endtask

  task automatic run_reset_crossing();
    logic [7:0]  bytes [7];
    logic [31:0] weight;
    int          latency;
    int          index;
    real         offset;
    boot();
    crossing_repeats();

    // Latency from the first byte sent to the first byte of the answer
    pulse_reset(1'b1, 1'b1);
    u_ring.wait_cycles(8);
    u_ring.expect_read(REG_ID, ID_VALUE);
    latency = u_ring.latency();
    $display("ring access latency %0d ring cycles", latency);
    check(latency >= 7 && latency < 30, $sformatf("ring access latency %0d cycles", latency));

    weight = 32'h0;
    index  = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int outcome = 0; outcome < 3; outcome++) begin
        outcomes[kind][outcome] = 0;
      end
    end
    for (int phase = 0; phase < 3; phase++) begin
      ring_stretch = pix_period / 3.0;
      u_ring.wait_cycles(2);
      for (int kind = 0; kind < 2; kind++) begin
        for (int operation = 0; operation < 2; operation++) begin
          offset = 3.0 * ring_period;
          while (offset < (latency + 8) * ring_period) begin
            crossing_trial(kind == 0, operation == 0, offset, index, weight);
            index++;
            if (offset >= 6.0 * ring_period && offset < (latency + 2) * ring_period) begin
              offset += pix_period;
            end else begin
              offset += ring_period;
            end
          end
        end
      end
    end
    $display("%0d crossing trials", index);
    $display("pix reset:  %0d done, %0d refused, %0d unanswered", outcomes[1][0], outcomes[1][1], outcomes[1][2]);
    $display("ring reset: %0d done, %0d refused, %0d unanswered", outcomes[0][0], outcomes[0][1], outcomes[0][2]);

    // The sweep must reach both sides of each crossing
    check(outcomes[1][0] > 0 && outcomes[1][1] > 0, "pix reset sweep never reached both outcomes");
    check(outcomes[0][0] > 0 && outcomes[0][2] > 0, "ring reset sweep never reached both outcomes");
  endtask

  // ---------------------------------------------------------------------------
  // Histogram
  // ---------------------------------------------------------------------------

  task automatic run_hist();
    boot();

    // First frames after enable, then RUN falls in mid-frame
    if (!load_case("hist")) begin
      return;
    end
    program_case(1'b1);
    start_run(1'b0);
    fork
      u_sensor.send_case(0, 3);
      begin
        read_counts(0, 2);
        wait_row(3, 5);
        u_monitor.release_output();
        u_ring.write(REG_CTRL, 32'h0);
        pix_cycles(2);
        u_monitor.hush();
        store_quiet = 1'b1;
        u_dma.stop();
      end
    join
    pix_cycles(200);
    store_quiet = 1'b0;
    u_monitor.release_output();

    run_case("late");
    stop_run();
    run_case("hist");
  endtask

  // ---------------------------------------------------------------------------
  // Frame store streams
  // ---------------------------------------------------------------------------

  task automatic run_stream();
    logic [31:0] alpha;
    logic [3:0]  shift;
    logic [31:0] bits;
    logic [31:0] maybe;
    int          plateau;
    int          width;
    boot();
    if (!load_case("stream")) begin
      return;
    end
    program_case(1'b1);
    alpha   = config_value(REG_TF_ALPHA, 32'hFFFF_FFFF);
    shift   = 4'(config_value(REG_TF_SHIFT, 32'h0));
    plateau = int'(config_value(REG_PLATEAU, 32'h000F_FFFF));
    width   = case_width;
    hold_settings(alpha, shift, plateau);

    for (int pass = 1; pass <= 5; pass++) begin
      u_dma.clear_plan();
      clear_plan();
      bits  = 32'h0;
      maybe = 32'h0;
      case (pass)
        // 32-cycle fetch pauses at row start, middle and end, and store ready patterns
        1: begin
          for (int frame = 1; frame < 4; frame++) begin
            u_dma.pause_every[frame]  = width;
            u_dma.pause_length[frame] = 32;
          end
          u_dma.pause_offset[1] = 0;
          u_dma.pause_offset[2] = width / 2;
          u_dma.pause_offset[3] = width - 1;
          u_dma.ready_mode[1]   = u_dma.READY_ALTERNATE;
          u_dma.ready_mode[2]   = u_dma.READY_SINGLE;
          u_dma.ready_mode[3]   = u_dma.READY_BLOCK;
          u_dma.ready_offset[3] = 40;
        end

        // Underruns in mid-row, at a frame start and across a row end
        2: begin
          u_dma.single_at[1]     = 5 * width + width / 2;
          u_dma.single_length[1] = 100;
          plan_kind[1]           = PLAN_WINDOW;
          plan_first[1]          = 5 * width + width / 2 - 64;
          plan_last[1]           = 5 * width + width / 2 + 4 * width;
          plan_skips[1]          = 1'b1;
          u_dma.withhold[2]      = 1'b1;
          plan_kind[2]           = PLAN_UNFILTERED;
          u_dma.single_at[3]     = 9 * width - 10;
          u_dma.single_length[3] = 100;
          plan_kind[3]           = PLAN_WINDOW;
          plan_first[3]          = 9 * width - 10 - 64;
          plan_last[3]           = 9 * width - 10 + 4 * width;
          plan_skips[3]          = 1'b1;
          bits                   = 32'h1 << STATUS_FETCH_UNDERRUN;
        end

        // 33-cycle pauses in every row, then an early start word
        3: begin
          u_dma.pause_on_store[1] = 0;
          u_dma.pause_length[1]   = 33;
          plan_kind[1]          = PLAN_WINDOW;
          plan_last[1]          = frame_size;
          plan_skips[1]         = 1'b1;
          u_dma.early_sof_at[2] = 5 * width + 7;
          plan_kind[2]          = PLAN_SPLIT;
          plan_first[2]         = 5 * width + 7;
          bits                  = (32'h1 << STATUS_FETCH_UNDERRUN) | (32'h1 << STATUS_FETCH_SOF_LATE);
        end

        // Missing start word, then a store stall past the FIFO
        4: begin
          u_dma.missing_sof[1]     = 1'b1;
          plan_kind[1]             = PLAN_UNFILTERED;
          u_dma.overflow_at[2]     = 5 * width + 20;
          u_dma.overflow_length[2] = 80;
          plan_kind[3]             = PLAN_UNFILTERED;
          bits                     = (32'h1 << STATUS_FETCH_SOF_MISS) | (32'h1 << STATUS_STORE_OVERFLOW);
        end

        // Words of a frame that arrive after its first pixel, then a start word while pixels are owed
        default: begin
          u_dma.start_late[1]    = 1'b1;
          plan_kind[1]           = PLAN_WINDOW;
          plan_last[1]           = frame_size;
          plan_skips[1]          = 1'b1;
          u_dma.single_at[2]     = 6 * width + 10;
          u_dma.single_length[2] = 100;
          u_dma.early_sof_at[2]  = 6 * width + 12;
          plan_kind[2]           = PLAN_WINDOW;
          plan_first[2]          = 6 * width + 10 - 64;
          plan_last[2]           = frame_size;
          plan_skips[2]          = 1'b1;
          bits                   = (32'h1 << STATUS_FETCH_UNDERRUN) | (32'h1 << STATUS_FETCH_SOF_LATE);
          maybe                  = 32'h1 << STATUS_FETCH_SOF_MISS;
        end
      endcase

      start_run(1'b0);
      for (int frame = 0; frame < case_frames; frame++) begin
        compare_out[frame]   = (pass == 1);
        compare_store[frame] = (pass == 1);
      end
      drops_allowed[2] = (pass == 4);
      play_case(0, case_frames - 1);
      check_stream($sformatf("stream pass %0d", pass));
      check_status(bits, maybe);
      stop_run();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Frame errors, defect list and sizes
  // ---------------------------------------------------------------------------

  task automatic run_frame_err();
    boot();
    run_case("frame_err");
  endtask

  // Waits for the middle row of a frame at the sensor, when its list is half read
  task automatic wait_mid_list(input int frame, output bit found);
    int middle;
    int waited;
    middle = case_height / 2;
    waited = 0;
    while (!(u_sensor.frame_now == frame && u_sensor.row_now >= middle) && u_sensor.frame_now <= frame &&
           waited < 4 * frame_budget(frame)) begin
      @(negedge pix_clk);
      waited++;
    end
    found = u_sensor.frame_now == frame && u_sensor.row_now == middle;
    check(found, $sformatf("%s frame %0d: middle row missed, sensor at frame %0d row %0d", case_name, frame,
                           u_sensor.frame_now, u_sensor.row_now));
  endtask

  // The frame's last centre pixel ends the list, so an access answered before
  // the sensor's last row was carried out while the list ran
  function automatic void check_in_list(int frame, string what);
    check(u_sensor.frame_now == frame && u_sensor.row_now >= 0 && u_sensor.row_now < case_height - 1,
          $sformatf("%s frame %0d: %s answered after the list, sensor at frame %0d row %0d", case_name, frame,
                    what, u_sensor.frame_now, u_sensor.row_now));
  endfunction

  // DL_COUNT in mid-list holds the counts of the last list that ran to its end
  task automatic read_counts_mid_list(input logic [31:0] start_counts);
    logic [31:0] held;
    bit          done;
    held = start_counts;
    for (int frame = 0; frame < case_frames; frame++) begin
      wait_mid_list(frame, done);
      if (!done) begin
        return;
      end
      u_ring.expect_read(REG_DL_COUNT, held);
      check_in_list(frame, "DL_COUNT read");
      wait_frame_out(frame, done);
      if (!done) begin
        return;
      end
      pix_cycles(64);
      u_ring.expect_read(REG_DL_COUNT, expect_regs[frame]);
      held = expect_regs[frame];
    end
  endtask

  task automatic run_ecc();
    logic [31:0] counts;
    bit          found;
    boot();
    if (!load_case("ecc")) begin
      return;
    end
    program_case(1'b1);
    start_run(1'b0);
    fork
      u_sensor.send_case(0, case_frames - 1);
      read_counts_mid_list(32'h0);
    join
    wait_stores(case_frames - 1);
    check_complete(0, case_frames - 1);
    check_status(32'h0);

    // RUN falls in the middle of the first list after a new enable
    counts = expect_regs[case_frames - 1];
    stop_run();
    u_ring.expect_read(REG_DL_COUNT, counts);
    start_run(1'b0);
    fork
      u_sensor.send_case(0, 0);
      begin
        wait_mid_list(0, found);
        if (found) begin
          u_ring.expect_read(REG_DL_COUNT, counts);
          check_in_list(0, "DL_COUNT read");
          u_monitor.release_output();
          u_ring.write(REG_CTRL, 32'h0);
          check_in_list(0, "RUN clear");
          pix_cycles(2);
          u_monitor.hush();
          store_quiet = 1'b1;
          u_dma.stop();
          u_ring.expect_read(REG_DL_COUNT, counts);
        end
      end
    join
    pix_cycles(200);
    store_quiet = 1'b0;
    u_monitor.release_output();
    u_ring.expect_read(REG_DL_COUNT, counts);
  endtask

  task automatic run_size();
    boot();
    run_case("size_min");
    stop_run();
    run_case("size_max");
  endtask

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  task automatic ring_registers();
    logic [31:0] word;
    logic [31:0] data;
    expect_reset_values();

    // Fields take their bits, the rest read as 0
    u_ring.write(REG_SP_WEIGHT, 32'hA5C3_3C5A);
    u_ring.expect_read(REG_SP_WEIGHT, 32'hA5C3_3C5A);
    u_ring.write(REG_SP_WEIGHT, 32'h0);
    u_ring.write(REG_SP_SHIFT, 32'hFFFF_FFFF);
    u_ring.expect_read(REG_SP_SHIFT, 32'h0000_000F);
    u_ring.write(REG_TF_ALPHA, 32'h1234_5678);
    u_ring.expect_read(REG_TF_ALPHA, 32'h1234_5678);
    u_ring.write(REG_TF_SHIFT, 32'hFFFF_FFF5);
    u_ring.expect_read(REG_TF_SHIFT, 32'h0000_0005);
    u_ring.write(REG_PLATEAU, 32'hFFFF_FFFF);
    u_ring.expect_read(REG_PLATEAU, 32'h000F_FFFF);
    u_ring.write(REG_PLATEAU, 32'h0001_2345);
    u_ring.expect_read(REG_PLATEAU, 32'h0001_2345);
    u_ring.write(REG_FRAME, 32'hFC10_F810);
    u_ring.expect_read(REG_FRAME, 32'h0010_0010);
    u_ring.write(REG_FRAME, 32'h0300_0400);
    u_ring.expect_read(REG_FRAME, 32'h0300_0400);
    u_ring.write(REG_DL_SIZE, 32'd1024);
    u_ring.expect_read(REG_DL_SIZE, 32'd1024);
    u_ring.write(REG_CTRL, 32'hFFFF_FFFE);
    u_ring.expect_read(REG_CTRL, CTRL_DL_RAW | CTRL_POLARITY);
    u_ring.write(REG_CTRL, 32'h0);

    // Refused geometry and list size change nothing
    u_ring.write(REG_FRAME, 32'h0020_0040);
    u_ring.expect_error(1'b1, REG_FRAME, 32'h0020_0041);
    u_ring.expect_error(1'b1, REG_FRAME, 32'h0020_000E);
    u_ring.expect_error(1'b1, REG_FRAME, 32'h0020_0402);
    u_ring.expect_error(1'b1, REG_FRAME, 32'h0007_0040);
    u_ring.expect_error(1'b1, REG_FRAME, 32'h0301_0040);
    u_ring.expect_read(REG_FRAME, 32'h0020_0040);
    u_ring.write(REG_FRAME, 32'h0300_0010);
    u_ring.expect_read(REG_FRAME, 32'h0300_0010);
    u_ring.expect_error(1'b1, REG_DL_SIZE, 32'd1025);
    u_ring.expect_read(REG_DL_SIZE, 32'd1024);
    u_ring.write(REG_DL_SIZE, 32'd0);

    // Unmapped addresses
    u_ring.expect_error(1'b1, REG_ID, 32'h0);
    u_ring.expect_error(1'b1, REG_DL_COUNT, 32'h1);
    u_ring.expect_error(1'b0, 16'h000B, 32'h0);
    u_ring.expect_error(1'b1, 16'h000B, 32'h1);
    u_ring.expect_error(1'b0, 16'h0FFF, 32'h0);
    u_ring.expect_error(1'b0, 16'h1400, 32'h0);
    u_ring.expect_error(1'b1, 16'h1FFF, 32'h2);
    u_ring.expect_error(1'b0, 16'h2100, 32'h0);
    u_ring.expect_error(1'b1, 16'h3000, 32'h3);
    u_ring.expect_error(1'b0, 16'h8009, 32'h0);
    u_ring.expect_error(1'b0, 16'hFFFF, 32'h0);
    u_ring.expect_read(REG_ID, ID_VALUE);
    u_ring.expect_read(REG_DL_COUNT, 32'h0);

    // DL encoded and raw, PAL with its 24 bits
    for (int i = 0; i < 12; i++) begin
      word = $urandom;
      u_ring.write(DL_BASE + 16'(i * 93), word);
      u_ring.expect_read(DL_BASE + 16'(i * 93), hsiao_encode(word[25:0]));
    end
    u_ring.write(DL_BASE + 16'h3FF, 32'hFFFF_FFFF);
    u_ring.expect_read(DL_BASE + 16'h3FF, hsiao_encode(26'h3FF_FFFF));
    u_ring.write(REG_CTRL, CTRL_DL_RAW);
    for (int i = 0; i < 12; i++) begin
      word = $urandom;
      u_ring.write(DL_BASE + 16'(i * 87 + 5), word);
      u_ring.expect_read(DL_BASE + 16'(i * 87 + 5), word);
    end
    u_ring.write(DL_BASE, 32'h0);
    u_ring.expect_read(DL_BASE, 32'h0);
    u_ring.write(REG_CTRL, 32'h0);
    u_ring.expect_read(DL_BASE, 32'h0);
    for (int i = 0; i < 10; i++) begin
      word = $urandom;
      u_ring.write(PAL_BASE + 16'(i * 28), word);
      u_ring.expect_read(PAL_BASE + 16'(i * 28), {8'h00, word[23:0]});
    end
    u_ring.write(PAL_BASE + 16'hFF, 32'hFFFF_FFFF);
    u_ring.expect_read(PAL_BASE + 16'hFF, 32'h00FF_FFFF);

    // Table and geometry accesses are refused while RUN is 1
    u_ring.write(REG_CTRL, CTRL_RUN);
    u_ring.expect_error(1'b1, REG_FRAME, 32'h0008_0010);
    u_ring.expect_error(1'b1, REG_DL_SIZE, 32'd3);
    u_ring.expect_error(1'b1, DL_BASE + 16'h3FF, 32'h0);
    u_ring.expect_error(1'b0, DL_BASE + 16'h3FF, 32'h0);
    u_ring.expect_error(1'b1, PAL_BASE + 16'hFF, 32'h0);
    u_ring.expect_error(1'b0, PAL_BASE + 16'hFF, 32'h0);
    u_ring.expect_read(REG_FRAME, 32'h0300_0010);
    u_ring.expect_read(REG_DL_SIZE, 32'd0);
    u_ring.write(REG_SP_SHIFT, 32'h3);
    u_ring.expect_read(REG_SP_SHIFT, 32'h3);
    u_ring.write(REG_CTRL, 32'h0);
    u_ring.expect_read(DL_BASE + 16'h3FF, hsiao_encode(26'h3FF_FFFF));
    u_ring.expect_read(PAL_BASE + 16'hFF, 32'h00FF_FFFF);
    u_ring.expect_read(REG_FRAME, 32'h0300_0010);
  endtask

  task automatic ring_packets();
    logic [7:0]  bytes [7];
    logic [7:0]  second [7];
    logic [31:0] rdata;
    logic [1:0]  status;
    bit          answered;
    int          earlier;

    // A packet for a later node leaves two cycles after it arrives, one hop nearer
    u_ring.write(REG_SP_SHIFT, 32'h3);
    for (int hop = 1; hop < 16; hop += 7) begin
      u_ring.make_packet(bytes, hop, 1'b0, 2'd0, REG_SP_SHIFT, 32'h9);
      earlier = u_ring.packet_count;
      u_ring.send_raw(bytes, 7);
      u_ring.wait_cycles(6);
      check(u_ring.packet_count == earlier + 1, $sformatf("HOP %0d packet not passed on", hop));
      check(u_ring.latency() >= 2 && u_ring.latency() <= 3,
            $sformatf("HOP %0d packet passed after %0d cycles", hop, u_ring.latency()));
      bytes[0][7:4] = 4'(hop - 1);
      check(u_ring.packet_bytes == bytes, $sformatf("HOP %0d packet changed in passing", hop));
    end

    // A packet already taken passes unchanged, whatever its HOP
    for (int kind = 1; kind < 4; kind++) begin
      u_ring.make_packet(bytes, kind - 1, 1'b0, 2'(kind), REG_SP_SHIFT, 32'hA);
      earlier = u_ring.packet_count;
      u_ring.send_raw(bytes, 7);
      u_ring.wait_cycles(6);
      check(u_ring.packet_count == earlier + 1 && u_ring.packet_bytes == bytes,
            $sformatf("taken packet with STATUS %0d not passed unchanged", kind));
    end
    u_ring.expect_read(REG_SP_SHIFT, 32'h3);

    // A packet that arrives while the node holds one is discarded
    u_ring.make_packet(second, 0, 1'b0, 2'd0, REG_SP_SHIFT, 32'h6);
    earlier = u_ring.packet_count;
    fork
      u_ring.access(1'b0, REG_TF_ALPHA, 32'h0, answered, status, rdata);
      begin
        repeat (9) @(negedge ring_clk);
        u_ring.send_bytes(second, 7);
      end
    join
    u_ring.wait_cycles(40);
    check(answered && status == 2'd1 && rdata == 32'h1234_5678, "held packet answered wrongly");
    check(u_ring.packet_count == earlier + 1,
          $sformatf("%0d answers for two packets in the node", u_ring.packet_count - earlier));
    u_ring.expect_read(REG_SP_SHIFT, 32'h3);

    // Partial packets are dropped
    u_ring.make_packet(bytes, 0, 1'b0, 2'd0, REG_SP_SHIFT, 32'hC);
    earlier = u_ring.packet_count;
    u_ring.send_raw(bytes, 3);
    u_ring.send_raw(bytes, 6);
    u_ring.send_raw(bytes, 1);
    u_ring.wait_cycles(40);
    check(u_ring.packet_count == earlier, "partial packet answered");
    u_ring.expect_read(REG_SP_SHIFT, 32'h3);
  endtask

  // STATUS bits are set by frame errors and cleared only by writing 1
  task automatic ring_status();
    u_ring.write(REG_FRAME, 32'h0008_0010);
    u_ring.write(REG_CTRL, CTRL_RUN);
    pix_cycles(CLEAR_WAIT);
    u_ring.write(REG_STATUS, STATUS_ALL);
    u_sensor.synthetic = 1'b1;
    u_sensor.send_frame(0, 16, 8, {4'd1, 2'd0, 10'd3, 5'd0, 11'd4}, HBLANK_MIN, 3000);
    u_sensor.send_frame(1, 16, 8, {4'd2, 2'd0, 10'd1, 5'd0, 11'd3}, HBLANK_MIN, 3000);
    u_ring.expect_read(REG_STATUS, 32'h3, 32'h1F);
    u_ring.write(REG_STATUS, 32'h1);
    u_ring.expect_read(REG_STATUS, 32'h2, 32'h1F);
    u_ring.write(REG_STATUS, 32'h2);
    u_ring.expect_read(REG_STATUS, 32'h0, 32'h1F);

    // sen_valid low within a row is a short line
    u_sensor.send_frame(3, 16, 8, {4'd6, 2'd0, 10'd4, 5'd0, 11'd7}, HBLANK_MIN, 3000);
    u_ring.expect_read(REG_STATUS, 32'h1, 32'h1F);
    u_ring.write(REG_STATUS, 32'h1);

    // A clear that meets an event leaves the bit set: extra pixels raise ROW_EXTRA every cycle
    u_sensor.send_frame(2, 16, 8, 32'h0, HBLANK_MIN, 0);
    fork
      begin
        for (int i = 0; i < 3000; i++) begin
          u_sensor.drive(1'b1, 1'b0, 1'b0, 14'(i));
        end
        u_sensor.idle(3000);
      end
      begin
        pix_cycles(1000);
        u_ring.write(REG_STATUS, 32'h1 << STATUS_ROW_EXTRA);
        u_ring.expect_read(REG_STATUS, 32'h1 << STATUS_ROW_EXTRA, 32'h1F);
      end
    join
    u_ring.write(REG_STATUS, 32'h1 << STATUS_ROW_EXTRA);
    u_ring.expect_read(REG_STATUS, 32'h0, 32'h1F);

    // A row after a long last row sets ROW_EXTRA beside LINE_LONG
    u_sensor.send_frame(4, 16, 8, {4'd2, 2'd0, 10'd7, 5'd0, 11'd3}, HBLANK_MIN, HBLANK_MIN);
    for (int x = 0; x < 16; x++) begin
      u_sensor.drive(1'b1, 1'b0, x == 15, 14'(x));
    end
    u_sensor.idle(3000);
    u_ring.expect_read(REG_STATUS, 32'h6, 32'h1F);
    u_ring.write(REG_STATUS, 32'h6);
    u_ring.expect_read(REG_STATUS, 32'h0, 32'h1F);
    u_sensor.synthetic = 1'b0;
    u_ring.write(REG_CTRL, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Shadow registers
  // ---------------------------------------------------------------------------

  // Set 0 is programmed before RUN, set 1 is written in row 0 of frame 1 and
  // set 2 in the last row of frame 2
  localparam logic [15:0] SHADOW_REGS [5] = '{REG_TF_ALPHA, REG_TF_SHIFT, REG_SP_WEIGHT, REG_SP_SHIFT,
                                              REG_PLATEAU};
  localparam logic [31:0] SHADOW_SETS [3][5] = '{
    '{32'hFDB9_7531, 32'h4, 32'h1235_79BF, 32'h3, 32'h000F_FFFF},
    '{32'h1357_9BDF, 32'h2, 32'h0246_8ACE, 32'h4, 32'd24},
    '{32'h96A5_3C0F, 32'h5, 32'h0000_0000, 32'h0, 32'd40}
  };

  // Curved ramp with noise, so that the histogram has crowded and sparse bins
  function automatic logic [13:0] shadow_pixel(int x, int y, int frame);
    int unsigned hash;
    hash = (32'(x) * 32'd73856093) ^ (32'(y) * 32'd19349663) ^ (32'(frame) * 32'd83492791);
    hash = hash * 32'd2654435761;
    return 14'(2400 + x * x / 256 + 45 * y + 24 * frame + int'(hash >> 26) - 32);
  endfunction

  task automatic shadow_write(input int set);
    for (int i = 0; i < 5; i++) begin
      u_ring.write(SHADOW_REGS[i], SHADOW_SETS[set][i]);
    end
  endtask

  // Full width at the minimum blanking brings each frame start as close to the
  // tail of the previous frame in the temporal unit as the blanking allows
  task automatic ring_shadow();
    int set;
    clear_case();
    case_name         = "shadow";
    case_width        = 1024;
    case_height       = 8;
    case_frames       = 4;
    case_config_count = 7;
    case_dl_count     = 0;
    case_pal_count    = 256;
    case_hblank       = HBLANK_MIN;
    frame_size        = case_width * case_height;

    config_words[0] = 32'(REG_FRAME);
    config_words[1] = 32'h0008_0400;
    config_words[2] = 32'(REG_DL_SIZE);
    config_words[3] = 32'h0;
    for (int i = 0; i < 5; i++) begin
      config_words[4 + 2 * i] = 32'(SHADOW_REGS[i]);
      config_words[5 + 2 * i] = SHADOW_SETS[0][i];
    end
    for (int i = 0; i < 256; i++) begin
      pal_words[i] = 24'($urandom);
    end

    // Expected filter inputs and settings of each frame
    for (int frame = 0; frame < case_frames; frame++) begin
      set = (frame < 2) ? 0 : frame - 1;
      for (int y = 0; y < case_height; y++) begin
        for (int x = 0; x < case_width; x++) begin
          frame_pixels[frame * frame_size + y * case_width + x] = shadow_pixel(x, y, frame);
        end
      end
      spatial_frame(frame, SHADOW_SETS[set][2], 4'(SHADOW_SETS[set][3]));
      frame_alpha[frame]   = SHADOW_SETS[set][0];
      frame_shift[frame]   = 4'(SHADOW_SETS[set][1]);
      frame_plateau[frame] = int'(SHADOW_SETS[set][4]);
    end

    program_case(1'b1);
    clear_plan();
    start_run(1'b0);
    for (int frame = 0; frame < case_frames; frame++) begin
      compare_out[frame]   = 1'b0;
      compare_store[frame] = 1'b0;
    end
    fork
      play_case(0, case_frames - 1);
      begin
        // Set 1 lands after the copy for frame 1 and before that frame reaches
        // the temporal unit, where a copy at the wrong time would show
        wait_row(1, 0);
        pix_cycles(16);
        shadow_write(1);
        check(store_count[1] == 0, "shadow: set 1 written after frame 1 reached the temporal unit");
        wait_row(2, case_height - 1);
        shadow_write(2);
        check(u_sensor.frame_now == 2, "shadow: set 2 written after frame 3 started");
      end
    join
    check_stream("shadow");
    check_status(32'h0);
    stop_run();
  endtask

  task automatic run_ring();
    boot();
    ring_registers();
    ring_packets();
    ring_status();
    ring_shadow();
    ring_polarity();
  endtask
