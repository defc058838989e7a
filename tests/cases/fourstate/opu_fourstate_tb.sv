// Four-state reset testbench

`timescale 1ns/1ps

module opu_fourstate_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int CSR_RESET_CYCLES = 8;
  localparam int TIMEOUT_CYCLES = 6000;

  // Codes 0, 1, 9, 64 and 4096 give 4 + 3 + 2 + 2 parents over the four levels
  localparam int VOXELS = 5;
  localparam int PARENTS = 11;
  localparam logic [5*18-1:0] CODES = {18'd4096, 18'd64, 18'd9, 18'd1, 18'd0};

  logic         clk = 1'b0;
  logic         csr_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         csr_rst_n = 1'b0;
  logic         s_vox_tvalid = 1'b0;
  logic         s_vox_tready;
  logic [287:0] s_vox_tdata = '0;
  logic         s_vox_tlast = 1'b0;
  logic         m_feat_tvalid;
  logic         m_feat_tready = 1'b1;
  logic [255:0] m_feat_tdata;
  logic [2:0]   m_feat_tuser;
  logic         m_feat_tlast;
  logic         m_geo_tvalid;
  logic         m_geo_tready = 1'b1;
  logic [33:0]  m_geo_tdata;
  logic [2:0]   m_geo_tuser;
  logic         m_geo_tlast;
  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [5:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [7:0]   scan_out;

  always #0.5 clk = ~clk;
  always #2.5 csr_clk = ~csr_clk;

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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // count failures and traffic
  int unsigned errors = 0;
  int unsigned core_checked = 0;
  int unsigned csr_checked = 0;
  int unsigned feat_beats = 0;
  int unsigned geo_beats = 0;
  bit          feat_done = 1'b0;
  bit          geo_done = 1'b0;
  bit          released = 1'b0;
  bit          read_done = 1'b0;

  task automatic report_unknown(string name, string value);
    if (errors < 20) begin
      $display("FAIL %0t ps: %s is %s", $time, name, value);
    end
    errors++;
  endtask

  // check the core outputs in the middle of each clk cycle
  // Outputs are sampled at the falling edge, since a beat counted there is taken at the next rising edge and the
  // netlist's zero-delay cells race with a sample at the rising edge.
  always @(negedge clk) begin
    if (released) begin
      core_checked++;
      if (m_feat_tvalid === 1'b1 && m_feat_tready) begin
        feat_beats++;
        if (m_feat_tlast === 1'b1) feat_done = 1'b1;
      end
      if (m_geo_tvalid === 1'b1 && m_geo_tready) begin
        geo_beats++;
        if (m_geo_tlast === 1'b1) geo_done = 1'b1;
      end
      if ($isunknown(s_vox_tready)) report_unknown("s_vox_tready", $sformatf("%b", s_vox_tready));
      if ($isunknown(m_feat_tvalid)) report_unknown("m_feat_tvalid", $sformatf("%b", m_feat_tvalid));
      if ($isunknown(m_geo_tvalid)) report_unknown("m_geo_tvalid", $sformatf("%b", m_geo_tvalid));
      if (m_feat_tvalid === 1'b1 && $isunknown({m_feat_tlast, m_feat_tuser})) begin
        report_unknown("m_feat_tlast, m_feat_tuser", $sformatf("%b", {m_feat_tlast, m_feat_tuser}));
      end
      if (m_geo_tvalid === 1'b1 && $isunknown({m_geo_tlast, m_geo_tuser})) begin
        report_unknown("m_geo_tlast, m_geo_tuser", $sformatf("%b", {m_geo_tlast, m_geo_tuser}));
      end
    end
  end

  // check the register port output in the middle of each csr_clk cycle
  always @(negedge csr_clk) begin
    if (released) begin
      csr_checked++;
      if ($isunknown(csr_ack)) report_unknown("csr_ack", $sformatf("%b", csr_ack));
    end
  end

  // Apply both resets at their minimum lengths from time 0, then release them
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (CSR_RESET_CYCLES) @(posedge csr_clk);
        @(negedge csr_clk);
        csr_rst_n = 1'b1;
      end
    join
    released = 1'b1;
    $display("Resets released at %0t ps: rst_n after %0d clk cycles, csr_rst_n after %0d csr_clk cycles",
             $time, CORE_RESET_CYCLES, CSR_RESET_CYCLES);
  end

  // Send one short tile
  initial begin
    wait (released);
    @(negedge clk);
    for (int voxel = 0; voxel < VOXELS; voxel++) begin
      s_vox_tvalid = 1'b1;
      s_vox_tdata = '0;
      s_vox_tdata[273:256] = CODES[18*voxel +: 18];
      for (int channel = 0; channel < 32; channel++) begin
        s_vox_tdata[8*channel +: 8] = 8'(voxel * 7 + channel);
      end
      s_vox_tlast = (voxel == VOXELS - 1);

      // The beat is taken at the next rising edge if the registered ready is high in this half cycle
      #0.1;
      while (s_vox_tready !== 1'b1) begin
        @(negedge clk);
        #0.1;
      end
      @(negedge clk);
    end
    s_vox_tvalid = 1'b0;
    s_vox_tlast = 1'b0;
    $display("Tile of %0d voxels accepted at %0t ps", VOXELS, $time);
  end

  // Read the ID register once
  initial begin
    wait (released);
    repeat (2) @(negedge csr_clk);
    csr_addr = 6'h00;
    csr_write = 1'b0;
    csr_req = 1'b1;
    do @(negedge csr_clk); while (csr_ack !== 1'b1);
    if ($isunknown(csr_rdata)) report_unknown("csr_rdata", $sformatf("%b", csr_rdata));
    $display("ID read %h at %0t ps", csr_rdata, $time);
    csr_req = 1'b0;
    do @(negedge csr_clk); while (csr_ack !== 1'b0);
    read_done = 1'b1;
  end

  // Finish once the tile has left on both outputs
  initial begin
    wait (released);
    fork
      wait (feat_done && geo_done && read_done);
      repeat (TIMEOUT_CYCLES) @(posedge clk);
    join_any
    repeat (50) @(posedge clk);
    $display("Checked %0d clk and %0d csr_clk cycles; %0d m_feat beats and %0d m_geo beats, %0d expected each",
             core_checked, csr_checked, feat_beats, geo_beats, PARENTS);
    if (!(feat_done && geo_done && read_done)) begin
      $display("FAIL the tile or the read did not finish within %0d cycles", TIMEOUT_CYCLES);
      errors++;
    end
    if (feat_beats != PARENTS || geo_beats != PARENTS) begin
      $display("FAIL %0d parents expected on each output", PARENTS);
      errors++;
    end
    if (errors) begin
      $display("FOURSTATE FAIL: %0d errors", errors);
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
