// Rebuild sequencer

module tas_rebuild
  import tas_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                clk,
  input  logic                free_clk,
  input  logic                rst_n,
  input  logic                scan_en,
  output logic                in_reset,
  output logic                rebuild_active,

  // Ingress plan and ladder requests
  input  logic                entry_phase,
  input  logic [7:0]          plan_read,
  input  logic [7:0]          plan_write,
  input  logic [7:0]          ingress_bank_enable,
  input  logic                ingress_bank_write,
  input  logic [5:0]          ingress_address,
  output logic                guard_pause,

  // Task marks
  input  logic [31:0]         ingress_dirty,
  input  logic [31:0]         ingress_sequence,
  input  logic                ingress_level,
  input  logic [31:0]         estimate_dirty,
  input  logic [31:0]         estimate_sequence,
  input  logic [31:0]         config_dirty,

  // Ladder memory ports
  output logic [7:0]          ladder_enable,
  output logic [7:0]          ladder_write,
  output logic [47:0]         ladder_address,
  input  logic [2047:0]       ladder_read_data,

  // Window capture
  output logic                capture_valid,
  output logic [4:0]          capture_task,
  input  logic [15:0]         outright_best_tick,
  input  logic                outright_empty,
  input  logic [15:0]         outright_base,
  input  logic [63:0]         outright_bitmap,
  input  logic [4:0]          tas_best_slot,
  input  logic [15:0]         tas_best_price,
  input  logic                tas_empty,
  input  logic [31:0]         tas_bitmap,
  input  logic [15:0]         tas_price_base,
  input  logic [4:0]          leg_best_slot,
  input  logic [15:0]         leg_best_price,
  input  logic                leg_empty,
  input  logic [31:0]         leg_bitmap,
  input  logic [15:0]         leg_price_base,
  input  logic [15:0]         calendar_best_tick,
  input  logic                calendar_empty,
  input  logic [15:0]         calendar_base,
  input  logic [31:0]         calendar_bitmap,

  // Book memory ports
  output logic [1:0]          book_enable,
  output logic [1:0]          book_write,
  output logic [11:0]         book_address,
  output logic [511:0]        book_write_data,
  input  logic [511:0]        book_read_data,

  // Merger
  output logic                merger_start,
  output logic [DEPTH*32-1:0] outright_levels,
  output logic [3:0]          outright_distance,
  output logic [DEPTH-1:0]    outright_valid,
  output logic [DEPTH*32-1:0] tas_levels,
  output logic [3:0]          tas_distance,
  output logic [DEPTH-1:0]    tas_valid,
  input  logic [DEPTH*32-1:0] synthetic_row,
  input  logic                synthetic_filled,

  // Grid
  output logic                grid_start,
  output logic [DEPTH*32-1:0] leg_a_levels,
  output logic [DEPTH-1:0]    leg_a_valid,
  output logic [DEPTH*32-1:0] leg_b_levels,
  output logic [DEPTH-1:0]    leg_b_valid,
  output logic [DEPTH*32-1:0] calendar_levels,
  output logic [3:0]          calendar_distance,
  output logic [DEPTH-1:0]    calendar_valid,
  output logic [3:0]          implied_distance,
  output logic [DEPTH-1:0]    diagonal_valid,
  input  logic [DEPTH*32-1:0] implied_row,
  input  logic                implied_filled,

  // Emitter
  output logic                row_write,
  output logic [4:0]          row_task,
  output logic [TASKS-1:0]    row_select,
  output logic [DEPTH-1:0]    synthetic_changes,
  output logic [DEPTH-1:0]    implied_changes,
  output logic [15:0]         synthetic_best,
  output logic [15:0]         implied_best,
  output logic [31:0]         row_sequence,
  output logic [1:0]          book_free,
  input  logic                emitter_read,
  input  logic                emitter_read_kind,
  input  logic [4:0]          emitter_read_task,
  output logic [15:0]         published_best,
  output logic [31:0]         published_sequence,

  // Status
  output logic                rebuild_busy,
  output logic                rebuild_done,
  output logic [15:0]         rebuild_cycles,
  output logic                guard_event
);

  localparam int ROW_BITS = DEPTH * 32;
  localparam int STAGE_FOUR_BITS = 32 + 4 + 3 * 16 + 5 * 17;
  localparam int STAGE_FIVE_BITS = 4 * 256 + 5 + 2 * 16 + 4 * 4 + 3 + DEPTH + 4 * DEPTH + 4 * DEPTH * 16;
  localparam int STAGE_SIX_BITS = 4 * DEPTH * 32 + 32 + 3 * DEPTH;

  // Pick the first request after the last one served, wrapping around
  function automatic logic [4:0] round_robin(input logic [31:0] request, input logic [4:0] last);
    logic [63:0] doubled;
    logic [63:0] lowest;
    logic [4:0]  index;
    doubled = {request, request & ~((32'd2 << last) - 32'd1)};
    lowest = doubled & (~doubled + 64'd1);
    index = 5'd0;
    for (int position = 0; position < 64; position++) begin
      index = index | ({5{lowest[position]}} & 5'(position));
    end
    return index;
  endfunction

  // Flag the first request after the last one served, wrapping around
  function automatic logic [31:0] round_robin_select(input logic [31:0] request, input logic [4:0] last);
    logic [63:0] doubled;
    logic [63:0] lowest;
    doubled = {request, request & ~((32'd2 << last) - 32'd1)};
    lowest = doubled & (~doubled + 64'd1);
    return lowest[31:0] | lowest[63:32];
  endfunction

  // List the ladder banks that a task reads
  function automatic logic [7:0] task_banks(input int index);
    int month;
    logic [7:0] banks;
    month = index / 2;
    banks = 8'd0;
    banks[month % 4] = 1'b1;
    banks[4 + month % 2] = 1'b1;
    if (month > 0) begin
      banks[4 + (month - 1) % 2] = 1'b1;
      banks[6 + (month - 1) % 2] = 1'b1;
    end
    return banks;
  endfunction

  // Take window lane k of an occupancy bitmap from its best row and the next row outward
  function automatic logic window_bit(input logic [7:0] first_row, input logic [7:0] second_row,
                                      input logic [2:0] best_lane, input logic side, input logic [2:0] k);
    logic [15:0] rows;
    rows = {second_row, first_row};
    return side ? rows[4'(best_lane) + 4'(k)] : rows[4'(best_lane) - 4'(k)];
  endfunction

  // Flag the row position of each window lane, counting the second row as positions 8 to 15
  function automatic logic [DEPTH*16-1:0] lane_select(input logic [2:0] best_lane, input logic side);
    logic [DEPTH*16-1:0] select;
    select = '0;
    for (int k = 0; k < DEPTH; k++) begin
      select[16 * k + (side ? int'(best_lane) + k : (int'(best_lane) - k) & 15)] = 1'b1;
    end
    return select;
  endfunction

  // Pick the window lanes of a ladder from its two rows by their one-hot positions
  function automatic logic [DEPTH*32-1:0] window_levels(input logic [255:0] first_row, input logic [255:0] second_row,
                                                        input logic [DEPTH*16-1:0] select);
    logic [511:0]        rows;
    logic [DEPTH*32-1:0] levels;
    rows = {second_row, first_row};
    levels = '0;
    for (int k = 0; k < DEPTH; k++) begin
      for (int position = 0; position < 16; position++) begin
        levels[32 * k +: 32] = levels[32 * k +: 32] | (rows[32 * position +: 32] & {32{select[16 * k + position]}});
      end
    end
    return levels;
  endfunction

  // Place an occupancy window at the published lanes
  function automatic logic [DEPTH-1:0] lane_mask(input logic [DEPTH-1:0] window, input logic [3:0] distance,
                                                 input logic near);
    logic [DEPTH-1:0] mask;
    for (int lane = 0; lane < DEPTH; lane++) begin
      mask[lane] = 1'b0;
      for (int offset = 0; offset <= lane; offset++) begin
        mask[lane] = mask[lane] | (window[lane - offset] & (distance == 4'(offset)));
      end
      mask[lane] = mask[lane] & near;
    end
    return mask;
  endfunction

  logic reset_q;

  // Register the reset ahead of the activity gate
  always_ff @(posedge free_clk) begin
    reset_q <= rst_n;
  end

  assign in_reset = ~reset_q;

  // Dirty flags and task sequence numbers

  logic [31:0] marks;
  logic [31:0] dirty_q;
  logic [31:0] capture_clear;
  logic [31:0] capture_select;
  logic [31:0] task_sequence [TASKS];
  logic        dirty_clock;

  assign marks = ingress_dirty | estimate_dirty | config_dirty;
  assign capture_clear = capture_valid ? capture_select : 32'd0;

  // Hold an estimate's marks for its number
  // The number goes into the task registers a cycle after the marks, when no other delta marks a
  // task, so that every register shares one number bus. A register write in the marks' cycle wins.
  logic        estimate_late_valid;
  logic [31:0] estimate_late_marks;
  logic [31:0] estimate_late;
  logic [31:0] mark_sequence;
  logic        estimate_late_clock;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      estimate_late_valid <= 1'b0;
    end else begin
      estimate_late_valid <= estimate_dirty != 32'd0;
    end
  end

  tas_clock_gate #(
    .DRIVE (1)
  ) u_gate_estimate_late (
    .clk       (clk),
    .enable    (estimate_dirty != 32'd0),
    .scan_en   (scan_en),
    .gated_clk (estimate_late_clock)
  );

  always_ff @(posedge estimate_late_clock) begin
    estimate_late_marks <= estimate_dirty & ~config_dirty;
  end

  assign estimate_late = {32{estimate_late_valid}} & estimate_late_marks;
  assign mark_sequence = estimate_late_valid ? estimate_sequence : ingress_sequence;

  tas_clock_gate #(
    .DRIVE (2)
  ) u_gate_dirty (
    .clk       (clk),
    .enable    (!reset_q || marks != 32'd0 || capture_valid),
    .scan_en   (scan_en),
    .gated_clk (dirty_clock)
  );

  // Clear a flag at its capture edge; a mark in the same cycle wins
  always_ff @(posedge dirty_clock) begin
    if (!reset_q) begin
      dirty_q <= 32'd0;
    end else begin
      dirty_q <= (dirty_q & ~capture_clear) | marks;
    end
  end

  for (genvar index = 0; index < TASKS; index++) begin : g_task_sequence
    logic        gated_clock;
    logic [31:0] sequence_q;

    tas_clock_gate #(
      .DRIVE (2)
    ) u_gate (
      .clk       (clk),
      .enable    (ingress_dirty[index] || estimate_late[index] || config_dirty[index]),
      .scan_en   (scan_en),
      .gated_clk (gated_clock)
    );

    // Keep the latest mark's number; a register write wins over a delta
    always_ff @(posedge gated_clock) begin
      sequence_q <= config_dirty[index] ? REGISTER_SEQUENCE : mark_sequence;
    end

    assign task_sequence[index] = sequence_q;
  end

  // Task choice

  logic [9:1]  stage_valid;
  logic [4:0]  task_s1;
  logic [4:0]  task_s3;
  logic [4:0]  task_s5;
  logic [4:0]  task_s7;
  logic [4:0]  task_s9;
  logic [4:0]  last_q;
  logic        watch_valid_q;
  logic [4:0]  watch_task_q;
  logic        watch_ready;
  logic [7:0]  busy_banks;
  logic [31:0] task_free;
  logic [31:0] in_flight;
  logic [31:0] waiting;
  logic [31:0] eligible;
  logic        start;
  logic [4:0]  chosen;
  logic [31:0] chosen_select;
  (* keep *) logic [4:0] capture_task_q;
  logic [4:0]  head;
  logic        decision_clock;
  logic        valid_clock;

  assign busy_banks = plan_read | plan_write;

  // Check each task's four banks against the ingress plan
  always_comb begin
    for (int index = 0; index < TASKS; index++) begin
      task_free[index] = (busy_banks & task_banks(index)) == 8'd0;
    end
  end

  // Hold back tasks whose earlier run is still in the pipeline
  assign in_flight = (stage_valid[2] ? (32'd1 << task_s1) : 32'd0) |
                     (stage_valid[4] ? (32'd1 << task_s3) : 32'd0) |
                     (stage_valid[6] ? (32'd1 << task_s5) : 32'd0) |
                     (stage_valid[8] ? (32'd1 << task_s7) : 32'd0);

  assign waiting = (dirty_q | marks) & ~in_flight;
  assign eligible = waiting & task_free;
  assign start = entry_phase && eligible != 32'd0;
  assign head = round_robin(waiting, last_q);

  // A watched task goes first whenever its banks are free
  assign watch_ready = watch_valid_q && eligible[watch_task_q];
  assign chosen = watch_ready ? watch_task_q : round_robin(eligible, last_q);
  assign chosen_select = watch_ready ? (32'd1 << watch_task_q) : round_robin_select(eligible, last_q);

  tas_clock_gate #(
    .DRIVE (1)
  ) u_gate_decision (
    .clk       (clk),
    .enable    (!reset_q || start),
    .scan_en   (scan_en),
    .gated_clk (decision_clock)
  );

  // Record the started task; after reset the order begins at (0, bid)
  always_ff @(posedge decision_clock) begin
    if (!reset_q) begin
      last_q <= 5'd31;
    end else begin
      last_q <= chosen;
    end
  end

  // Keep a separate copy of the task for the window, and a one-hot copy for the sequence pick
  always_ff @(posedge decision_clock) begin
    task_s1 <= chosen;
    capture_task_q <= chosen;
    capture_select <= chosen_select;
  end

  tas_clock_gate #(
    .DRIVE (1)
  ) u_gate_valid (
    .clk       (clk),
    .enable    (!reset_q || start || stage_valid != 9'd0),
    .scan_en   (scan_en),
    .gated_clk (valid_clock)
  );

  // Shift the stage valid bits
  always_ff @(posedge valid_clock) begin
    if (!reset_q) begin
      stage_valid <= 9'd0;
    end else begin
      stage_valid <= {stage_valid[8:1], start};
    end
  end

  assign capture_valid = stage_valid[1];
  assign capture_task = capture_task_q;

  // Starvation guard

  logic [6:0] wait_count_q;
  logic       guard_sent_q;
  logic       guard_q;
  logic       candidate_q;
  logic [4:0] head_q;
  logic       candidate;
  logic       watch_hit;
  logic       begin_watch;
  logic       fire;
  logic       candidate_clock;
  logic       guard_clock;

  // Settle the watch a cycle after its decision cycle.
  // The ingress plan reaches the choice late, so the watch reads the started task from stage one
  // instead. The next decision comes two cycles later and sees the settled watch.
  assign candidate = entry_phase && !watch_valid_q && waiting != 32'd0;

  tas_clock_gate #(
    .DRIVE (1)
  ) u_gate_candidate (
    .clk       (clk),
    .enable    (!reset_q || candidate || candidate_q),
    .scan_en   (scan_en),
    .gated_clk (candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    if (!reset_q) begin
      candidate_q <= 1'b0;
    end else begin
      candidate_q <= candidate;
    end
  end

  always_ff @(posedge candidate_clock) begin
    head_q <= head;
  end

  assign watch_hit = watch_valid_q && stage_valid[1] && task_s1 == watch_task_q;
  assign begin_watch = candidate_q && !(stage_valid[1] && task_s1 == head_q);

  // Fire one count early, since the count starts a cycle after the decision
  assign fire = watch_valid_q && !guard_sent_q && !watch_hit && wait_count_q == 7'd126;

  tas_clock_gate #(
    .DRIVE (1)
  ) u_gate_guard (
    .clk       (clk),
    .enable    (!reset_q || watch_valid_q || begin_watch || guard_q),
    .scan_en   (scan_en),
    .gated_clk (guard_clock)
  );

  // Watch the first passed-over task; after 128 cycles pause the ingress once, which frees every bank for it.
  // A mixed stream leaves a task of months 1 to 15 both read cycles free in only about one decision in six,
  // so a 64-cycle wait came in about one watch in 400 and fired the guard about once per 4,000 deltas.
  always_ff @(posedge guard_clock) begin
    if (!reset_q) begin
      watch_valid_q <= 1'b0;
      guard_sent_q <= 1'b0;
      guard_q <= 1'b0;
      wait_count_q <= 7'd0;
    end else begin
      guard_q <= fire;
      if (watch_hit) begin
        watch_valid_q <= 1'b0;
        guard_sent_q <= 1'b0;
      end else if (begin_watch) begin
        watch_valid_q <= 1'b1;
        wait_count_q <= 7'd0;
      end else if (fire) begin
        guard_sent_q <= 1'b1;
      end else if (watch_valid_q && !guard_sent_q) begin
        wait_count_q <= wait_count_q + 7'd1;
      end
    end
  end

  always_ff @(posedge guard_clock) begin
    if (begin_watch) begin
      watch_task_q <= head_q;
    end
  end

  assign guard_pause = guard_q;
  assign guard_event = guard_q;

  // Stage two: sequence number taken at the capture edge

  logic [31:0] capture_sequence;
  logic [31:0] sequence_s2;
  logic        late_level;
  logic        stage_two_clock;
  logic        stage_three_clock;

  logic [31:0] stored_sequence;

  always_comb begin
    stored_sequence = 32'd0;
    for (int index = 0; index < TASKS; index++) begin
      stored_sequence = stored_sequence | (task_sequence[index] & {32{capture_select[index]}});
    end
  end

  // Take a number that arrives in the capture cycle
  // An estimate's number comes a cycle after its marks, so it can arrive in the capture cycle of a
  // task that its marks started. Other delta marks never arrive in that cycle with it.
  assign capture_sequence = (config_dirty & capture_select) != 32'd0 ? REGISTER_SEQUENCE :
                            (estimate_late & capture_select) != 32'd0 ? estimate_sequence :
                            (ingress_dirty & capture_select) != 32'd0 ? ingress_sequence : stored_sequence;

  // Take the number of a level change that landed at the capture edge. The window merged it into
  // the captured bitmap and its row is written before the reads, but its mark arrives a cycle after
  // the capture. Shifts and estimates at that edge are not merged and run the task again instead.
  assign late_level = stage_valid[2] && ingress_level && (ingress_dirty & capture_select) != 32'd0;

  tas_clock_gate #(
    .DRIVE (2)
  ) u_gate_stage_two (
    .clk       (clk),
    .enable    (stage_valid[1] || late_level),
    .scan_en   (scan_en),
    .gated_clk (stage_two_clock)
  );

  always_ff @(posedge stage_two_clock) begin
    sequence_s2 <= stage_valid[1] ? capture_sequence : ingress_sequence;
  end

  tas_clock_gate #(
    .DRIVE (1)
  ) u_gate_stage_three (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (stage_three_clock)
  );

  always_ff @(posedge stage_three_clock) begin
    task_s3 <= task_s1;
  end

  // Stage three: first ladder reads and window differences

  logic [3:0]  read_month;
  logic [3:0]  read_previous;
  logic        read_side;
  logic        reading;
  logic [2:0]  outright_row;
  logic [1:0]  tas_row;
  logic [1:0]  leg_row;
  logic [1:0]  calendar_row;
  logic [5:0]  rebuild_address [8];
  logic [7:0]  rebuild_read;

  assign read_month = task_s3[4:1];
  assign read_previous = read_month - 4'd1;
  assign read_side = task_s3[0];
  assign reading = stage_valid[3] || stage_valid[4];

  // Step to the next row outward in the second read cycle
  assign outright_row = outright_best_tick[5:3] + (stage_valid[4] ? (read_side ? 3'd1 : 3'd7) : 3'd0);
  assign tas_row = tas_best_slot[4:3] + (stage_valid[4] ? (read_side ? 2'd1 : 2'd3) : 2'd0);
  assign leg_row = leg_best_slot[4:3] + (stage_valid[4] ? (read_side ? 2'd3 : 2'd1) : 2'd0);
  assign calendar_row = calendar_best_tick[4:3] + (stage_valid[4] ? (read_side ? 2'd3 : 2'd1) : 2'd0);

  // Address the four ladders of the task
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      rebuild_read[bank] = reading && read_month[1:0] == 2'(bank);
      rebuild_address[bank] = {read_month[3:2], read_side, outright_row};
    end
    for (int bank = 0; bank < 2; bank++) begin
      rebuild_read[4 + bank] = reading && (read_month[0] == 1'(bank) || (read_month != 4'd0 && read_previous[0] == 1'(bank)));
      rebuild_address[4 + bank] = (read_month[0] == 1'(bank)) ? {read_month[3:1], read_side, tas_row} :
                                                               {read_previous[3:1], ~read_side, leg_row};
      rebuild_read[6 + bank] = reading && read_month != 4'd0 && read_previous[0] == 1'(bank);
      rebuild_address[6 + bank] = {read_previous[3:1], ~read_side, calendar_row};
    end
  end

  // Give every ingress request the port
  always_comb begin
    for (int bank = 0; bank < LADDER_BANKS; bank++) begin
      ladder_enable[bank] = ingress_bank_enable[bank] || rebuild_read[bank];
      ladder_write[bank] = ingress_bank_enable[bank] && ingress_bank_write;
      ladder_address[6 * bank +: 6] = ingress_bank_enable[bank] ? ingress_address : rebuild_address[bank];
    end
  end

  logic [STAGE_FOUR_BITS-1:0] stage_four_d;
  wire  [STAGE_FOUR_BITS-1:0] stage_four_q;
  logic [31:0] sequence_s4;
  logic        outright_empty_s4;
  logic        tas_empty_s4;
  logic        leg_empty_s4;
  logic        calendar_empty_s4;
  logic [15:0] outright_tick_s4;
  logic [15:0] tas_price_s4;
  logic [15:0] calendar_tick_s4;
  logic [16:0] outright_position_s4;
  logic [16:0] calendar_position_s4;
  logic [16:0] outright_gap_s4;
  logic [16:0] tas_gap_s4;
  logic [16:0] spread_price_s4;

  // Form the 17-bit differences of the captured window
  assign stage_four_d = {
    sequence_s2,
    outright_empty,
    tas_empty,
    leg_empty,
    calendar_empty,
    outright_best_tick,
    tas_best_price,
    calendar_best_tick,
    17'(signed'(outright_best_tick)) - 17'(signed'(outright_base)),
    17'(signed'(calendar_best_tick)) - 17'(signed'(calendar_base)),
    17'(signed'(outright_best_tick)) - 17'(signed'(tas_best_price)),
    17'(signed'(tas_best_price)) - 17'(signed'(outright_best_tick)),
    17'(signed'(leg_best_price)) - 17'(signed'(tas_best_price))
  };

  assign {sequence_s4, outright_empty_s4, tas_empty_s4, leg_empty_s4, calendar_empty_s4, outright_tick_s4,
          tas_price_s4, calendar_tick_s4, outright_position_s4, calendar_position_s4, outright_gap_s4,
          tas_gap_s4, spread_price_s4} = stage_four_q;

  // Register stage four in groups of up to 64 flops
  for (genvar slice = 0; slice < (STAGE_FOUR_BITS + 63) / 64; slice++) begin : g_stage_four
    localparam int WIDTH = (STAGE_FOUR_BITS - 64 * slice < 64) ? STAGE_FOUR_BITS - 64 * slice : 64;
    localparam int DRIVE = (WIDTH > 48) ? 4 : (WIDTH > 16) ? 2 : 1;
    logic             gated_clock;
    logic [WIDTH-1:0] slice_q;

    tas_clock_gate #(
      .DRIVE (DRIVE)
    ) u_gate (
      .clk       (clk),
      .enable    (stage_valid[3]),
      .scan_en   (scan_en),
      .gated_clk (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      slice_q <= stage_four_d[64 * slice +: WIDTH];
    end

    assign stage_four_q[64 * slice +: WIDTH] = slice_q;
  end

  // Stage four: second reads, best prices, distances and occupancy windows

  logic [1:0]         arrival_bank;
  logic [255:0]       outright_read;
  logic [255:0]       tas_read;
  logic [255:0]       leg_read;
  logic [255:0]       calendar_read;
  logic [DEPTH-1:0]   outright_window_d;
  logic [DEPTH-1:0]   tas_window_d;
  logic [DEPTH-1:0]   leg_window_d;
  logic [DEPTH-1:0]   calendar_window_d;
  logic               outright_first;
  logic [16:0]        synthetic_gap;
  logic               synthetic_near;
  logic [17:0]        spread_gap;
  logic [17:0]        calendar_gap;
  logic               pair_exists;
  logic               diagonal_first;
  logic [17:0]        implied_gap;
  logic               implied_near;
  logic [DEPTH-1:0]   diagonal_valid_d;
  logic [17:0]        diagonal_price;

  // Route each bank's read data to its ladder; second rows arrive one cycle after the first
  assign arrival_bank = stage_valid[5] ? task_s5[2:1] : task_s3[2:1];
  assign outright_read = ladder_read_data[256 * arrival_bank +: 256];
  assign tas_read = ladder_read_data[256 * (4 + 32'(arrival_bank[0])) +: 256];
  assign leg_read = ladder_read_data[256 * (5 - 32'(arrival_bank[0])) +: 256];
  assign calendar_read = ladder_read_data[256 * (7 - 32'(arrival_bank[0])) +: 256];

  // Mark the window lanes that hold an occupied tick inside the ladder window
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      outright_window_d[k] = !outright_empty_s4 &&
        (read_side ? $signed(outright_position_s4) <= 17'sd63 - 17'(k) : $signed(outright_position_s4) >= 17'(k)) &&
        window_bit(outright_bitmap[8 * outright_best_tick[5:3] +: 8],
                   outright_bitmap[8 * 3'(outright_best_tick[5:3] + (read_side ? 3'd1 : 3'd7)) +: 8],
                   outright_best_tick[2:0], read_side, 3'(k));
      tas_window_d[k] = !tas_empty_s4 &&
        (read_side ? 6'(tas_best_slot) <= 6'd31 - 6'(k) : 6'(tas_best_slot) >= 6'(k)) &&
        window_bit(tas_bitmap[8 * tas_best_slot[4:3] +: 8],
                   tas_bitmap[8 * 2'(tas_best_slot[4:3] + (read_side ? 2'd1 : 2'd3)) +: 8],
                   tas_best_slot[2:0], read_side, 3'(k));
      leg_window_d[k] = !leg_empty_s4 &&
        (read_side ? 6'(leg_best_slot) >= 6'(k) : 6'(leg_best_slot) <= 6'd31 - 6'(k)) &&
        window_bit(leg_bitmap[8 * leg_best_slot[4:3] +: 8],
                   leg_bitmap[8 * 2'(leg_best_slot[4:3] + (read_side ? 2'd3 : 2'd1)) +: 8],
                   leg_best_slot[2:0], ~read_side, 3'(k));
      calendar_window_d[k] = !calendar_empty_s4 &&
        (read_side ? $signed(calendar_position_s4) >= 17'(k) : $signed(calendar_position_s4) <= 17'sd31 - 17'(k)) &&
        window_bit(calendar_bitmap[8 * calendar_best_tick[4:3] +: 8],
                   calendar_bitmap[8 * 2'(calendar_best_tick[4:3] + (read_side ? 2'd3 : 2'd1)) +: 8],
                   calendar_best_tick[2:0], ~read_side, 3'(k));
    end
  end

  // Choose the synthetic best; a tie puts both ladders at distance 0
  assign outright_first = !outright_empty_s4 &&
                          (tas_empty_s4 || (read_side ? !tas_gap_s4[16] : !outright_gap_s4[16]));
  assign synthetic_gap = (read_side == outright_first) ? tas_gap_s4 : outright_gap_s4;
  assign synthetic_near = synthetic_gap[16:3] == 14'd0;

  // Choose the implied best between the leg pair and the calendar ladder
  assign spread_gap = 18'(signed'(spread_price_s4)) - 18'(signed'(calendar_tick_s4));
  assign calendar_gap = 18'(signed'(calendar_tick_s4)) - 18'(signed'(spread_price_s4));
  assign pair_exists = !leg_empty_s4 && !tas_empty_s4;
  assign diagonal_first = pair_exists && (calendar_empty_s4 || (read_side ? !spread_gap[17] : !calendar_gap[17]));
  assign implied_gap = (read_side != diagonal_first) ? calendar_gap : spread_gap;
  assign implied_near = implied_gap[17:3] == 15'd0;

  // Keep diagonals whose 17-bit price lies inside the 16-bit range
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      diagonal_price = 18'(signed'(spread_price_s4)) + (read_side ? -18'(k) : 18'(k));
      diagonal_valid_d[k] = pair_exists && (diagonal_first || implied_near) &&
                            $signed(diagonal_price) >= -18'sd32768 && $signed(diagonal_price) <= 18'sd32767;
    end
  end

  logic [STAGE_FIVE_BITS-1:0] stage_five_d;
  wire  [STAGE_FIVE_BITS-1:0] stage_five_q;
  logic [1023:0]              first_rows_s5;
  logic [15:0]                synthetic_best_s5;
  logic [15:0]                implied_best_s5;
  logic [3:0]                 outright_distance_s5;
  logic [3:0]                 tas_distance_s5;
  logic [3:0]                 calendar_distance_s5;
  logic [3:0]                 implied_distance_s5;
  logic                       outright_near_s5;
  logic                       tas_near_s5;
  logic                       calendar_near_s5;
  logic [DEPTH-1:0]           diagonal_valid_s5;
  logic [DEPTH-1:0]           outright_window_s5;
  logic [DEPTH-1:0]           tas_window_s5;
  logic [DEPTH-1:0]           leg_window_s5;
  logic [DEPTH-1:0]           calendar_window_s5;
  logic [DEPTH*16-1:0]        outright_select_s5;
  logic [DEPTH*16-1:0]        tas_select_s5;
  logic [DEPTH*16-1:0]        leg_select_s5;
  logic [DEPTH*16-1:0]        calendar_select_s5;

  assign stage_five_d = {
    {calendar_read, leg_read, tas_read, outright_read},
    task_s3,
    outright_first ? outright_tick_s4 : tas_price_s4,
    diagonal_first ? spread_price_s4[15:0] : calendar_tick_s4,
    outright_first ? 4'd0 : synthetic_gap[3:0],
    outright_first ? synthetic_gap[3:0] : 4'd0,
    diagonal_first ? implied_gap[3:0] : 4'd0,
    diagonal_first ? 4'd0 : implied_gap[3:0],
    outright_first || synthetic_near,
    !outright_first || synthetic_near,
    !diagonal_first || implied_near,
    diagonal_valid_d,
    outright_window_d,
    tas_window_d,
    leg_window_d,
    calendar_window_d,
    lane_select(outright_best_tick[2:0], read_side),
    lane_select(tas_best_slot[2:0], read_side),
    lane_select(leg_best_slot[2:0], ~read_side),
    lane_select(calendar_best_tick[2:0], ~read_side)
  };

  assign {first_rows_s5, task_s5, synthetic_best_s5, implied_best_s5, outright_distance_s5, tas_distance_s5,
          calendar_distance_s5, implied_distance_s5, outright_near_s5, tas_near_s5, calendar_near_s5,
          diagonal_valid_s5, outright_window_s5, tas_window_s5, leg_window_s5, calendar_window_s5,
          outright_select_s5, tas_select_s5, leg_select_s5, calendar_select_s5} = stage_five_q;

  // Register stage five and the first rows in groups of up to 64 flops
  for (genvar slice = 0; slice < (STAGE_FIVE_BITS + 63) / 64; slice++) begin : g_stage_five
    localparam int WIDTH = (STAGE_FIVE_BITS - 64 * slice < 64) ? STAGE_FIVE_BITS - 64 * slice : 64;
    localparam int DRIVE = (WIDTH > 48) ? 4 : (WIDTH > 16) ? 2 : 1;
    logic             gated_clock;
    logic [WIDTH-1:0] slice_q;

    tas_clock_gate #(
      .DRIVE (DRIVE)
    ) u_gate (
      .clk       (clk),
      .enable    (stage_valid[4]),
      .scan_en   (scan_en),
      .gated_clk (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      slice_q <= stage_five_d[64 * slice +: WIDTH];
    end

    assign stage_five_q[64 * slice +: WIDTH] = slice_q;
  end

  // Stage five: lane masks and window lanes

  logic [STAGE_SIX_BITS-1:0] stage_six_d;
  wire  [STAGE_SIX_BITS-1:0] stage_six_q;
  logic [DEPTH*32-1:0]       outright_levels_d;
  logic [DEPTH*32-1:0]       tas_levels_d;
  logic [DEPTH*32-1:0]       leg_levels_d;
  logic [DEPTH*32-1:0]       calendar_levels_d;
  logic [31:0]               sequence_s6;

  // Pick the window lanes as the second rows arrive
  assign outright_levels_d = window_levels(first_rows_s5[255:0], outright_read, outright_select_s5);
  assign tas_levels_d = window_levels(first_rows_s5[511:256], tas_read, tas_select_s5);
  assign leg_levels_d = window_levels(first_rows_s5[767:512], leg_read, leg_select_s5);
  assign calendar_levels_d = window_levels(first_rows_s5[1023:768], calendar_read, calendar_select_s5);

  assign stage_six_d = {
    calendar_levels_d,
    leg_levels_d,
    tas_levels_d,
    outright_levels_d,
    sequence_s4,
    lane_mask(outright_window_s5, outright_distance_s5, outright_near_s5),
    lane_mask(tas_window_s5, tas_distance_s5, tas_near_s5),
    lane_mask(calendar_window_s5, calendar_distance_s5, calendar_near_s5)
  };

  assign {calendar_levels, leg_a_levels, tas_levels, outright_levels, sequence_s6, outright_valid, tas_valid,
          calendar_valid} = stage_six_q;

  // Register stage six in groups of up to 64 flops
  for (genvar slice = 0; slice < (STAGE_SIX_BITS + 63) / 64; slice++) begin : g_stage_six
    localparam int WIDTH = (STAGE_SIX_BITS - 64 * slice < 64) ? STAGE_SIX_BITS - 64 * slice : 64;
    localparam int DRIVE = (WIDTH > 48) ? 4 : (WIDTH > 16) ? 2 : 1;
    logic             gated_clock;
    logic [WIDTH-1:0] slice_q;

    tas_clock_gate #(
      .DRIVE (DRIVE)
    ) u_gate (
      .clk       (clk),
      .enable    (stage_valid[5]),
      .scan_en   (scan_en),
      .gated_clk (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      slice_q <= stage_six_d[64 * slice +: WIDTH];
    end

    assign stage_six_q[64 * slice +: WIDTH] = slice_q;
  end

  // Keep a second copy of the TAS lanes for the grid, so that each copy drives one unit
  for (genvar slice = 0; slice < (DEPTH * 32 + 63) / 64; slice++) begin : g_leg_b_copy
    localparam int WIDTH = (DEPTH * 32 - 64 * slice < 64) ? DEPTH * 32 - 64 * slice : 64;
    localparam int DRIVE = (WIDTH > 48) ? 4 : (WIDTH > 16) ? 2 : 1;
    logic gated_clock;
    (* keep *) logic [WIDTH-1:0] slice_q;

    tas_clock_gate #(
      .DRIVE (DRIVE)
    ) u_gate (
      .clk       (clk),
      .enable    (stage_valid[5]),
      .scan_en   (scan_en),
      .gated_clk (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      slice_q <= tas_levels_d[64 * slice +: WIDTH];
    end

    assign leg_b_levels[64 * slice +: WIDTH] = slice_q;
  end

  // Stage six: merger and grid inputs

  assign merger_start = stage_valid[6];
  assign outright_distance = outright_distance_s5;
  assign tas_distance = tas_distance_s5;

  assign grid_start = stage_valid[6];
  assign leg_a_valid = leg_window_s5;
  assign leg_b_valid = tas_window_s5;
  assign calendar_distance = calendar_distance_s5;
  assign implied_distance = implied_distance_s5;
  assign diagonal_valid = diagonal_valid_s5;

  // Stages seven to nine: task, best prices and sequence number to the book write

  logic        copy_q [TASKS];
  logic        published_q [TASKS];
  logic [15:0] synthetic_best_q [TASKS];
  logic [15:0] implied_best_q [TASKS];
  logic [31:0] published_sequence_q [TASKS];
  logic [15:0] synthetic_best_s7;
  logic [15:0] implied_best_s7;
  logic [31:0] sequence_s8;
  logic [15:0] synthetic_best_s9;
  logic [15:0] implied_best_s9;
  logic        copy_s9;
  logic        published_s9;
  logic [15:0] synthetic_old_best_s9;
  logic [15:0] implied_old_best_s9;
  logic [TASKS-1:0] select_s9;
  logic        stage_seven_clock;
  logic        stage_eight_clock;
  logic        stage_nine_clock;

  tas_clock_gate #(
    .DRIVE (2)
  ) u_gate_stage_seven (
    .clk       (clk),
    .enable    (stage_valid[6]),
    .scan_en   (scan_en),
    .gated_clk (stage_seven_clock)
  );

  always_ff @(posedge stage_seven_clock) begin
    task_s7 <= task_s5;
    synthetic_best_s7 <= synthetic_best_s5;
    implied_best_s7 <= implied_best_s5;
  end

  tas_clock_gate #(
    .DRIVE (2)
  ) u_gate_stage_eight (
    .clk       (clk),
    .enable    (stage_valid[7]),
    .scan_en   (scan_en),
    .gated_clk (stage_eight_clock)
  );

  always_ff @(posedge stage_eight_clock) begin
    sequence_s8 <= sequence_s6;
  end

  tas_clock_gate #(
    .DRIVE (2)
  ) u_gate_stage_nine (
    .clk       (clk),
    .enable    (stage_valid[8]),
    .scan_en   (scan_en),
    .gated_clk (stage_nine_clock)
  );

  // Look up the task's published state a cycle early.
  // Book writes fall only in stage-nine cycles, which never coincide with a stage-eight cycle,
  // so the values taken here still hold when the task writes.
  always_ff @(posedge stage_nine_clock) begin
    task_s9 <= task_s7;
    synthetic_best_s9 <= synthetic_best_s7;
    implied_best_s9 <= implied_best_s7;
    copy_s9 <= copy_q[task_s7];
    published_s9 <= published_q[task_s7];
    synthetic_old_best_s9 <= synthetic_best_q[task_s7];
    implied_old_best_s9 <= implied_best_q[task_s7];
    select_s9 <= TASKS'(1) << task_s7;
  end

  // Published state of each task's two books

  for (genvar index = 0; index < TASKS; index++) begin : g_published
    logic        gated_clock;
    logic        copy_bit;
    logic        published_bit;
    logic [15:0] synthetic_price;
    logic [31:0] sequence_q;
    logic        written;

    assign written = row_write && select_s9[index];

    tas_clock_gate #(
      .DRIVE (4)
    ) u_gate (
      .clk       (clk),
      .enable    (!reset_q || written),
      .scan_en   (scan_en),
      .gated_clk (gated_clock)
    );

    // Flip to the copy just written
    always_ff @(posedge gated_clock) begin
      if (!reset_q) begin
        copy_bit <= 1'b0;
        published_bit <= 1'b0;
        synthetic_price <= 16'd0;
      end else begin
        copy_bit <= ~copy_bit;
        published_bit <= 1'b1;
        synthetic_price <= synthetic_best;
      end
    end

    always_ff @(posedge gated_clock) begin
      sequence_q <= row_sequence;
    end

    // Month 0 has no implied book
    if (index >= 2) begin : g_implied
      logic [15:0] implied_price;

      always_ff @(posedge gated_clock) begin
        if (!reset_q) begin
          implied_price <= 16'd0;
        end else begin
          implied_price <= implied_best;
        end
      end

      assign implied_best_q[index] = implied_price;
    end else begin : g_no_implied
      assign implied_best_q[index] = 16'd0;
    end

    assign copy_q[index] = copy_bit;
    assign published_q[index] = published_bit;
    assign synthetic_best_q[index] = synthetic_price;
    assign published_sequence_q[index] = sequence_q;
  end

  // Stage eight: published reads; stage nine: compare and write the other copy

  logic [3:0]          book_month_s7;
  logic [3:0]          book_month_s9;
  logic [3:0]          emitter_month;
  logic                implied_read;
  logic                implied_write;
  logic [ROW_BITS-1:0] synthetic_old;
  logic [ROW_BITS-1:0] implied_old;
  logic                synthetic_moved;
  logic                implied_moved;

  assign book_month_s7 = task_s7[4:1];
  assign book_month_s9 = task_s9[4:1];
  assign emitter_month = emitter_read_task[4:1];
  assign implied_read = stage_valid[8] && book_month_s7 != 4'd0;
  assign implied_write = stage_valid[9] && book_month_s9 != 4'd0;

  assign book_enable[0] = stage_valid[8] || stage_valid[9] || (emitter_read && !emitter_read_kind);
  assign book_write[0] = stage_valid[9];
  assign book_address[5:0] = stage_valid[8] ? {copy_q[task_s7], task_s7} :
                             stage_valid[9] ? {~copy_s9, task_s9} :
                             {copy_q[emitter_read_task], emitter_read_task};

  assign book_enable[1] = implied_read || implied_write || (emitter_read && emitter_read_kind);
  assign book_write[1] = implied_write;
  assign book_address[11:6] = implied_read ? {copy_q[task_s7], book_month_s7 - 4'd1, ~task_s7[0]} :
                              implied_write ? {~copy_s9, book_month_s9 - 4'd1, ~task_s9[0]} :
                              {copy_q[emitter_read_task], emitter_month - 4'd1, ~emitter_read_task[0]};

  // Write D lanes and zero the rest of the row
  always_comb begin
    book_write_data = 512'd0;
    book_write_data[ROW_BITS-1:0] = synthetic_row;
    book_write_data[256 +: ROW_BITS] = implied_row;
  end

  assign book_free = {!(implied_read || implied_write), !(stage_valid[8] || stage_valid[9])};

  // Read an unpublished row as empty
  assign synthetic_old = book_read_data[ROW_BITS-1:0] & {ROW_BITS{published_s9}};
  assign implied_old = book_read_data[256 +: ROW_BITS] & {ROW_BITS{published_s9}};

  // Count a moved best price only for a book that holds a level
  assign synthetic_moved = synthetic_filled && synthetic_best_s9 != synthetic_old_best_s9;
  assign implied_moved = implied_filled && implied_best_s9 != implied_old_best_s9;

  // Compare each level with the published one
  always_comb begin
    for (int lane = 0; lane < DEPTH; lane++) begin
      synthetic_changes[lane] = synthetic_moved || synthetic_row[32 * lane +: 32] != synthetic_old[32 * lane +: 32];
      implied_changes[lane] = book_month_s9 != 4'd0 &&
                              (implied_moved || implied_row[32 * lane +: 32] != implied_old[32 * lane +: 32]);
    end
  end

  assign row_write = stage_valid[9];
  assign row_task = task_s9;
  assign row_select = select_s9;
  assign row_sequence = sequence_s8;
  assign synthetic_best = synthetic_filled ? synthetic_best_s9 : synthetic_old_best_s9;
  assign implied_best = implied_filled ? implied_best_s9 : implied_old_best_s9;

  assign published_best = emitter_read_kind ? implied_best_q[emitter_read_task] : synthetic_best_q[emitter_read_task];
  assign published_sequence = published_sequence_q[emitter_read_task];

  // Rebuild time

  logic        period_q;
  logic        done_q;
  logic [15:0] count_q;
  logic [15:0] cycles_q;
  logic [15:0] elapsed;
  logic        any_dirty;
  logic        period_start;
  logic        period_end;
  logic        timer_clock;

  assign any_dirty = dirty_q != 32'd0;
  assign period_start = !period_q && any_dirty;
  assign period_end = period_q && stage_valid[9] && !any_dirty && stage_valid[8:1] == 8'd0;
  assign elapsed = (count_q == 16'hFFFF) ? count_q : count_q + 16'd1;

  tas_clock_gate #(
    .DRIVE (2)
  ) u_gate_timer (
    .clk       (clk),
    .enable    (!reset_q || period_q || any_dirty || done_q),
    .scan_en   (scan_en),
    .gated_clk (timer_clock)
  );

  // Count from the first dirty cycle to the last book write, both included
  always_ff @(posedge timer_clock) begin
    if (!reset_q) begin
      period_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      done_q <= period_end;
      if (period_start) begin
        period_q <= 1'b1;
      end else if (period_end) begin
        period_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge timer_clock) begin
    if (period_start) begin
      count_q <= 16'd1;
    end else begin
      count_q <= elapsed;
    end
    if (period_end) begin
      cycles_q <= elapsed;
    end
  end

  assign rebuild_busy = period_q || any_dirty;
  assign rebuild_done = done_q;
  assign rebuild_cycles = cycles_q;

  // Hold the activity gate open while a task is dirty or in flight, up to its book write
  assign rebuild_active = any_dirty || stage_valid != 9'd0;

endmodule
