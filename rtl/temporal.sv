// ---------------------------------------------------------------------------
// temporal.sv    Recursive temporal filter with history streams
// ---------------------------------------------------------------------------

module temporal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        run_toggle,
  input  logic [31:0] cfg_alpha,
  input  logic [3:0]  cfg_shift,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_eof,
  input  logic        in_err,
  input  logic [13:0] in_data,
  input  logic [15:0] dma_rd_data,
  input  logic        dma_rd_valid,
  input  logic        dma_rd_sof,
  input  logic        dma_wr_ready,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eol,
  output logic        out_eof,
  output logic [13:0] out_data,
  output logic        dma_rd_ready,
  output logic [15:0] dma_wr_data,
  output logic        dma_wr_valid,
  output logic        dma_wr_sof,
  output logic        evt_fetch_underrun,
  output logic        evt_fetch_sof_unexpected,
  output logic        evt_fetch_sof_missing,
  output logic        evt_store_overflow
);

  localparam int DEPTH      = 40;
  localparam int LEVEL_BITS = $clog2(DEPTH + 1);
  localparam int DEBT_BITS  = 20;

  logic                  gated_clk;
  logic                  gate_enable;

  logic                  fetch_valid;
  logic                  fetch_sof;
  logic [15:0]           fetch_data;
  logic                  fetch_head_valid;
  logic [16:0]           fetch_head;
  logic [LEVEL_BITS-1:0] fetch_count;
  logic [LEVEL_BITS-1:0] fetch_claim;
  logic                  fetch_empty;
  logic                  head_start;
  logic                  head_word;
  logic                  head_owed;
  logic                  fetch_pop;
  logic                  ready_next;

  logic                  aligned;
  logic                  aligned_next;
  logic                  start_late;
  logic                  start_late_next;
  logic [DEBT_BITS-1:0]  debt;
  logic [DEBT_BITS-1:0]  debt_next;
  logic [DEBT_BITS-1:0]  debt_step;
  logic                  debt_up;
  logic                  debt_down;
  logic                  debt_zero;
  logic                  take;
  logic                  underrun;
  logic                  unexpected;
  logic                  missing;
  logic                  history_valid;
  logic                  frame_incomplete;
  logic                  incomplete_next;

  logic [31:0]           alpha;
  logic [3:0]            shift;

  logic                  pixel_valid;
  logic                  pixel_sof;
  logic                  pixel_eol;
  logic                  pixel_eof;
  logic                  pixel_err;
  logic [13:0]           pixel_data;

  logic                  pair_valid;
  logic                  pair_sof;
  logic                  pair_eol;
  logic                  pair_eof;
  logic                  pair_err;
  logic                  pair_filter;
  logic [13:0]           pair_pixel;
  logic [15:0]           pair_history;

  logic                  diff_valid;
  logic                  diff_sof;
  logic                  diff_eol;
  logic                  diff_eof;
  logic                  diff_err;
  logic                  diff_filter;
  logic [16:0]           diff_value;
  logic [15:0]           diff_negated;
  logic [15:0]           diff_history;
  logic [15:0]           magnitude;
  logic [15:0]           scaled;
  logic [2:0]            alpha_index;

  logic                  weight_valid;
  logic                  weight_sof;
  logic                  weight_eol;
  logic                  weight_eof;
  logic                  weight_err;
  logic [3:0]            weight_field;
  logic [16:0]           weight_difference;
  logic [15:0]           weight_history;
  logic [19:0]           spread;
  logic [19:0]           blend_sum;

  logic                  out_err;
  logic [15:0]           out_word;

  logic                  store_full;
  logic                  store_push;
  logic [LEVEL_BITS-1:0] store_count;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // Most event pulses are cleared under the pixel or the full store FIFO
  // that raised them. A late first word without the marker can raise
  // FETCH_SOF_MISSING with no pixel in flight, so that pulse holds the gate.
  assign gate_enable = run_toggle
                     | in_valid
                     | pixel_valid
                     | pair_valid
                     | diff_valid
                     | weight_valid
                     | out_valid
                     | fetch_valid
                     | fetch_pop
                     | (ready_next != dma_rd_ready)
                     | dma_wr_valid
                     | evt_fetch_sof_missing;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Fetch stream
  // ---------------------------------------------------------------------------

  // Capture on the ungated clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= dma_rd_valid & dma_rd_ready;
    end
  end

  always_ff @(posedge clk) begin
    fetch_sof  <= dma_rd_sof;
    fetch_data <= dma_rd_data;
  end

  temporal_fifo #(
    .DEPTH (DEPTH),
    .WIDTH (17)
  ) u_fetch_fifo (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (!run),
    .push       (fetch_valid),
    .push_data  ({fetch_sof, fetch_data}),
    .pop        (fetch_pop),
    .head_valid (fetch_head_valid),
    .head       (fetch_head),
    .count      (fetch_count)
  );

  // Ready leaves room for the captured word, a word moving now and one
  // moving in the next cycle. Pops are not counted, to keep the path short.
  assign fetch_claim = fetch_count + fetch_valid + dma_rd_ready;
  assign ready_next  = run & (fetch_claim <= LEVEL_BITS'(DEPTH - 1));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_rd_ready <= 1'b0;
    end else begin
      dma_rd_ready <= ready_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Input register and frame settings
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_sof   <= 1'b0;
      pixel_eol   <= 1'b0;
      pixel_eof   <= 1'b0;
      pixel_err   <= 1'b0;
    end else begin
      pixel_valid <= run & in_valid;
      pixel_sof   <= in_sof;
      pixel_eol   <= in_eol;
      pixel_eof   <= in_eof;
      pixel_err   <= in_err;
    end
  end

  always_ff @(posedge gated_clk) begin
    pixel_data <= in_data;
  end

  // Settings gate, open at the first pixel of a frame
  logic setting_load;
  logic setting_clk;

  assign setting_load = run && in_valid && in_sof;

  clock_gate u_alpha_gate (
    .clk         (gated_clk),
    .enable      (setting_load),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    alpha <= cfg_alpha;
    shift <= cfg_shift;
  end

  // ---------------------------------------------------------------------------
  // Fetch alignment
  // ---------------------------------------------------------------------------

  assign fetch_empty = !fetch_head_valid;
  assign head_start  = !fetch_empty && fetch_head[16];
  assign head_word   = !fetch_empty && !fetch_head[16];
  assign debt_zero   = (debt == '0);

  // The debt discards words without the marker. While the start word of
  // pixel (0, 0) is late, it discards that word and nothing else.
  assign head_owed   = !fetch_empty && (fetch_head[16] == start_late);

  always_comb begin
    fetch_pop    = 1'b0;
    take         = 1'b0;
    underrun     = 1'b0;
    unexpected   = 1'b0;
    missing      = 1'b0;
    aligned_next = aligned;

    // First pixel of a frame
    if (pixel_valid && pixel_sof) begin
      fetch_pop    = !fetch_empty;
      take         = head_start;
      aligned_next = !head_word;
      missing      = head_word;
      underrun     = fetch_empty;

    // Late start word missing its marker
    end else if (start_late && head_word) begin
      fetch_pop    = 1'b1;
      missing      = 1'b1;
      aligned_next = 1'b0;

    // Aligned frame, later pixels and gaps
    end else if (aligned) begin
      if (pixel_valid) begin
        if (fetch_empty) begin
          underrun = 1'b1;
        end else if (!head_owed) begin
          unexpected   = 1'b1;
          aligned_next = 1'b0;
        end else if (debt_zero) begin
          fetch_pop = 1'b1;
          take      = 1'b1;
        end else begin
          // The head word is owed to an earlier pixel, so this pixel goes
          // without one too and the debt stays as it is
          fetch_pop = 1'b1;
          underrun  = 1'b1;
        end
      end else if (head_owed && !debt_zero) begin
        fetch_pop = 1'b1;
      end

    // Search for the next start word
    end else begin
      fetch_pop = head_word;
    end
  end

  // Late start word. An empty FIFO at the first pixel owes that pixel the
  // start word, and any word reaching the head settles the case. The owed
  // word ends with the frame's last pixel, so a start word that arrives in
  // the blanking is held for the next frame instead of being discarded.
  assign start_late_next = fetch_empty
                         & !(pixel_valid & pixel_eof)
                         & (start_late | (pixel_valid & pixel_sof));

  // Debt step. The direction is known from registers alone, which lets the
  // adder run beside the decision logic.
  assign debt_up   = pixel_valid && !pixel_sof && aligned && fetch_empty;
  assign debt_down = !pixel_valid && aligned && head_owed && !debt_zero;
  assign debt_step = debt_up ? debt + 1'b1 : debt - 1'b1;

  assign debt_next = (pixel_valid && pixel_sof) ? DEBT_BITS'(fetch_empty) : debt_step;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned                  <= 1'b0;
      start_late               <= 1'b0;
      evt_fetch_underrun       <= 1'b0;
      evt_fetch_sof_unexpected <= 1'b0;
      evt_fetch_sof_missing    <= 1'b0;
    end else if (!run) begin
      aligned                  <= 1'b0;
      start_late               <= 1'b0;
      evt_fetch_underrun       <= 1'b0;
      evt_fetch_sof_unexpected <= 1'b0;
      evt_fetch_sof_missing    <= 1'b0;
    end else begin
      aligned                  <= aligned_next;
      start_late               <= start_late_next;
      evt_fetch_underrun       <= underrun;
      evt_fetch_sof_unexpected <= unexpected;
      evt_fetch_sof_missing    <= missing;
    end
  end

  // Debt gate, open while stopped, at a frame start and for a step
  logic debt_load;
  logic debt_clk;

  assign debt_load = !run || (pixel_valid && pixel_sof) || debt_up || debt_down;

  clock_gate u_debt_gate (
    .clk         (gated_clk),
    .enable      (debt_load),
    .test_enable (scan_en),
    .gated_clk   (debt_clk)
  );

  always_ff @(posedge debt_clk or negedge rst_n) begin
    if (!rst_n) begin
      debt <= '0;
    end else if (!run) begin
      debt <= '0;
    end else begin
      debt <= debt_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Pixel and history pair
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      pair_sof    <= 1'b0;
      pair_eol    <= 1'b0;
      pair_eof    <= 1'b0;
      pair_err    <= 1'b0;
      pair_filter <= 1'b0;
    end else begin
      pair_valid  <= run & pixel_valid;
      pair_sof    <= pixel_sof;
      pair_eol    <= pixel_eol;
      pair_eof    <= pixel_eof;
      pair_err    <= pixel_err;
      pair_filter <= take & history_valid;
    end
  end

  // An unfiltered pixel is paired with zero, which keeps unknown FIFO
  // contents out of the arithmetic
  always_ff @(posedge gated_clk) begin
    pair_pixel   <= pixel_data;
    pair_history <= take ? fetch_head[15:0] : '0;
  end

  // ---------------------------------------------------------------------------
  // Frame difference
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid  <= 1'b0;
      diff_sof    <= 1'b0;
      diff_eol    <= 1'b0;
      diff_eof    <= 1'b0;
      diff_err    <= 1'b0;
      diff_filter <= 1'b0;
    end else begin
      diff_valid  <= run & pair_valid;
      diff_sof    <= pair_sof;
      diff_eol    <= pair_eol;
      diff_eof    <= pair_eof;
      diff_err    <= pair_err;
      diff_filter <= pair_filter;
    end
  end

  always_ff @(posedge gated_clk) begin
    diff_value   <= {1'b0, pair_pixel, 2'b00} - {1'b0, pair_history};
    diff_negated <= pair_history - {pair_pixel, 2'b00};
    diff_history <= pair_history;
  end

  // ---------------------------------------------------------------------------
  // Blend weight
  // ---------------------------------------------------------------------------

  assign magnitude   = diff_value[16] ? diff_negated : diff_value[15:0];
  assign scaled      = magnitude >> shift;
  assign alpha_index = (scaled[15:3] != '0) ? 3'd7 : scaled[2:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
      weight_sof   <= 1'b0;
      weight_eol   <= 1'b0;
      weight_eof   <= 1'b0;
      weight_err   <= 1'b0;
    end else begin
      weight_valid <= run & diff_valid;
      weight_sof   <= diff_sof;
      weight_eol   <= diff_eol;
      weight_eof   <= diff_eof;
      weight_err   <= diff_err;
    end
  end

  // Field 15 (k = 16) makes the blend return 4c, which is the unfiltered value
  always_ff @(posedge gated_clk) begin
    weight_field      <= diff_filter ? alpha[4*alpha_index +: 4] : 4'hF;
    weight_difference <= diff_value;
    weight_history    <= diff_history;
  end

  // ---------------------------------------------------------------------------
  // Blend
  // ---------------------------------------------------------------------------

  // 16h + 8 + k d with k = field + 1, so bits 19:4 are h + floor((k d + 8) / 16).
  // The true sum lies in 0 to 2^20 - 1, so 20 bits hold it exactly.
  assign spread    = {{3{weight_difference[16]}}, weight_difference};
  assign blend_sum = {weight_history, 4'b1000}
                   + spread
                   + (weight_field[0] ? spread : '0)
                   + (weight_field[1] ? {spread[18:0], 1'b0} : '0)
                   + (weight_field[2] ? {spread[17:0], 2'b00} : '0)
                   + (weight_field[3] ? {spread[16:0], 3'b000} : '0);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sof   <= 1'b0;
      out_eol   <= 1'b0;
      out_eof   <= 1'b0;
      out_err   <= 1'b0;
    end else begin
      out_valid <= run & weight_valid;
      out_sof   <= weight_sof;
      out_eol   <= weight_eol;
      out_eof   <= weight_eof;
      out_err   <= weight_err;
    end
  end

  always_ff @(posedge gated_clk) begin
    out_word <= blend_sum[19:4];
  end

  assign out_data = out_word[15:2];

  // ---------------------------------------------------------------------------
  // Store stream
  // ---------------------------------------------------------------------------

  // A word is dropped when the FIFO is full at the start of the cycle, even
  // if the port takes a word in that cycle
  assign store_full = (store_count == LEVEL_BITS'(DEPTH));
  assign store_push = out_valid & !store_full;

  // The FIFO head is the port register. dma_wr_ready acts on it without a
  // register, so a word moves in every cycle in which valid and ready are
  // both high.
  temporal_store_fifo #(
    .DEPTH (DEPTH),
    .WIDTH (17)
  ) u_store_fifo (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (!run),
    .push       (store_push),
    .push_data  ({out_sof, out_word}),
    .ready      (dma_wr_ready),
    .head_valid (dma_wr_valid),
    .head       ({dma_wr_sof, dma_wr_data}),
    .count      (store_count)
  );

  // ---------------------------------------------------------------------------
  // Frame history state
  // ---------------------------------------------------------------------------

  // The stored frame counts as history only if it was stored whole from its
  // first pixel. Reset and stop mark it incomplete, so a frame tail seen after
  // RUN rises never validates the history.
  assign incomplete_next = (frame_incomplete & !out_sof) | store_full;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_incomplete   <= 1'b1;
      history_valid      <= 1'b0;
      evt_store_overflow <= 1'b0;
    end else if (!run) begin
      frame_incomplete   <= 1'b1;
      history_valid      <= 1'b0;
      evt_store_overflow <= 1'b0;
    end else begin
      evt_store_overflow <= out_valid & store_full;
      if (out_valid) begin
        frame_incomplete <= incomplete_next;
      end
      if (out_valid && out_eof) begin
        history_valid <= !out_err && !incomplete_next;
      end
    end
  end

endmodule
