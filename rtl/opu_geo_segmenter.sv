// Run segmenter

module opu_geo_segmenter
  import opu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // sorted tile from the sort engine
  input  logic                           tile_ready,
  input  logic [INDEX_W-1:0]             tile_last_index,
  output logic                           segment_start,
  output logic                           b_release,

  // key buffer B reads
  output logic                           b_ce,
  output logic [INDEX_W-1:0]             b_addr,
  input  logic [KEY_W-1:0]               b_rdata_q,

  // command queue
  input  logic                           queue_room,
  input  logic                           tile_full,
  output logic                           reserve,
  output logic                           unreserve,
  output logic                           push,
  output logic [INDEX_W-1:0]             push_index,
  output logic [LEVELS-1:0]              push_run_end,
  output logic                           push_drop,
  output logic                           push_tile_end,

  // level table writes
  output logic [LEVELS-1:0]              table_we,
  output logic [LEVELS-1:0][INDEX_W-1:0] table_addr,
  output logic [LEVELS-1:0][GEO_W-1:0]   table_wdata,
  output logic [LEVELS-1:0][INDEX_W-1:0] level_count,

  // drain hand-off
  output logic                           drain_start,
  input  logic                           drain_done
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    FLUSH,
    DRAIN
  } state_t;

  state_t               state;
  logic [INDEX_W-1:0]   read_index;
  logic                 issue;
  logic                 issue_last;
  logic                 parity;

  logic                 issue_valid_q;
  logic                 issue_last_q;
  logic                 read_valid_q;
  logic                 read_last_q;

  logic [KEY_W-1:0]     current_key;
  logic                 current_valid;
  logic                 current_last;
  logic                 current_drop;
  logic                 evaluate;
  logic [5:0]           group_equal;
  logic [LEVELS-1:0]    run_end;

  logic                 segment_valid;
  logic [KEY_W-1:0]     segment_key;
  logic [LEVELS-1:0]    segment_run_end;
  logic                 segment_drop;
  logic                 segment_last;
  logic                 segment_code_end;
  logic [INDEX_W-1:0]   kept_index;
  logic [CODE_W-1:0]    segment_code;

  logic                 current_clk;
  logic                 run_clk;
  logic [INDEX_W-1:0]   kept_count;

  // Entry count of every level, with level 0 counting kept keys.
  logic [LEVELS:0][INDEX_W-1:0] count;

  // tile control
  assign segment_start = (state == IDLE) && tile_ready && !tile_full;
  assign issue = (state == READ) && queue_room;
  assign issue_last = issue && (read_index == tile_last_index);
  assign b_release = issue_last;
  assign drain_start = segment_valid && segment_last;
  assign reserve = issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      read_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          read_index <= '0;
          if (segment_start) begin
            state <= READ;
          end
        end

        READ: begin
          if (issue) begin
            read_index <= read_index + 1'b1;
          end
          if (issue_last) begin
            state <= FLUSH;
          end
        end

        FLUSH: begin
          if (drain_start) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (drain_done) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign b_ce = issue;
  assign b_addr = read_index;

  // read pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue;
      read_valid_q <= issue_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    issue_last_q <= issue_last;
    read_last_q <= issue_last_q;
  end

  // Compare the held key with the key after it, three code bits at a time.
  for (genvar k = 0; k < 6; k++) begin : g_group
    assign group_equal[k] = (current_key[INDEX_W+3*k +: 3] == b_rdata_q[INDEX_W+3*k +: 3]);
  end

  // A key ends a level-L run when code >> 3L changes after it.
  for (genvar l = 1; l <= LEVELS; l++) begin : g_run_end
    assign run_end[l-1] = current_last || !(&group_equal[5:l]);
  end

  // Process the held key once its successor has arrived or it is the last.
  assign evaluate = current_valid && (read_valid_q || current_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (read_valid_q) begin
      current_valid <= 1'b1;
    end else if (evaluate) begin
      current_valid <= 1'b0;
    end
  end

  opu_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (read_valid_q),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_key <= b_rdata_q;
    current_last <= read_last_q;
    current_drop <= current_valid && (&group_equal);
  end

  // segment stage
  always_ff @(posedge clk) begin
    if (rst) begin
      segment_valid <= 1'b0;
    end else begin
      segment_valid <= evaluate;
    end
  end

  always_ff @(posedge clk) begin
    segment_key <= current_key;
    segment_run_end <= run_end;
    segment_drop <= current_drop;
    segment_last <= current_last;
    segment_code_end <= current_last || !(&group_equal);
  end

  assign segment_code = segment_key[KEY_W-1:INDEX_W];

  // commands
  // One command for each code: the last key of a group of equal codes pushes it, with the index of the
  // group's first key, which is the one kept, and the run ends of the last. A duplicate adds nothing in
  // the slices, so it frees its queue slot instead of taking one.
  always_ff @(posedge clk) begin
    if (segment_valid && !segment_drop) begin
      kept_index <= segment_key[INDEX_W-1:0];
    end
  end

  assign push = segment_valid && segment_code_end;
  assign unreserve = segment_valid && !segment_code_end;
  assign push_index = segment_drop ? kept_index : segment_key[INDEX_W-1:0];
  assign push_run_end = segment_run_end;
  assign push_drop = 1'b0;
  assign push_tile_end = segment_last;

  // kept key count
  always_ff @(posedge clk) begin
    if (segment_start) begin
      kept_count <= '0;
    end else if (segment_valid && !segment_drop) begin
      kept_count <= kept_count + 1'b1;
    end
  end

  assign count[0] = kept_count;

  // run registers of all levels
  opu_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (segment_valid),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // tile parity
  always_ff @(posedge clk) begin
    if (rst) begin
      parity <= 1'b0;
    end else if (segment_valid && segment_last) begin
      parity <= !parity;
    end
  end

  // parents of every level
  for (genvar l = 1; l <= LEVELS; l++) begin : g_level
    logic                opening;
    logic [7:0]          occupancy;
    logic [7:0]          occupancy_now;
    logic [INDEX_W-1:0]  first_child;
    logic [INDEX_W-1:0]  first_child_now;
    logic [2:0]          octant;
    logic [14:0]         parent_code;
    logic [INDEX_W-1:0]  count_q;

    assign octant = segment_code[3*l-1 -: 3];
    assign parent_code = 15'(segment_code >> (3 * l));

    // Start a run with the first child of this key.
    assign occupancy_now = (opening ? 8'd0 : occupancy) | (8'd1 << octant);
    assign first_child_now = opening ? count[l-1] : first_child;

    always_ff @(posedge clk) begin
      if (segment_start) begin
        opening <= 1'b1;
      end else if (segment_valid) begin
        opening <= segment_run_end[l-1];
      end
    end

    always_ff @(posedge run_clk) begin
      occupancy <= occupancy_now;
      first_child <= first_child_now;
    end

    always_ff @(posedge clk) begin
      if (segment_start) begin
        count_q <= '0;
      end else if (segment_valid && segment_run_end[l-1]) begin
        count_q <= count_q + 1'b1;
      end
    end

    assign count[l] = count_q;

    // Write the entry at the run end. The last key of a tile ends a run at
    // every level, so it writes the last entry of each level.
    assign table_we[l-1] = segment_valid && segment_run_end[l-1];
    assign table_addr[l-1] = count[l];
    assign table_wdata[l-1] = {parity, segment_last, parent_code, occupancy_now, first_child_now};
    assign level_count[l-1] = count[l];
  end

endmodule
