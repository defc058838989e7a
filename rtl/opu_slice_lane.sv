// Reducer channel lane

module opu_slice_lane (
  input  logic               state_clk,
  input  logic               add,
  input  logic               first,
  input  logic               mean,
  input  logic signed [7:0]  child,
  output logic signed [10:0] operand
);

  // keep the running maximum and sum
  logic signed [7:0]  max_q;
  logic signed [10:0] sum_q;
  logic signed [10:0] child_wide;
  logic signed [7:0]  max_merged;
  logic signed [10:0] sum_merged;

  assign child_wide = {{3{child[7]}}, child};
  assign max_merged = (first || child > max_q) ? child : max_q;
  assign sum_merged = first ? child_wide : sum_q + child_wide;

  always_ff @(posedge state_clk) begin
    max_q <= max_merged;
    sum_q <= sum_merged;
  end

  // select the closing operand
  logic signed [7:0]  max_value;
  logic signed [10:0] sum_value;

  // A dropped key closes a run without a child, so the run is taken as it stands.
  assign max_value = add ? max_merged : max_q;
  assign sum_value = add ? sum_merged : sum_q;

  assign operand = mean ? sum_value : {{3{max_value[7]}}, max_value};

endmodule
