// Reducer level

module opu_slice_level
  import opu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      mean,
  input  logic                      add,
  input  logic                      close,
  input  logic [LANE_W-1:0]         child_data,
  output logic [LANE_W/8-1:0][10:0] operand,
  output logic [14:0]               reciprocal
);

  localparam int CHANNELS = LANE_W / 8;

  // count the children of the open run
  logic       first;
  logic [3:0] count_q;
  logic [3:0] count_child;

  assign first = (count_q == 4'd0);
  assign count_child = count_q + 4'(add);

  always_ff @(posedge clk) begin
    if (rst || close) begin
      count_q <= '0;
    end else begin
      count_q <= count_child;
    end
  end

  // look up ceil(2^14 / n)
  logic [14:0] count_reciprocal;

  always_comb begin
    case (count_child)
      4'd2:    count_reciprocal = 15'd8192;
      4'd3:    count_reciprocal = 15'd5462;
      4'd4:    count_reciprocal = 15'd4096;
      4'd5:    count_reciprocal = 15'd3277;
      4'd6:    count_reciprocal = 15'd2731;
      4'd7:    count_reciprocal = 15'd2341;
      4'd8:    count_reciprocal = 15'd2048;
      default: count_reciprocal = 15'd16384;
    endcase
  end

  // The maximum passes through the mean unit as a mean of one child.
  assign reciprocal = mean ? count_reciprocal : 15'd16384;

  // gate the lane state
  logic state_clk;

  opu_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (add),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // reduce each channel
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_lane
    opu_slice_lane u_lane (
      .state_clk (state_clk),
      .add       (add),
      .first     (first),
      .mean      (mean),
      .child     (child_data[8*channel +: 8]),
      .operand   (operand[channel])
    );
  end

endmodule
