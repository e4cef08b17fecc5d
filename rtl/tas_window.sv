// Ladder windows and best ticks

module tas_window
  import tas_pkg::*;
(
  input  logic          clk,
  input  logic          free_clk,
  input  logic          rst_n,
  input  logic          scan_en,
  output logic          in_reset,

  // Configuration
  input  logic [15:0]   month_enable,
  input  logic [255:0]  tick_offset,

  // Ingress lookup
  input  logic          lookup_next_request,
  input  logic [1:0]    lookup_next_book,
  input  logic [4:0]    lookup_next_ladder,
  input  logic          lookup_request,
  input  logic [1:0]    lookup_book,
  input  logic [4:0]    lookup_ladder,
  input  logic [5:0]    lookup_slot,
  output logic [15:0]   lookup_base,
  output logic          lookup_occupied,

  // Ingress update
  input  logic          update_bitmap,
  input  logic          update_base,
  input  logic [1:0]    update_book,
  input  logic [4:0]    update_ladder,
  input  logic [63:0]   update_clear,
  input  logic [63:0]   update_set,
  input  logic [15:0]   update_value,

  // Reference estimate update
  input  logic          estimate_update,
  input  logic [3:0]    estimate_month,
  input  logic [15:0]   estimate_value,

  // Register readback
  output logic [255:0]  reference_estimate,
  output logic [511:0]  outright_base_table,
  output logic [479:0]  calendar_base_table,

  // Rebuild capture
  input  logic          capture_valid,
  input  logic [4:0]    capture_task,

  // Outright ladder of the task
  output logic [15:0]   outright_best_tick,
  output logic          outright_empty,
  output logic [15:0]   outright_base,
  output logic [63:0]   outright_bitmap,

  // TAS ladder of the task
  output logic [4:0]    tas_best_slot,
  output logic [15:0]   tas_best_price,
  output logic          tas_empty,
  output logic [31:0]   tas_bitmap,
  output logic [15:0]   tas_price_base,

  // TAS leg of the month below
  output logic [4:0]    leg_best_slot,
  output logic [15:0]   leg_best_price,
  output logic          leg_empty,
  output logic [31:0]   leg_bitmap,
  output logic [15:0]   leg_price_base,

  // Calendar ladder of the spread below
  output logic [15:0]   calendar_best_tick,
  output logic          calendar_empty,
  output logic [15:0]   calendar_base,
  output logic [31:0]   calendar_bitmap
);

  logic reset_q;

  // Register the reset ahead of the activity gate
  always_ff @(posedge free_clk) begin
    reset_q <= rst_n;
  end

  assign in_reset = ~reset_q;

  // Position of the lowest set bit
  function automatic logic [6:0] lowest_one(input logic [127:0] bits);
    logic [127:0] seen;
    logic [127:0] first;
    logic [127:0] weight;
    logic [6:0] index_bits;
    logic [6:0] position;
    seen = bits;
    for (int span = 1; span < 128; span = span * 2) begin
      seen = seen | (seen << span);
    end
    first = bits & ~(seen << 1);
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      for (int index = 0; index < 128; index++) begin
        index_bits = 7'(index);
        weight[index] = index_bits[bit_index];
      end
      position[bit_index] = |(first & weight);
    end
    return position;
  endfunction

  // Bit order reversal
  function automatic logic [63:0] reverse_bits(input logic [63:0] bits);
    logic [63:0] reversed;
    for (int index = 0; index < 64; index++) begin
      reversed[index] = bits[63 - index];
    end
    return reversed;
  endfunction

  // Best tick of a ladder addressed by tick modulo its length
  //
  // Slots below the base slot hold the top of the window. Search the bitmap twice in one 128-bit
  // encode, behind its wrapped or unwrapped part, so that bit 6 of the result says whether the
  // best tick lies in the block above the base.
  function automatic logic [15:0] best_tick(input logic [63:0] bits, input logic [15:0] base, input logic ask,
                                            input logic narrow);
    logic [5:0] start;
    logic [63:0] below_start;
    logic [63:0] wrapped;
    logic [63:0] unwrapped;
    logic [127:0] candidates;
    logic [6:0] best;
    logic [15:0] tick;
    start = narrow ? {1'b0, base[4:0]} : base[5:0];
    for (int slot = 0; slot < 64; slot++) begin
      below_start[slot] = 6'(slot) < start;
    end
    wrapped = bits & below_start;
    unwrapped = bits & ~below_start;
    if (ask) begin
      candidates = {bits, unwrapped};
    end else begin
      candidates = {reverse_bits(bits), reverse_bits(wrapped)};
    end
    best = ask ? lowest_one(candidates) : ~lowest_one(candidates);
    if (narrow) begin
      tick = {base[15:5] + {10'd0, best[6]}, best[4:0]};
    end else begin
      tick = {base[15:6] + {9'd0, best[6]}, best[5:0]};
    end
    return tick;
  endfunction

  // Best slot of a TAS ladder
  function automatic logic [4:0] best_slot(input logic [31:0] bits, input logic ask);
    logic [31:0] ordered;
    logic [4:0] position;
    for (int slot = 0; slot < 32; slot++) begin
      ordered[slot] = ask ? bits[slot] : bits[31 - slot];
    end
    position = 5'(lowest_one({96'd0, ordered}));
    return ask ? position : ~position;
  endfunction

  // Price of a TAS slot; the upper bits take a precomputed increment so the add stays short
  function automatic logic [15:0] slot_price(input logic [15:0] price_base, input logic [4:0] slot);
    logic [5:0] low;
    logic [10:0] high;
    low = {1'b0, price_base[4:0]} + {1'b0, slot};
    high = low[5] ? (price_base[15:5] + 11'd1) : price_base[15:5];
    return {high, low[4:0]};
  endfunction

  // Update masks, forced to clear everything in reset

  logic [63:0] clear_mask;
  logic [63:0] set_mask;
  logic [15:0] new_value;
  logic [15:0] new_estimate;
  logic [31:0] ladder_select;
  logic [15:0] month_select;

  assign clear_mask = update_clear | {64{~reset_q}};
  assign set_mask = update_set & {64{reset_q}};
  assign new_value = update_value & {16{reset_q}};
  assign new_estimate = estimate_value & {16{reset_q}};
  assign ladder_select = 32'd1 << update_ladder;
  assign month_select = 16'd1 << estimate_month;

  // Gate enables per ladder and month
  logic [31:0] outright_bitmap_enable;
  logic [31:0] outright_base_enable;
  logic [31:0] tas_bitmap_enable;
  logic [29:0] calendar_bitmap_enable;
  logic [29:0] calendar_base_enable;
  logic [15:0] reference_enable;

  assign outright_bitmap_enable = {32{~reset_q}} | ({32{update_bitmap & (update_book == BOOK_OUTRIGHT)}} & ladder_select);
  assign outright_base_enable = {32{~reset_q}} | ({32{update_base & (update_book == BOOK_OUTRIGHT)}} & ladder_select);
  assign tas_bitmap_enable = {32{~reset_q}} | ({32{update_bitmap & (update_book == BOOK_TAS)}} & ladder_select);
  assign calendar_bitmap_enable = {30{~reset_q}} | ({30{update_bitmap & (update_book == BOOK_CALENDAR)}} & ladder_select[29:0]);
  assign calendar_base_enable = {30{~reset_q}} | ({30{update_base & (update_book == BOOK_CALENDAR)}} & ladder_select[29:0]);
  assign reference_enable = {16{~reset_q}} | ({16{estimate_update}} & month_select);

  // Ladder state

  logic [63:0] outright_occupancy [0:31];
  logic [31:0] tas_occupancy [0:31];
  logic [31:0] calendar_occupancy [0:31];
  logic [15:0] outright_window_base [0:31];
  logic [15:0] calendar_window_base [0:31];
  logic [15:0] reference [0:15];

  for (genvar ladder = 0; ladder < 32; ladder++) begin : g_outright
    logic bitmap_clk;
    logic base_clk;
    logic [63:0] occupancy;
    logic [15:0] base;

    tas_clock_gate #(.DRIVE(4)) u_gate_bitmap (
      .clk       (clk),
      .enable    (outright_bitmap_enable[ladder]),
      .scan_en   (scan_en),
      .gated_clk (bitmap_clk)
    );

    always_ff @(posedge bitmap_clk) begin
      occupancy <= (occupancy & ~clear_mask) | set_mask;
    end

    tas_clock_gate #(.DRIVE(1)) u_gate_base (
      .clk       (clk),
      .enable    (outright_base_enable[ladder]),
      .scan_en   (scan_en),
      .gated_clk (base_clk)
    );

    always_ff @(posedge base_clk) begin
      base <= new_value;
    end

    assign outright_occupancy[ladder] = occupancy;
    assign outright_window_base[ladder] = base;
    assign outright_base_table[16 * ladder +: 16] = base;
  end

  for (genvar ladder = 0; ladder < 32; ladder++) begin : g_tas
    logic bitmap_clk;
    logic [31:0] occupancy;

    tas_clock_gate #(.DRIVE(2)) u_gate_bitmap (
      .clk       (clk),
      .enable    (tas_bitmap_enable[ladder]),
      .scan_en   (scan_en),
      .gated_clk (bitmap_clk)
    );

    always_ff @(posedge bitmap_clk) begin
      occupancy <= (occupancy & ~clear_mask[31:0]) | set_mask[31:0];
    end

    assign tas_occupancy[ladder] = occupancy;
  end

  for (genvar ladder = 0; ladder < 30; ladder++) begin : g_calendar
    logic bitmap_clk;
    logic base_clk;
    logic [31:0] occupancy;
    logic [15:0] base;

    tas_clock_gate #(.DRIVE(2)) u_gate_bitmap (
      .clk       (clk),
      .enable    (calendar_bitmap_enable[ladder]),
      .scan_en   (scan_en),
      .gated_clk (bitmap_clk)
    );

    always_ff @(posedge bitmap_clk) begin
      occupancy <= (occupancy & ~clear_mask[31:0]) | set_mask[31:0];
    end

    tas_clock_gate #(.DRIVE(1)) u_gate_base (
      .clk       (clk),
      .enable    (calendar_base_enable[ladder]),
      .scan_en   (scan_en),
      .gated_clk (base_clk)
    );

    always_ff @(posedge base_clk) begin
      base <= new_value;
    end

    assign calendar_occupancy[ladder] = occupancy;
    assign calendar_window_base[ladder] = base;
    assign calendar_base_table[16 * ladder +: 16] = base;
  end

  // Tie the two missing calendar ladders to empty, so month 0 reads no spread below it
  assign calendar_occupancy[30] = 32'd0;
  assign calendar_occupancy[31] = 32'd0;
  assign calendar_window_base[30] = 16'd0;
  assign calendar_window_base[31] = 16'd0;

  for (genvar month = 0; month < 16; month++) begin : g_reference
    logic reference_clk;
    logic [15:0] estimate;

    tas_clock_gate #(.DRIVE(1)) u_gate_reference (
      .clk       (clk),
      .enable    (reference_enable[month]),
      .scan_en   (scan_en),
      .gated_clk (reference_clk)
    );

    always_ff @(posedge reference_clk) begin
      estimate <= new_estimate;
    end

    assign reference[month] = estimate;
    assign reference_estimate[16 * month +: 16] = estimate;
  end

  // Cycle c+2: decode the ladder of the next lookup

  logic [31:0] lookup_select;
  logic [31:0] next_outright_select;
  logic [31:0] next_tas_select;
  logic [31:0] next_calendar_select;

  assign lookup_select = 32'd1 << lookup_next_ladder;
  assign next_outright_select = lookup_select & {32{lookup_next_book == BOOK_OUTRIGHT}};
  assign next_tas_select = lookup_select & {32{lookup_next_book == BOOK_TAS}};
  assign next_calendar_select = lookup_select & {32{lookup_next_book == BOOK_CALENDAR}};

  // Cycle c+3: select the looked-up ladder

  logic [63:0] lookup_word;
  logic [15:0] lookup_word_base;

  // Select by one-hot AND-OR, which keeps the ladder index off a deep mux tree.
  // The select registers are copied per 16-bit slice of the word to keep each select's load small.
  for (genvar slice = 0; slice < 4; slice++) begin : g_lookup_slice
    logic select_clk;
    (* keep *) logic [31:0] outright_select;
    logic [15:0] slice_word;

    tas_clock_gate #(.DRIVE((slice < 2) ? 4 : 2)) u_gate_select (
      .clk       (clk),
      .enable    (lookup_next_request),
      .scan_en   (scan_en),
      .gated_clk (select_clk)
    );

    always_ff @(posedge select_clk) begin
      outright_select <= next_outright_select;
    end

    // TAS and calendar ladders fill only the lower 32 bits
    if (slice < 2) begin : g_short_ladders
      (* keep *) logic [31:0] tas_select;
      (* keep *) logic [31:0] calendar_select;

      always_ff @(posedge select_clk) begin
        tas_select <= next_tas_select;
        calendar_select <= next_calendar_select;
      end

      always_comb begin
        slice_word = '0;
        for (int ladder = 0; ladder < 32; ladder++) begin
          slice_word = slice_word | ({16{outright_select[ladder]}} & outright_occupancy[ladder][16 * slice +: 16])
                                  | ({16{tas_select[ladder]}} & tas_occupancy[ladder][16 * slice +: 16])
                                  | ({16{calendar_select[ladder]}} & calendar_occupancy[ladder][16 * slice +: 16]);
        end
      end
    end else begin : g_outright_only
      always_comb begin
        slice_word = '0;
        for (int ladder = 0; ladder < 32; ladder++) begin
          slice_word = slice_word | ({16{outright_select[ladder]}} & outright_occupancy[ladder][16 * slice +: 16]);
        end
      end
    end

    assign lookup_word[16 * slice +: 16] = slice_word;
  end

  // Copy the selects once more for the base
  logic base_select_clk;
  (* keep *) logic [31:0] base_select;
  (* keep *) logic [31:0] calendar_base_select;

  tas_clock_gate #(.DRIVE(4)) u_gate_base_select (
    .clk       (clk),
    .enable    (lookup_next_request),
    .scan_en   (scan_en),
    .gated_clk (base_select_clk)
  );

  always_ff @(posedge base_select_clk) begin
    base_select <= next_outright_select | next_tas_select;
    calendar_base_select <= next_calendar_select;
  end

  always_comb begin
    lookup_word_base = '0;
    for (int ladder = 0; ladder < 32; ladder++) begin
      lookup_word_base = lookup_word_base | ({16{base_select[ladder]}} & outright_window_base[ladder])
                                          | ({16{calendar_base_select[ladder]}} & calendar_window_base[ladder]);
    end
  end

  // Take the previous delta's update, which lands at the same edge
  logic lookup_hit;
  logic lookup_clk;
  logic [63:0] lookup_word_q;
  logic [63:0] lookup_set_q;
  logic [15:0] lookup_base_q;
  logic [5:0] lookup_slot_q;

  assign lookup_hit = (update_book == lookup_book) & (update_ladder == lookup_ladder);

  tas_clock_gate #(.DRIVE(4)) u_gate_lookup (
    .clk       (clk),
    .enable    (lookup_request),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_word_q <= (update_bitmap & lookup_hit) ? (lookup_word & ~update_clear) : lookup_word;
    lookup_set_q <= update_set & {64{update_bitmap & lookup_hit}};
    lookup_base_q <= (update_base & lookup_hit) ? update_value : lookup_word_base;
    lookup_slot_q <= (lookup_book == BOOK_OUTRIGHT) ? lookup_slot : {1'b0, lookup_slot[4:0]};
  end

  // Cycle c+4: answer the lookup
  logic [63:0] lookup_bits;

  assign lookup_bits = lookup_word_q | lookup_set_q;
  assign lookup_base = lookup_base_q;
  assign lookup_occupied = lookup_bits[lookup_slot_q];

  // Cycle n+1: capture the task's ladders

  logic [3:0] capture_month;
  logic [3:0] lower_month;
  logic [4:0] lower_ladder;
  logic month_on;
  logic lower_on;

  assign capture_month = capture_task[4:1];
  assign lower_month = capture_month - 4'd1;
  assign lower_ladder = {lower_month, ~capture_task[0]};

  // Decode the task, so the ladder selects below are AND-OR and not mux trees
  logic [31:0] capture_select;
  logic [31:0] lower_select;
  logic [15:0] capture_month_select;
  logic [15:0] lower_month_select;

  assign capture_select = 32'd1 << capture_task;
  assign capture_month_select = 16'd1 << capture_month;

  // Take the lower selects from the task selects by rotation and a swap of the sides. A sized cast
  // of an int index stays signed, and Yosys reads an index with the top bit set as out of range.
  logic [31:0] lower_task_select;

  assign lower_task_select = {capture_select[1:0], capture_select[31:2]};
  assign lower_month_select = {capture_month_select[0], capture_month_select[15:1]};

  for (genvar pair = 0; pair < 16; pair++) begin : g_lower_select
    assign lower_select[2 * pair +: 2] = {lower_task_select[2 * pair], lower_task_select[2 * pair + 1]};
  end

  assign month_on = |(capture_month_select & month_enable);
  assign lower_on = ~capture_month_select[0] & |(lower_month_select & month_enable);

  // Form every month's TAS price base ahead of the select
  logic [15:0] price_base [0:15];

  for (genvar month = 0; month < 16; month++) begin : g_price_base
    assign price_base[month] = reference[month] + tick_offset[16 * month +: 16];
  end

  // Select the task's ladders
  logic [63:0] outright_word;
  logic [31:0] tas_word;
  logic [31:0] leg_word;
  logic [31:0] calendar_word;
  logic [15:0] outright_base_word;
  logic [15:0] calendar_base_word;
  logic [15:0] tas_price_word;
  logic [15:0] leg_price_word;

  always_comb begin
    outright_word = '0;
    tas_word = '0;
    leg_word = '0;
    calendar_word = '0;
    outright_base_word = '0;
    calendar_base_word = '0;
    for (int ladder = 0; ladder < 32; ladder++) begin
      outright_word = outright_word | ({64{capture_select[ladder]}} & outright_occupancy[ladder]);
      tas_word = tas_word | ({32{capture_select[ladder]}} & tas_occupancy[ladder]);
      leg_word = leg_word | ({32{lower_select[ladder]}} & tas_occupancy[ladder]);
      calendar_word = calendar_word | ({32{lower_select[ladder]}} & calendar_occupancy[ladder]);
      outright_base_word = outright_base_word | ({16{capture_select[ladder]}} & outright_window_base[ladder]);
      calendar_base_word = calendar_base_word | ({16{lower_select[ladder]}} & calendar_window_base[ladder]);
    end
  end

  always_comb begin
    tas_price_word = '0;
    leg_price_word = '0;
    for (int month = 0; month < 16; month++) begin
      tas_price_word = tas_price_word | ({16{capture_month_select[month]}} & price_base[month]);
      leg_price_word = leg_price_word | ({16{lower_month_select[month]}} & price_base[month]);
    end
  end

  // Take a level change that lands at the capture edge. Its row write comes in n+2, before the task's
  // reads, so a bitmap without it would pair a removed level's zero row with a set occupancy bit.
  logic level_landing;
  logic outright_landing;
  logic tas_landing;
  logic leg_landing;
  logic calendar_landing;
  logic [63:0] outright_current;
  logic [31:0] tas_current;
  logic [31:0] leg_current;
  logic [31:0] calendar_current;

  assign level_landing = update_bitmap & ~update_base;
  assign outright_landing = level_landing & (update_book == BOOK_OUTRIGHT) & (update_ladder == capture_task);
  assign tas_landing = level_landing & (update_book == BOOK_TAS) & (update_ladder == capture_task);
  assign leg_landing = level_landing & (update_book == BOOK_TAS) & (update_ladder == lower_ladder);
  assign calendar_landing = level_landing & (update_book == BOOK_CALENDAR) & (update_ladder == lower_ladder);

  assign outright_current = outright_landing ? (outright_word & ~update_clear) | update_set : outright_word;
  assign tas_current = tas_landing ? (tas_word & ~update_clear[31:0]) | update_set[31:0] : tas_word;
  assign leg_current = leg_landing ? (leg_word & ~update_clear[31:0]) | update_set[31:0] : leg_word;
  assign calendar_current = calendar_landing ? (calendar_word & ~update_clear[31:0]) | update_set[31:0] : calendar_word;

  logic captured_valid;
  logic captured_side;
  logic [63:0] captured_outright_bitmap;
  logic [15:0] captured_outright_base;
  logic [31:0] captured_tas_bitmap;
  logic [15:0] captured_tas_price_base;
  logic [31:0] captured_leg_bitmap;
  logic [15:0] captured_leg_price_base;
  logic [31:0] captured_calendar_bitmap;
  logic [15:0] captured_calendar_base;
  logic [3:0] capture_clk;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= capture_valid;
    end
  end

  tas_clock_gate #(.DRIVE(4)) u_gate_capture_outright (
    .clk       (clk),
    .enable    (capture_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk[0])
  );

  always_ff @(posedge capture_clk[0]) begin
    captured_side <= capture_task[0];
    captured_outright_bitmap <= month_on ? outright_current : 64'd0;
    captured_outright_base <= outright_base_word;
  end

  tas_clock_gate #(.DRIVE(2)) u_gate_capture_tas (
    .clk       (clk),
    .enable    (capture_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk[1])
  );

  always_ff @(posedge capture_clk[1]) begin
    captured_tas_bitmap <= month_on ? tas_current : 32'd0;
    captured_tas_price_base <= tas_price_word;
  end

  tas_clock_gate #(.DRIVE(2)) u_gate_capture_leg (
    .clk       (clk),
    .enable    (capture_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk[2])
  );

  always_ff @(posedge capture_clk[2]) begin
    captured_leg_bitmap <= lower_on ? leg_current : 32'd0;
    captured_leg_price_base <= leg_price_word;
  end

  tas_clock_gate #(.DRIVE(2)) u_gate_capture_calendar (
    .clk       (clk),
    .enable    (capture_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk[3])
  );

  always_ff @(posedge capture_clk[3]) begin
    captured_calendar_bitmap <= calendar_current;
    captured_calendar_base <= calendar_base_word;
  end

  // Cycle n+2: encode best ticks and prices

  logic [4:0] tas_slot;
  logic [4:0] leg_slot;
  logic [4:0] encode_clk;

  assign tas_slot = best_slot(captured_tas_bitmap, captured_side);
  assign leg_slot = best_slot(captured_leg_bitmap, ~captured_side);

  tas_clock_gate #(.DRIVE(4)) u_gate_outright_bitmap (
    .clk       (clk),
    .enable    (captured_valid),
    .scan_en   (scan_en),
    .gated_clk (encode_clk[0])
  );

  always_ff @(posedge encode_clk[0]) begin
    outright_bitmap <= captured_outright_bitmap;
  end

  tas_clock_gate #(.DRIVE(2)) u_gate_outright_best (
    .clk       (clk),
    .enable    (captured_valid),
    .scan_en   (scan_en),
    .gated_clk (encode_clk[1])
  );

  always_ff @(posedge encode_clk[1]) begin
    outright_best_tick <= best_tick(captured_outright_bitmap, captured_outright_base, captured_side, 1'b0);
    outright_empty <= captured_outright_bitmap == 64'd0;
    outright_base <= captured_outright_base;
  end

  tas_clock_gate #(.DRIVE(4)) u_gate_tas_best (
    .clk       (clk),
    .enable    (captured_valid),
    .scan_en   (scan_en),
    .gated_clk (encode_clk[2])
  );

  always_ff @(posedge encode_clk[2]) begin
    tas_best_slot <= tas_slot;
    tas_best_price <= slot_price(captured_tas_price_base, tas_slot);
    tas_empty <= captured_tas_bitmap == 32'd0;
    tas_bitmap <= captured_tas_bitmap;
    tas_price_base <= captured_tas_price_base;
  end

  tas_clock_gate #(.DRIVE(4)) u_gate_leg_best (
    .clk       (clk),
    .enable    (captured_valid),
    .scan_en   (scan_en),
    .gated_clk (encode_clk[3])
  );

  always_ff @(posedge encode_clk[3]) begin
    leg_best_slot <= leg_slot;
    leg_best_price <= slot_price(captured_leg_price_base, leg_slot);
    leg_empty <= captured_leg_bitmap == 32'd0;
    leg_bitmap <= captured_leg_bitmap;
    leg_price_base <= captured_leg_price_base;
  end

  tas_clock_gate #(.DRIVE(4)) u_gate_calendar_best (
    .clk       (clk),
    .enable    (captured_valid),
    .scan_en   (scan_en),
    .gated_clk (encode_clk[4])
  );

  always_ff @(posedge encode_clk[4]) begin
    calendar_best_tick <= best_tick({32'd0, captured_calendar_bitmap}, captured_calendar_base, ~captured_side, 1'b1);
    calendar_empty <= captured_calendar_bitmap == 32'd0;
    calendar_base <= captured_calendar_base;
    calendar_bitmap <= captured_calendar_bitmap;
  end

endmodule
