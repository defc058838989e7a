// Mean product carry-save rows

module opu_slice_product_rows (
  input  logic [9:0]  magnitude,
  input  logic        correction,
  input  logic [14:0] reciprocal,
  output logic [21:0] sum_row,
  output logic [21:0] carry_row
);

  // The product stays below 2^22 for every sum and count, so columns 22 and up are dropped.
  localparam int PRODUCT_W = 22;

  // add three rows in carry-save form
  function automatic logic [2*PRODUCT_W-1:0] compress(
    input logic [PRODUCT_W-1:0] first_row,
    input logic [PRODUCT_W-1:0] second_row,
    input logic [PRODUCT_W-1:0] third_row
  );
    logic [PRODUCT_W-1:0] majority;
    majority = (first_row & second_row) | (first_row & third_row) | (second_row & third_row);
    compress = {majority[PRODUCT_W-2:0], 1'b0, first_row ^ second_row ^ third_row};
  endfunction

  // form the partial products
  logic [15:0][PRODUCT_W-1:0] partial;

  for (genvar bit_index = 0; bit_index < 15; bit_index++) begin : g_partial
    assign partial[bit_index] = reciprocal[bit_index] ? (PRODUCT_W'(magnitude) << bit_index) : '0;
  end

  // The extra row adds the reciprocal once more to complete a negative operand's magnitude.
  assign partial[15] = correction ? PRODUCT_W'(reciprocal) : '0;

  // compress sixteen rows to eleven
  logic [10:0][PRODUCT_W-1:0] step1;

  for (genvar group = 0; group < 5; group++) begin : g_step1
    assign {step1[2*group+1], step1[2*group]} = compress(partial[3*group], partial[3*group+1], partial[3*group+2]);
  end

  assign step1[10] = partial[15];

  // compress eleven rows to eight
  logic [7:0][PRODUCT_W-1:0] step2;

  for (genvar group = 0; group < 3; group++) begin : g_step2
    assign {step2[2*group+1], step2[2*group]} = compress(step1[3*group], step1[3*group+1], step1[3*group+2]);
  end

  assign step2[6] = step1[9];
  assign step2[7] = step1[10];

  // compress eight rows to six
  logic [5:0][PRODUCT_W-1:0] step3;

  for (genvar group = 0; group < 2; group++) begin : g_step3
    assign {step3[2*group+1], step3[2*group]} = compress(step2[3*group], step2[3*group+1], step2[3*group+2]);
  end

  assign step3[4] = step2[6];
  assign step3[5] = step2[7];

  // compress six rows to four
  logic [3:0][PRODUCT_W-1:0] step4;

  for (genvar group = 0; group < 2; group++) begin : g_step4
    assign {step4[2*group+1], step4[2*group]} = compress(step3[3*group], step3[3*group+1], step3[3*group+2]);
  end

  // compress four rows to three
  logic [2:0][PRODUCT_W-1:0] step5;

  assign {step5[1], step5[0]} = compress(step4[0], step4[1], step4[2]);
  assign step5[2] = step4[3];

  // compress three rows to two
  assign {carry_row, sum_row} = compress(step5[0], step5[1], step5[2]);

endmodule
