// Key buffer, 512 x 27 on two 256 x 32 macros

module opu_key_buffer (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [26:0] wdata,
  output logic [26:0] rdata
);

  logic        bank_q;
  logic [31:0] wdata_word;
  logic [31:0] rdata_bank0;
  logic [31:0] rdata_bank1;

  // pad the key to the macro word
  assign wdata_word = {5'd0, wdata};

  opu_sram_256x32 u_bank0 (
    .clk   (clk),
    .ce    (ce & ~addr[8]),
    .we    (we),
    .addr  (addr[7:0]),
    .wdata (wdata_word),
    .rdata (rdata_bank0)
  );

  opu_sram_256x32 u_bank1 (
    .clk   (clk),
    .ce    (ce & addr[8]),
    .we    (we),
    .addr  (addr[7:0]),
    .wdata (wdata_word),
    .rdata (rdata_bank1)
  );

  // remember the bank for the read mux
  always_ff @(posedge clk) begin
    if (ce) begin
      bank_q <= addr[8];
    end
  end

  assign rdata = bank_q ? rdata_bank1[26:0] : rdata_bank0[26:0];

endmodule
