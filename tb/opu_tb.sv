// Uzhhorod-OPU top-level testbench

module opu_tb;

  import opu_pkg::*;

  // vector store
  localparam int MAX_TILES = 1024;
  localparam int MAX_VOXELS = 65536;
  localparam int MAX_PARENTS = 65536;
  localparam int MAX_SENT = 16384;
  localparam int CASES = 6;
  localparam int SUSTAINED = 0;
  localparam int RANDOM = 1;
  localparam int OVERSIZE = 2;
  localparam int DUPLICATES = 3;
  localparam int SHAPES = 4;
  localparam int MODES = 5;

  // figures from the interface document
  localparam logic [31:0] ID_RESET = 32'h4F50_0004;
  localparam int KEPT_LIMIT = 512;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int CSR_RESET_CYCLES = 8;
  localparam int OUTPUTS_LOW_CYCLES = 4;
  localparam int READY_BACK_CYCLES = 16;
  localparam int RATE_LIMIT = 2300;
  localparam int RATE_PARENTS = 700;
  localparam real CSR_PERIOD_NS = 5.0;

  // bench limits
  localparam int ACK_LIMIT = 40;

  // input stall and buffer flag bounds
  localparam int GATHER_MARGIN = 16;
  localparam int IN_TILE_STALL = 8;
  localparam int HELD_VOXELS = 2;
  localparam int MAX_ERRORS = 10;
  localparam logic [31:0] MODE_MASK = (32'd1 << LEVELS) - 32'd1;

  // clocks and resets
  logic clk;
  logic csr_clk;
  logic rst_n;
  logic csr_rst_n;

  // voxel input
  logic s_vox_tvalid;
  logic s_vox_tready;
  logic [287:0] s_vox_tdata;
  logic s_vox_tlast;

  // parent features
  logic m_feat_tvalid;
  logic m_feat_tready;
  logic [255:0] m_feat_tdata;
  logic [2:0] m_feat_tuser;
  logic m_feat_tlast;

  // level tables
  logic m_geo_tvalid;
  logic m_geo_tready;
  logic [33:0] m_geo_tdata;
  logic [2:0] m_geo_tuser;
  logic m_geo_tlast;

  // register port
  logic csr_req;
  logic csr_write;
  logic [5:0] csr_addr;
  logic [31:0] csr_wdata;
  logic csr_ack;
  logic [31:0] csr_rdata;

  // scan
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  opu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .csr_clk       (csr_clk),
    .csr_rst_n     (csr_rst_n),
    .s_vox_tvalid  (s_vox_tvalid),
    .s_vox_tready  (s_vox_tready),
    .s_vox_tdata   (s_vox_tdata),
    .s_vox_tlast   (s_vox_tlast),
    .m_feat_tvalid (m_feat_tvalid),
    .m_feat_tready (m_feat_tready),
    .m_feat_tdata  (m_feat_tdata),
    .m_feat_tuser  (m_feat_tuser),
    .m_feat_tlast  (m_feat_tlast),
    .m_geo_tvalid  (m_geo_tvalid),
    .m_geo_tready  (m_geo_tready),
    .m_geo_tdata   (m_geo_tdata),
    .m_geo_tuser   (m_geo_tuser),
    .m_geo_tlast   (m_geo_tlast),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string test_name;
  int seed;
  real clk_period;
  real csr_period;
  real csr_phase;
  int errors;
  bit finished;

  // vectors
  logic [55:0] tile_word [MAX_TILES];
  logic [291:0] vox_word [MAX_VOXELS];
  logic [259:0] feat_word [MAX_PARENTS];
  logic [39:0] geo_word [MAX_PARENTS];
  int tile_total;
  int vox_total;
  int parent_total;
  int tile_case [MAX_TILES];
  int tile_vox_base [MAX_TILES];
  int tile_feat_base [MAX_TILES];
  int tile_geo_base [MAX_TILES];
  int tile_level_count [MAX_TILES][8];
  int tile_level_base [MAX_TILES][8];
  bit tile_mode_free [MAX_TILES];
  int case_first [CASES];
  int case_size [CASES];

  // tiles planned for the driver
  int plan_tile [MAX_SENT];
  int plan_alt [MAX_SENT];
  bit plan_write [MAX_SENT];
  int plan_len;
  int plan_pos;

  // tiles whose first voxel was accepted
  int sent_tile [MAX_SENT];
  int sent_alt [MAX_SENT];
  bit sent_parity [MAX_SENT];
  longint sent_first_cycle [MAX_SENT];
  bit sent_kept_end [MAX_SENT];
  int sent_accepted [MAX_SENT];
  bit sent_feat_done [MAX_SENT];
  longint sent_feat_done_cycle [MAX_SENT];
  bit sent_geo_done [MAX_SENT];
  bit [1:0] sent_outcome [MAX_SENT];
  int sent_count;
  int epoch_first;

  // voxel driver
  int drv_generation;
  bit drv_hold;
  int drv_voxel;
  int drv_sent;
  int gap_pct;
  bit reserved_noise;
  bit prewrite_busy;
  int prewrite_for;

  // sinks
  int sink_mode [2];
  int sink_pct [2];
  int sink_on_max [2];
  int sink_off_max [2];
  int sink_left [2];
  bit sink_state [2];
  bit sink_hold [2];

  // output monitors
  int feat_ptr;
  int feat_seen;
  int feat_level_seen [8];
  bit [1:0] feat_viable;
  bit feat_reported;
  int geo_ptr;
  int geo_seen;
  bit geo_reported;
  bit feat_pending;
  logic [259:0] feat_held;
  bit geo_pending;
  logic [37:0] geo_held;

  // port-level model of the counters
  longint tile_model;
  longint kept_model;
  longint drop_model;
  longint parent_model;

  // port-level model of STATUS
  logic [2:0] status_value;
  logic [2:0] status_unsure;
  logic [2:0] status_definite;
  int status_flips [3];

  // reset monitors
  int core_reset_edges;
  int release_edges;
  bit ready_pending;
  int csr_reset_edges;
  real core_fall_time;
  real core_rise_time;

  // register port
  bit csr_busy;
  bit csr_in_access;
  bit csr_aborted;
  bit csr_read_access;
  logic [31:0] xfer_rdata;
  bit xfer_done;
  bit xfer_active;
  real csr_req_time;
  real csr_ack_time;
  real csr_end_time;
  event csr_req_raised;
  logic [31:0] pool_mode_shadow;
  logic [31:0] scratch_shadow;
  logic [31:0] scratch_other;
  bit scratch_either;
  bit csr_prev_req;
  bit csr_prev_ack;
  bit csr_prev_rst_n;
  logic [31:0] csr_prev_rdata;
  longint snap_counter [2][4];
  logic [2:0] snap_value [2];
  logic [2:0] snap_unsure [2];
  int snap_flips [2][3];
  bit background_on;
  bit background_idle;
  bit traffic_on;

  // random numbers
  int unsigned random_state;

  // utilities

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % limit);
  endfunction

  function automatic logic [287:0] random_voxel();
    logic [287:0] word;
    for (int i = 0; i < 9; i++) begin
      word[32 * i +: 32] = random_word();
    end
    return word;
  endfunction

  function automatic longint now_cycle();
    return longint'($floor($realtime / clk_period));
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  function automatic string case_name(int index);
    case (index)
      SUSTAINED: return "sustained";
      RANDOM: return "random";
      OVERSIZE: return "oversize";
      DUPLICATES: return "duplicates";
      SHAPES: return "shapes";
      default: return "modes";
    endcase
  endfunction

  function automatic logic [7:0] tile_mode(int tile);
    return tile_word[tile][55:48];
  endfunction

  function automatic int tile_voxels(int tile);
    return int'(tile_word[tile][47:32]);
  endfunction

  function automatic int tile_parents(int tile);
    return int'(tile_word[tile][31:16]);
  endfunction

  function automatic int tile_entries(int tile);
    return int'(tile_word[tile][15:0]);
  endfunction

  function automatic int tile_kept(int tile);
    return (tile_voxels(tile) < KEPT_LIMIT) ? tile_voxels(tile) : KEPT_LIMIT;
  endfunction

  function automatic string tile_text(int tile);
    return $sformatf("%s tile %0d", case_name(tile_case[tile]), tile - case_first[tile_case[tile]]);
  endfunction

  // vectors

  function automatic void check_tile_vectors(int tile);
    int voxels;
    int parents;
    int level;
    int previous;
    int count [8];
    logic [291:0] voxel;
    logic [259:0] feature;
    logic [39:0] entry;
    int ones;

    voxels = tile_voxels(tile);
    parents = tile_parents(tile);
    if (voxels == 0 || parents == 0 || parents != tile_entries(tile)) begin
      fail($sformatf("vectors: %s has %0d voxels, %0d parents and %0d entries", tile_text(tile), voxels, parents, tile_entries(tile)));
      return;
    end

    // voxel beats
    for (int v = 0; v < voxels; v++) begin
      voxel = vox_word[tile_vox_base[tile] + v];
      if (voxel[291:289] != 3'b000 || voxel[288] != (v == voxels - 1)) begin
        fail($sformatf("vectors: %s voxel %0d has a bad tlast or padding", tile_text(tile), v));
        return;
      end
    end

    // parents, level 1 first
    for (int l = 0; l < 8; l++) begin
      count[l] = 0;
    end
    previous = 1;
    for (int k = 0; k < parents; k++) begin
      feature = feat_word[tile_feat_base[tile] + k];
      level = int'(feature[258:256]);
      if (level < previous || level > LEVELS) begin
        fail($sformatf("vectors: %s parent %0d has level %0d out of order", tile_text(tile), k, level));
        return;
      end
      if (count[level] == 0) begin
        tile_level_base[tile][level] = tile_feat_base[tile] + k;
      end
      count[level]++;
      previous = level;
    end
    for (int l = 1; l <= LEVELS; l++) begin
      tile_level_count[tile][l] = count[l];
      if (count[l] == 0) begin
        fail($sformatf("vectors: %s has no level-%0d parent", tile_text(tile), l));
      end
    end

    // table entries in stream order
    tile_mode_free[tile] = 1;
    for (int k = 0; k < parents; k++) begin
      entry = geo_word[tile_geo_base[tile] + k];
      level = int'(feat_word[tile_feat_base[tile] + k][258:256]);
      if (int'(entry[36:34]) != level || entry[39:38] != 2'b00 || entry[37] != (k == parents - 1)
          || entry[33] != ((tile - case_first[tile_case[tile]]) % 2 == 1)) begin
        fail($sformatf("vectors: %s entry %0d disagrees with its parent list or parity", tile_text(tile), k));
        return;
      end
      if (entry[32] != (k == tile_level_base[tile][level] - tile_feat_base[tile] + count[level] - 1)) begin
        fail($sformatf("vectors: %s entry %0d has a bad last-of-level bit", tile_text(tile), k));
        return;
      end
      ones = $countones(entry[16:9]);
      if (ones == 0) begin
        fail($sformatf("vectors: %s entry %0d has no child", tile_text(tile), k));
      end
      if (ones != 1) begin
        tile_mode_free[tile] = 0;
      end
    end
  endfunction

  task automatic load_case(int index);
    string folder;
    int first;
    int voxels;
    int parents;

    folder = {"tests/cases/", case_name(index), "/"};
    first = tile_total;
    case_first[index] = first;
    $readmemh({folder, "tiles.hex"}, tile_word, first);

    // count tiles up to the first unwritten word
    voxels = 0;
    parents = 0;
    while (tile_total < MAX_TILES && tile_word[tile_total] != '1) begin
      tile_case[tile_total] = index;
      tile_vox_base[tile_total] = vox_total + voxels;
      tile_feat_base[tile_total] = parent_total + parents;
      tile_geo_base[tile_total] = parent_total + parents;
      voxels += tile_voxels(tile_total);
      parents += tile_parents(tile_total);
      tile_total++;
    end
    case_size[index] = tile_total - first;
    if (case_size[index] == 0 || vox_total + voxels >= MAX_VOXELS || parent_total + parents >= MAX_PARENTS) begin
      fail($sformatf("vectors: case %s has %0d tiles, %0d voxels and %0d parents, which the bench cannot hold",
                     case_name(index), case_size[index], voxels, parents));
      return;
    end

    // load the beats behind the ones already held
    $readmemh({folder, "vox.hex"}, vox_word, vox_total);
    $readmemh({folder, "feat.hex"}, feat_word, parent_total);
    $readmemh({folder, "geo.hex"}, geo_word, parent_total);
    if (vox_word[vox_total + voxels - 1] == '1 || vox_word[vox_total + voxels] != '1
        || feat_word[parent_total + parents - 1] == '1 || feat_word[parent_total + parents] != '1
        || geo_word[parent_total + parents - 1] == '1 || geo_word[parent_total + parents] != '1) begin
      fail($sformatf("vectors: the files of case %s do not hold the %0d voxels and %0d parents that tiles.hex lists",
                     case_name(index), voxels, parents));
      return;
    end
    vox_total += voxels;
    parent_total += parents;

    // check each tile's listing
    for (int t = first; t < tile_total; t++) begin
      check_tile_vectors(t);
    end
    $display("vectors: case %s, %0d tiles, %0d voxel beats, %0d parents", case_name(index), case_size[index], voxels, parents);
  endtask

  task automatic load_vectors();
    for (int i = 0; i < MAX_TILES; i++) begin
      tile_word[i] = '1;
    end
    for (int i = 0; i < MAX_VOXELS; i++) begin
      vox_word[i] = '1;
    end
    for (int i = 0; i < MAX_PARENTS; i++) begin
      feat_word[i] = '1;
      geo_word[i] = '1;
    end
    for (int c = 0; c < CASES; c++) begin
      load_case(c);
    end
  endtask

  // Find a tile of a case by its voxel count, or -1.
  function automatic int find_tile(int index, int low, int high, int skip);
    for (int t = case_first[index]; t < case_first[index] + case_size[index]; t++) begin
      if (tile_voxels(t) >= low && tile_voxels(t) <= high) begin
        if (skip == 0) begin
          return t;
        end
        skip--;
      end
    end
    return -1;
  endfunction

  // Find a tile whose result does not depend on POOL_MODE, or that uses mode 0.
  function automatic int find_reset_tile(int pick);
    int found;
    found = 0;
    for (int t = 0; t < tile_total; t++) begin
      if ((tile_mode_free[t] || tile_mode(t) == 8'h00) && tile_voxels(t) <= 300) begin
        found++;
      end
    end
    if (found == 0) begin
      return -1;
    end
    pick = pick % found;
    for (int t = 0; t < tile_total; t++) begin
      if ((tile_mode_free[t] || tile_mode(t) == 8'h00) && tile_voxels(t) <= 300) begin
        if (pick == 0) begin
          return t;
        end
        pick--;
      end
    end
    return -1;
  endfunction

  // Pick a tile for background traffic.
  function automatic int traffic_tile();
    int index;
    index = RANDOM + random_below(CASES - 1);
    return case_first[index] + random_below(case_size[index]);
  endfunction

  // Check that two tiles hold the same voxels and table entries.
  function automatic bit same_tile(int a, int b);
    if (tile_voxels(a) != tile_voxels(b) || tile_parents(a) != tile_parents(b)) begin
      return 0;
    end
    for (int v = 0; v < tile_voxels(a); v++) begin
      if (vox_word[tile_vox_base[a] + v] != vox_word[tile_vox_base[b] + v]) begin
        return 0;
      end
    end
    for (int k = 0; k < tile_parents(a); k++) begin
      if (geo_word[tile_geo_base[a] + k][32:0] != geo_word[tile_geo_base[b] + k][32:0]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // clocks

  task automatic run_clk();
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic run_csr_clk();
    #(csr_phase);
    forever begin
      #(csr_period / 2.0);
      csr_clk = ~csr_clk;
    end
  endtask

  // plan and bookkeeping

  function automatic void queue_tile(int tile, int alt, bit write_mode);
    plan_tile[plan_len] = tile;
    plan_alt[plan_len] = alt;
    plan_write[plan_len] = write_mode;
    plan_len++;
  endfunction

  function automatic void voxel_accepted(int position, int voxel);
    int tile;
    int s;

    tile = plan_tile[position];

    // open the tile at its first voxel
    if (voxel == 0) begin
      s = sent_count;
      sent_tile[s] = tile;
      sent_alt[s] = plan_alt[position];
      sent_parity[s] = ((s - epoch_first) % 2 == 1);
      sent_first_cycle[s] = now_cycle();
      sent_kept_end[s] = 0;
      sent_accepted[s] = 0;
      sent_feat_done[s] = 0;
      sent_geo_done[s] = 0;
      sent_outcome[s] = 2'b00;
      drv_sent = s;
      sent_count++;
    end

    // count kept and dropped voxels
    if (voxel < KEPT_LIMIT) begin
      kept_model++;
    end else begin
      drop_model++;
    end
    sent_accepted[drv_sent]++;
    if (voxel == tile_kept(tile) - 1) begin
      sent_kept_end[drv_sent] = 1;
    end
    drv_voxel = voxel + 1;
  endfunction

  // Clear every tile in flight and every core register at a core reset.
  function automatic void core_reset_model();
    drv_generation++;
    plan_pos = plan_len;
    epoch_first = sent_count;
    feat_ptr = sent_count;
    geo_ptr = sent_count;
    feat_seen = 0;
    geo_seen = 0;
    for (int l = 0; l < 8; l++) begin
      feat_level_seen[l] = 0;
    end
    feat_viable = 2'b11;
    feat_reported = 0;
    geo_reported = 0;
    tile_model = 0;
    kept_model = 0;
    drop_model = 0;
    parent_model = 0;
    pool_mode_shadow = 0;
    scratch_shadow = 0;
    scratch_either = 0;
  endfunction

  // register port

  task automatic csr_to_drive_point();
    @(posedge csr_clk);
    #(csr_period * 0.2);
  endtask

  task automatic csr_lock();
    while (csr_busy) begin
      @(posedge csr_clk);
    end
    csr_busy = 1;
  endtask

  // Release the port, then stay off it for two edges, so that a waiting process gets its turn.
  task automatic csr_unlock_yield();
    csr_busy = 0;
    repeat (2) begin
      @(posedge csr_clk);
    end
  endtask

  function automatic void csr_unlock();
    csr_busy = 0;
  endfunction

  function automatic void take_snapshot(int which);
    snap_counter[which][0] = tile_model;
    snap_counter[which][1] = kept_model;
    snap_counter[which][2] = drop_model;
    snap_counter[which][3] = parent_model;
    compute_status();
    snap_value[which] = status_value;
    snap_unsure[which] = status_unsure;
    for (int b = 0; b < 3; b++) begin
      snap_flips[which][b] = status_flips[b];
    end
  endfunction

  // Check a read against the port-level model, by the interface's rules for requests that meet.
  function automatic void check_read(logic [5:0] addr, logic [31:0] value);
    logic [31:0] expected;
    longint low;
    longint high;
    bit allowed;

    case (addr)
      ADDR_ID: expected = ID_RESET;
      ADDR_POOL_MODE: expected = pool_mode_shadow;
      ADDR_SCRATCH: expected = scratch_shadow;
      ADDR_STATUS: begin
        if (value[31:3] != 0) begin
          fail($sformatf("STATUS read %08h: bits 31:3 must read 0", value));
        end
        for (int b = 0; b < 3; b++) begin
          allowed = (snap_flips[1][b] - snap_flips[0][b] >= 2);
          for (int w = 0; w < 2; w++) begin
            if (snap_unsure[w][b] || snap_value[w][b] == value[b]) begin
              allowed = 1;
            end
          end
          if (!allowed) begin
            fail($sformatf("STATUS bit %0d read %0d, but it was %0d when csr_req rose and %0d when csr_ack rose",
                           b, value[b], snap_value[0][b], snap_value[1][b]));
          end
        end
        return;
      end
      ADDR_TILE_COUNT, ADDR_VOXEL_COUNT, ADDR_DROP_COUNT, ADDR_PARENT_COUNT: begin
        low = snap_counter[0][addr - ADDR_TILE_COUNT];
        high = snap_counter[1][addr - ADDR_TILE_COUNT];
        if (longint'(value) < low || longint'(value) > high) begin
          fail($sformatf("counter at address %02h read %0d, outside %0d (csr_req rose) to %0d (csr_ack rose)",
                         addr, value, low, high));
        end
        return;
      end
      default: expected = 32'h0;
    endcase

    // a register port reset may have left SCRATCH at either value
    if (addr == ADDR_SCRATCH && scratch_either && value == scratch_other) begin
      scratch_shadow = value;
      scratch_either = 0;
      return;
    end
    if (addr == ADDR_SCRATCH) begin
      scratch_either = 0;
    end
    if (value != expected) begin
      fail($sformatf("register %02h read %08h, expected %08h", addr, value, expected));
    end
  endfunction

  // One four-phase transfer. The caller holds the lock; the result is in xfer_rdata and xfer_done.
  task automatic csr_transfer(bit write, logic [5:0] addr, logic [31:0] wdata, bit check);
    int waited;

    xfer_done = 0;
    xfer_active = 1;
    xfer_rdata = 0;
    csr_to_drive_point();
    while (!csr_rst_n) begin
      csr_to_drive_point();
    end

    // raise the request
    csr_req = 1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    csr_aborted = 0;
    csr_in_access = 1;
    csr_read_access = !write;
    take_snapshot(0);
    csr_req_time = $realtime;
    -> csr_req_raised;

    // wait for the acknowledge
    waited = 0;
    forever begin
      @(posedge csr_clk);
      if (csr_aborted || csr_ack) begin
        break;
      end
      waited++;
      if (waited == ACK_LIMIT + 2 * CORE_RESET_CYCLES) begin
        fail($sformatf("no csr_ack within %0d csr_clk cycles of a %s of address %02h", waited, write ? "write" : "read", addr));
      end
    end
    if (csr_aborted) begin
      csr_in_access = 0;
      xfer_active = 0;
      return;
    end
    xfer_rdata = csr_rdata;

    // lower the request and let the address and data wander
    #(csr_period * 0.2);
    csr_req = 0;
    csr_write = random_word() % 2 == 1;
    csr_addr = 6'(random_word() % 64);
    csr_wdata = random_word();
    waited = 0;
    forever begin
      @(posedge csr_clk);
      if (csr_aborted || !csr_ack) begin
        break;
      end
      waited++;
      if (waited == ACK_LIMIT + 2 * CORE_RESET_CYCLES) begin
        fail("csr_ack did not fall after csr_req fell");
      end
    end
    csr_in_access = 0;
    xfer_active = 0;
    xfer_done = 1;
    csr_end_time = $realtime;

    // compare and record
    if (check) begin
      if (write && addr == ADDR_POOL_MODE) begin
        pool_mode_shadow = wdata & MODE_MASK;
      end
      if (write && addr == ADDR_SCRATCH) begin
        scratch_shadow = wdata;
        scratch_either = 0;
      end
      if (!write) begin
        check_read(addr, xfer_rdata);
      end
    end
  endtask

  task automatic csr_access(bit write, logic [5:0] addr, logic [31:0] wdata);
    csr_lock();
    csr_transfer(write, addr, wdata, 1);
    csr_unlock();
  endtask

  task automatic csr_read(logic [5:0] addr, output logic [31:0] value);
    csr_lock();
    csr_transfer(0, addr, 32'h0, 1);
    value = xfer_rdata;
    csr_unlock();
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    for (int a = 0; a < 64; a++) begin
      csr_read(6'(a), value);
    end
  endtask

  // Random reads and harmless writes while other things run.
  task automatic background_registers();
    int pick;
    logic [5:0] addr;
    forever begin
      background_idle = 1;
      while (!background_on) begin
        @(posedge csr_clk);
      end
      background_idle = 0;
      pick = random_below(100);
      if (pick < 35) begin
        addr = ADDR_TILE_COUNT + 6'(random_below(4));
        csr_access(0, addr, 0);
      end else if (pick < 55) begin
        csr_access(0, ADDR_STATUS, 0);
      end else if (pick < 62) begin
        csr_access(0, ADDR_POOL_MODE, 0);
      end else if (pick < 70) begin
        csr_access(0, ADDR_SCRATCH, 0);
      end else if (pick < 78) begin
        csr_access(1, ADDR_SCRATCH, random_word());
      end else if (pick < 82) begin
        csr_access(0, ADDR_ID, 0);
      end else if (pick < 90) begin
        addr = 6'(8 + random_below(56));
        csr_access(random_word() % 2 == 1, addr, random_word());
      end else begin
        addr = (random_word() % 2 == 1) ? ADDR_ID : 6'(ADDR_STATUS + random_below(5));
        csr_access(1, addr, random_word());
      end
      repeat (2 + random_below(10)) begin
        @(posedge csr_clk);
      end
    end
  endtask

  task automatic background_stop();
    background_on = 0;
    while (!background_idle) begin
      @(posedge csr_clk);
    end
  endtask

  // voxel driver

  // Write a tile's POOL_MODE, unless a core reset discards the tile while the write waits for the port.
  task automatic mode_write(int position, int generation, output bit ok);
    ok = 0;
    while (csr_busy && generation == drv_generation) begin
      @(posedge csr_clk);
    end
    if (generation != drv_generation) begin
      return;
    end
    csr_busy = 1;
    csr_transfer(1, ADDR_POOL_MODE, 32'(tile_mode(plan_tile[position])), 1);
    ok = xfer_done && generation == drv_generation;
    csr_unlock();
  endtask

  task automatic prewrite(int position, int generation);
    bit ok;
    mode_write(position, generation, ok);
    if (ok) begin
      prewrite_for = position;
    end
    prewrite_busy = 0;
  endtask

  // Check whether the next planned tile can be presented without waiting.
  function automatic bit driver_can_start();
    if (plan_pos >= plan_len || drv_hold) begin
      return 0;
    end
    return !plan_write[plan_pos] || (prewrite_for == plan_pos && !prewrite_busy);
  endfunction

  function automatic void drive_idle_voxel();
    s_vox_tvalid = 0;
    s_vox_tdata = random_voxel();
    s_vox_tlast = random_word() % 2 == 1;
  endfunction

  // Inputs change a quarter period after the clock edge and outputs are sampled at the edge.
  task automatic to_drive_point();
    @(posedge clk);
    #(clk_period * 0.25);
  endtask

  task automatic voxel_driver();
    int position;
    int tile;
    int voxels;
    int base;
    int generation;
    bit aborted;
    bit ok;
    int stalled;
    logic [287:0] data;

    to_drive_point();
    forever begin
      // keep offering voxels across a tile end when the next tile is ready
      if (!driver_can_start()) begin
        drive_idle_voxel();
        while (plan_pos >= plan_len || drv_hold) begin
          @(posedge clk);
        end
        position = plan_pos;
        generation = drv_generation;

        // program the tile's POOL_MODE and wait for the acknowledge
        if (plan_write[position]) begin
          while (prewrite_busy && generation == drv_generation) begin
            @(posedge clk);
          end
          if (generation != drv_generation) begin
            continue;
          end
          if (prewrite_for != position) begin
            mode_write(position, generation, ok);
            if (!ok) begin
              continue;
            end
          end
        end
        to_drive_point();
        if (generation != drv_generation || plan_pos != position) begin
          continue;
        end
      end
      position = plan_pos;
      tile = plan_tile[position];
      generation = drv_generation;

      // present the voxels
      voxels = tile_voxels(tile);
      base = tile_vox_base[tile];
      aborted = 0;
      drv_voxel = 0;
      for (int v = 0; v < voxels; v++) begin
        while (gap_pct > 0 && random_below(100) < gap_pct) begin
          drive_idle_voxel();
          to_drive_point();
          if (generation != drv_generation) begin
            aborted = 1;
            break;
          end
        end
        if (aborted) begin
          break;
        end
        data = vox_word[base + v][287:0];
        if (reserved_noise) begin
          data[287:274] = data[287:274] ^ 14'(random_word());
        end
        s_vox_tvalid = 1;
        s_vox_tdata = data;
        s_vox_tlast = vox_word[base + v][288];
        stalled = 0;
        forever begin
          @(posedge clk);
          if (generation != drv_generation) begin
            aborted = 1;
            break;
          end
          if (s_vox_tready) begin
            break;
          end

          // past its second voxel a tile may stall for a few cycles only
          stalled++;
          if (v > HELD_VOXELS && stalled == IN_TILE_STALL + 1) begin
            fail($sformatf("s_vox_tready low for more than %0d cycles before voxel %0d of %s", IN_TILE_STALL, v, tile_text(tile)));
          end
        end
        if (aborted) begin
          break;
        end
        voxel_accepted(position, v);

        // program the next tile's POOL_MODE while this one loads
        if (v == 0 && position + 1 < plan_len && plan_write[position + 1] && !prewrite_busy) begin
          prewrite_busy = 1;
          fork
            prewrite(position + 1, generation);
          join_none
        end
        #(clk_period * 0.25);
      end
      if (aborted) begin
        drive_idle_voxel();
        to_drive_point();
      end else begin
        plan_pos = position + 1;
      end
    end
  endtask

  // Keep a tile or two queued while traffic is on.
  task automatic traffic();
    forever begin
      @(posedge clk);
      if (traffic_on && plan_len - plan_pos < 2 && sent_count - feat_ptr < 3) begin
        queue_tile(traffic_tile(), -1, 1);
      end
    end
  endtask

  // output checks

  function automatic void feat_beat(logic [255:0] data, logic [2:0] level, logic last);
    int s;
    int tile;
    int alt;
    int k;
    bit expected_last;
    logic [255:0] expected;

    if (feat_ptr >= sent_count) begin
      fail("m_feat: a beat with no tile in flight");
      return;
    end
    s = feat_ptr;
    tile = sent_tile[s];
    alt = sent_alt[s];
    if (level < 1 || level > LEVELS) begin
      fail($sformatf("m_feat: tuser %0d is not a level", level));
      return;
    end
    k = feat_level_seen[level];
    if (k >= tile_level_count[tile][level]) begin
      fail($sformatf("m_feat: level-%0d parent %0d of %s, which has %0d (a parent of the next tile before tlast?)",
                     level, k, tile_text(tile), tile_level_count[tile][level]));
      return;
    end

    // compare with each POOL_MODE that the tile may use
    expected = feat_word[tile_level_base[tile][level] + k][255:0];
    if (data != expected) begin
      feat_viable[0] = 0;
    end
    if (alt < 0 || data != feat_word[tile_level_base[alt][level] + k][255:0]) begin
      feat_viable[1] = 0;
    end
    if (feat_viable == 2'b00 && !feat_reported) begin
      feat_reported = 1;
      fail($sformatf("m_feat: %s level %0d parent %0d is %h, expected %h", tile_text(tile), level, k, data, expected));
    end
    feat_level_seen[level]++;
    feat_seen++;
    parent_model++;

    // the last parent of the tile carries tlast
    expected_last = (feat_seen == tile_parents(tile));
    if (last != expected_last) begin
      fail($sformatf("m_feat: tlast is %0d on parent %0d of %0d of %s", last, feat_seen, tile_parents(tile), tile_text(tile)));
    end
    if (last) begin
      tile_model++;
    end
    if (expected_last) begin
      sent_feat_done[s] = 1;
      sent_feat_done_cycle[s] = now_cycle();
      sent_outcome[s] = feat_viable;
      feat_ptr++;
      feat_seen = 0;
      for (int l = 0; l < 8; l++) begin
        feat_level_seen[l] = 0;
      end
      feat_viable = 2'b11;
      feat_reported = 0;
    end
  endfunction

  function automatic void geo_beat(logic [33:0] data, logic [2:0] level, logic last);
    int s;
    int tile;
    logic [39:0] entry;
    logic [33:0] expected;

    if (geo_ptr >= sent_count) begin
      fail("m_geo: a beat with no tile in flight");
      return;
    end
    s = geo_ptr;
    tile = sent_tile[s];
    entry = geo_word[tile_geo_base[tile] + geo_seen];

    // parity follows the tiles since the last core reset
    expected = {sent_parity[s], entry[32:0]};
    if ((data != expected || level != entry[36:34] || last != entry[37]) && !geo_reported) begin
      geo_reported = 1;
      fail($sformatf("m_geo: %s entry %0d is %h level %0d last %0d, expected %h level %0d last %0d",
                     tile_text(tile), geo_seen, data, level, last, expected, entry[36:34], entry[37]));
    end
    geo_seen++;
    if (geo_seen == tile_entries(tile)) begin
      sent_geo_done[s] = 1;
      geo_ptr++;
      geo_seen = 0;
      geo_reported = 0;
    end
  endfunction

  // STATUS as seen at the ports: TILE_ACTIVE exactly, the buffer flags with the interval in which a flag may clear.
  function automatic void compute_status();
    int done;
    int first;
    logic [2:0] definite;
    logic [2:0] unsure;
    int b;

    done = (feat_ptr < geo_ptr) ? feat_ptr : geo_ptr;
    definite = 3'b000;
    unsure = 3'b000;
    definite[0] = (sent_count > done);
    first = feat_ptr - 4;
    if (first < epoch_first) begin
      first = epoch_first;
    end
    for (int s = first; s < sent_count; s++) begin
      b = sent_parity[s] ? 2 : 1;
      if (!sent_kept_end[s] && sent_accepted[s] > HELD_VOXELS) begin
        definite[b] = 1;
      end else if (!sent_kept_end[s]) begin
        unsure[b] = 1;
      end else if (!sent_feat_done[s] || now_cycle() < sent_feat_done_cycle[s] + GATHER_MARGIN) begin
        unsure[b] = 1;
      end
    end
    status_value = definite;
    status_unsure = unsure & ~definite;
  endfunction

  // per-cycle checks of both outputs
  always @(posedge clk) begin
    // outputs during and after a core reset
    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges > OUTPUTS_LOW_CYCLES && (s_vox_tready || m_feat_tvalid || m_geo_tvalid)) begin
        fail($sformatf("%0d clk cycles into a core reset: s_vox_tready %0d, m_feat_tvalid %0d, m_geo_tvalid %0d (must be low)",
                       core_reset_edges - 1, s_vox_tready, m_feat_tvalid, m_geo_tvalid));
      end
      feat_pending = 0;
      geo_pending = 0;
    end else begin
      core_reset_edges = 0;
      if (ready_pending) begin
        release_edges++;
        if (s_vox_tready) begin
          ready_pending = 0;
        end else if (release_edges > READY_BACK_CYCLES) begin
          ready_pending = 0;
          fail($sformatf("s_vox_tready did not rise within %0d clk cycles after rst_n rose", READY_BACK_CYCLES));
        end
      end

      // AXI stability
      if (feat_pending && (!m_feat_tvalid || {m_feat_tlast, m_feat_tuser, m_feat_tdata} != feat_held)) begin
        fail("m_feat: tvalid fell or the beat changed before it was taken");
      end
      if (geo_pending && (!m_geo_tvalid || {m_geo_tlast, m_geo_tuser, m_geo_tdata} != geo_held)) begin
        fail("m_geo: tvalid fell or the beat changed before it was taken");
      end
      feat_pending = m_feat_tvalid && !m_feat_tready;
      feat_held = {m_feat_tlast, m_feat_tuser, m_feat_tdata};
      geo_pending = m_geo_tvalid && !m_geo_tready;
      geo_held = {m_geo_tlast, m_geo_tuser, m_geo_tdata};

      // accepted beats
      if (m_feat_tvalid && m_feat_tready) begin
        feat_beat(m_feat_tdata, m_feat_tuser, m_feat_tlast);
      end
      if (m_geo_tvalid && m_geo_tready) begin
        geo_beat(m_geo_tdata, m_geo_tuser, m_geo_tlast);
      end
    end

    // follow STATUS changes
    compute_status();
    for (int b = 0; b < 3; b++) begin
      if (!status_unsure[b] && status_value[b] != status_definite[b]) begin
        status_flips[b]++;
        status_definite[b] = status_value[b];
      end
    end
  end

  // sinks
  function automatic bit sink_ready(int which);
    if (sink_hold[which]) begin
      return 0;
    end
    case (sink_mode[which])
      0: return 1;
      1: return random_below(100) < sink_pct[which];
      default: begin
        if (sink_left[which] == 0) begin
          sink_state[which] = !sink_state[which];
          sink_left[which] = 1 + random_below(sink_state[which] ? sink_on_max[which] : sink_off_max[which]);
        end
        sink_left[which]--;
        return sink_state[which];
      end
    endcase
  endfunction

  always @(posedge clk) begin
    m_feat_tready <= sink_ready(0);
    m_geo_tready <= sink_ready(1);
  end

  // register port protocol on every csr_clk cycle
  always @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      csr_reset_edges++;
      if (csr_reset_edges >= 2 && csr_ack) begin
        fail("csr_ack is high while csr_rst_n is low");
      end
    end else begin
      csr_reset_edges = 0;
    end
    if (csr_rst_n && csr_prev_rst_n) begin
      if (csr_ack && !csr_prev_ack && (!csr_prev_req || !csr_in_access)) begin
        fail("csr_ack rose with no request");
      end
      if (!csr_ack && csr_prev_ack && csr_prev_req) begin
        fail("csr_ack fell while csr_req was high");
      end
      if (csr_ack && csr_prev_ack && csr_read_access && csr_rdata != csr_prev_rdata) begin
        fail("csr_rdata changed while csr_ack was high");
      end
    end
    csr_prev_req = csr_req;
    csr_prev_ack = csr_ack;
    csr_prev_rst_n = csr_rst_n;
    csr_prev_rdata = csr_rdata;
  end

  always @(posedge csr_ack) begin
    take_snapshot(1);
    csr_ack_time = $realtime;
  end

  // resets

  // Assert resets away from clk edges, so that the count of cycles after the edge is exact.
  task automatic to_reset_point();
    @(posedge clk);
    #(clk_period * (0.2 + 0.6 * random_below(1000) / 1000.0));
  endtask

  // Assert rst_n at once and release it after a length; queue a tile for the first cycle after, if asked.
  task automatic core_reset_pulse(int cycles, int after_tile);
    rst_n = 0;
    core_fall_time = $realtime;
    core_reset_model();
    #(clk_period * (cycles - 3));
    if (after_tile >= 0) begin
      queue_tile(after_tile, -1, 0);
    end
    #(clk_period * 3);
    rst_n = 1;
    core_rise_time = $realtime;
    release_edges = 0;
    ready_pending = 1;
  endtask

  task automatic csr_reset_pulse(int cycles);
    csr_rst_n = 0;
    csr_req = 0;
    if (xfer_active) begin
      csr_aborted = 1;
    end
    #(csr_period * cycles);
    csr_rst_n = 1;
  endtask

  // Both resets at once from time 0 or between cases.
  task automatic reset_both(int core_cycles, int csr_cycles);
    background_stop();
    csr_lock();
    to_reset_point();
    fork
      core_reset_pulse(core_cycles, -1);
      csr_reset_pulse(csr_cycles);
    join
    prewrite_for = -1;
    csr_unlock();
    repeat (READY_BACK_CYCLES + 2) begin
      @(posedge clk);
    end
  endtask

  // Wait until every queued tile has left on both outputs.
  task automatic wait_done(int limit, string what);
    int waited;
    waited = 0;
    while (plan_pos < plan_len || feat_ptr < sent_count || geo_ptr < sent_count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not done after %0d clk cycles: %0d of %0d tiles presented, m_feat at tile %0d beat %0d, m_geo at tile %0d beat %0d, of %0d tiles accepted",
                       what, limit, plan_pos, plan_len, feat_ptr - epoch_first, feat_seen, geo_ptr - epoch_first, geo_seen,
                       sent_count - epoch_first));
        break;
      end
    end
  endtask

  // Read the counters and STATUS once idle and compare them with the tiles since the last core reset.
  task automatic check_counters(string what);
    longint tiles;
    longint kept;
    longint dropped;
    longint parents;
    logic [31:0] value;

    tiles = 0;
    kept = 0;
    dropped = 0;
    parents = 0;
    for (int s = epoch_first; s < sent_count; s++) begin
      tiles++;
      kept += tile_kept(sent_tile[s]);
      dropped += tile_voxels(sent_tile[s]) - tile_kept(sent_tile[s]);
      parents += tile_parents(sent_tile[s]);
    end
    if (tile_model != tiles || kept_model != kept || drop_model != dropped || parent_model != parents) begin
      fail($sformatf("%s: ports saw %0d tiles, %0d kept, %0d dropped, %0d parents; vectors give %0d, %0d, %0d, %0d",
                     what, tile_model, kept_model, drop_model, parent_model, tiles, kept, dropped, parents));
    end
    for (int a = ADDR_STATUS; a <= ADDR_PARENT_COUNT; a++) begin
      csr_read(6'(a), value);
    end
    $display("%s: counters read %0d tiles, %0d voxels kept, %0d dropped, %0d parents", what, tiles, kept, dropped, parents);
  endtask

  function automatic string sink_text();
    string text;
    text = (sink_mode[0] == 0) ? "always ready" : "ready at random";
    return text;
  endfunction

  // Set how voxels arrive and how the sinks take beats.
  function automatic void set_traffic(int gaps, int feat_mode, int geo_mode, int feat_pct, int geo_pct);
    gap_pct = gaps;
    sink_mode[0] = feat_mode;
    sink_mode[1] = geo_mode;
    sink_pct[0] = feat_pct;
    sink_pct[1] = geo_pct;
  endfunction

  // tests

  task automatic test_workload();
    longint interval;
    longint largest;
    int qualified;

    $display("workload: case sustained, %0d tiles, sinks always ready, voxels always offered", case_size[SUSTAINED]);

    set_traffic(0, 0, 0, 100, 100);
    for (int t = case_first[SUSTAINED]; t < case_first[SUSTAINED] + case_size[SUSTAINED]; t++) begin
      queue_tile(t, -1, 1);
    end
    wait_done(case_size[SUSTAINED] * 6000, "workload");

    // tile period between first accepted voxels
    largest = 0;
    qualified = 0;
    for (int s = epoch_first + 1; s < sent_count; s++) begin
      interval = sent_first_cycle[s] - sent_first_cycle[s - 1];
      $display("workload: %s starts %0d cycles after %s (%0d voxels, %0d parents)", tile_text(sent_tile[s]), interval,
               tile_text(sent_tile[s - 1]), tile_voxels(sent_tile[s - 1]), tile_parents(sent_tile[s - 1]));
      if (tile_voxels(sent_tile[s - 1]) == KEPT_LIMIT && tile_parents(sent_tile[s - 1]) < RATE_PARENTS) begin
        qualified++;
      end
      if (interval > largest) begin
        largest = interval;
      end
    end
    if (qualified != sent_count - epoch_first - 1) begin
      fail("workload: the sustained case holds tiles outside the rate condition (512 voxels, under 700 parents)");
    end
    $display("FIGURE tile_cycles %0d", largest);
    if (largest > RATE_LIMIT) begin
      $display("workload: the largest tile period, %0d cycles, is above the specification's %0d", largest, RATE_LIMIT);
    end
    check_counters("workload");
  endtask

  task automatic test_cases();
    for (int c = RANDOM; c <= MODES; c++) begin
      reset_both(CORE_RESET_CYCLES, CSR_RESET_CYCLES);
      if (seed % 2 == 1) begin
        set_traffic(0, 0, 0, 100, 100);
      end else begin
        set_traffic(15, 1, 1, 60 + random_below(35), 60 + random_below(35));
      end
      reserved_noise = 1;
      $display("cases: case %s, %0d tiles, voxel gaps %0d%%, sinks %s", case_name(c), case_size[c], gap_pct,
               sink_text());
      for (int t = case_first[c]; t < case_first[c] + case_size[c]; t++) begin
        queue_tile(t, -1, 1);
      end
      background_on = 1;
      wait_done(case_size[c] * 12000, {"cases ", case_name(c)});
      background_stop();
      check_counters({"cases ", case_name(c)});
    end
  endtask

  task automatic test_stall();
    int full;
    int one;
    int tile;
    int voxels_before;
    int first;
    longint waited;

    full = find_tile(SHAPES, KEPT_LIMIT, KEPT_LIMIT, 1);
    one = find_tile(SHAPES, 1, 1, 0);
    if (full < 0 || one < 0 || find_tile(SHAPES, 1, 8, 7) < 0) begin
      fail("stall: the shapes case lacks its full, one-voxel or short tiles");
      return;
    end
    reserved_noise = 1;
    background_on = 1;

    // random long stalls across tile ends
    $display("stall: long random stalls on both sinks across tile ends");
    sink_on_max[0] = 300;
    sink_off_max[0] = 600;
    sink_on_max[1] = 200;
    sink_off_max[1] = 900;
    set_traffic(5, 2, 2, 100, 100);
    for (int i = 0; i < 10; i++) begin
      queue_tile(traffic_tile(), -1, 1);
    end
    wait_done(200000, "stall long stalls");

    // m_geo held low for a whole tile while m_feat is taken
    $display("stall: m_geo_tready low for a whole tile");
    set_traffic(0, 0, 0, 100, 100);
    sink_hold[1] = 1;
    first = sent_count;
    queue_tile(full, -1, 1);
    waited = 0;
    while (!(sent_count > first && sent_feat_done[first])) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail("stall: m_feat did not leave in full while m_geo_tready was held low");
        break;
      end
    end
    repeat (200) begin
      @(posedge clk);
    end
    sink_hold[1] = 0;
    wait_done(20000, "stall m_geo held");

    // m_feat held low for 200 cycles while two one-voxel tiles are sent
    $display("stall: m_feat_tready low for 200 cycles over two one-voxel tiles");
    sink_hold[0] = 1;
    first = sent_count;
    queue_tile(one, -1, 1);
    queue_tile(find_tile(SHAPES, 1, 1, 1) >= 0 ? find_tile(SHAPES, 1, 1, 1) : one, -1, 1);
    waited = 0;
    while (waited < 200 || (sent_count < first + 2 && waited < 4000)) begin
      @(posedge clk);
      waited++;
    end
    if (sent_count < first + 2) begin
      fail("stall: the second one-voxel tile was not taken in while m_feat_tready was low");
    end
    sink_hold[0] = 0;
    wait_done(20000, "stall m_feat held");

    // one-voxel tile after a full one, then with m_geo stalled behind it
    $display("stall: a one-voxel tile after a full one");
    queue_tile(full, -1, 1);
    queue_tile(one, -1, 1);
    wait_done(20000, "stall one after full");
    queue_tile(full, -1, 1);
    queue_tile(one, -1, 1);
    queue_tile(full, -1, 1);
    sink_hold[1] = 1;
    repeat (3000 + random_below(2000)) begin
      @(posedge clk);
    end
    sink_hold[1] = 0;
    wait_done(30000, "stall one after full, m_geo held");

    // short tiles back to back
    $display("stall: short tiles back to back");
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        set_traffic(0, 1, 1, 50, 50);
      end
      for (int i = 0; i < 12; i++) begin
        tile = find_tile(SHAPES, 1, 8, random_below(9));
        if (tile < 0) begin
          tile = one;
        end
        queue_tile(tile, -1, 1);
      end
      wait_done(60000, "stall short tiles");
    end

    // both sinks stalled: input must stop while voxels are still offered, and nothing is lost
    $display("stall: both sinks held low");
    set_traffic(0, 0, 0, 100, 100);
    sink_hold[0] = 1;
    sink_hold[1] = 1;
    for (int i = 0; i < 12; i++) begin
      queue_tile(i % 2 == 0 ? full : traffic_tile(), -1, 1);
    end
    repeat (6000) begin
      @(posedge clk);
    end
    voxels_before = kept_model + drop_model;
    repeat (2000) begin
      @(posedge clk);
    end
    if (kept_model + drop_model != voxels_before || plan_pos >= plan_len) begin
      fail($sformatf("stall: with both sinks stalled, voxels were taken in for %0d cycles (%0d of %0d tiles)",
                     plan_pos >= plan_len ? 6000 : 8000, plan_pos, plan_len));
    end
    sink_hold[0] = 0;
    sink_hold[1] = 0;
    wait_done(80000, "stall both held");
    background_stop();
    check_counters("stall");
  endtask

  // POOL_MODE write raised at a sweep of offsets around a tile start.
  task automatic mode_race();
    int old_tile;
    int new_tile;
    int took_old;
    int took_new;
    int s;

    old_tile = case_first[MODES];
    new_tile = case_first[MODES] + case_size[MODES] - 1;
    if (case_size[MODES] < 2 || !same_tile(old_tile, new_tile) || tile_mode(old_tile) == tile_mode(new_tile)) begin
      fail("registers: the modes case holds no tile under two POOL_MODE values");
      return;
    end
    took_old = 0;
    took_new = 0;
    for (int offset = 0; offset < 80; offset += 3) begin
      wait_done(20000, "registers mode race");
      csr_access(1, ADDR_POOL_MODE, 32'(tile_mode(old_tile)));

      // raise the write, then present the tile some cycles after
      fork
        csr_access(1, ADDR_POOL_MODE, 32'(tile_mode(new_tile)));
      join_none
      @(csr_req_raised);
      repeat (offset) begin
        @(posedge clk);
      end
      queue_tile(old_tile, new_tile, 0);
      wait_done(20000, "registers mode race");
      while (csr_busy) begin
        @(posedge csr_clk);
      end
      s = sent_count - 1;
      if (sent_outcome[s][0]) begin
        took_old++;
      end else if (sent_outcome[s][1]) begin
        took_new++;
      end
    end
    $display("registers: POOL_MODE write around a tile start: %0d tiles took the old value, %0d the new", took_old, took_new);
  endtask

  // POOL_MODE write after a tile's first voxel: the tile keeps the old value, the next tile takes the new one.
  task automatic mode_mid_tile(int at_voxel);
    int first;
    int second;
    int start;
    first = find_tile(SHAPES, KEPT_LIMIT, KEPT_LIMIT, 1);
    second = -1;
    for (int t = case_first[MODES]; t < case_first[MODES] + case_size[MODES]; t++) begin
      if (tile_mode(t) != tile_mode(first) && second < 0 && (tile_mode(t) & ~tile_mode(first)) != 0) begin
        second = t;
      end
    end
    if (first < 0 || second < 0) begin
      fail("registers: no tiles for the mid-tile POOL_MODE write");
      return;
    end
    wait_done(20000, "registers mid-tile write");
    start = sent_count;
    queue_tile(first, -1, 1);
    while (sent_count == start) begin
      @(posedge clk);
    end
    drv_hold = 1;
    queue_tile(second, -1, 0);
    while (drv_voxel <= at_voxel) begin
      @(posedge clk);
    end
    csr_access(1, ADDR_POOL_MODE, 32'(tile_mode(second)));
    drv_hold = 0;
    wait_done(30000, "registers mid-tile write");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] pattern;
    int tile;
    int start;
    int reads;

    // reset values and unmapped addresses
    $display("registers: reset values of all 64 addresses");
    read_all_registers();
    csr_read(ADDR_ID, value);
    $display("registers: ID reads %08h, LEVELS %0d", value, value[7:0]);
    if (value[7:0] != 8'(LEVELS)) begin
      fail($sformatf("ID bits 7:0 read %0d, the package gives LEVELS = %0d", value[7:0], LEVELS));
    end

    // access types
    $display("registers: writes of all ones and all zeros to every address");
    for (int round = 0; round < 2; round++) begin
      pattern = (round == 0) ? 32'hFFFF_FFFF : 32'h0;
      for (int a = 0; a < 64; a++) begin
        csr_access(1, 6'(a), pattern);
      end
      read_all_registers();
    end
    $display("registers: walking ones through POOL_MODE and SCRATCH");
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      csr_access(1, ADDR_POOL_MODE, 32'd1 << bit_index);
      csr_access(1, ADDR_SCRATCH, ~(32'd1 << bit_index));
      csr_read(ADDR_POOL_MODE, value);
      csr_read(ADDR_SCRATCH, value);
    end

    // POOL_MODE against tile starts
    set_traffic(0, 0, 0, 100, 100);
    $display("registers: POOL_MODE write raised 0 to 80 cycles before a tile's first voxel");
    mode_race();
    $display("registers: POOL_MODE written early and late within a full tile");
    mode_mid_tile(0);
    mode_mid_tile(100);
    mode_mid_tile(KEPT_LIMIT - 2);

    // counters and STATUS while they change
    $display("registers: counter and STATUS reads while tiles flow");
    reserved_noise = 1;
    set_traffic(10, 1, 1, 70, 70);
    background_on = 1;
    for (int t = case_first[OVERSIZE]; t < case_first[OVERSIZE] + case_size[OVERSIZE]; t++) begin
      queue_tile(t, -1, 1);
    end
    for (int i = 0; i < 6; i++) begin
      queue_tile(traffic_tile(), -1, 1);
    end
    wait_done(200000, "registers reads while counting");
    background_stop();

    // STATUS read swept across a tile start
    $display("registers: STATUS reads around tile starts");
    set_traffic(0, 0, 0, 100, 100);
    tile = find_tile(SHAPES, 2, 8, 0);
    csr_access(1, ADDR_POOL_MODE, 32'(tile_mode(tile)));
    for (int offset = 0; offset < 60; offset += 4) begin
      wait_done(20000, "registers STATUS sweep");
      fork
        csr_access(0, ADDR_STATUS, 0);
      join_none
      @(csr_req_raised);
      repeat (offset) begin
        @(posedge clk);
      end
      queue_tile(tile, -1, 0);
      while (csr_busy) begin
        @(posedge csr_clk);
      end
    end
    wait_done(20000, "registers STATUS sweep");

    // STATUS read back to back through whole tiles, across their ends
    $display("registers: STATUS reads through whole tiles");
    for (int i = 0; i < 4; i++) begin
      start = sent_count;
      queue_tile(i < 2 ? find_tile(SHAPES, 2, 8, i) : traffic_tile(), -1, 1);
      reads = 0;
      while (!(sent_count > start && sent_feat_done[start] && sent_geo_done[start]) && reads < 2000) begin
        csr_lock();
        csr_transfer(0, ADDR_STATUS, 0, 1);
        csr_unlock_yield();
        reads++;
      end
      repeat (3) begin
        csr_access(0, ADDR_STATUS, 0);
      end
    end
    wait_done(20000, "registers STATUS reads");

    // request raised during a core reset
    $display("registers: requests raised during a core reset");
    csr_lock();
    to_reset_point();
    fork
      core_reset_pulse(CORE_RESET_CYCLES + 8, -1);
      begin
        #(clk_period * 3.3);
        csr_transfer(1, ADDR_SCRATCH, 32'h1234_5678, 1);
      end
    join
    if (csr_ack_time < core_rise_time) begin
      fail("a request raised during a core reset was acknowledged before the reset ended");
    end
    to_reset_point();
    fork
      core_reset_pulse(CORE_RESET_CYCLES, -1);
      begin
        #(clk_period * 1.7);
        csr_transfer(0, ADDR_ID, 0, 1);
      end
    join
    if (csr_ack_time < core_rise_time) begin
      fail("a read raised during a core reset was acknowledged before the reset ended");
    end
    csr_unlock();
    read_all_registers();

    // both sinks stalled with reads running
    $display("registers: both sinks stalled while registers are read");
    background_on = 1;
    sink_hold[0] = 1;
    sink_hold[1] = 1;
    queue_tile(find_tile(SHAPES, KEPT_LIMIT, KEPT_LIMIT, 0), -1, 1);
    queue_tile(traffic_tile(), -1, 1);
    queue_tile(find_tile(SHAPES, KEPT_LIMIT, KEPT_LIMIT, 1), -1, 1);
    repeat (8000) begin
      @(posedge clk);
    end
    sink_hold[0] = 0;
    repeat (500) begin
      @(posedge clk);
    end
    sink_hold[1] = 0;
    wait_done(40000, "registers sinks stalled");
    background_stop();
    check_counters("registers");
  endtask

  // Core and register port resets in mid-traffic.
  task automatic test_reset();
    int kind;
    int tile;
    logic [31:0] value;

    reserved_noise = 1;
    for (int round = 0; round < 9; round++) begin
      kind = (round + seed) % 3;
      set_traffic(random_below(20), 1 + random_below(2), 1 + random_below(2), 50 + random_below(50), 50 + random_below(50));
      sink_on_max[0] = 100;
      sink_off_max[0] = 200;
      sink_on_max[1] = 100;
      sink_off_max[1] = 200;
      traffic_on = 1;
      background_on = 1;
      repeat (200 + random_below(4000)) begin
        @(posedge clk);
      end
      background_stop();
      traffic_on = 0;

      // wait until no POOL_MODE write is in flight, then reset
      csr_lock();
      to_reset_point();
      tile = find_reset_tile(random_word() % 1000);
      case (kind)
        0: begin
          $display("reset: core reset alone in mid-traffic, %0d tiles accepted so far", sent_count - epoch_first);
          core_reset_pulse(CORE_RESET_CYCLES + (round < 3 ? 0 : random_below(40)), tile);
          prewrite_for = -1;
        end
        1: begin
          $display("reset: register port reset alone in mid-traffic");
          fork
            csr_reset_pulse(CSR_RESET_CYCLES + (round < 3 ? 0 : random_below(8)));
            begin
              // a request raised and dropped during the reset is ignored
              repeat (2) begin
                csr_to_drive_point();
              end
              csr_req = 1;
              csr_write = 1;
              csr_addr = ADDR_SCRATCH;
              csr_wdata = ~scratch_shadow;
              repeat (3) begin
                csr_to_drive_point();
              end
              csr_req = 0;
            end
          join
        end
        default: begin
          $display("reset: both resets at their minimum length in mid-traffic");
          fork
            core_reset_pulse(CORE_RESET_CYCLES, tile);
            csr_reset_pulse(CSR_RESET_CYCLES);
          join
          prewrite_for = -1;
        end
      endcase

      // an access in the first cycle after the reset
      csr_transfer(0, ADDR_SCRATCH, 0, 1);
      csr_transfer(1, ADDR_SCRATCH, random_word(), 1);
      csr_unlock();
      csr_read(ADDR_SCRATCH, value);
      csr_read(ADDR_POOL_MODE, value);
      csr_read(ADDR_ID, value);
      traffic_on = 1;
      repeat (500 + random_below(1500)) begin
        @(posedge clk);
      end
      traffic_on = 0;
      wait_done(100000, "reset round");
      check_counters("reset round");
    end
  endtask

  // Outcome of an access that met a core reset, by the port times.
  task automatic core_reset_access(int kind, int offset);
    logic [31:0] old_value;
    logic [31:0] value;
    bit raised_in_reset;
    bit may_be_old;

    old_value = random_word();
    csr_access(1, ADDR_SCRATCH, old_value);
    csr_lock();
    raised_in_reset = offset < 0;
    if (raised_in_reset) begin
      @(posedge csr_clk);
      #(csr_phase_jitter());
      to_reset_point();
      fork
        core_reset_pulse(CORE_RESET_CYCLES, -1);
        begin
          repeat (-offset) begin
            @(posedge csr_clk);
          end
          csr_transfer(kind == 0, kind == 2 ? ADDR_ID : ADDR_SCRATCH, ~old_value, 0);
        end
      join
    end else begin
      fork
        csr_transfer(kind == 0, kind == 2 ? ADDR_ID : ADDR_SCRATCH, ~old_value, 0);
        begin
          @(csr_req_raised);
          repeat (offset) begin
            @(posedge csr_clk);
          end
          #(csr_phase_jitter());
          to_reset_point();
          core_reset_pulse(CORE_RESET_CYCLES, -1);
        end
      join
    end
    csr_unlock();

    // a request that waited through the reset is performed after it
    if (csr_req_time > core_fall_time && csr_ack_time < core_rise_time) begin
      fail("a request raised during a core reset was acknowledged before the reset ended");
    end
    may_be_old = csr_req_time < core_fall_time && csr_ack_time < core_rise_time;
    case (kind)
      0: begin
        scratch_shadow = ~old_value;
        scratch_other = 0;
        scratch_either = may_be_old;

        // an access that ended before the reset is not repeated
        if (xfer_done && csr_end_time < core_fall_time) begin
          scratch_shadow = 0;
          scratch_either = 0;
        end
      end
      1: begin
        if (csr_ack_time < core_fall_time && xfer_rdata != old_value) begin
          fail($sformatf("SCRATCH read before a core reset returned %08h, expected %08h", xfer_rdata, old_value));
        end
        if (csr_ack_time > core_rise_time && xfer_rdata != 0) begin
          fail($sformatf("SCRATCH read after a core reset returned %08h, expected 0", xfer_rdata));
        end
        if (may_be_old && xfer_rdata != old_value && xfer_rdata != 0) begin
          fail($sformatf("SCRATCH read across a core reset returned %08h, neither %08h nor 0", xfer_rdata, old_value));
        end
      end
      default: begin
        if (xfer_rdata != ID_RESET) begin
          fail($sformatf("ID read across a core reset returned %08h", xfer_rdata));
        end
      end
    endcase
    for (int a = 0; a < 8; a++) begin
      csr_read(6'(a), value);
    end
  endtask

  function automatic real csr_phase_jitter();
    return csr_period * (0.05 + 0.9 * random_below(1000) / 1000.0);
  endfunction

  // Register port reset, alone or with the core reset, in each cycle of an access.
  task automatic csr_reset_access(bit write, int offset, bit with_core);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;

    old_value = random_word();
    new_value = ~old_value;
    csr_access(1, ADDR_SCRATCH, old_value);
    csr_lock();
    fork
      csr_transfer(write, ADDR_SCRATCH, new_value, 0);
      begin
        @(csr_req_raised);
        repeat (offset) begin
          @(posedge csr_clk);
        end
        #(csr_phase_jitter());
        to_reset_point();
        if (with_core) begin
          fork
            csr_reset_pulse(CSR_RESET_CYCLES);
            core_reset_pulse(CORE_RESET_CYCLES, -1);
          join
        end else begin
          csr_reset_pulse(CSR_RESET_CYCLES);
        end
      end
    join

    // the access is performed at most once; a read has no effect
    if (with_core) begin
      scratch_shadow = 0;
      scratch_other = new_value;
      scratch_either = write && !(xfer_done && csr_end_time < core_fall_time);
    end else if (write && xfer_done) begin
      scratch_shadow = new_value;
      scratch_either = 0;
    end else begin
      scratch_shadow = old_value;
      scratch_other = new_value;
      scratch_either = write;
    end

    // an access in the first cycle after the reset
    csr_transfer(0, ADDR_SCRATCH, 0, 1);
    csr_unlock();
    csr_access(1, ADDR_SCRATCH, random_word());
    for (int a = 0; a < 8; a++) begin
      csr_read(6'(a), value);
    end
  endtask

  // Core reset while an acknowledged write waits with csr_req high; the request then drops and its fields change.
  task automatic held_access_reset(bit to_scratch, int hold);
    logic [5:0] addr;
    logic [5:0] other;
    logic [31:0] data;
    logic [31:0] value;
    int waited;

    addr = to_scratch ? ADDR_SCRATCH : ADDR_POOL_MODE;
    other = to_scratch ? ADDR_POOL_MODE : ADDR_SCRATCH;
    data = to_scratch ? random_word() : 32'(1 + random_below(int'(MODE_MASK)));
    csr_lock();
    csr_to_drive_point();
    csr_req = 1;
    csr_write = 1;
    csr_addr = addr;
    csr_wdata = data;
    csr_in_access = 1;
    csr_read_access = 0;
    waited = 0;
    do begin
      @(posedge csr_clk);
      waited++;
    end while (!csr_ack && waited < ACK_LIMIT);
    if (!csr_ack) begin
      fail("held access: no csr_ack");
    end
    repeat (random_below(3)) begin
      @(posedge csr_clk);
    end
    #(csr_phase_jitter());
    to_reset_point();
    core_reset_pulse(CORE_RESET_CYCLES, -1);

    // drop the request and change its fields after the reset
    repeat (hold) begin
      @(posedge csr_clk);
    end
    csr_to_drive_point();
    csr_req = 0;
    csr_addr = other;
    csr_wdata = ~data;
    waited = 0;
    do begin
      @(posedge csr_clk);
      waited++;
    end while (csr_ack && waited < ACK_LIMIT);
    if (csr_ack) begin
      fail("held access: csr_ack did not fall");
    end
    csr_in_access = 0;
    csr_unlock();

    // only the original register may hold the data
    csr_read(addr, value);
    if (value != 0 && value != (to_scratch ? data : (data & MODE_MASK))) begin
      fail($sformatf("held access: register %02h reads %08h after the core reset, neither 0 nor the written %08h", addr, value, data));
    end
    if (to_scratch) begin
      scratch_shadow = value;
    end else begin
      pool_mode_shadow = value;
    end
    for (int a = 0; a < 64; a++) begin
      csr_read(6'(a), value);
    end
  endtask

  // Raise an access and keep csr_req high into a register port reset, as a requester that is not reset with the
  // port does. The reset falls 100 ps after the fourth csr_clk edge after the one that launched csr_req, or 100 ps
  // after csr_ack rose, before the requester can see it. The caller holds the lock.
  task automatic held_request_reset(bit write, logic [5:0] addr, logic [31:0] wdata, bit acknowledged);
    int waited;

    csr_to_drive_point();
    csr_req = 1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    csr_in_access = 1;
    csr_read_access = !write;
    csr_req_time = $realtime;
    if (acknowledged) begin
      waited = 0;
      do begin
        @(posedge csr_clk);
        #(0.01);
        waited++;
      end while (!csr_ack && waited < ACK_LIMIT);
      if (!csr_ack) begin
        fail("held request: no csr_ack before the register port reset");
      end
      #(0.09);
    end else begin
      repeat (4) begin
        @(posedge csr_clk);
      end
      #(0.1);
      if (csr_ack) begin
        fail("held request: csr_ack rose within 4 csr_clk cycles, before the register port reset");
      end
    end
    csr_rst_n = 0;
  endtask

  function automatic string held_place(bit acknowledged);
    if (acknowledged) begin
      return "after";
    end
    return "before";
  endfunction

  // Release the register port reset with csr_req still high, then end the access at csr_ack. The read data is in
  // xfer_rdata.
  task automatic held_request_release();
    int waited;

    csr_rst_n = 1;
    waited = 0;
    do begin
      @(posedge csr_clk);
      waited++;
    end while (!csr_ack && waited < ACK_LIMIT);
    if (!csr_ack) begin
      fail($sformatf("held request: no csr_ack within %0d csr_clk cycles after csr_rst_n rose", ACK_LIMIT));
    end
    xfer_rdata = csr_rdata;

    // lower the request and let the address and data wander
    #(csr_period * 0.2);
    csr_req = 0;
    csr_write = random_word() % 2 == 1;
    csr_addr = 6'(random_word() % 64);
    csr_wdata = random_word();
    waited = 0;
    do begin
      @(posedge csr_clk);
      waited++;
    end while (csr_ack && waited < ACK_LIMIT);
    if (csr_ack) begin
      fail("held request: csr_ack did not fall after csr_req fell");
    end
    csr_in_access = 0;
  endtask

  // POOL_MODE write held through a register port reset. A tile presented in the reset shows whether the write is
  // in force. If it is, a core reset inside the port reset must leave POOL_MODE at 0, since the write was performed
  // before that reset and is performed at most once.
  task automatic held_write_reset(bit acknowledged);
    int old_tile;
    int new_tile;
    int start;
    int waited;
    bit took_new;
    logic [31:0] new_mode;
    logic [31:0] value;

    old_tile = case_first[MODES];
    new_tile = case_first[MODES] + case_size[MODES] - 1;
    if (case_size[MODES] < 2 || !same_tile(old_tile, new_tile) || tile_mode(old_tile) == tile_mode(new_tile)) begin
      fail("held write: the modes case holds no tile under two POOL_MODE values");
      return;
    end
    new_mode = 32'(tile_mode(new_tile));
    wait_done(20000, "held write");
    csr_access(1, ADDR_POOL_MODE, 32'(tile_mode(old_tile)));
    csr_lock();
    held_request_reset(1, ADDR_POOL_MODE, new_mode, acknowledged);

    // present the tile and wait until it has left
    start = sent_count;
    queue_tile(old_tile, new_tile, 0);
    waited = 0;
    while (!(sent_count > start && sent_feat_done[start] && sent_geo_done[start]) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (sent_count == start || !sent_feat_done[start] || !sent_geo_done[start]) begin
      fail("held write: the tile presented in the register port reset did not leave");
      took_new = 0;
    end else begin
      took_new = !sent_outcome[start][0] && sent_outcome[start][1];
    end
    if (acknowledged && !took_new) begin
      fail("held write: a POOL_MODE write whose csr_ack rose before the tile did not apply to it");
    end

    // clear the registers inside the port reset
    if (!acknowledged) begin
      to_reset_point();
      core_reset_pulse(CORE_RESET_CYCLES, -1);
      repeat (READY_BACK_CYCLES + 2) begin
        @(posedge clk);
      end
    end
    held_request_release();

    // the write is performed at most once
    csr_transfer(0, ADDR_POOL_MODE, 0, 0);
    value = xfer_rdata;
    csr_unlock();
    $display("sweep: POOL_MODE write held through a port reset %s csr_ack: the tile took the %s value, POOL_MODE reads %08h",
             held_place(acknowledged), took_new ? "new" : "old", value);
    if (acknowledged && value != (new_mode & MODE_MASK)) begin
      fail($sformatf("held write: POOL_MODE reads %08h, expected the written %08h", value, new_mode & MODE_MASK));
    end
    if (!acknowledged && took_new && value != 0) begin
      fail($sformatf("held write: POOL_MODE reads %08h after a core reset that followed the write, which was performed again",
                     value));
    end
    if (!acknowledged && !took_new && value != 0 && value != (new_mode & MODE_MASK)) begin
      fail($sformatf("held write: POOL_MODE reads %08h, neither 0 nor the written %08h", value, new_mode & MODE_MASK));
    end
    pool_mode_shadow = value;
  endtask

  // SCRATCH read held through a register port reset at the minimum length
  task automatic held_read_reset(bit acknowledged);
    logic [31:0] written;

    written = random_word();
    csr_access(1, ADDR_SCRATCH, written);
    csr_lock();
    held_request_reset(0, ADDR_SCRATCH, 0, acknowledged);
    #(csr_period * CSR_RESET_CYCLES);
    held_request_release();
    csr_unlock();
    if (xfer_rdata != written) begin
      fail($sformatf("held read: SCRATCH read through a port reset %s csr_ack returned %08h, expected %08h",
                     held_place(acknowledged), xfer_rdata, written));
    end
  endtask

  task automatic test_sweep();
    reserved_noise = 1;
    set_traffic(5, 1, 1, 80, 80);
    traffic_on = 1;

    $display("sweep: core reset placed in each csr_clk cycle of a write, a SCRATCH read and an ID read");
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -3; offset < 16; offset++) begin
        core_reset_access(kind, offset);
      end
    end

    $display("sweep: register port reset placed in each csr_clk cycle of a write and a read");
    for (int offset = 0; offset < 16; offset++) begin
      csr_reset_access(1, offset, 0);
      csr_reset_access(0, offset, 0);
    end

    $display("sweep: both resets placed in each csr_clk cycle of a write");
    for (int offset = 0; offset < 16; offset++) begin
      csr_reset_access(1, offset, 1);
    end

    $display("sweep: core reset during an acknowledged write with csr_req held");
    traffic_on = 0;
    wait_done(100000, "sweep");
    for (int hold = 0; hold < 8; hold++) begin
      held_access_reset(1, hold);
      held_access_reset(0, hold);
    end

    $display("sweep: csr_req held through a register port reset that falls before and after csr_ack rises");
    for (int acknowledged = 0; acknowledged < 2; acknowledged++) begin
      held_write_reset(acknowledged);
      held_read_reset(acknowledged);
    end
    traffic_on = 0;
    wait_done(100000, "sweep");
    check_counters("sweep");
  endtask

  // run

  task automatic watchdog(real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", limit_ns));
    finish_run();
  endtask

  initial begin
    // quiet inputs
    clk = 0;
    csr_clk = 0;
    rst_n = 1;
    csr_rst_n = 1;
    s_vox_tvalid = 0;
    s_vox_tdata = 0;
    s_vox_tlast = 0;
    m_feat_tready = 0;
    m_geo_tready = 0;
    csr_req = 0;
    csr_write = 0;
    csr_addr = 0;
    csr_wdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;

    // bench state
    errors = 0;
    finished = 0;
    tile_total = 0;
    vox_total = 0;
    parent_total = 0;
    plan_len = 0;
    plan_pos = 0;
    sent_count = 0;
    epoch_first = 0;
    drv_generation = 0;
    drv_hold = 0;
    drv_voxel = 0;
    drv_sent = 0;
    gap_pct = 0;
    reserved_noise = 0;
    prewrite_busy = 0;
    prewrite_for = -1;
    for (int i = 0; i < 2; i++) begin
      sink_mode[i] = 0;
      sink_pct[i] = 100;
      sink_on_max[i] = 100;
      sink_off_max[i] = 100;
      sink_left[i] = 0;
      sink_state[i] = 0;
      sink_hold[i] = 0;
    end
    feat_ptr = 0;
    geo_ptr = 0;
    feat_pending = 0;
    geo_pending = 0;
    feat_held = 0;
    geo_held = 0;
    status_value = 0;
    status_unsure = 0;
    status_definite = 0;
    for (int b = 0; b < 3; b++) begin
      status_flips[b] = 0;
    end
    core_reset_edges = 0;
    release_edges = 0;
    ready_pending = 0;
    csr_reset_edges = 0;
    core_fall_time = 0;
    core_rise_time = 0;
    csr_busy = 0;
    csr_in_access = 0;
    csr_aborted = 0;
    csr_read_access = 0;
    xfer_rdata = 0;
    xfer_done = 0;
    xfer_active = 0;
    csr_req_time = 0;
    csr_ack_time = 0;
    csr_end_time = 0;
    csr_prev_req = 0;
    csr_prev_ack = 0;
    csr_prev_rst_n = 0;
    csr_prev_rdata = 0;
    scratch_other = 0;
    background_on = 0;
    background_idle = 1;
    traffic_on = 0;
    core_reset_model();

    // plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0100_0193);
    if (random_state == 0) begin
      random_state = 1;
    end
    void'(random_word());

    // register port clock: 5 ns, a phase that is no whole number of clk periods, and a slight drift when seeded
    csr_phase = 0.137 + 0.331 * (seed % 13);
    csr_period = CSR_PERIOD_NS * (1.0 + 0.0004 * ((seed % 7) - 3) * (seed == 0 ? 0 : 1));
    $display("run: test %s, seed %0d, clk %0.3f ns, csr_clk %0.4f ns with phase %0.3f ns", test_name, seed, clk_period,
             csr_period, csr_phase);

    fork
      run_clk();
      run_csr_clk();
      watchdog(test_name == "workload" ? 200000.0 : 1500000.0);
    join_none

    // vectors
    load_vectors();
    if (errors > 0) begin
      finish_run();
    end

    // first reset, at the minimum lengths
    fork
      voxel_driver();
      background_registers();
      traffic();
    join_none
    #(clk_period * 0.25);
    reset_both(CORE_RESET_CYCLES, CSR_RESET_CYCLES);

    case (test_name)
      "workload": test_workload();
      "cases": test_cases();
      "stall": test_stall();
      "registers": test_registers();
      "reset": test_reset();
      "sweep": test_sweep();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
