// Four-state model of fakeram7_256x34

// Read data is unknown after a cycle without a read, and an unknown address or write enable on an enabled
// cycle corrupts the array, as in the kit's model. Writes store wd_in; the kit's model ORs it into the old word.
module fakeram7_256x34 (
  output reg [33:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [33:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [33:0] memory [0:255];
  integer word;

  always @(posedge clk) begin
    if (ce_in !== 1'b0 && ((^we_in === 1'bx) || (^addr_in === 1'bx) || (ce_in !== 1'b1))) begin
      for (word = 0; word < 256; word = word + 1) begin
        memory[word] <= {34{1'bx}};
      end
      rd_out <= {34{1'bx}};
    end else if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {34{1'bx}};
    end
  end

endmodule
