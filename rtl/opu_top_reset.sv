// Top reset distribution

module opu_top_reset
  import opu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              csr_clk,
  input  logic              csr_rst_n,
  input  logic              test_mode,
  output logic              rst_geometry,
  output logic [SLICES-1:0] rst_slice,
  output logic              rst_input,
  output logic              rst_broadcast,
  output logic              rst_output,
  output logic              rst_registers,
  output logic              csr_rst
);

  logic core_rst_n_sync;
  logic csr_rst_n_sync;
  logic core_rst_stage1;
  logic top_rst_stage2;

  // synchronize both releases
  opu_reset_sync u_core_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  opu_reset_sync u_csr_sync (
    .clk        (csr_clk),
    .rst_n      (csr_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (csr_rst_n_sync)
  );

  // register port domain
  assign csr_rst = ~csr_rst_n_sync;

  // first core stage
  always_ff @(posedge clk) begin
    core_rst_stage1 <= ~core_rst_n_sync;
  end

  // Keep one second-stage copy per partition and one for the top, so that each can sit near its loads.
  // The partitions register their copy once more, which makes the third stage.
  (* keep *)
  always_ff @(posedge clk) begin
    rst_geometry <= core_rst_stage1;
  end

  for (genvar s = 0; s < SLICES; s++) begin : gen_slice_reset
    (* keep *)
    always_ff @(posedge clk) begin
      rst_slice[s] <= core_rst_stage1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    top_rst_stage2 <= core_rst_stage1;
  end

  // third stage, one copy per top region
  (* keep *)
  always_ff @(posedge clk) begin
    rst_input <= top_rst_stage2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_broadcast <= top_rst_stage2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_output <= top_rst_stage2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_registers <= top_rst_stage2;
  end

endmodule
