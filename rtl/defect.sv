// ---------------------------------------------------------------------------
// defect.sv    Defect replacement in a 3 x 3 window
// ---------------------------------------------------------------------------

module defect #(
  parameter int SPATIAL_SIZE = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        run_toggle,
  input  logic [10:0] cfg_width,
  input  logic [9:0]  cfg_height,
  input  logic [10:0] cfg_dl_count,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_eof,
  input  logic        in_err,
  input  logic [13:0] in_data,
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic        tbl_raw,
  input  logic [9:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eol,
  output logic        out_eof,
  output logic        out_err,
  output logic [13:0] out_data,
  output logic        tbl_done,
  output logic [31:0] tbl_rdata,
  output logic [31:0] dl_counts,
  output logic        evt_dl_corrected,
  output logic        evt_dl_uncorrectable,
  output logic        evt_dl_order
);

  // Input rows per frame: H and the flush rows of sensor_if
  localparam int FLUSH_ROWS = 1 + (SPATIAL_SIZE - 1) / 2;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic frame_active;
  logic access_read;
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = run_toggle
                     | in_valid
                     | frame_active
                     | tbl_req
                     | access_read
                     | tbl_done;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Input position and frame control
  // ---------------------------------------------------------------------------

  logic [9:0] in_col;
  logic [9:0] in_row;
  logic       in_centre_row;
  logic       input_done;
  logic       frame_err;
  logic       frame_sof;
  logic [9:0] last_in_row;
  logic       pipe_busy;
  logic       list_active;

  assign frame_sof   = run & in_valid & in_sof;
  assign last_in_row = cfg_height + 10'(FLUSH_ROWS - 1);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_col        <= '0;
      in_row        <= '0;
      in_centre_row <= 1'b0;
      input_done    <= 1'b0;
      frame_err     <= 1'b0;
      frame_active  <= 1'b0;
    end else if (!run) begin
      in_col        <= '0;
      in_row        <= '0;
      in_centre_row <= 1'b0;
      input_done    <= 1'b0;
      frame_err     <= 1'b0;
      frame_active  <= 1'b0;
    end else if (frame_sof) begin
      in_col        <= 10'd1;
      in_row        <= '0;
      in_centre_row <= 1'b0;
      input_done    <= 1'b0;
      frame_err     <= 1'b0;
      frame_active  <= 1'b1;
    end else begin
      if (in_valid & in_eol) begin
        in_col        <= '0;
        in_row        <= in_row + 10'd1;
        in_centre_row <= 1'b1;
        if (in_row == last_in_row) begin
          input_done <= 1'b1;
        end
      end else if (in_valid) begin
        in_col <= in_col + 10'd1;
      end

      if (in_valid & in_eof) begin
        frame_err <= in_err;
      end

      if (input_done & !pipe_busy & !list_active) begin
        frame_active <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line buffers
  // ---------------------------------------------------------------------------

  logic [13:0] down_1;
  logic [13:0] down_2;
  logic        lb_read;
  logic        lb1_write_1;
  logic        lb1_write_2;
  logic [8:0]  lb1_addr_1;
  logic [8:0]  lb1_addr_2;
  logic [31:0] lb0_rdata;
  logic [31:0] lb1_rdata;

  assign lb_read = in_valid & !in_col[0];

  // LB0 takes the new row's pixel pair on odd columns
  sram_512x32 u_lb0 (
    .clk   (gated_clk),
    .enable(in_valid),
    .write (in_col[0]),
    .addr  (in_col[9:1]),
    .wdata ({2'b00, in_data, 2'b00, down_1}),
    .rdata (lb0_rdata)
  );

  // LB1 is written two cycles after LB0 with the word that LB0 returned, still
  // on an odd column or in blanking, so it never meets a read.
  sram_512x32 u_lb1 (
    .clk   (gated_clk),
    .enable(lb_read | lb1_write_2),
    .write (lb1_write_2),
    .addr  (lb1_write_2 ? lb1_addr_2 : in_col[9:1]),
    .wdata (lb0_rdata),
    .rdata (lb1_rdata)
  );

  always_ff @(posedge gated_clk) begin
    down_1     <= in_data;
    down_2     <= down_1;
    lb1_addr_1 <= in_col[9:1];
    lb1_addr_2 <= lb1_addr_1;
  end

  // ---------------------------------------------------------------------------
  // Pixel pipeline valids
  // ---------------------------------------------------------------------------

  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic odd_1;
  logic odd_2;
  logic centre_1;
  logic centre_2;
  logic centre_3;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1     <= 1'b0;
      valid_2     <= 1'b0;
      valid_3     <= 1'b0;
      valid_4     <= 1'b0;
      centre_1    <= 1'b0;
      centre_2    <= 1'b0;
      centre_3    <= 1'b0;
      lb1_write_1 <= 1'b0;
      lb1_write_2 <= 1'b0;
    end else if (!run) begin
      valid_1     <= 1'b0;
      valid_2     <= 1'b0;
      valid_3     <= 1'b0;
      valid_4     <= 1'b0;
      centre_1    <= 1'b0;
      centre_2    <= 1'b0;
      centre_3    <= 1'b0;
      lb1_write_1 <= 1'b0;
      lb1_write_2 <= 1'b0;
    end else begin
      valid_1     <= in_valid;
      valid_2     <= valid_1;
      valid_3     <= valid_2;
      valid_4     <= valid_3;
      centre_1    <= in_valid & in_centre_row & !in_sof;
      centre_2    <= centre_1;
      centre_3    <= centre_2;
      lb1_write_1 <= in_valid & in_col[0];
      lb1_write_2 <= lb1_write_1;
    end
  end

  always_ff @(posedge gated_clk) begin
    odd_1 <= in_col[0];
    odd_2 <= odd_1;
  end

  // ---------------------------------------------------------------------------
  // Window columns
  // ---------------------------------------------------------------------------

  logic [9:0]  centre_x;
  logic [9:0]  centre_y;
  logic        top_clamp;
  logic        bottom_clamp;
  logic [13:0] column_mid;
  logic [13:0] column_up;
  logic [13:0] column_down;

  assign top_clamp    = centre_y == 10'd0;
  assign bottom_clamp = centre_y == cfg_height - 10'd1;
  assign column_mid   = odd_2 ? lb0_rdata[29:16] : lb0_rdata[13:0];
  assign column_up    = top_clamp ? column_mid : (odd_2 ? lb1_rdata[29:16] : lb1_rdata[13:0]);
  assign column_down  = bottom_clamp ? column_mid : down_2;

  logic [13:0] right_up;
  logic [13:0] right_mid;
  logic [13:0] right_down;
  logic [13:0] mid_up;
  logic [13:0] mid_mid;
  logic [13:0] mid_down;
  logic [13:0] left_up;
  logic [13:0] left_mid;
  logic [13:0] left_down;
  logic        row_start;

  // Holding the right column after the row end and copying the first column
  // into the left one give the horizontal clamp.
  assign row_start = valid_3 & !valid_4;

  always_ff @(posedge gated_clk) begin
    if (valid_2) begin
      right_up   <= column_up;
      right_mid  <= column_mid;
      right_down <= column_down;
    end

    mid_up   <= right_up;
    mid_mid  <= right_mid;
    mid_down <= right_down;

    if (row_start) begin
      left_up   <= right_up;
      left_mid  <= right_mid;
      left_down <= right_down;
    end else begin
      left_up   <= mid_up;
      left_mid  <= mid_mid;
      left_down <= mid_down;
    end
  end

  // ---------------------------------------------------------------------------
  // Defect list match
  // ---------------------------------------------------------------------------

  logic        drain;
  logic        match;
  logic [5:0]  pattern;
  logic        list_read;
  logic [9:0]  list_addr;
  logic [31:0] dl_rdata;
  logic        centre_last_col;
  logic        centre_last_row;

  assign centre_last_col = {1'b0, centre_x} == cfg_width - 11'd1;
  assign centre_last_row = centre_y == cfg_height - 10'd1;

  defect_list u_list (
    .clk                  (gated_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .run                  (run),
    .frame_sof            (frame_sof),
    .drain                (drain),
    .cfg_dl_count         (cfg_dl_count),
    .dl_read              (list_read),
    .dl_addr              (list_addr),
    .dl_rdata             (dl_rdata),
    .centre_valid         (centre_3),
    .centre_addr          ({centre_y, centre_x}),
    .match                (match),
    .match_pattern        (pattern),
    .active               (list_active),
    .dl_counts            (dl_counts),
    .evt_dl_corrected     (evt_dl_corrected),
    .evt_dl_uncorrectable (evt_dl_uncorrectable),
    .evt_dl_order         (evt_dl_order)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_x <= '0;
      centre_y <= '0;
      drain    <= 1'b0;
    end else if (!run | frame_sof) begin
      centre_x <= '0;
      centre_y <= '0;
      drain    <= 1'b0;
    end else if (centre_3) begin
      if (centre_last_col) begin
        centre_x <= '0;
        centre_y <= centre_y + 10'd1;
        if (centre_last_row) begin
          drain <= 1'b1;
        end
      end else begin
        centre_x <= centre_x + 10'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pattern decode
  // ---------------------------------------------------------------------------

  logic [7:0] pattern_good;
  logic [3:0] pattern_count;
  logic [7:0] good;
  logic       centre_only;
  logic [3:0] divisor;
  logic [4:0] side;

  assign pattern_good[0] = !pattern[0];
  assign pattern_good[1] = !pattern[1];
  assign pattern_good[2] = !pattern[2];
  assign pattern_good[3] = !pattern[3];
  assign pattern_good[4] = (pattern[5:4] == 2'd1) | (pattern[5:4] == 2'd2);
  assign pattern_good[5] = (pattern[5:4] == 2'd1) | (pattern[5:4] == 2'd2);
  assign pattern_good[6] = (pattern[5:4] == 2'd1) | (pattern[5:4] == 2'd3);
  assign pattern_good[7] = (pattern[5:4] == 2'd1) | (pattern[5:4] == 2'd3);

  always_comb begin
    pattern_count = '0;
    for (int i = 0; i < 8; i++) begin
      pattern_count = pattern_count + 4'(pattern_good[i]);
    end
  end

  always_ff @(posedge gated_clk) begin
    good        <= match ? pattern_good : 8'd0;
    centre_only <= !match | (pattern_count == 4'd0);
    divisor     <= (match & (pattern_count != 4'd0)) ? pattern_count : 4'd1;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      side <= '0;
    end else if (!run) begin
      side <= '0;
    end else begin
      side[4] <= centre_3;
      side[3] <= centre_3 & (centre_x == 10'd0) & (centre_y == 10'd0);
      side[2] <= centre_3 & centre_last_col;
      side[1] <= centre_3 & centre_last_col & centre_last_row;
      side[0] <= centre_3 & centre_last_col & centre_last_row & frame_err;
    end
  end

  // ---------------------------------------------------------------------------
  // Replacement
  // ---------------------------------------------------------------------------

  logic [4:0] out_side;
  logic       mean_busy;

  defect_mean u_mean (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .clear       (!run),
    .up_left     (left_up),
    .up          (mid_up),
    .up_right    (right_up),
    .left        (left_mid),
    .centre      (mid_mid),
    .right       (right_mid),
    .down_left   (left_down),
    .down        (mid_down),
    .down_right  (right_down),
    .good        (good),
    .centre_only (centre_only),
    .divisor     (divisor),
    .side        (side),
    .out_data    (out_data),
    .out_side    (out_side),
    .busy        (mean_busy)
  );

  assign out_valid = out_side[4];
  assign out_sof   = out_side[3];
  assign out_eol   = out_side[2];
  assign out_eof   = out_side[1];
  assign out_err   = out_side[0];

  assign pipe_busy = valid_1 | valid_2 | valid_3 | valid_4 | lb1_write_1 | lb1_write_2
                   | side[4] | mean_busy;

  // ---------------------------------------------------------------------------
  // Table access
  // ---------------------------------------------------------------------------

  logic [5:0] access_check;

  defect_encoder u_encoder (
    .data  (tbl_wdata[25:0]),
    .check (access_check)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      tbl_done    <= 1'b0;
    end else begin
      access_read <= tbl_req;
      tbl_done    <= access_read;
    end
  end

  // A ring access owns the port in its request cycle, which only comes while
  // RUN is 0. Nothing else reads DL then, so the registered read data stays
  // valid for the done cycle and is returned as it stands.
  sram_1024x32 u_dl (
    .clk   (gated_clk),
    .enable(tbl_req | list_read),
    .write (tbl_req & tbl_write),
    .addr  (tbl_req ? tbl_addr : list_addr),
    .wdata (tbl_raw ? tbl_wdata : {access_check, tbl_wdata[25:0]}),
    .rdata (dl_rdata)
  );

  assign tbl_rdata = dl_rdata;

endmodule
