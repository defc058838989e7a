// Geometry partition

module opu_geometry
  import opu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [GEO_SCAN_CHAINS-1:0]  scan_in,
  output logic [GEO_SCAN_CHAINS-1:0]  scan_out,

  // keys from the input stage
  input  logic                        key_valid,
  input  logic [CODE_W-1:0]           key_code,
  input  logic [INDEX_W-1:0]          key_index,
  input  logic                        key_last,
  input  logic                        key_buffer,
  input  logic [LEVELS-1:0]           key_mean,
  output logic                        load_credit,

  // commands to the slices
  output logic                        cmd_valid,
  output logic [INDEX_W-1:0]          cmd_index,
  output logic                        cmd_buffer,
  output logic [LEVELS-1:0]           cmd_run_end,
  output logic                        cmd_drop,
  output logic                        cmd_tile_end,
  output logic [LEVELS-1:0]           cmd_mean,
  input  logic                        cmd_credit,
  input  logic                        feat_tile_done,

  // level table entries
  output logic                        geo_valid,
  input  logic                        geo_ready,
  output logic [GEO_W-1:0]            geo_data,
  output logic [LEVEL_W-1:0]          geo_level,
  output logic                        geo_last
);

  logic                  rst_q;

  logic                  a_ce;
  logic                  a_we;
  logic [INDEX_W-1:0]    a_addr;
  logic [KEY_W-1:0]      a_wdata;
  logic [KEY_W-1:0]      a_rdata;
  logic [KEY_W-1:0]      a_rdata_q;

  logic                  sort_b_ce;
  logic                  sort_b_we;
  logic [INDEX_W-1:0]    sort_b_addr;
  logic [KEY_W-1:0]      sort_b_wdata;
  logic                  segment_b_ce;
  logic [INDEX_W-1:0]    segment_b_addr;
  logic [KEY_W-1:0]      b_rdata;
  logic [KEY_W-1:0]      b_rdata_q;

  logic                  tile_ready;
  logic [INDEX_W-1:0]    tile_last_index;
  logic                  tile_buffer;
  logic [LEVELS-1:0]     tile_mean;
  logic                  segment_start;
  logic                  b_release;

  logic                  queue_room;
  logic                  tile_full;
  logic                  reserve;
  logic                  unreserve;
  logic                  push;
  logic [INDEX_W-1:0]    push_index;
  logic [LEVELS-1:0]     push_run_end;
  logic                  push_drop;
  logic                  push_tile_end;

  logic [LEVELS-1:0]              table_we;
  logic [LEVELS-1:0][INDEX_W-1:0] table_write_addr;
  logic [LEVELS-1:0][GEO_W-1:0]   table_wdata;
  logic [LEVELS-1:0][INDEX_W-1:0] level_count;
  logic [LEVELS-1:0]              table_re;
  logic [INDEX_W-1:0]             table_read_addr;
  logic [LEVELS-1:0][GEO_W-1:0]   table_rdata;
  logic                           drain_start;
  logic                           drain_done;

  // Chains are stitched by the scan insertion step.
  assign scan_out = '0;

  // local reset stage
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // sort engine
  opu_geo_sort u_sort (
    .clk             (clk),
    .rst             (rst_q),
    .key_valid       (key_valid),
    .key_code        (key_code),
    .key_index       (key_index),
    .key_last        (key_last),
    .key_buffer      (key_buffer),
    .key_mean        (key_mean),
    .load_credit     (load_credit),
    .a_ce            (a_ce),
    .a_we            (a_we),
    .a_addr          (a_addr),
    .a_wdata         (a_wdata),
    .a_rdata_q       (a_rdata_q),
    .b_ce            (sort_b_ce),
    .b_we            (sort_b_we),
    .b_addr          (sort_b_addr),
    .b_wdata         (sort_b_wdata),
    .b_rdata_q       (b_rdata_q),
    .segment_start   (segment_start),
    .b_release       (b_release),
    .tile_ready      (tile_ready),
    .tile_last_index (tile_last_index),
    .tile_buffer     (tile_buffer),
    .tile_mean       (tile_mean)
  );

  // key buffer A
  opu_key_buffer u_key_a (
    .clk   (clk),
    .ce    (a_ce),
    .we    (a_we),
    .addr  (a_addr),
    .wdata (a_wdata),
    .rdata (a_rdata)
  );

  // key buffer B, shared by the sort engine and the segmenter
  opu_key_buffer u_key_b (
    .clk   (clk),
    .ce    (sort_b_ce || segment_b_ce),
    .we    (sort_b_we),
    .addr  (segment_b_ce ? segment_b_addr : sort_b_addr),
    .wdata (sort_b_wdata),
    .rdata (b_rdata)
  );

  // register read data behind the bank select
  always_ff @(posedge clk) begin
    a_rdata_q <= a_rdata;
    b_rdata_q <= b_rdata;
  end

  // segmenter
  opu_geo_segmenter u_segmenter (
    .clk             (clk),
    .rst             (rst_q),
    .scan_en         (scan_en),
    .tile_ready      (tile_ready),
    .tile_last_index (tile_last_index),
    .segment_start   (segment_start),
    .b_release       (b_release),
    .b_ce            (segment_b_ce),
    .b_addr          (segment_b_addr),
    .b_rdata_q       (b_rdata_q),
    .queue_room      (queue_room),
    .tile_full       (tile_full),
    .reserve         (reserve),
    .unreserve       (unreserve),
    .push            (push),
    .push_index      (push_index),
    .push_run_end    (push_run_end),
    .push_drop       (push_drop),
    .push_tile_end   (push_tile_end),
    .table_we        (table_we),
    .table_addr      (table_write_addr),
    .table_wdata     (table_wdata),
    .level_count     (level_count),
    .drain_start     (drain_start),
    .drain_done      (drain_done)
  );

  // command queue
  opu_geo_command_queue u_queue (
    .clk            (clk),
    .rst            (rst_q),
    .scan_en        (scan_en),
    .reserve        (reserve),
    .unreserve      (unreserve),
    .room           (queue_room),
    .push           (push),
    .push_index     (push_index),
    .push_run_end   (push_run_end),
    .push_drop      (push_drop),
    .push_tile_end  (push_tile_end),
    .tile_push      (segment_start),
    .tile_buffer    (tile_buffer),
    .tile_mean      (tile_mean),
    .tile_full      (tile_full),
    .cmd_valid      (cmd_valid),
    .cmd_index      (cmd_index),
    .cmd_buffer     (cmd_buffer),
    .cmd_run_end    (cmd_run_end),
    .cmd_drop       (cmd_drop),
    .cmd_tile_end   (cmd_tile_end),
    .cmd_mean       (cmd_mean),
    .cmd_credit     (cmd_credit),
    .feat_tile_done (feat_tile_done)
  );

  // level tables, written by the segmenter and read by the drain
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    opu_level_table u_table (
      .clk   (clk),
      .ce    (table_we[l] || table_re[l]),
      .we    (table_we[l]),
      .addr  (table_re[l] ? table_read_addr : table_write_addr[l]),
      .wdata (table_wdata[l]),
      .rdata (table_rdata[l])
    );
  end

  // table drain
  opu_geo_drain u_drain (
    .clk         (clk),
    .rst         (rst_q),
    .scan_en     (scan_en),
    .drain_start (drain_start),
    .drain_done  (drain_done),
    .level_count (level_count),
    .table_re    (table_re),
    .table_addr  (table_read_addr),
    .table_rdata (table_rdata),
    .geo_valid   (geo_valid),
    .geo_ready   (geo_ready),
    .geo_data    (geo_data),
    .geo_level   (geo_level),
    .geo_last    (geo_last)
  );

endmodule
