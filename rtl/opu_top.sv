// Uzhhorod-OPU top level

module opu_top
  import opu_pkg::*;
(
  // clocks and resets
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     csr_clk,
  input  logic                     csr_rst_n,

  // voxel input
  input  logic                     s_vox_tvalid,
  output logic                     s_vox_tready,
  input  logic [FEATURE_W-1:0]     s_vox_tdata,
  input  logic                     s_vox_tlast,

  // parent features
  output logic                     m_feat_tvalid,
  input  logic                     m_feat_tready,
  output logic [SLICES*LANE_W-1:0] m_feat_tdata,
  output logic [LEVEL_W-1:0]       m_feat_tuser,
  output logic                     m_feat_tlast,

  // level tables
  output logic                     m_geo_tvalid,
  input  logic                     m_geo_tready,
  output logic [GEO_W-1:0]         m_geo_tdata,
  output logic [LEVEL_W-1:0]       m_geo_tuser,
  output logic                     m_geo_tlast,

  // register port
  input  logic                     csr_req,
  input  logic                     csr_write,
  input  logic [5:0]               csr_addr,
  input  logic [31:0]              csr_wdata,
  output logic                     csr_ack,
  output logic [31:0]              csr_rdata,

  // scan
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // The code sits above the features, and bits 287:274 are reserved and left unread.
  localparam int CODE_LSB = SLICES * LANE_W;

  // resets
  logic                           rst_geometry;
  logic [SLICES-1:0]              rst_slice;
  logic                           rst_input;
  logic                           rst_broadcast;
  logic                           rst_output;
  logic                           rst_registers;
  logic                           csr_rst;

  // input stage to geometry and lanes
  logic                           key_valid;
  logic [CODE_W-1:0]              key_code;
  logic [INDEX_W-1:0]             key_index;
  logic                           key_last;
  logic                           key_buffer;
  logic [LEVELS-1:0]              key_mean;
  logic [SLICES-1:0]              lane_write;
  logic [SLICES-1:0]              lane_write_slot;
  logic [SLICES-1:0]              lane_bypass;
  logic [SLICES-1:0]              lane_read_slot;
  logic [SLICES-1:0][LANE_W-1:0]  lane_fill_data;

  // geometry outputs
  logic                           load_credit;
  logic                           cmd_valid;
  logic [INDEX_W-1:0]             cmd_index;
  logic                           cmd_buffer;
  logic [LEVELS-1:0]              cmd_run_end;
  logic                           cmd_drop;
  logic                           cmd_tile_end;
  logic [LEVELS-1:0]              cmd_mean;
  logic                           geo_valid;
  logic                           geo_ready;
  logic [GEO_W-1:0]               geo_data;
  logic [LEVEL_W-1:0]             geo_level;
  logic                           geo_last;

  // returns to geometry
  logic                           cmd_credit;
  logic                           feat_tile_done;

  // slice ports
  logic [SLICES-1:0]              slice_cmd_valid;
  logic [SLICES-1:0][INDEX_W-1:0] slice_cmd_index;
  logic [SLICES-1:0]              slice_cmd_buffer;
  logic [SLICES-1:0][LEVELS-1:0]  slice_cmd_run_end;
  logic [SLICES-1:0]              slice_cmd_drop;
  logic [SLICES-1:0]              slice_cmd_tile_end;
  logic [SLICES-1:0][LEVELS-1:0]  slice_cmd_mean;
  logic [SLICES-1:0]              slice_fill_valid;
  logic [SLICES-1:0]              slice_fill_buffer;
  logic [SLICES-1:0][INDEX_W-1:0] slice_fill_index;
  logic [SLICES-1:0][LANE_W-1:0]  slice_fill_data;
  logic [SLICES-1:0]              slice_cmd_credit;
  logic [SLICES-1:0]              par_valid;
  logic [SLICES-1:0][LANE_W-1:0]  par_data;
  logic [SLICES-1:0][LEVEL_W-1:0] par_level;
  logic [SLICES-1:0]              par_last;
  logic [SLICES-1:0]              par_credit;

  // register port crossing
  logic                           request_level;
  logic                           access_write;
  logic [5:0]                     access_addr;
  logic [31:0]                    access_wdata;
  logic                           acknowledge_level;
  logic [31:0]                    read_data;

  // settings, status and counter events
  logic [LEVELS-1:0]              pool_mode;
  logic [1:0]                     gather_busy;
  logic                           tile_started;
  logic                           voxel_kept;
  logic                           voxel_dropped;
  logic                           parent_taken;
  logic                           feat_tile_taken;
  logic                           geo_tile_taken;

  // resets
  opu_top_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .csr_clk       (csr_clk),
    .csr_rst_n     (csr_rst_n),
    .test_mode     (test_mode),
    .rst_geometry  (rst_geometry),
    .rst_slice     (rst_slice),
    .rst_input     (rst_input),
    .rst_broadcast (rst_broadcast),
    .rst_output    (rst_output),
    .rst_registers (rst_registers),
    .csr_rst       (csr_rst)
  );

  // voxel input
  opu_top_input_stage u_input_stage (
    .clk             (clk),
    .rst             (rst_input),
    .scan_en         (scan_en),
    .s_vox_tvalid    (s_vox_tvalid),
    .s_vox_tready    (s_vox_tready),
    .s_vox_code      (s_vox_tdata[CODE_LSB +: CODE_W]),
    .s_vox_tlast     (s_vox_tlast),
    .pool_mode       (pool_mode),
    .load_credit     (load_credit),
    .feat_tile_done  (feat_tile_done),
    .key_valid       (key_valid),
    .key_code        (key_code),
    .key_index       (key_index),
    .key_last        (key_last),
    .key_buffer      (key_buffer),
    .key_mean        (key_mean),
    .lane_write      (lane_write),
    .lane_write_slot (lane_write_slot),
    .lane_bypass     (lane_bypass),
    .lane_read_slot  (lane_read_slot),
    .gather_busy     (gather_busy),
    .tile_started    (tile_started),
    .voxel_kept      (voxel_kept),
    .voxel_dropped   (voxel_dropped)
  );

  opu_top_input_lane u_input_lane0 (
    .clk             (clk),
    .scan_en         (scan_en),
    .s_vox_lane      (s_vox_tdata[0*LANE_W +: LANE_W]),
    .lane_write      (lane_write[0]),
    .lane_write_slot (lane_write_slot[0]),
    .lane_bypass     (lane_bypass[0]),
    .lane_read_slot  (lane_read_slot[0]),
    .fill_data       (lane_fill_data[0])
  );

  opu_top_input_lane u_input_lane1 (
    .clk             (clk),
    .scan_en         (scan_en),
    .s_vox_lane      (s_vox_tdata[1*LANE_W +: LANE_W]),
    .lane_write      (lane_write[1]),
    .lane_write_slot (lane_write_slot[1]),
    .lane_bypass     (lane_bypass[1]),
    .lane_read_slot  (lane_read_slot[1]),
    .fill_data       (lane_fill_data[1])
  );

  opu_top_input_lane u_input_lane2 (
    .clk             (clk),
    .scan_en         (scan_en),
    .s_vox_lane      (s_vox_tdata[2*LANE_W +: LANE_W]),
    .lane_write      (lane_write[2]),
    .lane_write_slot (lane_write_slot[2]),
    .lane_bypass     (lane_bypass[2]),
    .lane_read_slot  (lane_read_slot[2]),
    .fill_data       (lane_fill_data[2])
  );

  opu_top_input_lane u_input_lane3 (
    .clk             (clk),
    .scan_en         (scan_en),
    .s_vox_lane      (s_vox_tdata[3*LANE_W +: LANE_W]),
    .lane_write      (lane_write[3]),
    .lane_write_slot (lane_write_slot[3]),
    .lane_bypass     (lane_bypass[3]),
    .lane_read_slot  (lane_read_slot[3]),
    .fill_data       (lane_fill_data[3])
  );

  // geometry
  opu_geometry u_geometry (
    .clk            (clk),
    .rst            (rst_geometry),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .key_valid      (key_valid),
    .key_code       (key_code),
    .key_index      (key_index),
    .key_last       (key_last),
    .key_buffer     (key_buffer),
    .key_mean       (key_mean),
    .load_credit    (load_credit),
    .cmd_valid      (cmd_valid),
    .cmd_index      (cmd_index),
    .cmd_buffer     (cmd_buffer),
    .cmd_run_end    (cmd_run_end),
    .cmd_drop       (cmd_drop),
    .cmd_tile_end   (cmd_tile_end),
    .cmd_mean       (cmd_mean),
    .cmd_credit     (cmd_credit),
    .feat_tile_done (feat_tile_done),
    .geo_valid      (geo_valid),
    .geo_ready      (geo_ready),
    .geo_data       (geo_data),
    .geo_level      (geo_level),
    .geo_last       (geo_last)
  );

  // command and fill broadcast
  opu_top_broadcast u_broadcast (
    .clk                (clk),
    .rst                (rst_broadcast),
    .cmd_valid          (cmd_valid),
    .cmd_index          (cmd_index),
    .cmd_buffer         (cmd_buffer),
    .cmd_run_end        (cmd_run_end),
    // Geometry ties its drop flag to 0, so the slices get the constant here and no broadcast register
    // waits on a pin that no clock launches
    .cmd_drop           (1'b0),
    .cmd_tile_end       (cmd_tile_end),
    .cmd_mean           (cmd_mean),
    .fill_valid         (key_valid),
    .fill_buffer        (key_buffer),
    .fill_index         (key_index),
    .lane_fill_data     (lane_fill_data),
    .slice_cmd_valid    (slice_cmd_valid),
    .slice_cmd_index    (slice_cmd_index),
    .slice_cmd_buffer   (slice_cmd_buffer),
    .slice_cmd_run_end  (slice_cmd_run_end),
    .slice_cmd_drop     (slice_cmd_drop),
    .slice_cmd_tile_end (slice_cmd_tile_end),
    .slice_cmd_mean     (slice_cmd_mean),
    .slice_fill_valid   (slice_fill_valid),
    .slice_fill_buffer  (slice_fill_buffer),
    .slice_fill_index   (slice_fill_index),
    .slice_fill_data    (slice_fill_data)
  );

  // credit and tile done return
  opu_top_credit_return u_credit_return (
    .clk              (clk),
    .rst              (rst_broadcast),
    .slice_cmd_credit (slice_cmd_credit),
    .slice_par_valid  (par_valid),
    .slice_par_last   (par_last),
    .cmd_credit       (cmd_credit),
    .feat_tile_done   (feat_tile_done)
  );

  // slices, west to east
  opu_slice u_slice0 (
    .clk          (clk),
    .rst          (rst_slice[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[0]),
    .scan_out     (scan_out[0]),
    .fill_valid   (slice_fill_valid[0]),
    .fill_buffer  (slice_fill_buffer[0]),
    .fill_index   (slice_fill_index[0]),
    .fill_data    (slice_fill_data[0]),
    .cmd_valid    (slice_cmd_valid[0]),
    .cmd_index    (slice_cmd_index[0]),
    .cmd_buffer   (slice_cmd_buffer[0]),
    .cmd_run_end  (slice_cmd_run_end[0]),
    .cmd_drop     (slice_cmd_drop[0]),
    .cmd_tile_end (slice_cmd_tile_end[0]),
    .cmd_mean     (slice_cmd_mean[0]),
    .cmd_credit   (slice_cmd_credit[0]),
    .par_valid    (par_valid[0]),
    .par_data     (par_data[0]),
    .par_level    (par_level[0]),
    .par_last     (par_last[0]),
    .par_credit   (par_credit[0])
  );

  opu_slice u_slice1 (
    .clk          (clk),
    .rst          (rst_slice[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[1]),
    .scan_out     (scan_out[1]),
    .fill_valid   (slice_fill_valid[1]),
    .fill_buffer  (slice_fill_buffer[1]),
    .fill_index   (slice_fill_index[1]),
    .fill_data    (slice_fill_data[1]),
    .cmd_valid    (slice_cmd_valid[1]),
    .cmd_index    (slice_cmd_index[1]),
    .cmd_buffer   (slice_cmd_buffer[1]),
    .cmd_run_end  (slice_cmd_run_end[1]),
    .cmd_drop     (slice_cmd_drop[1]),
    .cmd_tile_end (slice_cmd_tile_end[1]),
    .cmd_mean     (slice_cmd_mean[1]),
    .cmd_credit   (slice_cmd_credit[1]),
    .par_valid    (par_valid[1]),
    .par_data     (par_data[1]),
    .par_level    (par_level[1]),
    .par_last     (par_last[1]),
    .par_credit   (par_credit[1])
  );

  opu_slice u_slice2 (
    .clk          (clk),
    .rst          (rst_slice[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[2]),
    .scan_out     (scan_out[2]),
    .fill_valid   (slice_fill_valid[2]),
    .fill_buffer  (slice_fill_buffer[2]),
    .fill_index   (slice_fill_index[2]),
    .fill_data    (slice_fill_data[2]),
    .cmd_valid    (slice_cmd_valid[2]),
    .cmd_index    (slice_cmd_index[2]),
    .cmd_buffer   (slice_cmd_buffer[2]),
    .cmd_run_end  (slice_cmd_run_end[2]),
    .cmd_drop     (slice_cmd_drop[2]),
    .cmd_tile_end (slice_cmd_tile_end[2]),
    .cmd_mean     (slice_cmd_mean[2]),
    .cmd_credit   (slice_cmd_credit[2]),
    .par_valid    (par_valid[2]),
    .par_data     (par_data[2]),
    .par_level    (par_level[2]),
    .par_last     (par_last[2]),
    .par_credit   (par_credit[2])
  );

  opu_slice u_slice3 (
    .clk          (clk),
    .rst          (rst_slice[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3]),
    .scan_out     (scan_out[3]),
    .fill_valid   (slice_fill_valid[3]),
    .fill_buffer  (slice_fill_buffer[3]),
    .fill_index   (slice_fill_index[3]),
    .fill_data    (slice_fill_data[3]),
    .cmd_valid    (slice_cmd_valid[3]),
    .cmd_index    (slice_cmd_index[3]),
    .cmd_buffer   (slice_cmd_buffer[3]),
    .cmd_run_end  (slice_cmd_run_end[3]),
    .cmd_drop     (slice_cmd_drop[3]),
    .cmd_tile_end (slice_cmd_tile_end[3]),
    .cmd_mean     (slice_cmd_mean[3]),
    .cmd_credit   (slice_cmd_credit[3]),
    .par_valid    (par_valid[3]),
    .par_data     (par_data[3]),
    .par_level    (par_level[3]),
    .par_last     (par_last[3]),
    .par_credit   (par_credit[3])
  );

  // parent output
  opu_top_output_merge u_output_merge (
    .clk           (clk),
    .rst           (rst_output),
    .scan_en       (scan_en),
    .par_valid     (par_valid),
    .par_data      (par_data),
    .par_level     (par_level),
    .par_last      (par_last),
    .par_credit    (par_credit),
    .m_feat_tvalid (m_feat_tvalid),
    .m_feat_tready (m_feat_tready),
    .m_feat_tdata  (m_feat_tdata),
    .m_feat_tuser  (m_feat_tuser),
    .m_feat_tlast  (m_feat_tlast),
    .parent_taken  (parent_taken),
    .tile_taken    (feat_tile_taken)
  );

  // level table output
  opu_top_geo_output u_geo_output (
    .clk          (clk),
    .rst          (rst_output),
    .scan_en      (scan_en),
    .geo_valid    (geo_valid),
    .geo_ready    (geo_ready),
    .geo_data     (geo_data),
    .geo_level    (geo_level),
    .geo_last     (geo_last),
    .m_geo_tvalid (m_geo_tvalid),
    .m_geo_tready (m_geo_tready),
    .m_geo_tdata  (m_geo_tdata),
    .m_geo_tuser  (m_geo_tuser),
    .m_geo_tlast  (m_geo_tlast),
    .tile_taken   (geo_tile_taken)
  );

  // register port
  opu_top_csr_port u_csr_port (
    .csr_clk           (csr_clk),
    .csr_rst           (csr_rst),
    .scan_en           (scan_en),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .request_level     (request_level),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .acknowledge_level (acknowledge_level),
    .read_data         (read_data)
  );

  opu_top_registers u_registers (
    .clk               (clk),
    .rst               (rst_registers),
    .scan_en           (scan_en),
    .request_level     (request_level),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .acknowledge_level (acknowledge_level),
    .read_data         (read_data),
    .pool_mode         (pool_mode),
    .gather_busy       (gather_busy),
    .tile_started      (tile_started),
    .voxel_kept        (voxel_kept),
    .voxel_dropped     (voxel_dropped),
    .parent_taken      (parent_taken),
    .feat_tile_taken   (feat_tile_taken),
    .geo_tile_taken    (geo_tile_taken)
  );

  // The flow stitches the top's own chains, one per clock domain, onto scan_in[7:6] and scan_out[7:6].
  assign scan_out[7:6] = 2'b00;

endmodule
