// ---------------------------------------------------------------------------
// sensor_if.sv    Sensor capture, frame checks and flush rows
// ---------------------------------------------------------------------------

module sensor_if #(
  parameter int SPATIAL_SIZE = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        run_toggle,
  input  logic [10:0] cfg_width,
  input  logic [9:0]  cfg_height,
  input  logic [13:0] sen_data,
  input  logic        sen_valid,
  input  logic        sen_sof,
  input  logic        sen_eol,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eol,
  output logic        out_eof,
  output logic        out_err,
  output logic [13:0] out_data,
  output logic        frame_start,
  output logic        evt_line_short,
  output logic        evt_line_long,
  output logic        evt_row_extra,
  output logic        evt_sof_early,
  output logic        evt_sof_ignored
);

  localparam int FLUSH_ROWS = 1 + (SPATIAL_SIZE - 1) / 2;

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    GENERATE
  } state_t;

  // ---------------------------------------------------------------------------
  // Input capture on the ungated clock
  // ---------------------------------------------------------------------------

  logic        cap_valid;
  logic        cap_sof;
  logic        cap_eol;
  logic [13:0] cap_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      cap_sof   <= 1'b0;
      cap_eol   <= 1'b0;
    end else begin
      cap_valid <= sen_valid;
      cap_sof   <= sen_sof;
      cap_eol   <= sen_eol;
    end
  end

  always_ff @(posedge clk) begin
    cap_data <= sen_data;
  end

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  state_t state;
  logic   gate_enable;
  logic   gated_clk;
  logic   event_pending;
  logic   long_row;

  assign event_pending = evt_line_short | evt_line_long | evt_row_extra
                       | evt_sof_early | evt_sof_ignored;

  // The counters see the sensor only while RUN is 1, so a stopped or idle
  // sensor leaves the gate closed between frames.
  assign gate_enable = run_toggle
                     | (run & cap_valid)
                     | (state != IDLE)
                     | out_valid
                     | frame_start
                     | event_pending
                     | long_row;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Position decode
  // ---------------------------------------------------------------------------

  logic [9:0]  col;
  logic [9:0]  row;
  logic [5:0]  idle_count;
  logic        frame_err;
  logic        extra_check;
  logic        long_pending;

  logic [10:0] width_last;
  logic [9:0]  height_last;
  logic [9:0]  row_final;
  logic        col_last;
  logic        row_last;
  logic        row_done;
  logic        pixel_sof;
  logic        border_slot;

  assign width_last  = cfg_width - 11'd1;
  assign height_last = cfg_height - 10'd1;
  assign row_final   = cfg_height + 10'(FLUSH_ROWS - 1);
  assign col_last    = {1'b0, col} == width_last;
  assign row_last    = row == height_last;
  assign row_done    = row == row_final;
  assign pixel_sof   = cap_valid & cap_sof;

  // Generated rows start only after 32 idle output cycles
  assign border_slot = (col != 10'd0) | idle_count[5];

  // ---------------------------------------------------------------------------
  // Frame checks
  // ---------------------------------------------------------------------------

  logic start;
  logic emit;
  logic emit_sensor;
  logic line_short;
  logic line_long;
  logic row_extra;
  logic sof_early;
  logic sof_ignored;
  logic frame_error;

  always_comb begin
    start       = 1'b0;
    emit        = 1'b0;
    emit_sensor = 1'b0;
    line_short  = 1'b0;
    line_long   = 1'b0;
    row_extra   = 1'b0;
    sof_early   = 1'b0;
    sof_ignored = 1'b0;

    unique case (state)
      IDLE: begin
        if (pixel_sof) begin
          start       = 1'b1;
          emit        = 1'b1;
          emit_sensor = 1'b1;
          line_short  = cap_eol;
        end else if (cap_valid & extra_check & !long_row) begin
          row_extra = 1'b1;
        end
      end

      RECEIVE: begin
        if (pixel_sof) begin
          sof_early = 1'b1;
          emit      = border_slot;
        end else if ((col != 10'd0) & !cap_valid) begin
          line_short = 1'b1;
          emit       = 1'b1;
        end else if (cap_valid & long_pending) begin
          line_long = 1'b1;
        end else if (cap_valid) begin
          emit        = 1'b1;
          emit_sensor = 1'b1;
          line_short  = cap_eol & !col_last;
        end
      end

      GENERATE: begin
        emit = border_slot;
        if (pixel_sof) begin
          sof_ignored = 1'b1;
        end else if (cap_valid & long_pending) begin
          line_long = 1'b1;
        end else if (cap_valid & extra_check & !long_row) begin
          row_extra = 1'b1;
        end
      end

      default: begin
      end
    endcase
  end

  // A long last row is reported but leaves the frame intact
  assign frame_error = line_short | sof_early | (line_long & (state == RECEIVE));

  // ---------------------------------------------------------------------------
  // Counters and state
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      col          <= '0;
      row          <= '0;
      idle_count   <= '0;
      frame_err    <= 1'b0;
      extra_check  <= 1'b0;
      long_pending <= 1'b0;
      long_row     <= 1'b0;
    end else if (!run) begin
      state        <= IDLE;
      col          <= '0;
      row          <= '0;
      idle_count   <= '0;
      frame_err    <= 1'b0;
      extra_check  <= 1'b0;
      long_pending <= 1'b0;
      long_row     <= 1'b0;
    end else begin
      // long_pending marks the cycle after a W-th pixel without sen_eol;
      // long_row holds from then through the row's later pixels, up to its
      // sen_eol or first idle cycle, and keeps them from setting ROW_EXTRA.
      long_pending <= emit_sensor & col_last & !cap_eol;
      long_row     <= (emit_sensor & col_last & !cap_eol)
                    | (long_row & cap_valid & !cap_eol & !pixel_sof);

      if (emit) begin
        idle_count <= '0;
      end else if (!idle_count[5]) begin
        idle_count <= idle_count + 6'd1;
      end

      if (start) begin
        state       <= RECEIVE;
        frame_err   <= 1'b0;
        extra_check <= 1'b0;
      end

      if (frame_error) begin
        state     <= GENERATE;
        frame_err <= 1'b1;
      end

      // A frame start ignored in completion or flush is ignored with its
      // frame, so its pixels set no ROW_EXTRA
      if (sof_ignored) begin
        extra_check <= 1'b0;
      end

      if (emit) begin
        if (col_last) begin
          col <= '0;
          row <= row + 10'd1;
          if (row_last & (state == RECEIVE) & !frame_error) begin
            state       <= GENERATE;
            extra_check <= 1'b1;
          end
          if (row_done) begin
            state <= IDLE;
            row   <= '0;
          end
        end else begin
          col <= col + 10'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output stream and events
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid       <= 1'b0;
      out_sof         <= 1'b0;
      out_eol         <= 1'b0;
      out_eof         <= 1'b0;
      out_err         <= 1'b0;
      frame_start     <= 1'b0;
      evt_line_short  <= 1'b0;
      evt_line_long   <= 1'b0;
      evt_row_extra   <= 1'b0;
      evt_sof_early   <= 1'b0;
      evt_sof_ignored <= 1'b0;
    end else begin
      out_valid       <= run & emit;
      out_sof         <= run & start;
      out_eol         <= run & emit & col_last;
      out_eof         <= run & emit & col_last & row_last;
      out_err         <= run & emit & col_last & row_last & (frame_err | frame_error);
      frame_start     <= run & start;
      evt_line_short  <= run & line_short;
      evt_line_long   <= run & line_long;
      evt_row_extra   <= run & row_extra;
      evt_sof_early   <= run & sof_early;
      evt_sof_ignored <= run & sof_ignored;
    end
  end

  always_ff @(posedge gated_clk) begin
    out_data <= emit_sensor ? cap_data : 14'd0;
  end

endmodule
