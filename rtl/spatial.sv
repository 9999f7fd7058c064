// ---------------------------------------------------------------------------
// spatial.sv    Range-weighted window filter with normalizing divide
// ---------------------------------------------------------------------------

module spatial #(
  parameter int SPATIAL_SIZE = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        run_toggle,
  input  logic [10:0] cfg_width,
  input  logic [9:0]  cfg_height,
  input  logic [31:0] cfg_weight,
  input  logic [3:0]  cfg_shift,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_eof,
  input  logic        in_err,
  input  logic [13:0] in_data,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eol,
  output logic        out_eof,
  output logic        out_err,
  output logic [13:0] out_data
);

  // =========================================================================
  // Sizes
  // =========================================================================

  function automatic int rows_after(int rows, int levels);
    for (int level = 0; level < levels; level++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  localparam int RADIUS       = (SPATIAL_SIZE - 1) / 2;
  localparam int BUFFERS      = 2 * RADIUS;
  localparam int NEIGHBOURS   = SPATIAL_SIZE * SPATIAL_SIZE - 1;
  localparam int GROUPS       = NEIGHBOURS / 4;
  localparam int COLUMNS      = SPATIAL_SIZE + 3;
  localparam int TERMS        = NEIGHBOURS + 1;
  localparam int PRODUCT_ROWS = 4 * TERMS;
  localparam int EARLY_LEVELS = 5;
  localparam int PRODUCT_MID  = rows_after(PRODUCT_ROWS, EARLY_LEVELS);
  localparam int WEIGHT_MID   = rows_after(TERMS, EARLY_LEVELS);

  // Pipeline stages counted from the complete window
  localparam int STAGE_INDEX     = 3;
  localparam int STAGE_NUMERATOR = 6;
  localparam int STAGE_QUOTIENT  = 13;

  // =========================================================================
  // Clock gate
  // =========================================================================

  logic gated_clk;
  logic gate_enable;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // =========================================================================
  // Input capture and frame settings
  // =========================================================================

  logic        pixel_valid;
  logic        pixel_sof;
  logic        pixel_eol;
  logic [13:0] pixel_data;
  logic [31:0] weight_setting;
  logic [3:0]  shift_setting;
  logic        frame_error;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_sof   <= 1'b0;
      pixel_eol   <= 1'b0;
    end else if (!run) begin
      pixel_valid <= 1'b0;
      pixel_sof   <= 1'b0;
      pixel_eol   <= 1'b0;
    end else begin
      pixel_valid <= in_valid;
      pixel_sof   <= in_valid & in_sof;
      pixel_eol   <= in_valid & in_eol;
    end
  end

  always_ff @(posedge gated_clk) begin
    pixel_data <= in_data;
  end

  // Settings gate, open at the first pixel of a frame
  logic setting_load;
  logic setting_clk;

  assign setting_load = run && in_valid && in_sof;

  clock_gate u_weight_gate (
    .clk         (gated_clk),
    .enable      (setting_load),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  always_ff @(posedge setting_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_setting <= '0;
      shift_setting  <= '0;
    end else begin
      weight_setting <= cfg_weight;
      shift_setting  <= cfg_shift;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
    end else if (run && in_valid && in_eof) begin
      frame_error <= in_err;
    end
  end

  // =========================================================================
  // Column slots and rows
  // =========================================================================

  // Each row takes W pixel slots and two tail slots after its last pixel.
  // The tail slots shift the right-edge clamp through the window and write
  // the last line buffer word.
  logic [1:0]  tail;
  logic [10:0] column;
  logic [9:0]  row;
  logic        slot;
  logic        slot_even;
  logic        slot_tail;
  logic        slot_left;
  logic        slot_window;
  logic        slot_row_end;

  assign slot         = pixel_valid | tail[0] | tail[1];
  assign slot_even    = ~column[0];
  assign slot_tail    = tail[0] | tail[1];
  assign slot_left    = pixel_valid & (column == 11'(RADIUS));
  assign slot_window  = slot & (column >= 11'(RADIUS)) & ~(tail[1] & (RADIUS == 1));
  assign slot_row_end = tail[RADIUS-1];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail   <= '0;
      column <= '0;
      row    <= '0;
    end else if (!run) begin
      tail   <= '0;
      column <= '0;
      row    <= '0;
    end else begin
      tail <= {tail[0], pixel_eol};
      if (slot) begin
        column <= tail[1] ? '0 : column + 11'd1;
      end
      if (pixel_valid && column == '0) begin
        row <= pixel_sof ? '0 : row + 10'd1;
      end
    end
  end

  // Slot flags delayed to the line buffer return
  logic [2:0] slot_delay;
  logic [2:0] even_delay;
  logic [2:0] hold_delay;
  logic [2:0] left_delay;
  logic [2:0] window_delay;
  logic [2:0] end_delay;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_delay   <= '0;
      even_delay   <= '0;
      hold_delay   <= '0;
      left_delay   <= '0;
      window_delay <= '0;
      end_delay    <= '0;
    end else if (!run) begin
      slot_delay   <= '0;
      even_delay   <= '0;
      hold_delay   <= '0;
      left_delay   <= '0;
      window_delay <= '0;
      end_delay    <= '0;
    end else begin
      slot_delay   <= {slot_delay[1:0], slot};
      even_delay   <= {even_delay[1:0], slot_even};
      hold_delay   <= {hold_delay[1:0], slot_tail};
      left_delay   <= {left_delay[1:0], slot_left};
      window_delay <= {window_delay[1:0], slot_window};
      end_delay    <= {end_delay[1:0], slot_row_end};
    end
  end

  // =========================================================================
  // Row flags and vertical clamp selects
  // =========================================================================

  // Window row i of output row y = row - RADIUS shows image row
  // y + i - RADIUS clamped to 0..H-1, which source (row - clamped row) holds.
  logic [SPATIAL_SIZE-1:0][BUFFERS:0] row_select;
  wire  [SPATIAL_SIZE-1:0][BUFFERS:0] row_select_next;
  logic                               emit_row;
  logic                               first_row;
  logic                               last_row;
  logic [10:0]                        row_wide;
  logic [10:0]                        height_wide;

  assign row_wide    = {1'b0, row};
  assign height_wide = {1'b0, cfg_height};

  for (genvar i = 0; i < SPATIAL_SIZE; i++) begin : g_select
    for (genvar m = 0; m <= BUFFERS; m++) begin : g_source
      if (i < RADIUS && m >= RADIUS && m < BUFFERS - i) begin : g_top
        assign row_select_next[i][m] = (row_wide == 11'(m));
      end else if (i < RADIUS && m == BUFFERS - i) begin : g_top_nominal
        assign row_select_next[i][m] = (row_wide >= 11'(BUFFERS - i));
      end else if (i == RADIUS && m == RADIUS) begin : g_centre
        assign row_select_next[i][m] = 1'b1;
      end else if (i > RADIUS && m == BUFFERS - i) begin : g_bottom_nominal
        assign row_select_next[i][m] = (row_wide <= height_wide + 11'(BUFFERS - i - 1));
      end else if (i > RADIUS && m > BUFFERS - i && m <= RADIUS) begin : g_bottom
        assign row_select_next[i][m] = (row_wide == height_wide + 11'(m - 1));
      end else begin : g_never
        assign row_select_next[i][m] = 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_select <= '0;
      emit_row   <= 1'b0;
      first_row  <= 1'b0;
      last_row   <= 1'b0;
    end else begin
      row_select <= row_select_next;
      emit_row   <= (row_wide >= 11'(RADIUS)) && (row_wide < height_wide + 11'(RADIUS));
      first_row  <= (row_wide == 11'(RADIUS));
      last_row   <= (row_wide == height_wide + 11'(RADIUS - 1));
    end
  end

  // =========================================================================
  // Line buffers
  // =========================================================================

  // Word k is read in slot 2k and written in slot 2k + 3, when the word of
  // the buffer above has come back. The last word is written in a tail slot.
  logic                   lb_enable;
  logic                   lb_write;
  logic [8:0]             lb_address;
  logic [4:1][13:0]       pixel_delay;
  wire  [BUFFERS:1][31:0] lb_wdata;
  wire  [BUFFERS:1][31:0] lb_rdata;
  wire  [BUFFERS:1][27:0] lb_hold;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_enable <= 1'b0;
      lb_write  <= 1'b0;
    end else if (!run) begin
      lb_enable <= 1'b0;
      lb_write  <= 1'b0;
    end else begin
      lb_enable <= (pixel_valid & slot_even) | (slot & ~slot_even & (column[10:1] != '0));
      lb_write  <= slot & ~slot_even;
    end
  end

  always_ff @(posedge gated_clk) begin
    lb_address  <= 9'(column[10:1] - 10'(column[0]));
    pixel_delay <= {pixel_delay[3:1], pixel_data};
  end

  assign lb_wdata[1] = {2'b00, pixel_delay[3], 2'b00, pixel_delay[4]};

  for (genvar m = 1; m <= BUFFERS; m++) begin : g_hold
    logic [27:0] hold;

    always_ff @(posedge gated_clk) begin
      hold <= {lb_rdata[m][29:16], lb_rdata[m][13:0]};
    end

    assign lb_hold[m] = hold;

    if (m < BUFFERS) begin : g_cascade
      assign lb_wdata[m + 1] = {2'b00, hold[27:14], 2'b00, hold[13:0]};
    end
  end

  sram_512x32 u_lb2 (
    .clk    (gated_clk),
    .enable (lb_enable),
    .write  (lb_write),
    .addr   (lb_address),
    .wdata  (lb_wdata[1]),
    .rdata  (lb_rdata[1])
  );

  sram_512x32 u_lb3 (
    .clk    (gated_clk),
    .enable (lb_enable),
    .write  (lb_write),
    .addr   (lb_address),
    .wdata  (lb_wdata[2]),
    .rdata  (lb_rdata[2])
  );

  if (SPATIAL_SIZE == 5) begin : g_outer_rows
    sram_512x32 u_lb4 (
      .clk    (gated_clk),
      .enable (lb_enable),
      .write  (lb_write),
      .addr   (lb_address),
      .wdata  (lb_wdata[3]),
      .rdata  (lb_rdata[3])
    );

    sram_512x32 u_lb5 (
      .clk    (gated_clk),
      .enable (lb_enable),
      .write  (lb_write),
      .addr   (lb_address),
      .wdata  (lb_wdata[4]),
      .rdata  (lb_rdata[4])
    );
  end

  // =========================================================================
  // Window columns
  // =========================================================================

  // Source 0 is the arriving row, source m the row m above it. Odd columns
  // come from the hold register because the wrapper output is not stable
  // after a write cycle.
  wire  [BUFFERS:0][13:0]                     source;
  wire  [SPATIAL_SIZE-1:0][13:0]              column_pixels;
  logic [COLUMNS-1:0][SPATIAL_SIZE-1:0][13:0] window;

  assign source[0] = pixel_delay[3];

  for (genvar m = 1; m <= BUFFERS; m++) begin : g_return
    assign source[m] = even_delay[2] ? lb_rdata[m][13:0] : lb_hold[m][27:14];
  end

  for (genvar i = 0; i < SPATIAL_SIZE; i++) begin : g_column
    wire [BUFFERS+1:0][13:0] merged;

    assign merged[0] = '0;

    for (genvar m = 0; m <= BUFFERS; m++) begin : g_source
      assign merged[m + 1] = merged[m] | (source[m] & {14{row_select[i][m]}});
    end

    assign column_pixels[i] = merged[BUFFERS + 1];
  end

  // Columns 0 to 2 trail the window so that the products can read their
  // neighbours three cycles late, so the shift runs on every gated edge.
  // Slot RADIUS fills the columns left of the centre with column 0, and the
  // tail slots hold the newest column, which clamps both row ends.
  always_ff @(posedge gated_clk) begin
    window[COLUMNS-2:0] <= window[COLUMNS-1:1];
    if (!hold_delay[2]) begin
      window[COLUMNS-1] <= column_pixels;
    end
    if (left_delay[2]) begin
      window[RADIUS + 2:3] <= {RADIUS{window[RADIUS + 4]}};
    end
  end

  // =========================================================================
  // Stage clock gates
  // =========================================================================

  // Stage k takes the data of the pixel in mark_valid[k - 1] on the next
  // edge and is read only while mark_valid[k] is set, so its gate opens on
  // that marker alone. Rows and blanking must not enter these enables,
  // because the tail slots and the flush rows still carry real pixels.
  logic [STAGE_QUOTIENT:0] mark_valid;
  wire  [STAGE_QUOTIENT:1] stage_clk;

  clock_gate u_centre_gate (
    .clk         (gated_clk),
    .enable      (mark_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[1])
  );

  clock_gate u_difference_gate (
    .clk         (gated_clk),
    .enable      (mark_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[2])
  );

  clock_gate u_index_gate (
    .clk         (gated_clk),
    .enable      (mark_valid[STAGE_INDEX - 1]),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[STAGE_INDEX])
  );

  clock_gate u_product_gate (
    .clk         (gated_clk),
    .enable      (mark_valid[STAGE_INDEX]),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[STAGE_INDEX + 1])
  );

  clock_gate u_pair_gate (
    .clk         (gated_clk),
    .enable      (mark_valid[STAGE_NUMERATOR - 2]),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[STAGE_NUMERATOR - 1])
  );

  clock_gate u_numerator_gate (
    .clk         (gated_clk),
    .enable      (mark_valid[STAGE_NUMERATOR - 1]),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[STAGE_NUMERATOR])
  );

  // Divide steps
  for (genvar step = STAGE_NUMERATOR + 1; step <= STAGE_QUOTIENT; step++) begin : g_step
    clock_gate u_step_gate (
      .clk         (gated_clk),
      .enable      (mark_valid[step - 1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[step])
    );
  end

  // =========================================================================
  // Centre copies
  // =========================================================================

  // Copies 0 to GROUPS-1 feed four weighting units each and the last copy
  // starts the bypass. The keep attribute sits on the process as well,
  // because Yosys passes it to the flops only from there.
  wire [GROUPS:0][13:0] centre_copy;

  for (genvar group = 0; group <= GROUPS; group++) begin : g_centre
    (* keep *) logic [13:0] copy;

    (* keep *) always_ff @(posedge stage_clk[1]) begin
      copy <= window[RADIUS + 3][RADIUS];
    end

    assign centre_copy[group] = copy;
  end

  // =========================================================================
  // Weighting units
  // =========================================================================

  wire [TERMS-1:0][13:0]        term_value;
  wire [TERMS-1:0][3:0]         term_weight;
  wire [STAGE_QUOTIENT:1][13:0] centre_delay;

  // The window has moved on by one column when a unit subtracts and by three
  // when its product is formed.
  for (genvar unit = 0; unit < NEIGHBOURS; unit++) begin : g_unit
    localparam int PLACE      = (unit < NEIGHBOURS / 2) ? unit : unit + 1;
    localparam int TAP_COLUMN = PLACE % SPATIAL_SIZE;
    localparam int TAP_ROW    = PLACE / SPATIAL_SIZE;

    spatial_weight u_weight (
      .difference_clk (stage_clk[2]),
      .index_clk      (stage_clk[STAGE_INDEX]),
      .neighbour      (window[TAP_COLUMN + 2][TAP_ROW]),
      .centre         (centre_copy[unit / 4]),
      .shift          (shift_setting),
      .weights        (weight_setting),
      .weight         (term_weight[unit])
    );

    assign term_value[unit] = window[TAP_COLUMN][TAP_ROW];
  end

  assign term_value[NEIGHBOURS]  = centre_delay[STAGE_INDEX];
  assign term_weight[NEIGHBOURS] = weight_setting[3:0];

  // =========================================================================
  // Product and weight sums
  // =========================================================================

  // Rows are ordered by weight bit so that each full-adder trio mostly
  // lines up on the same bit positions.
  wire  [PRODUCT_ROWS-1:0][22:0] product_row;
  wire  [TERMS-1:0][8:0]         weight_row;
  wire  [PRODUCT_MID-1:0][22:0]  product_mid_next;
  logic [PRODUCT_MID-1:0][22:0]  product_mid;
  wire  [WEIGHT_MID-1:0][8:0]    weight_mid_next;
  logic [WEIGHT_MID-1:0][8:0]    weight_mid;
  wire  [1:0][22:0]              product_pair_next;
  wire  [1:0][22:0]              product_pair;
  logic [21:0]                   pair_sum;
  logic [22:0]                   pair_carry;
  wire  [1:0][8:0]               weight_pair_next;
  logic [8:0]                    weight_total;

  for (genvar t = 0; t < TERMS; t++) begin : g_term
    for (genvar b = 0; b < 4; b++) begin : g_bit
      assign product_row[b * TERMS + t] = term_weight[t][b] ? (23'(term_value[t]) << b) : '0;
    end

    assign weight_row[t] = 9'(term_weight[t]);
  end

  spatial_csa #(
    .WIDTH    (23),
    .ROWS_IN  (PRODUCT_ROWS),
    .ROWS_OUT (PRODUCT_MID)
  ) u_product_early (
    .rows_in  (product_row),
    .rows_out (product_mid_next)
  );

  spatial_csa #(
    .WIDTH    (9),
    .ROWS_IN  (TERMS),
    .ROWS_OUT (WEIGHT_MID)
  ) u_weight_early (
    .rows_in  (weight_row),
    .rows_out (weight_mid_next)
  );

  always_ff @(posedge stage_clk[STAGE_INDEX + 1]) begin
    product_mid <= product_mid_next;
    weight_mid  <= weight_mid_next;
  end

  spatial_csa #(
    .WIDTH    (23),
    .ROWS_IN  (PRODUCT_MID),
    .ROWS_OUT (2)
  ) u_product_late (
    .rows_in  (product_mid),
    .rows_out (product_pair_next)
  );

  spatial_csa #(
    .WIDTH    (9),
    .ROWS_IN  (WEIGHT_MID),
    .ROWS_OUT (2)
  ) u_weight_late (
    .rows_in  (weight_mid),
    .rows_out (weight_pair_next)
  );

  // Bit 22 of the first row is 0 for every window, so it is not registered
  always_ff @(posedge stage_clk[STAGE_NUMERATOR - 1]) begin
    pair_sum     <= product_pair_next[0][21:0];
    pair_carry   <= product_pair_next[1];
    weight_total <= weight_pair_next[0] + weight_pair_next[1];
  end

  assign product_pair = {pair_carry, 1'b0, pair_sum};

  // =========================================================================
  // Normalizing divide
  // =========================================================================

  logic [22:0]                               numerator;
  logic [8:0]                                divisor;
  logic [10:0]                               divisor3;
  wire  [13:0]                               quotient;
  wire  [STAGE_QUOTIENT:STAGE_NUMERATOR - 1] zero_delay;

  always_ff @(posedge stage_clk[STAGE_NUMERATOR]) begin
    numerator <= product_pair[0] + product_pair[1] + 23'(weight_total[8:1]);
    divisor   <= weight_total;
    divisor3  <= {2'b00, weight_total} + {1'b0, weight_total, 1'b0};
  end

  spatial_divide u_divide (
    .step_clk  (stage_clk[STAGE_QUOTIENT:STAGE_NUMERATOR + 1]),
    .numerator (numerator),
    .divisor   (divisor),
    .divisor3  (divisor3),
    .quotient  (quotient)
  );

  // Centre bypass and zero weight sum
  assign centre_delay[1]                 = centre_copy[GROUPS];
  assign zero_delay[STAGE_NUMERATOR - 1] = (weight_total == '0);

  for (genvar stage = 2; stage <= STAGE_QUOTIENT; stage++) begin : g_bypass
    logic [13:0] centre;

    always_ff @(posedge stage_clk[stage]) begin
      centre <= centre_delay[stage - 1];
    end

    assign centre_delay[stage] = centre;

    if (stage >= STAGE_NUMERATOR) begin : g_zero
      logic zero;

      always_ff @(posedge stage_clk[stage]) begin
        zero <= zero_delay[stage - 1];
      end

      assign zero_delay[stage] = zero;
    end
  end

  // =========================================================================
  // Markers and output
  // =========================================================================

  // The data output loads only with a pixel. Between pixels the pipeline
  // carries unwritten line buffer words, which must not reach the next unit.

  logic [STAGE_QUOTIENT:0] mark_sof;
  logic [STAGE_QUOTIENT:0] mark_eol;
  logic [STAGE_QUOTIENT:0] mark_eof;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_valid <= '0;
      mark_sof   <= '0;
      mark_eol   <= '0;
      mark_eof   <= '0;
    end else if (!run) begin
      mark_valid <= '0;
      mark_sof   <= '0;
      mark_eol   <= '0;
      mark_eof   <= '0;
    end else begin
      mark_valid <= {mark_valid[STAGE_QUOTIENT-1:0], window_delay[2] & emit_row};
      mark_sof   <= {mark_sof[STAGE_QUOTIENT-1:0], left_delay[2] & first_row};
      mark_eol   <= {mark_eol[STAGE_QUOTIENT-1:0], end_delay[2] & emit_row};
      mark_eof   <= {mark_eof[STAGE_QUOTIENT-1:0], end_delay[2] & last_row};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sof   <= 1'b0;
      out_eol   <= 1'b0;
      out_eof   <= 1'b0;
      out_err   <= 1'b0;
      out_data  <= '0;
    end else if (!run) begin
      out_valid <= 1'b0;
      out_sof   <= 1'b0;
      out_eol   <= 1'b0;
      out_eof   <= 1'b0;
      out_err   <= 1'b0;
    end else begin
      out_valid <= mark_valid[STAGE_QUOTIENT];
      out_sof   <= mark_sof[STAGE_QUOTIENT];
      out_eol   <= mark_eol[STAGE_QUOTIENT];
      out_eof   <= mark_eof[STAGE_QUOTIENT];
      out_err   <= mark_eof[STAGE_QUOTIENT] & frame_error;
      if (mark_valid[STAGE_QUOTIENT]) begin
        out_data <= zero_delay[STAGE_QUOTIENT] ? centre_delay[STAGE_QUOTIENT] : quotient;
      end
    end
  end

  // =========================================================================
  // Gate enable
  // =========================================================================

  assign gate_enable = in_valid
                     | run_toggle
                     | slot
                     | lb_enable
                     | (|slot_delay)
                     | (|mark_valid)
                     | out_valid;

endmodule
