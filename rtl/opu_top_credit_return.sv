// Credit and tile done return

module opu_top_credit_return
  import opu_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [SLICES-1:0] slice_cmd_credit,
  input  logic [SLICES-1:0] slice_par_valid,
  input  logic [SLICES-1:0] slice_par_last,
  output logic              cmd_credit,
  output logic              feat_tile_done
);

  logic [SLICES-1:0] credit_stage1;
  logic [SLICES-1:0] credit_stage2;
  logic [SLICES-1:0] done_stage1;
  logic [SLICES-1:0] done_stage2;

  // two stages per slice
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_stage1 <= '0;
      credit_stage2 <= '0;
      done_stage1 <= '0;
      done_stage2 <= '0;
    end else begin
      credit_stage1 <= slice_cmd_credit;
      credit_stage2 <= credit_stage1;
      done_stage1 <= slice_par_valid & slice_par_last;
      done_stage2 <= done_stage1;
    end
  end

  // The slices run in lockstep, so the four pulses arrive in the same cycle and the
  // third stage joins them with an AND.
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_credit <= 1'b0;
      feat_tile_done <= 1'b0;
    end else begin
      cmd_credit <= &credit_stage2;
      feat_tile_done <= &done_stage2;
    end
  end

endmodule
