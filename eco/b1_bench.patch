--- a/tb/opu_tb.sv
+++ b/tb/opu_tb.sv
@@ -9,16 +9,22 @@
   localparam int MAX_VOXELS = 65536;
   localparam int MAX_PARENTS = 65536;
   localparam int MAX_SENT = 16384;
-  localparam int CASES = 6;
+  localparam int CASES = 7;
   localparam int SUSTAINED = 0;
   localparam int RANDOM = 1;
   localparam int OVERSIZE = 2;
   localparam int DUPLICATES = 3;
   localparam int SHAPES = 4;
   localparam int MODES = 5;
+  localparam int ROUNDING = 6;
+
+  // The bench runs from the repository root, and the B1 vectors stand in the patched tree.
+  localparam string VECTOR_FOLDER = "build/b1/tree/tests/cases/";
 
   // figures from the interface document
   localparam logic [31:0] ID_RESET = 32'h4F50_0004;
+  localparam int OVERSIZE_BIT = 8;
+  localparam logic [31:0] STATUS_ZERO = ~((32'd1 << OVERSIZE_BIT) | 32'h7);
   localparam int KEPT_LIMIT = 512;
   localparam int CORE_RESET_CYCLES = 32;
   localparam int CSR_RESET_CYCLES = 8;
@@ -36,6 +42,7 @@
   localparam int IN_TILE_STALL = 8;
   localparam int HELD_VOXELS = 2;
   localparam int MAX_ERRORS = 10;
+  localparam int BURST_LIMIT = 4096;
   localparam logic [31:0] MODE_MASK = (32'd1 << LEVELS) - 32'd1;
 
   // clocks and resets
@@ -116,6 +123,7 @@
   real csr_period;
   real csr_phase;
   int errors;
+  int error_limit;
   bit finished;
 
   // vectors
@@ -140,6 +148,7 @@
   int plan_tile [MAX_SENT];
   int plan_alt [MAX_SENT];
   bit plan_write [MAX_SENT];
+  bit plan_open [MAX_SENT];
   int plan_len;
   int plan_pos;
 
@@ -154,6 +163,7 @@
   longint sent_feat_done_cycle [MAX_SENT];
   bit sent_geo_done [MAX_SENT];
   bit [1:0] sent_outcome [MAX_SENT];
+  int sent_extra [MAX_SENT];
   int sent_count;
   int epoch_first;
 
@@ -167,6 +177,15 @@
   bit prewrite_busy;
   int prewrite_for;
 
+  // dropped voxels offered after an open tile
+  longint burst_stop_cycle;
+  longint burst_cycle [BURST_LIMIT];
+  int burst_count;
+  longint burst_drop_base;
+  bit burst_on;
+  bit burst_held;
+  longint burst_start_cycle;
+
   // sinks
   int sink_mode [2];
   int sink_pct [2];
@@ -202,6 +221,15 @@
   logic [2:0] status_definite;
   int status_flips [3];
 
+  // port-level model of OVERSIZE
+  bit oversize_value;
+  bit oversize_unsure;
+  int oversize_flips;
+  bit clear_in_flight;
+  bit clear_met_drop;
+  bit clear_active;
+  bit clear_met_reset;
+
   // reset monitors
   int core_reset_edges;
   int release_edges;
@@ -219,6 +247,8 @@
   bit xfer_done;
   bit xfer_active;
   real csr_req_time;
+  longint csr_req_cycle;
+  bit csr_pinned;
   real csr_ack_time;
   real csr_end_time;
   event csr_req_raised;
@@ -234,6 +264,9 @@
   logic [2:0] snap_value [2];
   logic [2:0] snap_unsure [2];
   int snap_flips [2][3];
+  bit snap_oversize [2];
+  bit snap_oversize_unsure [2];
+  int snap_oversize_flips [2];
   bit background_on;
   bit background_idle;
   bit traffic_on;
@@ -285,7 +318,7 @@
   function automatic void fail(string text);
     errors++;
     $display("ERROR at %0.3f ns: %s", $realtime, text);
-    if (errors >= MAX_ERRORS) begin
+    if (errors >= error_limit) begin
       $display("stopping after %0d errors", errors);
       finish_run();
     end
@@ -298,7 +331,8 @@
       OVERSIZE: return "oversize";
       DUPLICATES: return "duplicates";
       SHAPES: return "shapes";
-      default: return "modes";
+      MODES: return "modes";
+      default: return "rounding";
     endcase
   endfunction
 
@@ -410,7 +444,7 @@
     int voxels;
     int parents;
 
-    folder = {"tests/cases/", case_name(index), "/"};
+    folder = {VECTOR_FOLDER, case_name(index), "/"};
     first = tile_total;
     case_first[index] = first;
     $readmemh({folder, "tiles.hex"}, tile_word, first);
@@ -556,9 +590,47 @@
     plan_tile[plan_len] = tile;
     plan_alt[plan_len] = alt;
     plan_write[plan_len] = write_mode;
+    plan_open[plan_len] = 0;
     plan_len++;
   endfunction
 
+  // Queue a tile whose last vector voxel carries no tlast, followed by dropped voxels until burst_stop_cycle.
+  function automatic void queue_open_tile(int tile);
+    queue_tile(tile, -1, 1);
+    plan_open[plan_len - 1] = 1;
+  endfunction
+
+  // OVERSIZE model
+
+  function automatic void set_oversize(bit value);
+    if (value != oversize_value) begin
+      oversize_flips++;
+    end
+    oversize_value = value;
+    oversize_unsure = 0;
+  endfunction
+
+  // A drop sets the flag; one that meets a clearing write leaves the write's outcome open.
+  function automatic void oversize_drop();
+    if (clear_in_flight) begin
+      clear_met_drop = 1;
+    end
+    set_oversize(1);
+  endfunction
+
+  // Settle a clearing write once its csr_ack rose, or once it was aborted.
+  function automatic void oversize_clear_end(bit performed);
+    if (!clear_in_flight) begin
+      return;
+    end
+    clear_in_flight = 0;
+    if (performed && !clear_met_drop && !clear_met_reset) begin
+      set_oversize(0);
+    end else if (oversize_value) begin
+      oversize_unsure = 1;
+    end
+  endfunction
+
   function automatic void voxel_accepted(int position, int voxel);
     int tile;
     int s;
@@ -577,6 +649,7 @@
       sent_feat_done[s] = 0;
       sent_geo_done[s] = 0;
       sent_outcome[s] = 2'b00;
+      sent_extra[s] = 0;
       drv_sent = s;
       sent_count++;
     end
@@ -586,6 +659,10 @@
       kept_model++;
     end else begin
       drop_model++;
+      oversize_drop();
+    end
+    if (voxel >= tile_voxels(tile)) begin
+      sent_extra[drv_sent]++;
     end
     sent_accepted[drv_sent]++;
     if (voxel == tile_kept(tile) - 1) begin
@@ -616,12 +693,33 @@
     pool_mode_shadow = 0;
     scratch_shadow = 0;
     scratch_either = 0;
+    set_oversize(0);
+    if (clear_active) begin
+      clear_met_reset = 1;
+    end
   endfunction
 
   // register port
 
+  // Check that a csr_clk edge lies well between clk edges, or that the two clocks keep one phase.
+  function automatic bit csr_edge_placed();
+    real phase;
+    real ratio;
+    ratio = csr_period / clk_period;
+    if (ratio == $floor(ratio)) begin
+      return 1;
+    end
+    phase = $realtime / clk_period - 0.5;
+    phase = phase - $floor(phase);
+    return phase > 0.2 && phase < 0.8;
+  endfunction
+
+  // A pinned access starts only from such an edge, so that it meets the core in the same cycle relative to csr_req.
   task automatic csr_to_drive_point();
     @(posedge csr_clk);
+    while (csr_pinned && !csr_edge_placed()) begin
+      @(posedge csr_clk);
+    end
     #(csr_period * 0.2);
   endtask
 
@@ -655,6 +753,9 @@
     for (int b = 0; b < 3; b++) begin
       snap_flips[which][b] = status_flips[b];
     end
+    snap_oversize[which] = oversize_value;
+    snap_oversize_unsure[which] = oversize_unsure;
+    snap_oversize_flips[which] = oversize_flips;
   endfunction
 
   // Check a read against the port-level model, by the interface's rules for requests that meet.
@@ -669,8 +770,25 @@
       ADDR_POOL_MODE: expected = pool_mode_shadow;
       ADDR_SCRATCH: expected = scratch_shadow;
       ADDR_STATUS: begin
-        if (value[31:3] != 0) begin
-          fail($sformatf("STATUS read %08h: bits 31:3 must read 0", value));
+        if ((value & STATUS_ZERO) != 0) begin
+          fail($sformatf("STATUS read %08h: bits 31:9 and 7:3 must read 0", value));
+        end
+
+        // OVERSIZE reads a value that it held between csr_req and csr_ack
+        allowed = (snap_oversize_flips[1] - snap_oversize_flips[0] >= 2);
+        for (int w = 0; w < 2; w++) begin
+          if (snap_oversize_unsure[w] || snap_oversize[w] == value[OVERSIZE_BIT]) begin
+            allowed = 1;
+          end
+        end
+        if (!allowed) begin
+          fail($sformatf("STATUS bit 8 (OVERSIZE) read %0d, but it was %0d when csr_req rose and %0d when csr_ack rose",
+                         value[OVERSIZE_BIT], snap_oversize[0], snap_oversize[1]));
+        end
+
+        // a read settles an open outcome, since nothing has changed the flag since
+        if (oversize_unsure) begin
+          set_oversize(value[OVERSIZE_BIT]);
         end
         for (int b = 0; b < 3; b++) begin
           allowed = (snap_flips[1][b] - snap_flips[0][b] >= 2);
@@ -734,6 +852,13 @@
     csr_read_access = !write;
     take_snapshot(0);
     csr_req_time = $realtime;
+    csr_req_cycle = now_cycle();
+    if (write && addr == ADDR_STATUS && wdata[OVERSIZE_BIT]) begin
+      clear_in_flight = 1;
+      clear_met_drop = 0;
+      clear_active = 1;
+      clear_met_reset = 0;
+    end
     -> csr_req_raised;
 
     // wait for the acknowledge
@@ -749,6 +874,8 @@
       end
     end
     if (csr_aborted) begin
+      oversize_clear_end(0);
+      clear_active = 0;
       csr_in_access = 0;
       xfer_active = 0;
       return;
@@ -777,6 +904,12 @@
     xfer_done = 1;
     csr_end_time = $realtime;
 
+    // a core reset during a clearing write may repeat it after the reset
+    if (clear_active && clear_met_reset && oversize_value) begin
+      oversize_unsure = 1;
+    end
+    clear_active = 0;
+
     // compare and record
     if (check) begin
       if (write && addr == ADDR_POOL_MODE) begin
@@ -902,6 +1035,68 @@
     #(clk_period * 0.25);
   endtask
 
+  // Hold a voxel until it is taken, or until a core reset discards its tile.
+  task automatic offer_voxel(int tile, int v, int generation, output bit aborted);
+    int stalled;
+    aborted = 0;
+    stalled = 0;
+    forever begin
+      @(posedge clk);
+      if (generation != drv_generation) begin
+        aborted = 1;
+        return;
+      end
+      if (s_vox_tready) begin
+        return;
+      end
+
+      // past its second voxel a tile may stall for a few cycles only
+      stalled++;
+      if (v > HELD_VOXELS && stalled == IN_TILE_STALL + 1) begin
+        fail($sformatf("s_vox_tready low for more than %0d cycles before voxel %0d of %s", IN_TILE_STALL, v, tile_text(tile)));
+      end
+    end
+  endtask
+
+  // Offer dropped voxels back to back, with tlast on the one due at burst_stop_cycle.
+  task automatic offer_burst(int position, int first, int generation, output bit aborted);
+    int v;
+    aborted = 0;
+    burst_count = 0;
+    burst_drop_base = drop_model;
+    burst_on = 1;
+    v = first;
+
+    // hold the drops back while asked, or until burst_start_cycle
+    while (burst_held || now_cycle() + 1 < burst_start_cycle) begin
+      drive_idle_voxel();
+      to_drive_point();
+      if (generation != drv_generation) begin
+        aborted = 1;
+        burst_on = 0;
+        return;
+      end
+    end
+    forever begin
+      s_vox_tvalid = 1;
+      s_vox_tdata = random_voxel();
+      s_vox_tlast = (burst_stop_cycle >= 0 && now_cycle() + 1 >= burst_stop_cycle) || burst_count == BURST_LIMIT - 1;
+      offer_voxel(plan_tile[position], v, generation, aborted);
+      if (aborted) begin
+        break;
+      end
+      voxel_accepted(position, v);
+      burst_cycle[burst_count] = now_cycle();
+      burst_count++;
+      v++;
+      #(clk_period * 0.25);
+      if (s_vox_tlast) begin
+        break;
+      end
+    end
+    burst_on = 0;
+  endtask
+
   task automatic voxel_driver();
     int position;
     int tile;
@@ -910,7 +1105,6 @@
     int generation;
     bit aborted;
     bit ok;
-    int stalled;
     logic [287:0] data;
 
     to_drive_point();
@@ -971,24 +1165,8 @@
         end
         s_vox_tvalid = 1;
         s_vox_tdata = data;
-        s_vox_tlast = vox_word[base + v][288];
-        stalled = 0;
-        forever begin
-          @(posedge clk);
-          if (generation != drv_generation) begin
-            aborted = 1;
-            break;
-          end
-          if (s_vox_tready) begin
-            break;
-          end
-
-          // past its second voxel a tile may stall for a few cycles only
-          stalled++;
-          if (v > HELD_VOXELS && stalled == IN_TILE_STALL + 1) begin
-            fail($sformatf("s_vox_tready low for more than %0d cycles before voxel %0d of %s", IN_TILE_STALL, v, tile_text(tile)));
-          end
-        end
+        s_vox_tlast = vox_word[base + v][288] && !plan_open[position];
+        offer_voxel(tile, v, generation, aborted);
         if (aborted) begin
           break;
         end
@@ -1003,6 +1181,9 @@
         end
         #(clk_period * 0.25);
       end
+      if (!aborted && plan_open[position]) begin
+        offer_burst(position, voxels, generation, aborted);
+      end
       if (aborted) begin
         drive_idle_voxel();
         to_drive_point();
@@ -1256,6 +1437,7 @@
   always @(posedge csr_ack) begin
     take_snapshot(1);
     csr_ack_time = $realtime;
+    oversize_clear_end(1);
   end
 
   // resets
@@ -1339,7 +1521,7 @@
     for (int s = epoch_first; s < sent_count; s++) begin
       tiles++;
       kept += tile_kept(sent_tile[s]);
-      dropped += tile_voxels(sent_tile[s]) - tile_kept(sent_tile[s]);
+      dropped += tile_voxels(sent_tile[s]) - tile_kept(sent_tile[s]) + sent_extra[s];
       parents += tile_parents(sent_tile[s]);
     end
     if (tile_model != tiles || kept_model != kept || drop_model != dropped || parent_model != parents) begin
@@ -1406,24 +1588,30 @@
     check_counters("workload");
   endtask
 
+  // Run one case from a reset of both domains.
+  task automatic run_case(int c);
+    reset_both(CORE_RESET_CYCLES, CSR_RESET_CYCLES);
+    if (seed % 2 == 1) begin
+      set_traffic(0, 0, 0, 100, 100);
+    end else begin
+      set_traffic(15, 1, 1, 60 + random_below(35), 60 + random_below(35));
+    end
+    reserved_noise = 1;
+    $display("cases: case %s, %0d tiles, voxel gaps %0d%%, sinks %s", case_name(c), case_size[c], gap_pct,
+             sink_text());
+    for (int t = case_first[c]; t < case_first[c] + case_size[c]; t++) begin
+      queue_tile(t, -1, 1);
+    end
+    background_on = 1;
+    wait_done(case_size[c] * 12000, {"cases ", case_name(c)});
+    background_stop();
+    check_counters({"cases ", case_name(c)});
+  endtask
+
+  // every case, or the rounding case alone
   task automatic test_cases();
-    for (int c = RANDOM; c <= MODES; c++) begin
-      reset_both(CORE_RESET_CYCLES, CSR_RESET_CYCLES);
-      if (seed % 2 == 1) begin
-        set_traffic(0, 0, 0, 100, 100);
-      end else begin
-        set_traffic(15, 1, 1, 60 + random_below(35), 60 + random_below(35));
-      end
-      reserved_noise = 1;
-      $display("cases: case %s, %0d tiles, voxel gaps %0d%%, sinks %s", case_name(c), case_size[c], gap_pct,
-               sink_text());
-      for (int t = case_first[c]; t < case_first[c] + case_size[c]; t++) begin
-        queue_tile(t, -1, 1);
-      end
-      background_on = 1;
-      wait_done(case_size[c] * 12000, {"cases ", case_name(c)});
-      background_stop();
-      check_counters({"cases ", case_name(c)});
+    for (int c = (test_name == "rounding") ? ROUNDING : RANDOM; c <= ROUNDING; c++) begin
+      run_case(c);
     end
   endtask
 
@@ -1770,6 +1958,262 @@
     check_counters("registers");
   endtask
 
+  // Read STATUS and compare OVERSIZE with the value that a step must leave.
+  task automatic expect_oversize(bit expected, string step);
+    logic [31:0] value;
+    csr_read(ADDR_STATUS, value);
+    $display("oversize: %s, OVERSIZE reads %0d", step, value[OVERSIZE_BIT]);
+    if (value[OVERSIZE_BIT] != expected) begin
+      fail($sformatf("oversize: %s, OVERSIZE read %0d, expected %0d", step, value[OVERSIZE_BIT], expected));
+    end
+  endtask
+
+  // One step of the OVERSIZE sequence: a STATUS write, a tile or a reset, and the value that OVERSIZE must then read.
+  function automatic void oversize_step(int step, output int kind, output logic [31:0] argument, output bit expected,
+                                        output string text);
+    int over;
+    int full;
+    int smaller;
+
+    over = find_tile(OVERSIZE, KEPT_LIMIT + 1, KEPT_LIMIT + 1, 0);
+    full = find_tile(SHAPES, KEPT_LIMIT, KEPT_LIMIT, 1);
+    smaller = find_tile(OVERSIZE, 1, KEPT_LIMIT - 1, 0);
+    kind = 0;
+    argument = 0;
+    case (step)
+      0: begin
+        argument = 32'd1 << OVERSIZE_BIT;
+        expected = 0;
+        text = "after a write of 1";
+      end
+      1: begin
+        kind = 1;
+        argument = 32'(over);
+        expected = 1;
+        text = "after a tile of 513 voxels";
+      end
+      2: begin
+        kind = 1;
+        argument = 32'(full);
+        expected = 1;
+        text = "after a later tile of 512 voxels";
+      end
+      3: begin
+        kind = 1;
+        argument = 32'(smaller);
+        expected = 1;
+        text = "after a later tile of fewer voxels";
+      end
+      4: begin
+        argument = ~(32'd1 << OVERSIZE_BIT);
+        expected = 1;
+        text = "after a write of 0 to bit 8 and 1 to every other bit";
+      end
+      5: begin
+        expected = 1;
+        text = "after a write of 0";
+      end
+      6: begin
+        argument = 32'd1 << OVERSIZE_BIT;
+        expected = 0;
+        text = "after a write of 1";
+      end
+      7: begin
+        kind = 1;
+        argument = 32'(full);
+        expected = 0;
+        text = "after a tile of exactly 512 voxels";
+      end
+      8: begin
+        kind = 1;
+        argument = 32'(over);
+        expected = 1;
+        text = "after a tile of 513 voxels";
+      end
+      9: begin
+        kind = 2;
+        expected = 1;
+        text = "after a register port reset";
+      end
+      default: begin
+        kind = 3;
+        expected = 0;
+        text = "after a core reset";
+      end
+    endcase
+  endfunction
+
+  // End a burst of drops offset cycles from the cycle in which a clearing write takes effect.
+  task automatic oversize_meet(int offset);
+    int counted;
+    longint meet;
+    longint waited;
+    logic [31:0] value;
+    string place;
+
+    csr_access(1, ADDR_STATUS, 32'd1 << OVERSIZE_BIT);
+    burst_stop_cycle = -1;
+    queue_open_tile(find_tile(SHAPES, KEPT_LIMIT, KEPT_LIMIT, 1));
+
+    // wait for the burst of drops after the tile's 512 voxels
+    waited = 0;
+    while (!(burst_on && burst_count >= 8) && waited < 20000) begin
+      @(posedge clk);
+      waited++;
+    end
+
+    // Read DROP_COUNT from a pinned phase; the first drop that it misses meets the core in the access's cycle.
+    csr_pinned = 1;
+    csr_read(ADDR_DROP_COUNT, value);
+    counted = int'(longint'(value) - burst_drop_base);
+    if (!burst_on || counted < 1 || counted >= burst_count || burst_cycle[counted] != burst_cycle[counted - 1] + 1) begin
+      fail($sformatf("oversize: DROP_COUNT read %0d, which places no drop of the burst exactly", value));
+      counted = 1;
+    end
+    meet = burst_cycle[counted] - csr_req_cycle;
+
+    // end the burst relative to a clearing write from the same phase
+    fork
+      begin
+        @(csr_req_raised);
+        burst_stop_cycle = csr_req_cycle + meet + offset;
+      end
+    join_none
+    csr_access(1, ADDR_STATUS, 32'd1 << OVERSIZE_BIT);
+    csr_pinned = 0;
+    wait_done(40000, "oversize burst");
+    if (burst_cycle[burst_count - 1] != burst_stop_cycle) begin
+      fail($sformatf("oversize: the last drop was taken in cycle %0d, not in cycle %0d", burst_cycle[burst_count - 1],
+                     burst_stop_cycle));
+    end
+    place = "in";
+    if (offset != 0) begin
+      place = (offset < 0) ? "one cycle before" : "one cycle after";
+    end
+    expect_oversize(offset >= 0, $sformatf("last drop %s the cycle of the clear, %0d cycles after csr_req", place,
+                                           meet + offset));
+  endtask
+
+  // Present a 512-voxel tile without tlast and wait until it holds back its dropped voxels.
+  task automatic open_tile_held(int tile);
+    int waited;
+
+    burst_held = 1;
+    burst_start_cycle = -1;
+    burst_stop_cycle = -1;
+    queue_open_tile(tile);
+    waited = 0;
+    while (!(burst_on && drv_voxel == tile_voxels(tile)) && waited < 20000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (!burst_on) begin
+      fail("oversize: the open tile did not reach its dropped voxels");
+    end
+  endtask
+
+  // Let eight dropped voxels in from cycle first on, the last with tlast.
+  function automatic void release_drops(longint first);
+    burst_start_cycle = first;
+    burst_stop_cycle = first + 7;
+    burst_held = 0;
+  endfunction
+
+  // A clearing write held through a register port reset that falls 100 ps after the fourth csr_clk edge, or
+  // 100 ps after csr_ack rose, and lasts 8 cycles. Voxels 512 to 519 of a tile are dropped 10 to 17 clk cycles
+  // after csr_rst_n falls, long after the write was performed, so OVERSIZE must read 1 unless the write is
+  // performed again after the reset.
+  task automatic oversize_held_clear(bit acknowledged);
+    int full;
+    longint fall;
+    longint rise;
+
+    full = find_tile(SHAPES, KEPT_LIMIT, KEPT_LIMIT, 1);
+
+    // set OVERSIZE with a tile of 520 voxels
+    open_tile_held(full);
+    release_drops(now_cycle() + 2);
+    wait_done(40000, "oversize held clear");
+    expect_oversize(1, "after a tile of 520 voxels");
+
+    // raise the clear and reset the port, then drop voxels 512 to 519 of the next tile in the reset
+    open_tile_held(full);
+    csr_lock();
+    held_request_reset(1, ADDR_STATUS, 32'd1 << OVERSIZE_BIT, acknowledged);
+    fall = now_cycle();
+    release_drops(fall + 10);
+    #(csr_period * CSR_RESET_CYCLES);
+    rise = now_cycle();
+    held_request_release();
+    csr_unlock();
+    wait_done(40000, "oversize held clear");
+    burst_start_cycle = -1;
+    if (burst_count != 8 || burst_cycle[0] != fall + 10 || burst_cycle[burst_count - 1] >= rise) begin
+      fail($sformatf("oversize: %0d voxels dropped from cycle %0d, not 8 from cycle %0d within the port reset",
+                     burst_count, burst_cycle[0] - fall, 10));
+    end
+    expect_oversize(1, $sformatf("after a clear held through a port reset %s csr_ack, and drops in the reset",
+                                 held_place(acknowledged)));
+  endtask
+
+  // OVERSIZE set, held and cleared, and a drop that meets a clearing write.
+  task automatic test_oversize();
+    int kind;
+    logic [31:0] argument;
+    bit expected;
+    string text;
+
+    if (find_tile(OVERSIZE, KEPT_LIMIT + 1, KEPT_LIMIT + 1, 0) < 0 || find_tile(SHAPES, KEPT_LIMIT, KEPT_LIMIT, 1) < 0
+        || find_tile(OVERSIZE, 1, KEPT_LIMIT - 1, 0) < 0) begin
+      fail("oversize: the cases lack a tile of 513 voxels, one of 512 or a smaller one");
+      return;
+    end
+    background_stop();
+    set_traffic(0, 0, 0, 100, 100);
+    wait_done(40000, "oversize");
+
+    // Run the steps through one access, one tile and one read, which keeps the built bench small.
+    $display("oversize: set by a tile of 513 voxels, kept by later tiles, writes of 0 and a register port reset");
+    for (int step = 0; step < 11; step++) begin
+      oversize_step(step, kind, argument, expected, text);
+      csr_lock();
+      case (kind)
+        0: csr_transfer(1, ADDR_STATUS, argument, 1);
+        2: begin
+          to_reset_point();
+          csr_reset_pulse(CSR_RESET_CYCLES);
+        end
+        3: begin
+          to_reset_point();
+          core_reset_pulse(CORE_RESET_CYCLES, -1);
+          prewrite_for = -1;
+          repeat (READY_BACK_CYCLES + 2) begin
+            @(posedge clk);
+          end
+        end
+        default: begin
+        end
+      endcase
+      csr_unlock();
+      if (kind == 1) begin
+        queue_tile(int'(argument), -1, 1);
+        wait_done(40000, "oversize tiles");
+      end
+      expect_oversize(expected, text);
+    end
+
+    $display("oversize: a burst of drops that ends one cycle before, in and one cycle after the cycle of a clearing write");
+    for (int offset = -1; offset <= 1; offset++) begin
+      oversize_meet(offset);
+    end
+
+    $display("oversize: a clearing write held through a register port reset, with voxels dropped in the reset");
+    for (int acknowledged = 0; acknowledged < 2; acknowledged++) begin
+      oversize_held_clear(acknowledged);
+    end
+    check_counters("oversize");
+  endtask
+
   // Core and register port resets in mid-traffic.
   task automatic test_reset();
     int kind;
@@ -2304,6 +2748,12 @@
     reserved_noise = 0;
     prewrite_busy = 0;
     prewrite_for = -1;
+    burst_stop_cycle = -1;
+    burst_count = 0;
+    burst_drop_base = 0;
+    burst_on = 0;
+    burst_held = 0;
+    burst_start_cycle = -1;
     for (int i = 0; i < 2; i++) begin
       sink_mode[i] = 0;
       sink_pct[i] = 100;
@@ -2321,6 +2771,13 @@
     geo_held = 0;
     status_value = 0;
     status_unsure = 0;
+    oversize_value = 0;
+    oversize_unsure = 0;
+    oversize_flips = 0;
+    clear_in_flight = 0;
+    clear_met_drop = 0;
+    clear_active = 0;
+    clear_met_reset = 0;
     status_definite = 0;
     for (int b = 0; b < 3; b++) begin
       status_flips[b] = 0;
@@ -2339,6 +2796,8 @@
     xfer_done = 0;
     xfer_active = 0;
     csr_req_time = 0;
+    csr_req_cycle = 0;
+    csr_pinned = 0;
     csr_ack_time = 0;
     csr_end_time = 0;
     csr_prev_req = 0;
@@ -2358,6 +2817,9 @@
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 0;
     end
+    if (!$value$plusargs("max_errors=%d", error_limit)) begin
+      error_limit = MAX_ERRORS;
+    end
     if (!$value$plusargs("period_ns=%f", clk_period)) begin
       clk_period = 1.0;
     end
@@ -2396,13 +2858,20 @@
 
     case (test_name)
       "workload": test_workload();
-      "cases": test_cases();
+      "cases", "rounding": test_cases();
       "stall": test_stall();
       "registers": test_registers();
+      "oversize": begin
+      end
       "reset": test_reset();
       "sweep": test_sweep();
       default: fail({"unknown test ", test_name});
     endcase
+
+    // the OVERSIZE cases end the register runs, and run alone on request
+    if (test_name == "registers" || test_name == "oversize") begin
+      test_oversize();
+    end
     finish_run();
   end
 
--- a/model/cases.py
+++ b/model/cases.py
@@ -273,6 +273,72 @@
     return [Tile(codes, features, mode) for mode in range(1 << levels)]
 
 
+def differing_sums(count, negative, half):
+    # sums whose mean rounds one way to nearest and another toward zero
+    sums = []
+    for total in range(count * INT8_MIN, count * INT8_MAX + 1):
+        remainder = abs(total) % count
+        if (total < 0) != negative or 2 * remainder < count:
+            continue
+        if half == (2 * remainder == count):
+            sums.append(total)
+    return sums
+
+
+def split_sum(generator, total, count):
+    # spread a sum over count INT8 values
+    values = [total // count] * count
+    for position in range(total - count * (total // count)):
+        values[position] += 1
+    for _ in range(4 * count):
+        first, second = generator.sample(range(count), 2)
+        step = generator.randint(0, min(INT8_MAX - values[first], values[second] - INT8_MIN))
+        values[first] += step
+        values[second] -= step
+    generator.shuffle(values)
+    return values
+
+
+def rounding_case(levels):
+    generator = random.Random(7707)
+    mean_all = (1 << levels) - 1
+
+    # sums of two children at means of -1.5, -127.5 and -0.5, and of 2.5, 126.5 and 0.5
+    halves = {True: [-3, -255, -1], False: [5, 253, 1]}
+
+    # level-1 parents of 2 to 8 children under level-2 parents of 1 to 8
+    codes = []
+    features = []
+    parent = 0
+    for top in range(8):
+        for octant in generator.sample(range(8), 1 + (top + 3) % 8):
+            count = 2 + parent % 7
+
+            # Give every channel of the parent a sum whose two roundings differ, with both signs and exact halves.
+            children = []
+            for channel in range(CHANNELS):
+                kind = (parent + channel) % 4
+                negative = kind in (0, 2)
+                if count == 2:
+                    total = halves[negative][(parent // 7 + channel) % 3]
+                else:
+                    total = generator.choice(differing_sums(count, negative, kind < 2 and count % 2 == 0))
+                children.append(split_sum(generator, total, count))
+
+            base = ((top << 3) | octant) << 3
+            for position, child in enumerate(sorted(generator.sample(range(8), count))):
+                codes.append(base | child)
+                features.append([children[channel][position] for channel in range(CHANNELS)])
+            parent += 1
+
+    # the same voxels in a random order, with the mean at every level, at level 1 alone and above level 1
+    order = list(range(len(codes)))
+    generator.shuffle(order)
+    codes = [codes[index] for index in order]
+    features = [features[index] for index in order]
+    return [Tile(codes, features, mode) for mode in (mean_all, 0b0001, mean_all & ~0b0001)]
+
+
 CASES = {
     "sustained": sustained_case,
     "random": random_case,
@@ -280,6 +346,7 @@
     "duplicates": duplicates_case,
     "shapes": shapes_case,
     "modes": modes_case,
+    "rounding": rounding_case,
 }
 
 
@@ -337,7 +404,7 @@
     parser.add_argument("--out", required=True)
     parser.add_argument("--levels", type=int, default=LEVELS)
     parser.add_argument("--case", action="append", choices=sorted(CASES))
-    parser.add_argument("--toward-zero-levels", type=lambda text: int(text, 0), default=0)
+    parser.add_argument("--toward-zero-levels", type=lambda text: int(text, 0), default=1)
     options = parser.parse_args(arguments)
     check_levels(options.levels)
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -341,6 +341,46 @@
     print(f"level-1 child counts {sorted(counts)}, ties {sorted(ties)}")
 
 
+def test_rounding_case():
+    tiles = cases.rounding_case(LEVELS)
+    mean_all = (1 << LEVELS) - 1
+    assert [tile.pool_mode for tile in tiles] == [mean_all, 0b0001, mean_all & ~0b0001]
+
+    # every level-1 mean of every channel rounds one way to nearest and another toward zero
+    for tile in tiles[:2]:
+        nearest = pool_tile(tile.codes, tile.features, tile.pool_mode, LEVELS, 0)
+        toward_zero = pool_tile(tile.codes, tile.features, tile.pool_mode, LEVELS, 1)
+        for number, (first, second) in enumerate(zip(nearest.features[0], toward_zero.features[0])):
+            same = [channel for channel in range(CHANNELS) if first[channel] == second[channel]]
+            assert not same, f"level-1 parent {number} rounds alike in channels {same}"
+
+    # both signs, exact halves and other fractions reach every channel
+    groups = {}
+    for index, code in enumerate(tiles[0].codes):
+        groups.setdefault(code >> 3, []).append(index)
+    kinds = {channel: set() for channel in range(CHANNELS)}
+    pairs = set()
+    for indexes in groups.values():
+        for channel in range(CHANNELS):
+            total = sum(tiles[0].features[index][channel] for index in indexes)
+            kinds[channel].add((total < 0, 2 * (abs(total) % len(indexes)) == len(indexes)))
+            pairs.add((total, len(indexes)))
+    assert all(len(found) == 4 for found in kinds.values()), kinds
+    assert {(-3, 2), (5, 2), (-255, 2), (253, 2)} <= pairs
+    assert {len(indexes) for indexes in groups.values()} == set(range(2, 9))
+
+    # above level 1 the round to nearest shows in every slice
+    for tile in (tiles[0], tiles[2]):
+        revision = pool_tile(tile.codes, tile.features, tile.pool_mode, LEVELS, 1)
+        truncated = pool_tile(tile.codes, tile.features, tile.pool_mode, LEVELS, mean_all)
+        for slice_number in range(CHANNELS // 8):
+            lanes = range(8 * slice_number, 8 * slice_number + 8)
+            assert any(first[channel] != second[channel] for first, second
+                       in zip(revision.features[1], truncated.features[1]) for channel in lanes), slice_number
+    print(f"rounding: {len(groups)} level-1 parents whose means all round differently, "
+          "halves and other fractions of both signs in every channel")
+
+
 # Run without pytest on a machine that lacks it.
 if __name__ == "__main__":
     passed = failed = 0
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -7,7 +7,7 @@
 
    python3 -m model.cases --out tests/cases
 
-Run the command from the repository root. The seeds are fixed, and ``tests/test_model.py`` fails when a committed file differs from a fresh generation. The vectors are for LEVELS = 4. For another depth, or for the round toward zero of the B1 respin at level 1, write them to another folder with ``--levels N`` or ``--toward-zero-levels 1``.
+Run the command from the root of the B1 tree. These are the vectors of the B1 respin: the model here rounds level-1 means toward zero unless ``--toward-zero-levels 0`` is given. The seeds are fixed, and ``tests/test_model.py`` fails when a file differs from a fresh generation. The vectors are for LEVELS = 4.
 
 Cases
 -----
@@ -28,6 +28,10 @@
                 a one-voxel tile, and tiles of 1 to 8 voxels back to back.
 ``modes``       One tile of 237 voxels, with 1 to 8 children per level-1 and level-2 parent, under all 16
                 POOL_MODE values. Features hold -128 and 127 in patterns that reach the rounding ties.
+``rounding``    One tile of 177 voxels in 36 level-1 parents of 2 to 8 children, under POOL_MODE 15, 1 and
+                14. Every channel of every level-1 parent has a sum whose mean rounds differently to nearest
+                and toward zero, exact halves (such as -1.5 and 2.5) and other fractions of both signs among
+                them, and the means above level 1 show the round to nearest in every slice.
 ==============  ==========================================================================================
 
 Reset the block before each case, because the tile parity in the level tables starts at 0 for the first tile of every case.
--- a/designs/opu_top_b1.json
+++ b/designs/opu_top_b1.json
@@ -0,0 +1,86 @@
+{
+  "top": "opu_top",
+  "files": [
+    "build/b1/tree/rtl/*.sv"
+  ],
+  "inc": [],
+  "clocks": [
+    {
+      "port": "clk",
+      "period_ns": 1.0,
+      "target_ns": 1.0
+    },
+    {
+      "port": "csr_clk",
+      "period_ns": 5.0,
+      "target_ns": 5.0
+    }
+  ],
+  "reset": {
+    "port": "rst_n",
+    "active": "low",
+    "sync": false
+  },
+  "more_resets": [
+    {
+      "port": "csr_rst_n",
+      "active": "low",
+      "sync": false
+    }
+  ],
+  "bench": {
+    "top": "opu_tb",
+    "files": [
+      "build/b1/tree/tb/opu_tb.sv"
+    ],
+    "inc": [],
+    "data": [
+      "build/b1/tree/tests/cases"
+    ],
+    "timescale": "1ns/1ps",
+    "plusargs": [
+      "+test=workload",
+      "+test=cases +seed=1",
+      "+test=cases +seed=2",
+      "+test=stall +seed=3",
+      "+test=stall +seed=4",
+      "+test=registers +seed=5",
+      "+test=registers +seed=11",
+      "+test=reset +seed=6",
+      "+test=reset +seed=7",
+      "+test=reset +seed=9",
+      "+test=sweep +seed=8",
+      "+test=sweep +seed=10"
+    ]
+  },
+  "spec": [
+    "doc/plan.rst",
+    "doc/interface.rst"
+  ],
+  "model": [
+    "build/b1/tree/model/pooling.py",
+    "build/b1/tree/model/cases.py"
+  ],
+  "macros": [
+    "fakeram_256x64",
+    "fakeram7_256x32",
+    "fakeram7_256x34",
+    "opu_slice",
+    "opu_geometry"
+  ],
+  "platform": "asap7",
+  "flow": {
+    "config": "flow/opu_top.mk",
+    "sdc": [
+      "build/b1/tree/constraints/opu_top.func.sdc"
+    ]
+  },
+  "goal": {
+    "figure": "bench_tile_cycles",
+    "claimed": null
+  },
+  "lineage": {
+    "kind": "own",
+    "documents": []
+  }
+}
--- a/designs/opu_slice_b1.json
+++ b/designs/opu_slice_b1.json
@@ -0,0 +1,107 @@
+{
+  "top": "opu_slice",
+  "files": [
+    "build/b1/tree/rtl/opu_pkg.sv",
+    "build/b1/tree/rtl/opu_sram_256x64.sv",
+    "build/b1/tree/rtl/opu_gather_buffer.sv",
+    "build/b1/tree/rtl/opu_clock_gate.sv",
+    "build/b1/tree/rtl/opu_slice.sv",
+    "build/b1/tree/rtl/opu_slice_cascade.sv",
+    "build/b1/tree/rtl/opu_slice_command_fifo.sv",
+    "build/b1/tree/rtl/opu_slice_lane.sv",
+    "build/b1/tree/rtl/opu_slice_level.sv",
+    "build/b1/tree/rtl/opu_slice_mean.sv",
+    "build/b1/tree/rtl/opu_slice_merge.sv",
+    "build/b1/tree/rtl/opu_slice_product_rows.sv",
+    "build/b1/tree/rtl/opu_slice_queue.sv"
+  ],
+  "inc": [],
+  "clocks": [
+    {
+      "port": "clk",
+      "period_ns": 1.0,
+      "target_ns": 1.0
+    }
+  ],
+  "reset": {
+    "port": "rst",
+    "active": "high",
+    "sync": true
+  },
+  "bench": {
+    "top": "opu_tb",
+    "files": [
+      "build/b1/tree/rtl/opu_geo_bucket_pointers.sv",
+      "build/b1/tree/rtl/opu_geo_command_queue.sv",
+      "build/b1/tree/rtl/opu_geo_drain.sv",
+      "build/b1/tree/rtl/opu_geo_histogram.sv",
+      "build/b1/tree/rtl/opu_geo_segmenter.sv",
+      "build/b1/tree/rtl/opu_geo_sort.sv",
+      "build/b1/tree/rtl/opu_geometry.sv",
+      "build/b1/tree/rtl/opu_key_buffer.sv",
+      "build/b1/tree/rtl/opu_level_table.sv",
+      "build/b1/tree/rtl/opu_reset_sync.sv",
+      "build/b1/tree/rtl/opu_sram_256x32.sv",
+      "build/b1/tree/rtl/opu_sram_256x34.sv",
+      "build/b1/tree/rtl/opu_sync2.sv",
+      "build/b1/tree/rtl/opu_top.sv",
+      "build/b1/tree/rtl/opu_top_broadcast.sv",
+      "build/b1/tree/rtl/opu_top_credit_return.sv",
+      "build/b1/tree/rtl/opu_top_csr_port.sv",
+      "build/b1/tree/rtl/opu_top_geo_output.sv",
+      "build/b1/tree/rtl/opu_top_input_lane.sv",
+      "build/b1/tree/rtl/opu_top_input_stage.sv",
+      "build/b1/tree/rtl/opu_top_output_lane.sv",
+      "build/b1/tree/rtl/opu_top_output_merge.sv",
+      "build/b1/tree/rtl/opu_top_registers.sv",
+      "build/b1/tree/rtl/opu_top_reset.sv",
+      "build/b1/tree/tb/opu_tb.sv"
+    ],
+    "inc": [],
+    "data": [
+      "build/b1/tree/tests/cases"
+    ],
+    "timescale": "1ns/1ps",
+    "instance": "dut.u_slice0",
+    "plusargs": [
+      "+test=workload",
+      "+test=cases +seed=1",
+      "+test=cases +seed=2",
+      "+test=stall +seed=3",
+      "+test=stall +seed=4",
+      "+test=registers +seed=5",
+      "+test=registers +seed=11",
+      "+test=reset +seed=6",
+      "+test=reset +seed=7",
+      "+test=reset +seed=9",
+      "+test=sweep +seed=8",
+      "+test=sweep +seed=10"
+    ]
+  },
+  "spec": [
+    "doc/plan.rst",
+    "doc/interface.rst"
+  ],
+  "model": [
+    "build/b1/tree/model/pooling.py",
+    "build/b1/tree/model/cases.py"
+  ],
+  "macros": [
+    "fakeram_256x64"
+  ],
+  "platform": "asap7",
+  "flow": {
+    "config": "flow/opu_slice.mk",
+    "sdc": [
+      "build/b1/tree/constraints/opu_slice.func.sdc"
+    ]
+  },
+  "goal": {
+    "figure": null,
+    "claimed": null
+  },
+  "lineage": {
+    "kind": "own",
+    "documents": []
+  }
+}
--- a/signoff/opu_top_b1_function.toml
+++ b/signoff/opu_top_b1_function.toml
@@ -0,0 +1,11 @@
+include = "signoff/opu_top.limits.toml"
+design = "build/b1/tree/designs/opu_top_b1.json"
+
+[[macro]]
+name = "fakeram_256x64"
+
+[[macro]]
+name = "fakeram7_256x32"
+
+[[macro]]
+name = "fakeram7_256x34"
