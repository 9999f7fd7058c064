// ---------------------------------------------------------------------------
// spatial_divide.sv    Radix-4 restoring divide, seven stages
// ---------------------------------------------------------------------------

module spatial_divide (
  input  logic [6:0]  step_clk,
  input  logic [22:0] numerator,
  input  logic [8:0]  divisor,
  input  logic [10:0] divisor3,
  output logic [13:0] quotient
);

  localparam int STEPS = 7;

  // The quotient is below 2**14, so the top nine numerator bits are already
  // a remainder smaller than the divisor.
  wire [STEPS-1:0][8:0]  remainder;
  wire [STEPS:0][13:0]   digits;
  wire [STEPS-1:0][8:0]  divisor_stage;
  wire [STEPS-1:0][10:0] divisor3_stage;

  assign remainder[0]      = numerator[22:14];
  assign digits[0]         = numerator[13:0];
  assign divisor_stage[0]  = divisor;
  assign divisor3_stage[0] = divisor3;

  for (genvar step = 0; step < STEPS; step++) begin : g_step
    logic [10:0] partial;
    logic [11:0] less_one;
    logic [11:0] less_two;
    logic [11:0] less_three;
    logic [1:0]  digit;
    logic [8:0]  remainder_next;
    logic [13:0] digits_reg;

    // Trial subtractions
    always_comb begin
      partial    = {remainder[step], digits[step][13:12]};
      less_one   = {1'b0, partial} - {3'b000, divisor_stage[step]};
      less_two   = {1'b0, partial} - {2'b00, divisor_stage[step], 1'b0};
      less_three = {1'b0, partial} - {1'b0, divisor3_stage[step]};
    end

    // Quotient digit
    always_comb begin
      if (!less_three[11]) begin
        digit          = 2'd3;
        remainder_next = less_three[8:0];
      end else if (!less_two[11]) begin
        digit          = 2'd2;
        remainder_next = less_two[8:0];
      end else if (!less_one[11]) begin
        digit          = 2'd1;
        remainder_next = less_one[8:0];
      end else begin
        digit          = 2'd0;
        remainder_next = partial[8:0];
      end
    end

    always_ff @(posedge step_clk[step]) begin
      digits_reg <= {digits[step][11:0], digit};
    end

    assign digits[step + 1] = digits_reg;

    // The last step needs no remainder or divisor for a step after it
    if (step < STEPS - 1) begin : g_carry
      logic [8:0]  remainder_reg;
      logic [8:0]  divisor_reg;
      logic [10:0] divisor3_reg;

      always_ff @(posedge step_clk[step]) begin
        remainder_reg <= remainder_next;
        divisor_reg   <= divisor_stage[step];
        divisor3_reg  <= divisor3_stage[step];
      end

      assign remainder[step + 1]      = remainder_reg;
      assign divisor_stage[step + 1]  = divisor_reg;
      assign divisor3_stage[step + 1] = divisor3_reg;
    end
  end

  assign quotient = digits[STEPS];

endmodule
