// Command and fill broadcast

module opu_top_broadcast
  import opu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  // commands from geometry
  input  logic                             cmd_valid,
  input  logic [INDEX_W-1:0]               cmd_index,
  input  logic                             cmd_buffer,
  input  logic [LEVELS-1:0]                cmd_run_end,
  input  logic                             cmd_drop,
  input  logic                             cmd_tile_end,
  input  logic [LEVELS-1:0]                cmd_mean,

  // fills from the input stage
  input  logic                             fill_valid,
  input  logic                             fill_buffer,
  input  logic [INDEX_W-1:0]               fill_index,
  input  logic [SLICES-1:0][LANE_W-1:0]    lane_fill_data,

  // to each slice
  output logic [SLICES-1:0]                slice_cmd_valid,
  output logic [SLICES-1:0][INDEX_W-1:0]   slice_cmd_index,
  output logic [SLICES-1:0]                slice_cmd_buffer,
  output logic [SLICES-1:0][LEVELS-1:0]    slice_cmd_run_end,
  output logic [SLICES-1:0]                slice_cmd_drop,
  output logic [SLICES-1:0]                slice_cmd_tile_end,
  output logic [SLICES-1:0][LEVELS-1:0]    slice_cmd_mean,
  output logic [SLICES-1:0]                slice_fill_valid,
  output logic [SLICES-1:0]                slice_fill_buffer,
  output logic [SLICES-1:0][INDEX_W-1:0]   slice_fill_index,
  output logic [SLICES-1:0][LANE_W-1:0]    slice_fill_data
);

  localparam int COMMAND_W = INDEX_W + 1 + LEVELS + 1 + 1 + LEVELS;
  localparam int FILL_W = 1 + INDEX_W;

  logic [COMMAND_W-1:0] command;
  logic [FILL_W-1:0]    fill;

  assign command = {cmd_index, cmd_buffer, cmd_run_end, cmd_drop, cmd_tile_end, cmd_mean};
  assign fill = {fill_buffer, fill_index};

  // Give every slice its own pipeline, so that the stages can be spread along the south strip.
  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    logic [BCAST_STAGES-1:0] command_valid_stage;
    logic [BCAST_STAGES-1:0][COMMAND_W-1:0] command_stage;
    logic [BCAST_STAGES-1:0] fill_valid_stage;
    logic [BCAST_STAGES-1:0][FILL_W-1:0] fill_stage;
    logic [BCAST_STAGES-2:0][LANE_W-1:0] data_stage;

    // command pipeline
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        command_valid_stage <= '0;
      end else begin
        command_valid_stage <= {command_valid_stage[BCAST_STAGES-2:0], cmd_valid};
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      command_stage[0] <= command;
      for (int i = 1; i < BCAST_STAGES; i++) begin
        command_stage[i] <= command_stage[i-1];
      end
    end

    // fill control pipeline
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        fill_valid_stage <= '0;
      end else begin
        fill_valid_stage <= {fill_valid_stage[BCAST_STAGES-2:0], fill_valid};
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      fill_stage[0] <= fill;
      for (int i = 1; i < BCAST_STAGES; i++) begin
        fill_stage[i] <= fill_stage[i-1];
      end
    end

    // The lane data leaves its input lane one cycle after the key, so it takes one stage fewer.
    always_ff @(posedge clk) begin
      data_stage[0] <= lane_fill_data[s];
      for (int i = 1; i < BCAST_STAGES - 1; i++) begin
        data_stage[i] <= data_stage[i-1];
      end
    end

    // drive the slice
    assign slice_cmd_valid[s] = command_valid_stage[BCAST_STAGES-1];
    assign {slice_cmd_index[s], slice_cmd_buffer[s], slice_cmd_run_end[s], slice_cmd_drop[s], slice_cmd_tile_end[s], slice_cmd_mean[s]} = command_stage[BCAST_STAGES-1];
    assign slice_fill_valid[s] = fill_valid_stage[BCAST_STAGES-1];
    assign {slice_fill_buffer[s], slice_fill_index[s]} = fill_stage[BCAST_STAGES-1];
    assign slice_fill_data[s] = data_stage[BCAST_STAGES-2];
  end

endmodule
