// Level table, 512 x 34 on two macros

module opu_level_table (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata
);

  logic        bank_q;
  logic [33:0] rdata_bank0;
  logic [33:0] rdata_bank1;

  opu_sram_256x34 u_bank0 (
    .clk   (clk),
    .ce    (ce & ~addr[8]),
    .we    (we),
    .addr  (addr[7:0]),
    .wdata (wdata),
    .rdata (rdata_bank0)
  );

  opu_sram_256x34 u_bank1 (
    .clk   (clk),
    .ce    (ce & addr[8]),
    .we    (we),
    .addr  (addr[7:0]),
    .wdata (wdata),
    .rdata (rdata_bank1)
  );

  // remember the bank for the read mux
  always_ff @(posedge clk) begin
    if (ce) begin
      bank_q <= addr[8];
    end
  end

  assign rdata = bank_q ? rdata_bank1 : rdata_bank0;

endmodule
