// ---------------------------------------------------------------------------
// tonemap.sv    Tone table lookup and interpolation
// ---------------------------------------------------------------------------

module tonemap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        run_toggle,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic [13:0] in_data,
  input  logic        tt_write,
  input  logic [9:0]  tt_addr,
  input  logic [15:0] tt_wdata,
  input  logic        table_valid,
  input  logic        cfg_polarity,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eol,
  output logic [7:0]  out_luma
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic        frame_table;
  logic        frame_polarity;

  logic        s1_valid;
  logic        s1_sof;
  logic        s1_eol;
  logic [13:0] s1_data;

  logic        s2_valid;
  logic        s2_sof;
  logic        s2_eol;
  logic        s2_table;
  logic [13:0] s2_data;

  logic        s3_valid;
  logic        s3_sof;
  logic        s3_eol;
  logic        s3_table;
  logic [13:0] s3_data;

  logic        tt_enable;
  logic [9:0]  tt_port_addr;
  logic [15:0] tt_rdata;

  logic [9:0]  s3_bin;
  logic [3:0]  s3_fraction;
  logic [7:0]  linear_low;
  logic [7:0]  linear_high;
  logic [7:0]  entry_low;
  logic [7:0]  entry_high;
  logic [4:0]  weight_low;

  logic        s4_valid;
  logic        s4_sof;
  logic        s4_eol;
  logic [11:0] product_low;
  logic [11:0] product_high;
  logic [12:0] weighted_sum;

  logic        gate_enable;
  logic        gated_clk;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  assign gate_enable = in_valid
                     | run_toggle
                     | tt_write
                     | s1_valid
                     | s2_valid
                     | s3_valid
                     | s4_valid
                     | out_valid;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Control pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_table    <= 1'b0;
      frame_polarity <= 1'b0;
      s1_valid       <= 1'b0;
      s1_sof         <= 1'b0;
      s1_eol         <= 1'b0;
      s2_valid       <= 1'b0;
      s2_sof         <= 1'b0;
      s2_eol         <= 1'b0;
      s3_valid       <= 1'b0;
      s3_sof         <= 1'b0;
      s3_eol         <= 1'b0;
      s4_valid       <= 1'b0;
      s4_sof         <= 1'b0;
      s4_eol         <= 1'b0;
      out_valid      <= 1'b0;
      out_sof        <= 1'b0;
      out_eol        <= 1'b0;
    end else if (!run) begin
      frame_table    <= 1'b0;
      frame_polarity <= 1'b0;
      s1_valid       <= 1'b0;
      s1_sof         <= 1'b0;
      s1_eol         <= 1'b0;
      s2_valid       <= 1'b0;
      s2_sof         <= 1'b0;
      s2_eol         <= 1'b0;
      s3_valid       <= 1'b0;
      s3_sof         <= 1'b0;
      s3_eol         <= 1'b0;
      s4_valid       <= 1'b0;
      s4_sof         <= 1'b0;
      s4_eol         <= 1'b0;
      out_valid      <= 1'b0;
      out_sof        <= 1'b0;
      out_eol        <= 1'b0;
    end else begin
      if (in_valid && in_sof) begin
        frame_table    <= table_valid;
        frame_polarity <= cfg_polarity;
      end
      s1_valid  <= in_valid;
      s1_sof    <= in_valid & in_sof;
      s1_eol    <= in_valid & in_eol;
      s2_valid  <= s1_valid;
      s2_sof    <= s1_sof;
      s2_eol    <= s1_eol;
      s3_valid  <= s2_valid;
      s3_sof    <= s2_sof;
      s3_eol    <= s2_eol;
      s4_valid  <= s3_valid;
      s4_sof    <= s3_sof;
      s4_eol    <= s3_eol;
      out_valid <= s4_valid;
      out_sof   <= s4_sof;
      out_eol   <= s4_eol;
    end
  end

  always_ff @(posedge gated_clk) begin
    s1_data <= in_data;
    s2_data <= s1_data;
    s3_data <= s2_data;
  end

  always_ff @(posedge gated_clk) begin
    s2_table <= frame_table;
    s3_table <= s2_table;
  end

  // ---------------------------------------------------------------------------
  // TT macro
  // ---------------------------------------------------------------------------

  assign tt_enable    = tt_write | (s1_valid & frame_table);
  assign tt_port_addr = tt_write ? tt_addr : s1_data[13:4];

  sram_1024x16 u_tt (
    .clk    (gated_clk),
    .enable (tt_enable),
    .write  (tt_write),
    .addr   (tt_port_addr),
    .wdata  (tt_wdata),
    .rdata  (tt_rdata)
  );

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  assign s3_bin      = s3_data[13:4];
  assign s3_fraction = s3_data[3:0];
  assign linear_low  = s3_bin[9:2];
  assign linear_high = (&s3_bin) ? 8'd255 : 8'(({1'b0, s3_bin} + 11'd1) >> 2);
  assign entry_low   = s3_table ? tt_rdata[7:0]  : linear_low;
  assign entry_high  = s3_table ? tt_rdata[15:8] : linear_high;

  // ---------------------------------------------------------------------------
  // Interpolation
  // ---------------------------------------------------------------------------

  assign weight_low = 5'd16 - {1'b0, s3_fraction};

  always_ff @(posedge gated_clk) begin
    product_low  <= entry_low * weight_low;
    product_high <= entry_high * s3_fraction;
  end

  assign weighted_sum = product_low + product_high + 13'd8;

  // Black-hot frames are inverted ahead of the output register, so that the
  // palette address path gains no gate. A frame's first pixel arrives rows
  // after the last pixel of the frame before, so none of those is left in the
  // pipeline when the copy changes.
  always_ff @(posedge gated_clk) begin
    out_luma <= weighted_sum[11:4] ^ {8{frame_polarity}};
  end

endmodule
