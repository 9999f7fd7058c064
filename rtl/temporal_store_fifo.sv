// ---------------------------------------------------------------------------
// temporal_store_fifo.sv    Store FIFO that pops on the live ready
// ---------------------------------------------------------------------------

module temporal_store_fifo #(
  parameter int DEPTH = 40,
  parameter int WIDTH = 17
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       clear,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       ready,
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

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  // The free entry at the write index is written on every push, because
  // only the index update may wait for ready. Each entry is a register of
  // its own behind its own clock gate, so it is clocked only when it is
  // written.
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

  // ---------------------------------------------------------------------------
  // Next state for each value of ready
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic                  head_valid;
    logic [WIDTH-1:0]      head;
    logic [INDEX_BITS-1:0] write_index;
    logic [INDEX_BITS-1:0] read_index;
    logic [LEVEL_BITS-1:0] count;
  } state_t;

  function automatic state_t next_state(input state_t now, input logic pop,
                                        input logic [WIDTH-1:0] refill_data);
    logic   refill;
    logic   bypass;
    logic   body_write;
    state_t next;

    refill     = pop && (now.count > LEVEL_BITS'(1));
    bypass     = push && (!now.head_valid || (pop && now.count <= LEVEL_BITS'(1)));
    body_write = push && !bypass;
    next       = now;

    if (clear) begin
      next.head_valid  = 1'b0;
      next.write_index = '0;
      next.read_index  = '0;
      next.count       = '0;
    end else begin
      if (bypass) begin
        next.head_valid = 1'b1;
        next.head       = push_data;
      end else if (refill) begin
        next.head       = refill_data;
      end else if (pop) begin
        next.head_valid = 1'b0;
      end
      if (body_write) begin
        next.write_index = (now.write_index == INDEX_BITS'(BODY - 1)) ? '0 : now.write_index + 1'b1;
      end
      if (refill) begin
        next.read_index = (now.read_index == INDEX_BITS'(BODY - 1)) ? '0 : now.read_index + 1'b1;
      end
      if (push && !pop) begin
        next.count = now.count + 1'b1;
      end
      if (pop && !push) begin
        next.count = now.count - 1'b1;
      end
    end
    return next;
  endfunction

  // Ready comes from the DMA late in the cycle, so both next states are
  // worked out from registers alone and ready only selects between them at
  // the register inputs. The ready-high state pops only a valid head, so an
  // empty FIFO under a held ready keeps its count. Synthesis maps the select
  // module on its own before it flattens it, so that ready cannot be folded
  // back into the decode or turned into a load enable.
  state_t ready_low_state;
  state_t ready_high_state;
  state_t state_next;

  assign ready_low_state  = next_state({head_valid, head, write_index, read_index, count},
                                       1'b0, entry[read_index]);
  assign ready_high_state = next_state({head_valid, head, write_index, read_index, count},
                                       head_valid, entry[read_index]);

  temporal_ready_select #(
    .WIDTH ($bits(state_t))
  ) u_ready_select (
    .ready      (ready),
    .ready_low  (ready_low_state),
    .ready_high (ready_high_state),
    .selected   (state_next)
  );

  // ---------------------------------------------------------------------------
  // State registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      head        <= '0;
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      head_valid  <= state_next.head_valid;
      head        <= state_next.head;
      write_index <= state_next.write_index;
      read_index  <= state_next.read_index;
      count       <= state_next.count;
    end
  end

endmodule
