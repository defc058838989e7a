// Sort digit histogram

module opu_geo_histogram (
  input  logic        clk,
  input  logic        rst,
  input  logic        count_valid,
  input  logic [5:0]  count_digit,
  input  logic        group_read,
  input  logic [3:0]  group,
  output logic        group_valid_q,
  output logic [3:0]  group_q,
  output logic [35:0] group_counts_q,
  output logic        busy
);

  // Counters are 9 bits and wrap at 512. A tile of 512 keys in one bucket
  // leaves every other bucket empty, so the prefix of each used bucket is
  // still exact modulo 512.
  logic [63:0][8:0] counts;

  logic       read_valid_q;
  logic [5:0] read_digit_q;
  logic [8:0] read_count_q;
  logic       bypass_q;
  logic [8:0] count_now;
  logic [8:0] count_next;
  logic [8:0] count_next_q;

  // read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= count_valid;
    end
  end

  // Take the value of the key ahead when it hits the same bucket, since its
  // write lands at the end of this cycle.
  always_ff @(posedge clk) begin
    read_digit_q <= count_digit;
    read_count_q <= counts[count_digit];
    bypass_q <= read_valid_q && (count_digit == read_digit_q);
  end

  // increment stage
  assign count_now = bypass_q ? count_next_q : read_count_q;
  assign count_next = count_now + 9'd1;

  always_ff @(posedge clk) begin
    count_next_q <= count_next;
  end

  // counter rows
  for (genvar r = 0; r < 64; r++) begin : g_row
    logic       clear_row;
    logic       count_row;
    logic [8:0] count_q;

    assign clear_row = rst || (group_read && (group == 4'(r / 4)));
    assign count_row = read_valid_q && (read_digit_q == 6'(r));

    always_ff @(posedge clk) begin
      if (clear_row) begin
        count_q <= 9'd0;
      end else if (count_row) begin
        count_q <= count_next;
      end
    end

    assign counts[r] = count_q;
  end

  // group read for the prefix
  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid_q <= 1'b0;
    end else begin
      group_valid_q <= group_read;
    end
  end

  always_ff @(posedge clk) begin
    group_q <= group;
    group_counts_q <= {counts[{group, 2'd3}], counts[{group, 2'd2}], counts[{group, 2'd1}], counts[{group, 2'd0}]};
  end

  assign busy = read_valid_q;

endmodule
