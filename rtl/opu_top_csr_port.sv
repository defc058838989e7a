// Register port, csr_clk side

module opu_top_csr_port (
  input  logic        csr_clk,
  input  logic        csr_rst,
  input  logic        scan_en,

  // register port pins
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [5:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // to and from the core side
  output logic        request_level,
  output logic        access_write,
  output logic [5:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        acknowledge_level,
  input  logic [31:0] read_data
);

  logic        request_pin;
  logic        write_pin;
  logic [5:0]  addr_pin;
  logic [31:0] wdata_pin;
  logic        acknowledge_sync;
  logic        access_done;
  logic        start;
  logic        finish;
  logic        release_ack;
  logic        abandon;
  logic        access_clk;
  logic        read_clk;

  // capture the pins every cycle
  always_ff @(posedge csr_clk) begin
    request_pin <= csr_req;
    write_pin <= csr_write;
    addr_pin <= csr_addr;
    wdata_pin <= csr_wdata;
  end

  // bring the acknowledge level over
  opu_sync2 u_acknowledge_sync (
    .clk (csr_clk),
    .d   (acknowledge_level),
    .q   (acknowledge_sync)
  );

  // After a reset of this side the core may still acknowledge an earlier request,
  // so a new request starts only once that acknowledge has fallen.
  assign start = request_pin & ~request_level & ~access_done & ~acknowledge_sync & ~csr_rst;
  assign finish = request_level & acknowledge_sync;
  assign release_ack = access_done & ~request_pin & ~acknowledge_sync;

  // Drop the access in reset only once csr_req is low. A requester that is not reset with this side
  // keeps csr_req high, and its access then finishes and is acknowledged after the reset, never started again.
  assign abandon = csr_rst & ~request_pin;

  // run the handshake
  always_ff @(posedge csr_clk) begin
    if (abandon) begin
      request_level <= 1'b0;
      access_done <= 1'b0;
    end else begin
      if (start) begin
        request_level <= 1'b1;
      end
      if (finish) begin
        request_level <= 1'b0;
        access_done <= 1'b1;
      end
      if (release_ack) begin
        access_done <= 1'b0;
      end
    end
  end

  // drive csr_ack, low in reset
  always_ff @(posedge csr_clk) begin
    if (csr_rst) begin
      csr_ack <= 1'b0;
    end else begin
      csr_ack <= (access_done | finish) & ~release_ack;
    end
  end

  // hold the access for the core
  opu_clock_gate u_access_gate (
    .clk         (csr_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= write_pin;
    access_addr <= addr_pin;
    access_wdata <= wdata_pin;
  end

  // The core holds its read data while its acknowledge is high.
  opu_clock_gate u_read_gate (
    .clk         (csr_clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    csr_rdata <= read_data;
  end

endmodule
