// ---------------------------------------------------------------------------
// histogram.sv    Bin counting and tone table build
// ---------------------------------------------------------------------------

module histogram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        run_toggle,
  input  logic [19:0] cfg_plateau,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eof,
  input  logic [13:0] in_data,
  output logic        tt_write,
  output logic [9:0]  tt_addr,
  output logic [15:0] tt_wdata,
  output logic        table_valid,
  output logic        evt_hist_late
);

  typedef enum logic [2:0] {
    IDLE,
    COUNT,
    CLEAR,
    PASS1,
    PASS2,
    FINISH
  } state_t;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  state_t      state;
  logic [9:0]  bin_count;
  logic [19:0] plateau;

  logic        frame_first;
  logic        frame_late;
  logic        accept;
  logic        frame_end;
  logic        pass_read;
  logic        last_bin;
  logic        build_write;
  logic        last_write;
  logic        total_zero;

  logic        hist_read;
  logic [9:0]  read_addr;
  logic [31:0] hist_rdata;

  logic        s1_count;
  logic        s1_pass1;
  logic        s1_pass2;
  logic        s1_clear;
  logic [9:0]  s1_bin;

  logic        s2_count;
  logic        s2_pass1;
  logic        s2_pass2;
  logic        s2_clear;
  logic [9:0]  s2_bin;
  logic        s2_write;
  logic        forward_newer;
  logic        forward_older;
  logic [19:0] bin_value;
  logic [19:0] write_data;

  logic        s3_write;
  logic [9:0]  s3_bin;
  logic [19:0] s3_data;
  logic [19:0] s4_data;

  logic        clip_pass1;
  logic        clip_pass2;
  logic [19:0] clip;
  logic [19:0] total;
  logic [19:0] sum;
  logic        sum_valid;
  logic [27:0] dividend;
  logic        dividend_valid;

  logic        quotient_valid;
  logic [7:0]  quotient;
  logic [7:0]  entry_low;

  logic        gate_enable;
  logic        gated_clk;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // evt_hist_late needs no term of its own, because a late frame always
  // starts a clear.
  assign gate_enable = in_valid
                     | run_toggle
                     | (state != IDLE && state != COUNT)
                     | s1_count
                     | s1_clear
                     | s2_count
                     | s2_clear;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Frame and build control
  // ---------------------------------------------------------------------------

  assign frame_first = in_valid & in_sof & (state == IDLE);
  assign frame_late  = in_valid & in_sof & (state != IDLE);
  assign accept      = frame_first | (in_valid & (state == COUNT));
  assign frame_end   = accept & in_eof;
  assign pass_read   = (state == PASS1) | (state == PASS2);
  assign last_bin    = (bin_count == 10'd1023);
  assign build_write = quotient_valid & ((state == PASS2) | (state == FINISH));
  assign last_write  = build_write & (tt_addr == 10'd1023);
  assign total_zero  = (total == 20'd0);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      bin_count <= '0;
    end else if (!run) begin
      state     <= IDLE;
      bin_count <= '0;
    end else if (run_toggle || frame_late) begin
      state     <= CLEAR;
      bin_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_first) begin
            state <= COUNT;
          end
        end
        COUNT: begin
          if (frame_end) begin
            state <= PASS1;
          end
        end
        CLEAR: begin
          bin_count <= bin_count + 10'd1;
          if (last_bin) begin
            state <= IDLE;
          end
        end
        PASS1: begin
          bin_count <= bin_count + 10'd1;
          if (last_bin) begin
            state <= PASS2;
          end
        end
        PASS2: begin
          bin_count <= bin_count + 10'd1;
          if (last_bin) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (last_write) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Plateau gate, open at the first pixel of a counted frame
  logic plateau_clk;

  clock_gate u_plateau_gate (
    .clk         (gated_clk),
    .enable      (frame_first),
    .test_enable (scan_en),
    .gated_clk   (plateau_clk)
  );

  always_ff @(posedge plateau_clk) begin
    plateau <= cfg_plateau;
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid   <= 1'b0;
      evt_hist_late <= 1'b0;
    end else if (!run) begin
      table_valid   <= 1'b0;
      evt_hist_late <= 1'b0;
    end else begin
      evt_hist_late <= frame_late;
      if (frame_late || frame_end) begin
        table_valid <= 1'b0;
      end else if (last_write) begin
        table_valid <= ~total_zero;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // HIST macro
  // ---------------------------------------------------------------------------

  assign hist_read = accept | pass_read;
  assign read_addr = accept ? in_data[13:4] : bin_count;

  sram_2p_1024x32 u_hist (
    .clk        (gated_clk),
    .read       (hist_read),
    .read_addr  (read_addr),
    .rdata      (hist_rdata),
    .write      (s2_write),
    .write_addr (s2_bin),
    .wdata      ({12'd0, write_data})
  );

  // ---------------------------------------------------------------------------
  // Operation pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_count <= 1'b0;
      s1_pass1 <= 1'b0;
      s1_pass2 <= 1'b0;
      s1_clear <= 1'b0;
      s2_count <= 1'b0;
      s2_pass1 <= 1'b0;
      s2_pass2 <= 1'b0;
      s2_clear <= 1'b0;
      s3_write <= 1'b0;
    end else if (!run) begin
      s1_count <= 1'b0;
      s1_pass1 <= 1'b0;
      s1_pass2 <= 1'b0;
      s1_clear <= 1'b0;
      s2_count <= 1'b0;
      s2_pass1 <= 1'b0;
      s2_pass2 <= 1'b0;
      s2_clear <= 1'b0;
      s3_write <= 1'b0;
    end else begin
      s1_count <= accept;
      s1_pass1 <= (state == PASS1);
      s1_pass2 <= (state == PASS2);
      s1_clear <= (state == CLEAR);
      s2_count <= s1_count;
      s2_pass1 <= s1_pass1;
      s2_pass2 <= s1_pass2;
      s2_clear <= s1_clear;
      s3_write <= s2_write;
    end
  end

  // Both comparisons are made a cycle early so that only the mux selects sit
  // on the one-cycle increment path.
  always_ff @(posedge gated_clk) begin
    s1_bin        <= read_addr;
    s2_bin        <= s1_bin;
    forward_newer <= s2_write & (s1_bin == s2_bin);
    forward_older <= s3_write & (s1_bin == s3_bin);
  end

  // ---------------------------------------------------------------------------
  // Increment and forwarding
  // ---------------------------------------------------------------------------

  // The two-port macro returns undefined data when its write port takes the
  // same address at the same edge. A read of a bin that either of the last
  // two writes hit therefore takes the written value, newest first.
  always_comb begin
    if (forward_newer) begin
      bin_value = s3_data;
    end else if (forward_older) begin
      bin_value = s4_data;
    end else begin
      bin_value = hist_rdata[19:0];
    end
  end

  assign s2_write   = s2_count | s2_pass2 | s2_clear;
  assign write_data = s2_count ? bin_value + 20'd1 : 20'd0;

  always_ff @(posedge gated_clk) begin
    s3_bin  <= s2_bin;
    s3_data <= write_data;
    s4_data <= s3_data;
  end

  // ---------------------------------------------------------------------------
  // Clip and sums
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_pass1     <= 1'b0;
      clip_pass2     <= 1'b0;
      sum_valid      <= 1'b0;
      dividend_valid <= 1'b0;
    end else if (!run) begin
      clip_pass1     <= 1'b0;
      clip_pass2     <= 1'b0;
      sum_valid      <= 1'b0;
      dividend_valid <= 1'b0;
    end else begin
      clip_pass1     <= s2_pass1;
      clip_pass2     <= s2_pass2;
      sum_valid      <= clip_pass2;
      dividend_valid <= sum_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    clip <= (bin_value < plateau) ? bin_value : plateau;

    if (frame_end) begin
      total <= '0;
    end else if (clip_pass1) begin
      total <= total + clip;
    end

    if (frame_end) begin
      sum <= '0;
    end else if (clip_pass2) begin
      sum <= sum + clip;
    end

    dividend <= {sum, 8'd0} - {8'd0, sum};
  end

  // ---------------------------------------------------------------------------
  // Divide and table write
  // ---------------------------------------------------------------------------

  histogram_divider u_divider (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .run       (run),
    .in_valid  (dividend_valid),
    .dividend  (dividend),
    .divisor   (total),
    .out_valid (quotient_valid),
    .quotient  (quotient)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tt_addr <= '0;
    end else if (!run || frame_end) begin
      tt_addr <= '0;
    end else if (build_write) begin
      tt_addr <= tt_addr + 10'd1;
    end
  end

  // The quotient that bin b brings is e(b + 1), so TT word b pairs it with
  // the one before, starting from e(0) = 0.
  always_ff @(posedge gated_clk) begin
    if (frame_end) begin
      entry_low <= '0;
    end else if (build_write) begin
      entry_low <= quotient;
    end
  end

  // A pixel at the tone map input owns the TT port, so the write is withheld
  // in its cycle. Only a late frame can bring one, and that abandons the build.
  assign tt_write = build_write & ~total_zero & ~in_valid;
  assign tt_wdata = {quotient, entry_low};

endmodule
