// ---------------------------------------------------------------------------
// kuban_tb_pkg.sv    Testbench case data, checks and reference arithmetic
// ---------------------------------------------------------------------------

package kuban_tb_pkg;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [15:0] REG_ID        = 16'h0000;
  localparam logic [15:0] REG_CTRL      = 16'h0001;
  localparam logic [15:0] REG_FRAME     = 16'h0002;
  localparam logic [15:0] REG_DL_SIZE   = 16'h0003;
  localparam logic [15:0] REG_SP_WEIGHT = 16'h0004;
  localparam logic [15:0] REG_SP_SHIFT  = 16'h0005;
  localparam logic [15:0] REG_TF_ALPHA  = 16'h0006;
  localparam logic [15:0] REG_TF_SHIFT  = 16'h0007;
  localparam logic [15:0] REG_PLATEAU   = 16'h0008;
  localparam logic [15:0] REG_STATUS    = 16'h0009;
  localparam logic [15:0] REG_DL_COUNT  = 16'h000A;
  localparam logic [15:0] DL_BASE       = 16'h1000;
  localparam logic [15:0] PAL_BASE      = 16'h2000;

  localparam logic [31:0] ID_VALUE      = 32'h4B495350;

  localparam logic [31:0] CTRL_RUN      = 32'h0000_0001;
  localparam logic [31:0] CTRL_DL_RAW   = 32'h0000_0002;
  localparam logic [31:0] CTRL_POLARITY = 32'h0000_0004;

  // STATUS bits 5 to 8 depend on the DMA behaviour of each run
  localparam logic [31:0] STATUS_STREAM = 32'h0000_01E0;
  localparam logic [31:0] STATUS_MODEL  = 32'h0000_1E1F;
  localparam logic [31:0] STATUS_ALL    = 32'h0000_1FFF;

  localparam int STATUS_ROW_EXTRA       = 2;
  localparam int STATUS_FETCH_UNDERRUN  = 5;
  localparam int STATUS_FETCH_SOF_LATE  = 6;
  localparam int STATUS_FETCH_SOF_MISS  = 7;
  localparam int STATUS_STORE_OVERFLOW  = 8;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int MAX_PIXELS  = 32768;
  localparam int MAX_FRAMES  = 16;
  localparam int MAX_CONFIG  = 64;
  localparam int MAX_DL      = 1024;
  localparam int HBLANK_MIN  = 32;
  localparam int CLEAR_WAIT  = 2000;

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------

  string       case_root = "tests/cases";
  string       case_name;
  int          case_width;
  int          case_height;
  int          case_frames;
  int          case_config_count;
  int          case_dl_count;
  int          case_pal_count;
  int          case_hblank;
  int          frame_size;

  logic [31:0] meta_words     [0:7];
  logic [31:0] vblank_words   [0:MAX_FRAMES-1];
  logic [31:0] config_words   [0:2*MAX_CONFIG-1];
  logic [31:0] dl_words       [0:2*MAX_DL-1];
  logic [23:0] pal_words      [0:255];
  logic [13:0] frame_pixels   [0:MAX_PIXELS-1];
  logic [31:0] error_words    [0:MAX_FRAMES-1];
  logic [15:0] history_words  [0:MAX_PIXELS-1];
  logic [13:0] expect_spatial [0:MAX_PIXELS-1];
  logic [15:0] expect_store   [0:MAX_PIXELS-1];
  logic [31:0] expect_out     [0:MAX_PIXELS-1];
  logic [31:0] expect_regs    [0:MAX_FRAMES];

  // ---------------------------------------------------------------------------
  // Records of one case run
  // ---------------------------------------------------------------------------

  logic [15:0] store_log      [0:MAX_PIXELS-1];
  logic [15:0] fetch_log      [0:MAX_PIXELS-1];
  logic [31:0] out_log        [0:MAX_PIXELS-1];
  int          store_count    [0:MAX_FRAMES-1];
  int          fetch_count    [0:MAX_FRAMES-1];
  int          out_count      [0:MAX_FRAMES-1];

  // Per-frame expectations: which stream is compared with the case as it arrives
  bit          compare_out    [0:MAX_FRAMES-1];
  bit          compare_store  [0:MAX_FRAMES-1];
  bit          drops_allowed  [0:MAX_FRAMES-1];

  // ---------------------------------------------------------------------------
  // Check bookkeeping
  // ---------------------------------------------------------------------------

  int checks        = 0;
  int failures      = 0;
  int failure_limit = 60;
  bit finished      = 1'b0;

  // $finish ends the run only after the current time step, so later checks are ignored
  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("checks %0d failures %0d at %0t", checks, failures, $realtime);
    if (failures == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void check(bit ok, string what);
    if (finished) begin
      return;
    end
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 40) begin
        $display("MISMATCH at %0t: %s", $time, what);
      end
      if (failures >= failure_limit) begin
        $display("too many mismatches, run stopped");
        finish_run();
      end
    end
  endfunction

  function automatic void fail(string what);
    check(1'b0, what);
  endfunction

  // ---------------------------------------------------------------------------
  // Case loading
  // ---------------------------------------------------------------------------

  function automatic bit file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // A missing file fails the run, so a case that cannot be read never passes
  function automatic bit case_file(string name, output string path);
    path = {case_root, "/", case_name, "/", name};
    if (!file_present(path)) begin
      fail({"case file missing: ", path});
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void clear_case();
    for (int i = 0; i < MAX_PIXELS; i++) begin
      frame_pixels[i]   = '0;
      history_words[i]  = '0;
      expect_spatial[i] = '0;
      expect_store[i]   = '0;
      expect_out[i]     = '0;
    end
    for (int i = 0; i < MAX_FRAMES; i++) begin
      vblank_words[i] = '0;
      error_words[i]  = '0;
      expect_regs[i]  = '0;
    end
    expect_regs[MAX_FRAMES] = '0;
    for (int i = 0; i < 2 * MAX_CONFIG; i++) begin
      config_words[i] = '0;
    end
    for (int i = 0; i < 2 * MAX_DL; i++) begin
      dl_words[i] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      pal_words[i] = '0;
    end
  endfunction

  function automatic bit load_case(string name);
    string path;
    clear_case();
    case_name = name;
    if (!case_file("meta.hex", path)) begin
      return 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      meta_words[i] = '0;
    end
    $readmemh(path, meta_words);
    case_width        = int'(meta_words[0]);
    case_height       = int'(meta_words[1]);
    case_frames       = int'(meta_words[2]);
    case_config_count = int'(meta_words[3]);
    case_dl_count     = int'(meta_words[4]);
    case_pal_count    = int'(meta_words[5]);
    case_hblank       = (meta_words[6] == 0) ? HBLANK_MIN : int'(meta_words[6]);
    frame_size        = case_width * case_height;

    if (case_width < 16 || case_width > 1024 || case_height < 8 || case_height > 768 ||
        case_frames < 1 || case_frames > MAX_FRAMES || case_frames * frame_size > MAX_PIXELS ||
        case_config_count > MAX_CONFIG || case_dl_count > MAX_DL ||
        (case_pal_count != 0 && case_pal_count != 256)) begin
      fail($sformatf("case %s: meta.hex out of range", name));
      return 1'b0;
    end

    if (!case_file("vblank.hex", path)) return 1'b0;
    $readmemh(path, vblank_words);
    if (!case_file("errors.hex", path)) return 1'b0;
    $readmemh(path, error_words);
    if (case_config_count > 0) begin
      if (!case_file("config.hex", path)) return 1'b0;
      $readmemh(path, config_words);
    end
    if (case_dl_count > 0) begin
      if (!case_file("dl.hex", path)) return 1'b0;
      $readmemh(path, dl_words);
    end
    if (case_pal_count > 0) begin
      if (!case_file("pal.hex", path)) return 1'b0;
      $readmemh(path, pal_words);
    end
    if (!case_file("frames.hex", path)) return 1'b0;
    $readmemh(path, frame_pixels);
    if (!case_file("history.hex", path)) return 1'b0;
    $readmemh(path, history_words);
    if (!case_file("expect_spatial.hex", path)) return 1'b0;
    $readmemh(path, expect_spatial);
    if (!case_file("expect_store.hex", path)) return 1'b0;
    $readmemh(path, expect_store);
    if (!case_file("expect_out.hex", path)) return 1'b0;
    $readmemh(path, expect_out);
    if (!case_file("expect_regs.hex", path)) return 1'b0;
    $readmemh(path, expect_regs);
    $display("case %s: %0d x %0d x %0d, %0d writes, %0d DL entries", name, case_width, case_height,
             case_frames, case_config_count, case_dl_count);
    return 1'b1;
  endfunction

  function automatic logic [31:0] config_value(logic [15:0] address, logic [31:0] fallback);
    logic [31:0] value;
    value = fallback;
    for (int i = 0; i < case_config_count; i++) begin
      if (config_words[2*i][15:0] == address) begin
        value = config_words[2*i+1];
      end
    end
    return value;
  endfunction

  function automatic int vertical_blank(int frame);
    int minimum;
    minimum = 3 * (case_width + 32) + 64;
    if (minimum < 2240) begin
      minimum = 2240;
    end
    return (vblank_words[frame] == 0) ? minimum : int'(vblank_words[frame]);
  endfunction

  // ---------------------------------------------------------------------------
  // Run records
  // ---------------------------------------------------------------------------

  function automatic void clear_records();
    for (int i = 0; i < MAX_PIXELS; i++) begin
      store_log[i] = '0;
      fetch_log[i] = '0;
      out_log[i]   = '0;
    end
    for (int i = 0; i < MAX_FRAMES; i++) begin
      store_count[i]   = 0;
      fetch_count[i]   = 0;
      out_count[i]     = 0;
      compare_out[i]   = 1'b1;
      compare_store[i] = 1'b1;
      drops_allowed[i] = 1'b0;
    end
  endfunction

  function automatic void record_out(int frame, int position, logic [31:0] value);
    int index;
    index = frame * frame_size + position;
    out_log[index] = value;
    out_count[frame]++;
    if (compare_out[frame]) begin
      check(value == expect_out[index],
            $sformatf("%s out frame %0d pixel (%0d, %0d): %08h, expected %08h", case_name, frame,
                      position % case_width, position / case_width, value, expect_out[index]));
    end
  endfunction

  function automatic void record_store(int frame, int position, logic [15:0] value);
    int index;
    index = frame * frame_size + position;
    store_log[index] = value;
    store_count[frame]++;
    if (compare_store[frame]) begin
      check(value == expect_store[index],
            $sformatf("%s store frame %0d pixel (%0d, %0d): %04h, expected %04h", case_name, frame,
                      position % case_width, position / case_width, value, expect_store[index]));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Defect list code
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] hsiao_encode(logic [25:0] data);
    logic [25:0] masks [6];
    logic [5:0]  check_bits;
    masks[0] = 26'h1F12CB7;
    masks[1] = 26'h2F2555B;
    masks[2] = 26'h3749A6D;
    masks[3] = 26'h3B8E38E;
    masks[4] = 26'h3DF03F0;
    masks[5] = 26'h3EFFC00;
    for (int row = 0; row < 6; row++) begin
      check_bits[row] = ~(^(data & masks[row]));
    end
    return {check_bits, data};
  endfunction

  // ---------------------------------------------------------------------------
  // Temporal filter
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] temporal_new(logic [13:0] pixel, logic [15:0] history,
                                               logic [31:0] alpha, logic [3:0] shift);
    int cq;
    int difference;
    int magnitude;
    int index;
    int weight;
    int step;
    cq         = 4 * int'(pixel);
    difference = cq - int'(history);
    magnitude  = (difference < 0) ? -difference : difference;
    index      = magnitude >> shift;
    if (index > 7) begin
      index = 7;
    end
    weight = int'(alpha[4*index +: 4]) + 1;
    step   = (weight * difference + 8) >>> 4;
    return 16'(int'(history) + step);
  endfunction

  // ---------------------------------------------------------------------------
  // Spatial filter
  // ---------------------------------------------------------------------------

  // Filter of one frame of frame_pixels into expect_spatial. The defect list
  // must be empty, so the filter sees the sensor pixels.
  function automatic void spatial_frame(int frame, logic [31:0] weights, logic [3:0] shift);
    int base;
    int centre;
    int neighbour;
    int difference;
    int index;
    int weight;
    int column;
    int row;
    int product;
    int total;
    base = frame * frame_size;
    for (int y = 0; y < case_height; y++) begin
      for (int x = 0; x < case_width; x++) begin
        centre  = int'(frame_pixels[base + y * case_width + x]);
        weight  = int'(weights[3:0]);
        product = weight * centre;
        total   = weight;
        for (int dy = -2; dy <= 2; dy++) begin
          for (int dx = -2; dx <= 2; dx++) begin
            if (dx == 0 && dy == 0) begin
              continue;
            end
            column     = (x + dx < 0) ? 0 : (x + dx > case_width - 1) ? case_width - 1 : x + dx;
            row        = (y + dy < 0) ? 0 : (y + dy > case_height - 1) ? case_height - 1 : y + dy;
            neighbour  = int'(frame_pixels[base + row * case_width + column]);
            difference = (neighbour > centre) ? neighbour - centre : centre - neighbour;
            index      = difference >> shift;
            if (index > 7) begin
              index = 7;
            end
            weight   = int'(weights[4*index +: 4]);
            product += weight * neighbour;
            total   += weight;
          end
        end
        expect_spatial[base + y * case_width + x] = (total == 0) ? 14'(centre)
                                                                  : 14'((product + total / 2) / total);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Histogram, tone table and palette
  // ---------------------------------------------------------------------------

  int          tone_table      [0:1024];
  logic [13:0] temporal_pixels [0:MAX_PIXELS-1];

  function automatic void linear_table();
    for (int bin = 0; bin < 1024; bin++) begin
      tone_table[bin] = bin / 4;
    end
    tone_table[1024] = 255;
  endfunction

  // Table built from one frame of temporal_pixels, for the frame after it
  function automatic void build_table(int frame, int plateau);
    longint counts [0:1023];
    longint total;
    longint running;
    for (int bin = 0; bin < 1024; bin++) begin
      counts[bin] = 0;
    end
    for (int i = 0; i < frame_size; i++) begin
      counts[temporal_pixels[frame * frame_size + i][13:4]]++;
    end
    total = 0;
    for (int bin = 0; bin < 1024; bin++) begin
      if (counts[bin] > longint'(plateau)) begin
        counts[bin] = longint'(plateau);
      end
      total += counts[bin];
    end
    if (total == 0) begin
      linear_table();
      return;
    end
    running = 0;
    for (int bin = 0; bin <= 1024; bin++) begin
      tone_table[bin] = int'((255 * running) / total);
      if (bin < 1024) begin
        running += counts[bin];
      end
    end
  endfunction

  function automatic logic [7:0] tone_luma(logic [13:0] pixel);
    int bin;
    int fraction;
    bin      = int'(pixel[13:4]);
    fraction = int'(pixel[3:0]);
    return 8'((tone_table[bin] * (16 - fraction) + tone_table[bin+1] * fraction + 8) / 16);
  endfunction

  // ---------------------------------------------------------------------------
  // Stream runs
  // ---------------------------------------------------------------------------

  localparam int PLAN_FILTERED   = 0;
  localparam int PLAN_UNFILTERED = 1;
  localparam int PLAN_SPLIT      = 2;
  localparam int PLAN_WINDOW     = 3;

  // SPLIT: filtered before plan_first, unfiltered from it.
  // WINDOW: either outcome in plan_first to plan_last - 1, filtered elsewhere.
  int plan_kind  [0:MAX_FRAMES-1];
  int plan_first [0:MAX_FRAMES-1];
  int plan_last  [0:MAX_FRAMES-1];
  bit plan_skips [0:MAX_FRAMES-1];

  // Temporal, histogram and polarity settings in force for each frame
  logic [31:0] frame_alpha    [0:MAX_FRAMES-1];
  logic [3:0]  frame_shift    [0:MAX_FRAMES-1];
  int          frame_plateau  [0:MAX_FRAMES-1];
  bit          frame_polarity [0:MAX_FRAMES-1];

  function automatic void hold_settings(logic [31:0] alpha, logic [3:0] shift, int plateau);
    for (int i = 0; i < MAX_FRAMES; i++) begin
      frame_alpha[i]   = alpha;
      frame_shift[i]   = shift;
      frame_plateau[i] = plateau;
    end
  endfunction

  function automatic void clear_plan();
    for (int i = 0; i < MAX_FRAMES; i++) begin
      plan_kind[i]      = PLAN_FILTERED;
      plan_first[i]     = 0;
      plan_last[i]      = 0;
      plan_skips[i]     = 1'b0;
      frame_polarity[i] = 1'b0;
    end
    plan_kind[0] = PLAN_UNFILTERED;
  endfunction

  // Every store word is the filtered value of its pixel, from the spatial output and the
  // history word the DMA sent for it, or the unfiltered one where the plan allows it. The
  // back half of the pipeline is then followed from the words seen, so out is exact too.
  function automatic void check_stream(string label);
    logic [15:0] filtered;
    logic [15:0] unfiltered;
    logic [15:0] predicted [0:MAX_PIXELS-1];
    logic [15:0] seen;
    logic [31:0] expected;
    bit          may_filter;
    bit          may_skip;
    int          index;
    int          skipped;
    int          matched;

    linear_table();
    for (int frame = 0; frame < case_frames; frame++) begin
      skipped = 0;
      for (int i = 0; i < frame_size; i++) begin
        index      = frame * frame_size + i;
        filtered   = temporal_new(expect_spatial[index], fetch_log[index], frame_alpha[frame],
                                  frame_shift[frame]);
        unfiltered = {expect_spatial[index], 2'b00};
        case (plan_kind[frame])
          PLAN_UNFILTERED: begin
            may_filter = 1'b0;
            may_skip   = 1'b1;
          end
          PLAN_SPLIT: begin
            may_filter = i < plan_first[frame];
            may_skip   = i >= plan_first[frame];
          end
          PLAN_WINDOW: begin
            may_filter = 1'b1;
            may_skip   = i >= plan_first[frame] && i < plan_last[frame];
          end
          default: begin
            may_filter = 1'b1;
            may_skip   = 1'b0;
          end
        endcase
        predicted[i] = may_filter ? filtered : unfiltered;

        if (!drops_allowed[frame]) begin
          seen = store_log[index];
          check((may_filter && seen == filtered) || (may_skip && seen == unfiltered),
                $sformatf("%s store frame %0d pixel (%0d, %0d): %04h, filtered %04h, unfiltered %04h%s",
                          label, frame, i % case_width, i / case_width, seen, filtered, unfiltered,
                          may_skip ? " (either)" : ""));
          if (seen == unfiltered && seen != filtered) begin
            skipped++;
          end
          temporal_pixels[index] = seen[15:2];
        end else begin
          temporal_pixels[index] = predicted[i][15:2];
        end
      end

      // Words left after a store overflow keep their order
      if (drops_allowed[frame]) begin
        matched = 0;
        for (int i = 0; i < frame_size && matched < store_count[frame]; i++) begin
          if (store_log[frame * frame_size + matched] == predicted[i]) begin
            matched++;
          end
        end
        check(matched == store_count[frame] && store_count[frame] < frame_size && store_count[frame] > 0,
              $sformatf("%s frame %0d: %0d of %0d stored words in order, expected a dropped word",
                        label, frame, matched, store_count[frame]));
      end

      if (plan_skips[frame]) begin
        check(skipped > 0, $sformatf("%s frame %0d: no pixel passed unfiltered", label, frame));
      end
      if (!finished) begin
        $display("%s frame %0d: %0d pixels unfiltered, %0d words stored", label, frame, skipped,
                 store_count[frame]);
      end

      for (int i = 0; i < frame_size; i++) begin
        index    = frame * frame_size + i;
        expected = {tone_luma(temporal_pixels[index]), 24'h0};
        if (frame_polarity[frame]) begin
          expected[31:24] = ~expected[31:24];
        end
        expected[23:0] = pal_words[expected[31:24]];
        check(out_log[index] == expected,
              $sformatf("%s out frame %0d pixel (%0d, %0d): %08h, expected %08h", label, frame,
                        i % case_width, i / case_width, out_log[index], expected));
      end
      build_table(frame, frame_plateau[frame]);
    end
  endfunction

endpackage
