// Voxel input lane

module opu_top_input_lane
  import opu_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,
  input  logic [LANE_W-1:0] s_vox_lane,
  input  logic              lane_write,
  input  logic              lane_write_slot,
  input  logic              lane_bypass,
  input  logic              lane_read_slot,
  output logic [LANE_W-1:0] fill_data
);

  logic [LANE_W-1:0] lane_pin;
  logic [LANE_W-1:0] lane_delayed;
  logic [1:0][LANE_W-1:0] slot;

  // capture the pins every cycle
  always_ff @(posedge clk) begin
    lane_pin <= s_vox_lane;
  end

  // The lane control arrives registered, one cycle after the central skid moved,
  // so the lane works on a copy of the pins delayed by one cycle.
  always_ff @(posedge clk) begin
    lane_delayed <= lane_pin;
  end

  // follow the central skid buffer
  for (genvar k = 0; k < 2; k++) begin : gen_slot
    logic slot_clk;

    opu_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_write && lane_write_slot == 1'(k)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [LANE_W-1:0] slot_data;

    always_ff @(posedge slot_clk) begin
      slot_data <= lane_delayed;
    end

    assign slot[k] = slot_data;
  end

  always_ff @(posedge clk) begin
    fill_data <= lane_bypass ? lane_delayed : slot[lane_read_slot];
  end

endmodule
