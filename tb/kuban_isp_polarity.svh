// ---------------------------------------------------------------------------
// kuban_isp_polarity.svh    Display polarity parts of the ring run
// ---------------------------------------------------------------------------

  // Cycles from a CTRL write started at a falling ring_clk edge to the first
  // falling pix_clk edge at which out_valid is seen low, with RUN written 0
  int polarity_stop_cycles = 0;

  function automatic logic [31:0] ctrl_word(bit run, bit black);
    return (run ? CTRL_RUN : 32'h0) | (black ? CTRL_POLARITY : 32'h0);
  endfunction

  // ---------------------------------------------------------------------------
  // Frames made by the testbench
  // ---------------------------------------------------------------------------

  // Frames of W x 8 at the minimum blanking, with the palette of the shadow
  // part left in PAL and the settings of its set 0
  task automatic polarity_frames(input string name, input int width, input int frames);
    logic [23:0] palette [0:255];
    for (int i = 0; i < 256; i++) begin
      palette[i] = pal_words[i];
    end
    clear_case();
    for (int i = 0; i < 256; i++) begin
      pal_words[i] = palette[i];
    end
    case_name         = name;
    case_width        = width;
    case_height       = 8;
    case_frames       = frames;
    case_config_count = 7;
    case_dl_count     = 0;
    case_pal_count    = 256;
    case_hblank       = HBLANK_MIN;
    frame_size        = case_width * case_height;

    config_words[0] = 32'(REG_FRAME);
    config_words[1] = 32'h0008_0000 | 32'(width);
    config_words[2] = 32'(REG_DL_SIZE);
    config_words[3] = 32'h0;
    for (int i = 0; i < 5; i++) begin
      config_words[4 + 2 * i] = 32'(SHADOW_REGS[i]);
      config_words[5 + 2 * i] = SHADOW_SETS[0][i];
    end
    for (int frame = 0; frame < frames; frame++) begin
      for (int y = 0; y < case_height; y++) begin
        for (int x = 0; x < case_width; x++) begin
          frame_pixels[frame * frame_size + y * case_width + x] = shadow_pixel(x, y, frame);
        end
      end
      spatial_frame(frame, SHADOW_SETS[0][2], 4'(SHADOW_SETS[0][3]));
    end
    hold_settings(SHADOW_SETS[0][0], 4'(SHADOW_SETS[0][1]), int'(SHADOW_SETS[0][4]));
    clear_plan();
  endtask

  // Starts like start_run, but sets POLARITY with RUN
  task automatic polarity_start(input bit black);
    u_dma.start(1'b0);
    clear_records();
    u_monitor.start();
    store_quiet = 1'b0;
    u_ring.write(REG_STATUS, STATUS_ALL);
    u_ring.write(REG_CTRL, ctrl_word(1'b1, black));
    pix_cycles(CLEAR_WAIT);
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      compare_out[frame]   = 1'b0;
      compare_store[frame] = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Full width, a ring reset, and RUN falling with POLARITY 1
  // ---------------------------------------------------------------------------

  // Full width at the minimum blanking brings each shadow copy as close to
  // the tail of the previous frame in the tone unit as the blanking allows.
  // Frames 0 to 2 are black-hot, white-hot and black-hot.
  task automatic polarity_stop();
    polarity_frames("polarity_stop", 1024, 3);
    program_case(1'b0);
    polarity_start(1'b1);
    fork
      u_sensor.send_case(0, 2);
      begin
        // A ring reset leaves CTRL and the frame's polarity as they are
        wait_row(0, 4);
        pulse_reset(1'b0, 1'b1);
        u_ring.expect_read(REG_CTRL, ctrl_word(1'b1, 1'b1), 32'hFFFF_FFFF, 1'b1);
        u_ring.write(REG_CTRL, ctrl_word(1'b1, 1'b0));
        wait_row(1, 4);
        u_ring.write(REG_CTRL, ctrl_word(1'b1, 1'b1));

        // RUN falls in the third output row of frame 2, which must end there
        while (out_count[2] < 2 * case_width + 1) begin
          @(negedge pix_clk);
        end
        @(negedge ring_clk);
        fork
          u_ring.write(REG_CTRL, ctrl_word(1'b0, 1'b1), 1'b1);
          begin
            polarity_stop_cycles = 0;
            do begin
              @(negedge pix_clk);
              polarity_stop_cycles++;
            end while (out_valid);
          end
        join
        $display("polarity: out_valid low %0d pix_clk cycles after the CTRL write started",
                 polarity_stop_cycles);
        check(out_count[2] % case_width != 0 && out_count[2] > 2 * case_width,
              $sformatf("polarity: RUN falling left %0d pixels of frame 2", out_count[2]));
        check(polarity_stop_cycles > 10 && polarity_stop_cycles < case_width - 8,
              $sformatf("polarity: out_valid fell %0d cycles after the write", polarity_stop_cycles));
        u_monitor.hush();
        store_quiet = 1'b1;
        u_dma.stop();
        u_ring.expect_read(REG_CTRL, ctrl_word(1'b0, 1'b1));
      end
    join
    pix_cycles(200);
    store_quiet = 1'b0;
    u_monitor.release_output();

    // Frames 0 and 1, each pixel followed from the store words
    case_frames       = 2;
    frame_polarity[0] = 1'b1;
    frame_polarity[1] = 1'b0;
    check_stream("polarity stop");
  endtask

  // ---------------------------------------------------------------------------
  // Writes around the shadow copy
  // ---------------------------------------------------------------------------

  // A write started at a falling ring_clk edge that clears RUN makes out_valid
  // low at falling pix_clk edge L = polarity_stop_cycles, so it acts at the
  // rising edge two before. sen_sof driven at falling edge m is sampled at the
  // next rising edge and copied two edges later, so the write meets the copy
  // at m = L - 4 and must act one frame later there. Trial k drives sen_sof
  // at m = L - 8 + k, for k = 1 to 8, and writes the opposite of the last value.
  task automatic polarity_sweep();
    localparam int FRAMES = 9;
    int meet;
    int edge_index;
    bit value [0:FRAMES-1];
    bit done;

    polarity_frames("polarity_sweep", 64, FRAMES);
    program_case(1'b0);
    polarity_start(1'b1);
    meet = polarity_stop_cycles - 4;
    for (int frame = 0; frame < FRAMES; frame++) begin
      value[frame] = (frame % 2) == 0;
      edge_index   = meet + frame - 4;
      if (frame == 0) begin
        frame_polarity[frame] = 1'b1;
        u_sensor.send_frame(frame, case_width, case_height, 32'h0, case_hblank, vertical_blank(frame));
        continue;
      end
      frame_polarity[frame] = (edge_index > meet) ? value[frame] : value[frame - 1];
      @(negedge ring_clk);
      fork
        begin
          u_ring.write(REG_CTRL, ctrl_word(1'b1, value[frame]), 1'b1);
          u_ring.expect_read(REG_CTRL, ctrl_word(1'b1, value[frame]));
        end
        begin
          pix_cycles(edge_index - 1);
          u_sensor.send_frame(frame, case_width, case_height, 32'h0, case_hblank, vertical_blank(frame));
        end
      join
    end
    wait_frame_out(FRAMES - 1, done);
    wait_stores(FRAMES - 1);
    check_complete(0, FRAMES - 1);
    check_stream("polarity sweep");
    check_status(32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Pix reset alone
  // ---------------------------------------------------------------------------

  // RUN and POLARITY are 1. The frame sent joins the case unchecked.
  task automatic polarity_pix_reset();
    case_frames++;
    u_monitor.release_output();
    fork
      u_sensor.send_frame(case_frames - 1, case_width, case_height, 32'h0, case_hblank,
                          vertical_blank(case_frames - 1));
      begin
        wait_row(case_frames - 1, 4);
        pulse_reset(1'b1, 1'b0);
        u_ring.expect_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, 1'b1);
        u_monitor.hush();
        u_dma.stop();
      end
    join
    u_monitor.release_output();
  endtask

  // ---------------------------------------------------------------------------
  // Case polarity
  // ---------------------------------------------------------------------------

  // Frame 0 follows the reset value. Each later frame's value is written in
  // row 1 of the frame before, ahead of that frame's first pixel in the tone
  // unit, or in its second last row, while the tone unit sends it.
  task automatic polarity_case();
    logic [31:0] bits [0:MAX_FRAMES-1];
    string       path;
    if (!load_case("polarity") || !case_file("polarity.hex", path)) begin
      return;
    end
    for (int i = 0; i < MAX_FRAMES; i++) begin
      bits[i] = '0;
    end
    $readmemh(path, bits);
    check(bits[0] == 0, "polarity: case frame 0 must follow the reset value");
    program_case(1'b1);
    start_run(1'b0);
    fork
      play_case(0, case_frames - 1);
      for (int frame = 1; frame < case_frames; frame++) begin
        wait_row(frame - 1, (frame % 2 == 1) ? 1 : case_height - 2);
        u_ring.write(REG_CTRL, ctrl_word(1'b1, bits[frame][0]));
        u_ring.expect_read(REG_CTRL, ctrl_word(1'b1, bits[frame][0]));
      end
    join
    check_status(32'h0);
    stop_run();
  endtask

  task automatic ring_polarity();
    polarity_stop();
    polarity_sweep();
    polarity_pix_reset();
    polarity_case();
  endtask
