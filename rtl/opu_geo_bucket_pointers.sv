// Sort bucket pointers

module opu_geo_bucket_pointers (
  input  logic        clk,
  input  logic        rst,
  input  logic        group_valid,
  input  logic [3:0]  group,
  input  logic [35:0] group_counts,
  output logic        prefix_busy,
  input  logic        scatter_valid,
  input  logic [5:0]  scatter_digit,
  output logic [8:0]  slot
);

  logic [63:0][8:0] pointers;

  logic             sum_valid_q;
  logic [3:0]       sum_group_q;
  logic [3:1][8:0]  partial_q;
  logic [8:0]       total_q;
  logic [8:0]       base_q;
  logic [8:0]       base;
  logic [3:0][8:0]  group_base;

  logic       read_valid_q;
  logic [5:0] read_digit_q;
  logic [8:0] read_pointer_q;
  logic       bypass_q;
  logic [8:0] slot_next;
  logic [8:0] slot_next_q;

  // group sums
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_group_q <= group;
    partial_q[1] <= group_counts[8:0];
    partial_q[2] <= group_counts[8:0] + group_counts[17:9];
    partial_q[3] <= group_counts[8:0] + group_counts[17:9] + group_counts[26:18];
    total_q <= group_counts[8:0] + group_counts[17:9] + group_counts[26:18] + group_counts[35:27];
  end

  // running base, restarted at group 0
  assign base = (sum_group_q == 4'd0) ? 9'd0 : base_q;

  always_ff @(posedge clk) begin
    if (sum_valid_q) begin
      base_q <= base + total_q;
    end
  end

  assign group_base[0] = base;

  for (genvar j = 1; j < 4; j++) begin : g_base
    assign group_base[j] = base + partial_q[j];
  end

  assign prefix_busy = group_valid || sum_valid_q;

  // read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= scatter_valid;
    end
  end

  // Take the pointer of the key ahead when it hits the same bucket, since its
  // write lands at the end of this cycle.
  always_ff @(posedge clk) begin
    read_digit_q <= scatter_digit;
    read_pointer_q <= pointers[scatter_digit];
    bypass_q <= read_valid_q && (scatter_digit == read_digit_q);
  end

  // increment stage
  assign slot = bypass_q ? slot_next_q : read_pointer_q;
  assign slot_next = slot + 9'd1;

  always_ff @(posedge clk) begin
    slot_next_q <= slot_next;
  end

  // pointer rows
  for (genvar r = 0; r < 64; r++) begin : g_row
    logic       prefix_row;
    logic       scatter_row;
    logic [8:0] pointer_q;

    assign prefix_row = sum_valid_q && (sum_group_q == 4'(r / 4));
    assign scatter_row = read_valid_q && (read_digit_q == 6'(r));

    always_ff @(posedge clk) begin
      if (prefix_row) begin
        pointer_q <= group_base[r % 4];
      end else if (scatter_row) begin
        pointer_q <= slot_next;
      end
    end

    assign pointers[r] = pointer_q;
  end

endmodule
