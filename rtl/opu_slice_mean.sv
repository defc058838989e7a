// Rounded mean unit of one channel

module opu_slice_mean (
  input  logic        closed_clk,
  input  logic        rows_clk,
  input  logic        quotient_clk,
  input  logic [10:0] operand,
  input  logic [14:0] reciprocal,
  input  logic        first_level,
  output logic [7:0]  result
);

  // register the closed operand
  logic [10:0] operand_q;

  always_ff @(posedge closed_clk) begin
    operand_q <= operand;
  end

  // reduce the product to two rows
  logic        negative;
  logic [9:0]  magnitude_part;
  logic [21:0] sum_row;
  logic [21:0] carry_row;

  // Take the one's complement of a negative operand and let the rows add the reciprocal once more, which keeps the increment out of this stage.
  assign negative = operand_q[10];
  assign magnitude_part = operand_q[9:0] ^ {10{negative}};

  opu_slice_product_rows u_product_rows (
    .magnitude  (magnitude_part),
    .correction (negative),
    .reciprocal (reciprocal),
    .sum_row    (sum_row),
    .carry_row  (carry_row)
  );

  logic [21:0] sum_row_q;
  logic [21:1] carry_row_q;
  logic        rows_negative_q;

  always_ff @(posedge rows_clk) begin
    sum_row_q <= sum_row;
    carry_row_q <= carry_row[21:1];
    rows_negative_q <= negative;
  end

  // add the rows and split off the rounding term
  logic [21:0] product;
  logic [7:0]  quotient_q;
  logic        round_up_q;
  logic        round_up_upper_q;
  logic        quotient_negative_q;

  assign product = sum_row_q + {carry_row_q, 1'b0};

  // Hold the level-1 rounding term in its own flop, which the level-1 rounding change ties to zero.
  always_ff @(posedge quotient_clk) begin
    quotient_q <= product[21:14];
    round_up_q <= product[13] & first_level;
    round_up_upper_q <= product[13] & ~first_level;
    quotient_negative_q <= rows_negative_q;
  end

  // round and restore the sign
  // Negate q + r as ~q + ~r, so one adder follows the rounding flops.
  logic round_up;

  assign round_up = round_up_q | round_up_upper_q;
  assign result = (quotient_q ^ {8{quotient_negative_q}}) + {7'd0, round_up ^ quotient_negative_q};

endmodule
