// ---------------------------------------------------------------------------
// temporal_fifo.sv    Flop FIFO with registered head word
// ---------------------------------------------------------------------------

module temporal_fifo #(
  parameter int DEPTH = 40,
  parameter int WIDTH = 17
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       clear,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int BODY       = DEPTH - 1;
  localparam int INDEX_BITS = $clog2(BODY);
  localparam int LEVEL_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      entry [BODY];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [LEVEL_BITS-1:0] count_step;
  logic                  body_empty;
  logic                  refill;
  logic                  bypass;
  logic                  body_write;

  // ---------------------------------------------------------------------------
  // Head and body moves
  // ---------------------------------------------------------------------------

  // The oldest word is held in the head register. A new word goes to the
  // head when the FIFO is empty or when the head leaves with the body empty.
  // Pop must only be asserted while head_valid is high.
  assign body_empty = (count <= LEVEL_BITS'(1));
  assign refill     = pop && !body_empty;
  assign bypass     = push && (!head_valid || (pop && body_empty));
  assign body_write = push && !bypass;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  // The free entry at the write index is written on every push, because
  // only the index update may wait for a late pop. Each entry is a register
  // of its own behind its own clock gate, so it is clocked only when it is
  // written. Synthesis keeps an array written from several clocks as an
  // unmapped memory.
  for (genvar index = 0; index < BODY; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_index == INDEX_BITS'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[index] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head       <= '0;
    end else if (clear) begin
      head_valid <= 1'b0;
    end else if (bypass) begin
      head_valid <= 1'b1;
      head       <= push_data;
    end else if (refill) begin
      head       <= entry[read_index];
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers and fill level
  // ---------------------------------------------------------------------------

  // Step chosen by push, enabled by pop
  assign count_step = push ? count + 1'b1 : count - 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else if (clear) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (body_write) begin
        write_index <= (write_index == INDEX_BITS'(BODY - 1)) ? '0 : write_index + 1'b1;
      end
      if (refill) begin
        read_index <= (read_index == INDEX_BITS'(BODY - 1)) ? '0 : read_index + 1'b1;
      end
      if (push != pop) begin
        count <= count_step;
      end
    end
  end

endmodule
