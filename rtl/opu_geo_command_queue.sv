// Command queue and broadcast credits

module opu_geo_command_queue
  import opu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // reservation and push from the segmenter
  input  logic                reserve,
  input  logic                unreserve,
  output logic                room,
  input  logic                push,
  input  logic [INDEX_W-1:0]  push_index,
  input  logic [LEVELS-1:0]   push_run_end,
  input  logic                push_drop,
  input  logic                push_tile_end,

  // tile settings, one entry per tile in the queue
  input  logic                tile_push,
  input  logic                tile_buffer,
  input  logic [LEVELS-1:0]   tile_mean,
  output logic                tile_full,

  // commands to the slices
  output logic                cmd_valid,
  output logic [INDEX_W-1:0]  cmd_index,
  output logic                cmd_buffer,
  output logic [LEVELS-1:0]   cmd_run_end,
  output logic                cmd_drop,
  output logic                cmd_tile_end,
  output logic [LEVELS-1:0]   cmd_mean,
  input  logic                cmd_credit,
  input  logic                feat_tile_done
);

  localparam int ENTRY_W = INDEX_W + LEVELS + 2;
  localparam int POINTER_W = $clog2(CMD_QUEUE_DEPTH);
  localparam int CREDIT_W = $clog2(CMD_CREDITS + 1);

  logic [CMD_QUEUE_DEPTH-1:0][ENTRY_W-1:0] entries;
  logic [ENTRY_W-1:0]     push_entry;
  logic [ENTRY_W-1:0]     head;
  logic                   head_valid;
  logic                   head_load;
  logic                   head_clk;
  logic [POINTER_W:0]     write_pointer;
  logic [POINTER_W:0]     read_pointer;
  logic [POINTER_W:0]     reserved;
  logic [CREDIT_W-1:0]    credits;
  logic                   empty;
  logic                   send;
  logic                   head_tile_end;
  logic                   head_first;
  logic                   tile_open;
  logic                   command_clk;

  logic [1:0][LEVELS:0]   tile_settings;
  logic [1:0]             tile_write_pointer;
  logic [1:0]             tile_read_pointer;
  logic [LEVELS:0]        tile_head;
  logic                   tile_pop;

  // Reserve a slot for every key that the segmenter reads, so its pipeline
  // never has to stop once a read is issued.
  assign room = (reserved < (POINTER_W + 1)'(CMD_QUEUE_DEPTH));

  // A slot is given back when its command is sent, or when its key pushes none.
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (POINTER_W + 1)'(reserve) - (POINTER_W + 1)'(send) - (POINTER_W + 1)'(unreserve);
    end
  end

  // queue rows
  assign push_entry = {push_index, push_run_end, push_drop, push_tile_end};

  for (genvar r = 0; r < CMD_QUEUE_DEPTH; r++) begin : g_row
    logic               row_clk;
    logic [ENTRY_W-1:0] row_q;

    opu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer[POINTER_W-1:0] == POINTER_W'(r))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= push_entry;
    end

    assign entries[r] = row_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // head register
  // Read the oldest row into a register ahead of the send, so the send
  // decision and the wide row select stay in separate cycles.
  assign empty = (write_pointer == read_pointer);
  assign head_load = !empty && (!head_valid || send);

  opu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= entries[read_pointer[POINTER_W-1:0]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      read_pointer <= '0;
    end else begin
      if (head_load) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (send) begin
        head_valid <= 1'b0;
      end
    end
  end

  // send decision
  assign head_tile_end = head[0];

  // The first command of a tile waits until the slices have finished the
  // tile before it.
  assign send = head_valid && (credits != '0) && !(head_first && tile_open);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_first <= 1'b1;
      tile_open <= 1'b0;
    end else begin
      if (send) begin
        head_first <= head_tile_end;
      end
      if (send && head_tile_end) begin
        tile_open <= 1'b1;
      end else if (feat_tile_done) begin
        tile_open <= 1'b0;
      end
    end
  end

  // command credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_W'(CMD_CREDITS);
    end else if (cmd_credit && !send) begin
      credits <= credits + 1'b1;
    end else if (send && !cmd_credit) begin
      credits <= credits - 1'b1;
    end
  end

  // tile settings
  // Hold the settings of the tile being sent and of the tile being segmented.
  // A third tile loads only after the first has left the slices, so the full
  // flag stops the segmenter only if the input stage breaks that rule.
  assign tile_full = (tile_write_pointer == {!tile_read_pointer[1], tile_read_pointer[0]});
  assign tile_head = tile_settings[tile_read_pointer[0]];
  assign tile_pop = send && head_tile_end;

  always_ff @(posedge clk) begin
    if (tile_push) begin
      tile_settings[tile_write_pointer[0]] <= {tile_buffer, tile_mean};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_write_pointer <= '0;
      tile_read_pointer <= '0;
    end else begin
      if (tile_push) begin
        tile_write_pointer <= tile_write_pointer + 2'd1;
      end
      if (tile_pop) begin
        tile_read_pointer <= tile_read_pointer + 2'd1;
      end
    end
  end

  // arm the checks
  // Wait for 15 cycles of reset, because a simulation may start every register at random, with junk
  // on rst for the first few cycles. Count them in a queue, which starts empty in every simulator,
  // and only within assertions in an existing block, because synthesis reads none of that, while any
  // new register or block, even one that it removes, changes the netlist that it maps.
  localparam int CHECK_RESET_CYCLES = 15;

  bit check_reset_cycles[$];

  function automatic bit checks_on();
    return !rst && check_reset_cycles.size() == CHECK_RESET_CYCLES;
  endfunction

  // command registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= send;
    end

    // rules the segmenter and the slices keep
    assert (!checks_on() || !(push && (write_pointer[POINTER_W-1:0] == read_pointer[POINTER_W-1:0]) && !empty));
    assert (!checks_on() || !(tile_push && tile_full));
    assert (!checks_on() || !(cmd_credit && (credits == CREDIT_W'(CMD_CREDITS))));

    // count the reset cycles
    assert (1'b1) begin
      if (check_reset_cycles.size() < CHECK_RESET_CYCLES) begin
        if (rst) begin
          check_reset_cycles.push_back(1'b1);
        end else begin
          check_reset_cycles.delete();
        end
      end
    end
  end

  opu_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_index <= head[ENTRY_W-1 -: INDEX_W];
    cmd_run_end <= head[LEVELS+1:2];
    cmd_drop <= head[1];
    cmd_tile_end <= head[0];
    cmd_buffer <= tile_head[LEVELS];
    cmd_mean <= tile_head[LEVELS-1:0];
  end

endmodule
