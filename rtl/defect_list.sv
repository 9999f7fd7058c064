// ---------------------------------------------------------------------------
// defect_list.sv    Defect list read, check and entry queue
// ---------------------------------------------------------------------------

module defect_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        frame_sof,
  input  logic        drain,
  input  logic [10:0] cfg_dl_count,
  output logic        dl_read,
  output logic [9:0]  dl_addr,
  input  logic [31:0] dl_rdata,
  input  logic        centre_valid,
  input  logic [19:0] centre_addr,
  output logic        match,
  output logic [5:0]  match_pattern,
  output logic        active,
  output logic [31:0] dl_counts,
  output logic        evt_dl_corrected,
  output logic        evt_dl_uncorrectable,
  output logic        evt_dl_order
);

  // Reads, decode and the order check take four cycles before an entry can
  // leave the queue, so five credits keep one entry per cycle flowing.
  localparam int DEPTH = 5;

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------

  logic [10:0] read_ptr;
  logic        read_1;
  logic        read_2;
  logic        read_3;
  logic [2:0]  queue_count;
  logic [2:0]  credits_used;

  assign credits_used = queue_count + 3'(read_1) + 3'(read_2) + 3'(read_3);
  assign dl_read      = active & (read_ptr != cfg_dl_count) & (credits_used < 3'(DEPTH));
  assign dl_addr      = read_ptr[9:0];

  // ---------------------------------------------------------------------------
  // Decode of the registered read data
  // ---------------------------------------------------------------------------

  logic [25:0] decoded;
  logic        decoded_corrected;
  logic        decoded_uncorrectable;

  defect_decoder u_decoder (
    .word          (dl_rdata),
    .data          (decoded),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );

  logic [25:0] entry;
  logic        entry_corrected;
  logic        entry_uncorrectable;

  always_ff @(posedge clk) begin
    entry               <= decoded;
    entry_corrected     <= decoded_corrected;
    entry_uncorrectable <= decoded_uncorrectable;
  end

  // ---------------------------------------------------------------------------
  // Order check
  // ---------------------------------------------------------------------------

  logic [19:0] last_addr;
  logic        any_used;
  logic        in_order;
  logic        push;
  logic        order_error;

  assign in_order    = !any_used | (entry[19:0] > last_addr);
  assign push        = read_3 & !entry_uncorrectable & in_order;
  assign order_error = read_3 & !entry_uncorrectable & !in_order;

  // ---------------------------------------------------------------------------
  // Entry queue
  // ---------------------------------------------------------------------------

  logic [25:0] head;
  logic        head_valid;
  logic        head_equal;
  logic        head_lower;
  logic        pop;

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic [25:0] value;
    logic [25:0] above;
    logic        fill_after_pop;
    logic        fill_in_place;

    if (i == DEPTH - 1) begin : g_top
      assign above = entry;
    end else begin : g_inner
      assign above = g_slot[i + 1].value;
    end

    logic        slot_clk;

    // Both fill cases are decoded ahead of pop, which arrives late
    assign fill_after_pop = push & (queue_count == 3'(i + 1));
    assign fill_in_place  = push & (queue_count == 3'(i));

    // A slot is clocked only when it fills or the queue moves
    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (pop | fill_in_place),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= (pop ? fill_after_pop : fill_in_place) ? entry : above;
    end
  end

  assign head       = g_slot[0].value;
  assign head_valid = queue_count != 3'd0;
  assign head_equal = head[19:0] == centre_addr;
  assign head_lower = head[19:0] < centre_addr;

  // After the last centre pixel the queue empties one entry per cycle
  assign pop           = head_valid & (drain | head_lower | (head_equal & centre_valid));
  assign match         = head_valid & !drain & head_equal & centre_valid;
  assign match_pattern = head[25:20];

  // ---------------------------------------------------------------------------
  // Control and counts
  // ---------------------------------------------------------------------------

  logic [10:0] count_corrected;
  logic [10:0] count_uncorrectable;
  logic [9:0]  count_order;
  logic        list_end;
  logic        list_restart;

  assign list_end     = drain & (read_ptr == cfg_dl_count) & !read_1 & !read_2 & !read_3;
  assign list_restart = !run | frame_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      read_1      <= 1'b0;
      read_2      <= 1'b0;
      read_3      <= 1'b0;
      queue_count <= '0;
      any_used    <= 1'b0;
    end else if (list_restart) begin
      active      <= run;
      read_1      <= 1'b0;
      read_2      <= 1'b0;
      read_3      <= 1'b0;
      queue_count <= '0;
      any_used    <= 1'b0;
    end else begin
      read_1      <= dl_read;
      read_2      <= read_1;
      read_3      <= read_2;
      queue_count <= queue_count + 3'(push) - 3'(pop);

      if (push) begin
        any_used <= 1'b1;
      end

      if (active & list_end) begin
        active <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gated banks
  // ---------------------------------------------------------------------------

  // Each bank below loads a few times per frame, so it has its own gate.
  // Every gate enable is the bank's full load condition, restart included.
  logic pointer_load;
  logic last_load;
  logic corrected_load;
  logic uncorrectable_load;
  logic order_load;
  logic counts_load;
  logic pointer_clk;
  logic last_clk;
  logic corrected_clk;
  logic uncorrectable_clk;
  logic order_clk;
  logic counts_clk;

  assign pointer_load       = list_restart | dl_read;
  assign last_load          = !list_restart & push;
  assign corrected_load     = list_restart | (read_3 & entry_corrected);
  assign uncorrectable_load = list_restart | (read_3 & entry_uncorrectable);
  assign order_load         = list_restart | order_error;
  assign counts_load        = run & active & list_end;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_load),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (last_load),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  clock_gate u_corrected_gate (
    .clk         (clk),
    .enable      (corrected_load),
    .test_enable (scan_en),
    .gated_clk   (corrected_clk)
  );

  clock_gate u_uncorrectable_gate (
    .clk         (clk),
    .enable      (uncorrectable_load),
    .test_enable (scan_en),
    .gated_clk   (uncorrectable_clk)
  );

  clock_gate u_order_gate (
    .clk         (clk),
    .enable      (order_load),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  clock_gate u_counts_gate (
    .clk         (clk),
    .enable      (counts_load),
    .test_enable (scan_en),
    .gated_clk   (counts_clk)
  );

  // Read pointer
  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else begin
      read_ptr <= list_restart ? '0 : read_ptr + 11'd1;
    end
  end

  // Last pushed address, kept across a restart
  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_addr <= '0;
    end else begin
      last_addr <= entry[19:0];
    end
  end

  // Event counts of the list in progress
  always_ff @(posedge corrected_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_corrected <= '0;
    end else begin
      count_corrected <= list_restart ? '0 : count_corrected + 11'd1;
    end
  end

  always_ff @(posedge uncorrectable_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_uncorrectable <= '0;
    end else begin
      count_uncorrectable <= list_restart ? '0 : count_uncorrectable + 11'd1;
    end
  end

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_order <= '0;
    end else begin
      count_order <= list_restart ? '0 : count_order + 10'd1;
    end
  end

  // Counts of the last completed list, kept while the pipeline is stopped
  always_ff @(posedge counts_clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_counts <= '0;
    end else begin
      dl_counts <= {count_order, count_uncorrectable, count_corrected};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_dl_corrected     <= 1'b0;
      evt_dl_uncorrectable <= 1'b0;
      evt_dl_order         <= 1'b0;
    end else begin
      evt_dl_corrected     <= run & !frame_sof & read_3 & entry_corrected;
      evt_dl_uncorrectable <= run & !frame_sof & read_3 & entry_uncorrectable;
      evt_dl_order         <= run & !frame_sof & order_error;
    end
  end

endmodule
