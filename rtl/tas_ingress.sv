// Delta ingress

module tas_ingress
  import tas_pkg::*;
(
  input  logic          clk,
  input  logic          free_clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Activity gate
  input  logic          awake,
  output logic          in_reset,
  output logic          ingress_active,

  // Book deltas
  input  logic          delta_valid,
  output logic          delta_ready,
  input  logic [127:0]  delta_data,
  input  logic          guard_pause,

  // Ladder memory plan
  output logic          entry_phase,
  output logic [7:0]    plan_read,
  output logic [7:0]    plan_write,

  // Ladder memory port
  output logic [7:0]    ingress_bank_enable,
  output logic          ingress_bank_write,
  output logic [5:0]    ingress_address,
  output logic [255:0]  ingress_write_data,
  input  logic [2047:0] ladder_read_data,

  // Rebuild marks
  output logic [31:0]   ingress_dirty,
  output logic [31:0]   ingress_sequence,
  output logic          ingress_level,
  output logic [31:0]   estimate_dirty,
  output logic [31:0]   estimate_sequence,

  // Tick table
  input  logic [255:0]  tick_offset,

  // Window lookup
  output logic          lookup_next_request,
  output logic [1:0]    lookup_next_book,
  output logic [4:0]    lookup_next_ladder,
  output logic          lookup_request,
  output logic [1:0]    lookup_book,
  output logic [4:0]    lookup_ladder,
  output logic [5:0]    lookup_slot,
  input  logic [15:0]   lookup_base,
  input  logic          lookup_occupied,

  // Window update
  output logic          update_bitmap,
  output logic          update_base,
  output logic [1:0]    update_book,
  output logic [4:0]    update_ladder,
  output logic [63:0]   update_clear,
  output logic [63:0]   update_set,
  output logic [15:0]   update_value,

  // Reference estimate update
  output logic          estimate_update,
  output logic [3:0]    estimate_month,
  output logic [15:0]   estimate_value,

  // Counter events
  output logic          event_accepted,
  output logic          event_window_drop,
  output logic          event_invalid_drop,
  output logic          event_underflow,
  output logic          event_saturation,
  output logic          event_price_reject
);

  localparam logic signed [16:0] PRICE_MIN = -17'sd32768;
  localparam logic signed [16:0] OUTRIGHT_BASE_MAX = 17'sd32704;
  localparam logic signed [16:0] CALENDAR_BASE_MAX = 17'sd32736;
  localparam logic signed [16:0] TAS_BASE_MAX = 17'sd32736;

  typedef struct packed {
    logic [19:0] quantity;
    logic [9:0] count;
    logic underflow;
    logic saturation;
  } amounts_t;

  // Add with saturation or set
  function automatic amounts_t change_amounts(input logic [29:0] old_level, input logic [31:0] data, input logic add);
    logic signed [21:0] quantity_sum;
    logic signed [11:0] count_sum;
    logic quantity_below;
    logic quantity_above;
    logic count_below;
    logic count_above;
    amounts_t result;
    quantity_sum = signed'({2'b00, old_level[19:0]}) + signed'({{2{data[19]}}, data[19:0]});
    count_sum = signed'({2'b00, old_level[29:20]}) + signed'({{2{data[29]}}, data[29:20]});
    quantity_below = quantity_sum[21];
    quantity_above = ~quantity_sum[21] & quantity_sum[20];
    count_below = count_sum[11];
    count_above = ~count_sum[11] & count_sum[10];
    result.quantity = ~add ? data[19:0] : (quantity_above ? QUANTITY_MAX : (quantity_below ? 20'd0 : quantity_sum[19:0]));
    result.count = ~add ? data[29:20] : (count_above ? COUNT_MAX : (count_below ? 10'd0 : count_sum[9:0]));
    result.underflow = add & (quantity_below | count_below);
    result.saturation = add & (quantity_above | count_above);
    return result;
  endfunction

  // Bank read by a delta that passes the checks of c+1
  function automatic logic [7:0] read_plan(input logic [27:0] data);
    logic [1:0] book;
    logic [4:0] ladder;
    logic reads;
    logic [2:0] bank;
    book = data[5:4];
    ladder = {data[9:6], data[10]};
    reads = (data[3:0] == OP_LEVEL_ADD || data[3:0] == OP_LEVEL_SET)
          & (book != 2'd3)
          & ~(book == BOOK_CALENDAR && ladder[4:1] == 4'd15)
          & ~(book == BOOK_TAS && data[27:17] != 11'd0);
    bank = (book == BOOK_OUTRIGHT) ? {1'b0, ladder[2:1]} : {1'b1, book[1], ladder[1]};
    return reads ? (8'd1 << bank) : 8'd0;
  endfunction

  logic reset_q;

  // Register the reset ahead of the activity gate
  always_ff @(posedge free_clk) begin
    reset_q <= rst_n;
  end

  assign in_reset = ~reset_q;

  // Accept slots

  logic phase_q;
  logic ready_q;
  logic [1:0] refuse_q;
  logic accept;

  assign entry_phase = phase_q;
  assign delta_ready = ready_q & reset_q & awake;
  assign accept = delta_valid & delta_ready;

  // Toggle the phase and plan the next slot
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      phase_q <= 1'b0;
      ready_q <= 1'b0;
      refuse_q <= 2'd0;
    end else begin
      phase_q <= ~phase_q;
      ready_q <= phase_q & ~guard_pause & (refuse_q == 2'd0);
      if (guard_pause) begin
        refuse_q <= phase_q ? 2'd1 : 2'd2;
      end else if (phase_q && refuse_q != 2'd0) begin
        refuse_q <= refuse_q - 2'd1;
      end
    end
  end

  // Cycle c: input register

  logic input_valid;
  logic [3:0] input_op;
  logic [1:0] input_book;
  logic [4:0] input_ladder;
  logic [15:0] input_price;
  logic [31:0] input_level;
  logic [31:0] input_sequence;
  logic input_clk;
  logic input_sequence_clk;

  tas_clock_gate #(.DRIVE(4)) u_gate_input (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  tas_clock_gate #(.DRIVE(2)) u_gate_input_sequence (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (input_sequence_clk)
  );

  always_ff @(posedge input_clk) begin
    input_op <= delta_data[3:0];
    input_book <= delta_data[5:4];
    input_ladder <= {delta_data[9:6], delta_data[10]};
    input_price <= delta_data[27:12];
    input_level <= delta_data[63:32];
  end

  always_ff @(posedge input_sequence_clk) begin
    input_sequence <= delta_data[95:64];
  end

  // Plan the read of cycle c+3 at the accept edge, for deltas that will pass the checks of c+1
  logic [7:0] input_plan;

  // Decode the port inside the register process. The bench drives delta_data through a virtual interface,
  // and Verilator with line coverage never updates a separate net decoded from it.
  always_ff @(posedge input_clk) begin
    input_plan <= read_plan(delta_data[27:0]);
  end

  assign plan_read = input_plan & {8{input_valid}};

  assign event_accepted = input_valid;

  // Decode op, ladder, bank and row
  logic decode_add;
  logic decode_set;
  logic decode_shift;
  logic decode_reference;
  logic decode_level;
  logic [2:0] decode_bank;
  logic [5:0] decode_row;

  assign decode_add = input_op == OP_LEVEL_ADD;
  assign decode_set = input_op == OP_LEVEL_SET;
  assign decode_shift = input_op == OP_WINDOW_SHIFT;
  assign decode_reference = input_op == OP_REFERENCE;
  assign decode_level = decode_add | decode_set;
  assign decode_bank = (input_book == BOOK_OUTRIGHT) ? {1'b0, input_ladder[2:1]} : {1'b1, input_book[1], input_ladder[1]};
  assign decode_row = (input_book == BOOK_OUTRIGHT) ? {input_ladder[4:3], input_ladder[0], input_price[5:3]}
                                                    : {input_ladder[4:2], input_ladder[0], input_price[4:3]};

  // Cycle c+1: validity and range checks

  logic stage1_valid;
  logic stage1_add;
  logic stage1_shift;
  logic stage1_reference;
  logic stage1_level;
  logic [1:0] stage1_book;
  logic [4:0] stage1_ladder;
  logic [15:0] stage1_price;
  logic [2:0] stage1_bank;
  logic [5:0] stage1_row;
  logic [31:0] stage1_level_data;
  logic [31:0] stage1_sequence;
  logic stage1_clk;
  logic stage1_sequence_clk;

  tas_clock_gate #(.DRIVE(4)) u_gate_stage1 (
    .clk       (clk),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  tas_clock_gate #(.DRIVE(2)) u_gate_stage1_sequence (
    .clk       (clk),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_sequence_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_add <= decode_add;
    stage1_shift <= decode_shift;
    stage1_reference <= decode_reference;
    stage1_level <= decode_level;
    stage1_book <= input_book;
    stage1_ladder <= input_ladder;
    stage1_price <= input_price;
    stage1_bank <= decode_bank;
    stage1_row <= decode_row;
    stage1_level_data <= input_level;
  end

  always_ff @(posedge stage1_sequence_clk) begin
    stage1_sequence <= input_sequence;
  end

  // Drop bad codes, spread 15, TAS shifts and TAS slots past 31
  logic check_invalid;
  logic check_slot_outside;
  logic check_reads;

  assign check_invalid = ~stage1_reference & (stage1_book == 2'd3
                                             | (stage1_book == BOOK_CALENDAR && stage1_ladder[4:1] == 4'd15)
                                             | (stage1_shift && stage1_book == BOOK_TAS)
                                             | ~(stage1_level | stage1_shift));
  assign check_slot_outside = stage1_level & (stage1_book == BOOK_TAS) & (stage1_price[15:5] != 11'd0);
  assign check_reads = stage1_level & ~check_invalid & ~check_slot_outside;

  // Cycles c+2 to c+4: carry the delta

  logic stage2_valid;
  logic stage2_add;
  logic stage2_shift;
  logic stage2_reference;
  logic stage2_reads;
  logic stage2_invalid;
  logic stage2_slot_outside;
  logic [1:0] stage2_book;
  logic [4:0] stage2_ladder;
  logic [15:0] stage2_price;
  logic [2:0] stage2_bank;
  logic [5:0] stage2_row;
  logic [31:0] stage2_level_data;
  logic [31:0] stage2_sequence;
  logic stage2_clk;
  logic stage2_sequence_clk;

  tas_clock_gate #(.DRIVE(4)) u_gate_stage2 (
    .clk       (clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  tas_clock_gate #(.DRIVE(2)) u_gate_stage2_sequence (
    .clk       (clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_sequence_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_add <= stage1_add;
    stage2_shift <= stage1_shift;
    stage2_reference <= stage1_reference;
    stage2_reads <= check_reads;
    stage2_invalid <= check_invalid;
    stage2_slot_outside <= check_slot_outside;
    stage2_book <= stage1_book;
    stage2_ladder <= stage1_ladder;
    stage2_price <= stage1_price;
    stage2_bank <= stage1_bank;
    stage2_row <= stage1_row;
    stage2_level_data <= stage1_level_data;
  end

  always_ff @(posedge stage2_sequence_clk) begin
    stage2_sequence <= stage1_sequence;
  end

  // Announce the write of cycle c+6; a window drop found in c+4 may leave it unused
  always_comb begin
    plan_write = '0;
    if (stage2_valid && stage2_reads) begin
      plan_write[stage2_bank] = 1'b1;
    end
  end

  logic stage3_valid;
  logic stage3_add;
  logic stage3_shift;
  logic stage3_reference;
  logic stage3_reads;
  logic stage3_invalid;
  logic stage3_slot_outside;
  logic [1:0] stage3_book;
  logic [4:0] stage3_ladder;
  logic [15:0] stage3_price;
  logic [2:0] stage3_bank;
  logic [5:0] stage3_row;
  logic [31:0] stage3_level_data;
  logic [31:0] stage3_sequence;
  logic stage3_clk;
  logic stage3_sequence_clk;

  tas_clock_gate #(.DRIVE(4)) u_gate_stage3 (
    .clk       (clk),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  tas_clock_gate #(.DRIVE(2)) u_gate_stage3_sequence (
    .clk       (clk),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (stage3_sequence_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_add <= stage2_add;
    stage3_shift <= stage2_shift;
    stage3_reference <= stage2_reference;
    stage3_reads <= stage2_reads;
    stage3_invalid <= stage2_invalid;
    stage3_slot_outside <= stage2_slot_outside;
    stage3_book <= stage2_book;
    stage3_ladder <= stage2_ladder;
    stage3_price <= stage2_price;
    stage3_bank <= stage2_bank;
    stage3_row <= stage2_row;
    stage3_level_data <= stage2_level_data;
  end

  always_ff @(posedge stage3_sequence_clk) begin
    stage3_sequence <= stage2_sequence;
  end

  // Bound the tick of a reference estimate, so that c+3 compares instead of adding
  logic stage3_estimate_clk;
  logic [15:0] stage3_month_select;
  logic signed [16:0] stage3_reference_low;
  logic signed [16:0] stage3_reference_high;

  tas_clock_gate #(.DRIVE(2)) u_gate_stage3_estimate (
    .clk       (clk),
    .enable    (stage2_valid & stage2_reference),
    .scan_en   (scan_en),
    .gated_clk (stage3_estimate_clk)
  );

  always_ff @(posedge stage3_estimate_clk) begin
    stage3_month_select <= 16'd1 << stage2_ladder[4:1];
    stage3_reference_low <= PRICE_MIN - signed'({stage2_price[15], stage2_price});
    stage3_reference_high <= TAS_BASE_MAX - signed'({stage2_price[15], stage2_price});
  end

  // Cycle c+3: apply a reference estimate

  // An estimate writes no row, so it is applied two cycles early and its first task can start in c+4.
  // The delta accepted two cycles before it lands at this same edge, so the estimate has its own
  // update and mark ports.
  logic [15:0] month_tick;
  logic signed [16:0] reference_tick;
  logic reference_in_range;
  logic apply_reference;

  // Check the estimate against the tick table as it stands
  always_comb begin
    month_tick = '0;
    for (int month = 0; month < 16; month++) begin
      month_tick = month_tick | ({16{stage3_month_select[month]}} & tick_offset[16 * month +: 16]);
    end
  end

  assign reference_tick = signed'({month_tick[15], month_tick});
  assign reference_in_range = (reference_tick >= stage3_reference_low) & (reference_tick <= stage3_reference_high);
  assign apply_reference = stage3_valid & stage3_reference & reference_in_range;

  // Drive the estimate update
  assign estimate_update = apply_reference;
  assign estimate_month = stage3_ladder[4:1];
  assign estimate_value = stage3_price;

  // Register the estimate's marks at the end of c+3
  logic estimate_marks_valid;
  logic [31:0] estimate_marks_q;
  logic estimate_marks_clk;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      estimate_marks_valid <= 1'b0;
    end else begin
      estimate_marks_valid <= apply_reference;
    end
  end

  tas_clock_gate #(.DRIVE(4)) u_gate_estimate_marks (
    .clk       (clk),
    .enable    (stage3_valid & stage3_reference),
    .scan_en   (scan_en),
    .gated_clk (estimate_marks_clk)
  );

  always_ff @(posedge estimate_marks_clk) begin
    estimate_marks_q <= 32'(64'd15 << {stage3_ladder[4:1], 1'b0});
    estimate_sequence <= stage3_sequence;
  end

  assign estimate_dirty = {32{estimate_marks_valid}} & estimate_marks_q;

  logic stage4_valid;
  logic stage4_add;
  logic stage4_shift;
  logic stage4_reference;
  logic stage4_reads;
  logic stage4_invalid;
  logic stage4_slot_outside;
  logic [1:0] stage4_book;
  logic [4:0] stage4_ladder;
  logic [15:0] stage4_price;
  logic [2:0] stage4_bank;
  logic [5:0] stage4_row;
  logic [31:0] stage4_level_data;
  logic [31:0] stage4_sequence;
  logic stage4_estimate_in_range;
  logic stage4_clk;
  logic stage4_sequence_clk;

  tas_clock_gate #(.DRIVE(4)) u_gate_stage4 (
    .clk       (clk),
    .enable    (stage3_valid),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  tas_clock_gate #(.DRIVE(2)) u_gate_stage4_sequence (
    .clk       (clk),
    .enable    (stage3_valid),
    .scan_en   (scan_en),
    .gated_clk (stage4_sequence_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_add <= stage3_add;
    stage4_shift <= stage3_shift;
    stage4_reference <= stage3_reference;
    stage4_reads <= stage3_reads;
    stage4_invalid <= stage3_invalid;
    stage4_slot_outside <= stage3_slot_outside;
    stage4_book <= stage3_book;
    stage4_ladder <= stage3_ladder;
    stage4_price <= stage3_price;
    stage4_bank <= stage3_bank;
    stage4_row <= stage3_row;
    stage4_level_data <= stage3_level_data;
    stage4_estimate_in_range <= reference_in_range;
  end

  always_ff @(posedge stage4_sequence_clk) begin
    stage4_sequence <= stage3_sequence;
  end

  // Decode the bank and lane for the read selects
  logic stage4_select_clk;
  logic [7:0] bank_select;
  logic [63:0] lane_select;

  assign bank_select = 8'd1 << stage3_bank;
  assign lane_select = 64'd1 << {stage3_bank, stage3_price[2:0]};

  tas_clock_gate #(.DRIVE(4)) u_gate_stage4_select (
    .clk       (clk),
    .enable    (stage3_valid),
    .scan_en   (scan_en),
    .gated_clk (stage4_select_clk)
  );

  logic [63:0] stage4_lane_select;

  always_ff @(posedge stage4_select_clk) begin
    stage4_lane_select <= lane_select;
  end

  // Valid bits
  logic stage5_valid;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      input_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      input_valid <= accept;
      stage1_valid <= input_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  // Cycle c+2: pass the next lookup to the window's select registers
  assign lookup_next_request = stage2_valid;
  assign lookup_next_book = stage2_book;
  assign lookup_next_ladder = stage2_ladder;

  // Cycle c+3: window lookup

  // The window registers the ladder's bitmap and base together with the previous delta's update
  assign lookup_request = stage3_valid;
  assign lookup_book = stage3_book;
  assign lookup_ladder = stage3_ladder;
  assign lookup_slot = stage3_price[5:0];

  // Cycle c+4: read register, lookup answer and forwarding compare

  // Select the row by word copies of the bank select, which keeps the fanout of each copy low
  logic [255:0] read_row;
  logic [29:0] read_lane;

  for (genvar word = 0; word < 4; word++) begin : g_read_select
    logic [7:0] bank_copy;
    logic [63:0] word_data;

    (* keep *)
    always_ff @(posedge stage4_select_clk) begin
      bank_copy <= bank_select;
    end

    always_comb begin
      word_data = '0;
      for (int bank = 0; bank < 8; bank++) begin
        word_data = word_data | ({64{bank_copy[bank]}} & ladder_read_data[256 * bank + 64 * word +: 64]);
      end
    end

    assign read_row[64 * word +: 64] = word_data;
  end

  // Select the lane straight from the macro outputs
  always_comb begin
    read_lane = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < 8; lane++) begin
        read_lane = read_lane | ({30{stage4_lane_select[8 * bank + lane]}} & ladder_read_data[256 * bank + 32 * lane +: 30]);
      end
    end
  end

  // Test the tick against the window
  logic signed [16:0] window_offset;
  logic in_window;

  assign window_offset = signed'({stage4_price[15], stage4_price}) - signed'({lookup_base[15], lookup_base});
  assign in_window = (stage4_book == BOOK_TAS)
                   | ((window_offset >= 17'sd0) & (window_offset < ((stage4_book == BOOK_OUTRIGHT) ? 17'sd64 : 17'sd32)));

  // Check the shifted window against the price range
  logic signed [16:0] shifted_base;
  logic shift_in_range;

  assign shifted_base = signed'({lookup_base[15], lookup_base}) + signed'({stage4_price[15], stage4_price});
  assign shift_in_range = (shifted_base >= PRICE_MIN)
                        & (shifted_base <= ((stage4_book == BOOK_OUTRIGHT) ? OUTRIGHT_BASE_MAX : CALENDAR_BASE_MAX));

  // Find the slots that a shift brings in
  logic [16:0] shift_magnitude;
  logic shift_clears_all;
  logic [5:0] shift_clear_start;

  assign shift_magnitude = stage4_price[15] ? (17'd0 - {stage4_price[15], stage4_price}) : {1'b0, stage4_price};
  assign shift_clears_all = (stage4_book == BOOK_OUTRIGHT) ? (shift_magnitude[16:6] != 11'd0) : (shift_magnitude[16:5] != 12'd0);
  assign shift_clear_start = stage4_price[15] ? shifted_base[5:0] : lookup_base[5:0];

  // Compare with the row of the last applied level
  logic result_valid;
  logic [2:0] result_bank;
  logic [5:0] result_address;
  logic [2:0] result_lane;
  logic [29:0] result_amounts;
  logic forward_row;
  logic forward_lane;

  assign forward_row = result_valid & (stage4_bank == result_bank) & (stage4_row == result_address);
  assign forward_lane = forward_row & (stage4_price[2:0] == result_lane);

  // Compute the new level now unless it needs the read lane
  // The result register holds the last applied level through c+5, so its sum can be formed a cycle early.
  // Both candidates are formed before the occupancy bit is known, because that bit comes late.
  amounts_t forward_amounts;
  amounts_t empty_amounts;
  logic forward_removed;
  logic empty_removed;
  logic [31:0] forward_level;
  logic [31:0] empty_level;
  logic known_forward;
  logic use_read;
  amounts_t known_amounts;
  logic known_removed;
  logic [31:0] known_level;

  assign forward_amounts = change_amounts(result_amounts, stage4_level_data, stage4_add);
  assign empty_amounts = change_amounts(30'd0, stage4_level_data, stage4_add);
  assign forward_removed = forward_amounts.quantity == 20'd0;
  assign empty_removed = empty_amounts.quantity == 20'd0;

  assign forward_level = forward_removed ? 32'd0 : {stage4_level_data[31:30], forward_amounts.count, forward_amounts.quantity};
  assign empty_level = empty_removed ? 32'd0 : {stage4_level_data[31:30], empty_amounts.count, empty_amounts.quantity};

  assign known_forward = lookup_occupied & forward_lane;
  assign use_read = lookup_occupied & ~forward_lane & stage4_add;
  assign known_amounts = known_forward ? forward_amounts : empty_amounts;
  assign known_removed = known_forward ? forward_removed : empty_removed;
  assign known_level = known_forward ? forward_level : empty_level;

  // Turn the removal test of an add into a compare, old quantity <= -qty
  logic signed [19:0] delta_quantity;
  logic remove_possible;
  logic [19:0] remove_limit;

  assign delta_quantity = signed'(stage4_level_data[19:0]);
  assign remove_possible = delta_quantity <= 20'sd0;
  assign remove_limit = 20'd0 - stage4_level_data[19:0];

  // Cycle c+5 registers

  logic stage5_add;
  logic stage5_shift;
  logic stage5_reference;
  logic stage5_reads;
  logic stage5_invalid;
  logic stage5_slot_outside;
  logic [1:0] stage5_book;
  logic [4:0] stage5_ladder;
  logic [15:0] stage5_price;
  logic [2:0] stage5_bank;
  logic [5:0] stage5_row;
  logic [31:0] stage5_level_data;
  logic [31:0] stage5_sequence;
  logic stage5_in_window;
  logic stage5_shift_in_range;
  logic stage5_clears_all;
  logic [5:0] stage5_clear_count;
  logic [5:0] stage5_clear_start;
  logic [15:0] stage5_shifted_base;
  logic stage5_forward_row;
  logic stage5_use_read;
  logic [31:0] stage5_known_level;
  logic stage5_known_removed;
  logic stage5_known_underflow;
  logic stage5_known_saturation;
  logic stage5_remove_possible;
  logic [19:0] stage5_remove_limit;
  logic stage5_estimate_in_range;
  logic stage5_known_clk;
  logic [255:0] stage5_read_row;
  logic [29:0] stage5_read_lane;
  logic stage5_clk;
  logic stage5_check_clk;
  logic stage5_sequence_clk;
  logic [4:0] stage5_row_clk;
  logic read_enable;

  assign read_enable = stage4_valid & stage4_reads;

  tas_clock_gate #(.DRIVE(4)) u_gate_stage5 (
    .clk       (clk),
    .enable    (stage4_valid),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  tas_clock_gate #(.DRIVE(2)) u_gate_stage5_sequence (
    .clk       (clk),
    .enable    (stage4_valid),
    .scan_en   (scan_en),
    .gated_clk (stage5_sequence_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_add <= stage4_add;
    stage5_shift <= stage4_shift;
    stage5_reference <= stage4_reference;
    stage5_reads <= stage4_reads;
    stage5_invalid <= stage4_invalid;
    stage5_slot_outside <= stage4_slot_outside;
    stage5_book <= stage4_book;
    stage5_ladder <= stage4_ladder;
    stage5_price <= stage4_price;
    stage5_bank <= stage4_bank;
    stage5_row <= stage4_row;
    stage5_level_data <= stage4_level_data;
    stage5_estimate_in_range <= stage4_estimate_in_range;
  end

  tas_clock_gate #(.DRIVE(2)) u_gate_stage5_check (
    .clk       (clk),
    .enable    (stage4_valid),
    .scan_en   (scan_en),
    .gated_clk (stage5_check_clk)
  );

  always_ff @(posedge stage5_check_clk) begin
    stage5_in_window <= in_window;
    stage5_shift_in_range <= shift_in_range;
    stage5_clears_all <= shift_clears_all;
    stage5_clear_count <= shift_magnitude[5:0];
    stage5_clear_start <= shift_clear_start;
    stage5_shifted_base <= shifted_base[15:0];
    stage5_forward_row <= forward_row;
  end

  tas_clock_gate #(.DRIVE(4)) u_gate_stage5_known (
    .clk       (clk),
    .enable    (stage4_valid),
    .scan_en   (scan_en),
    .gated_clk (stage5_known_clk)
  );

  always_ff @(posedge stage5_known_clk) begin
    stage5_use_read <= use_read;
    stage5_known_level <= known_level;
    stage5_known_removed <= known_removed;
    stage5_known_underflow <= known_amounts.underflow;
    stage5_known_saturation <= known_amounts.saturation;
    stage5_remove_possible <= remove_possible;
    stage5_remove_limit <= remove_limit;
  end

  always_ff @(posedge stage5_sequence_clk) begin
    stage5_sequence <= stage4_sequence;
  end

  // Hold the read row in four gated words and the lane beside them
  for (genvar word = 0; word < 4; word++) begin : g_read_row
    tas_clock_gate #(.DRIVE(4)) u_gate_read_row (
      .clk       (clk),
      .enable    (read_enable),
      .scan_en   (scan_en),
      .gated_clk (stage5_row_clk[word])
    );

    logic [63:0] row_word;

    always_ff @(posedge stage5_row_clk[word]) begin
      row_word <= read_row[64 * word +: 64];
    end

    assign stage5_read_row[64 * word +: 64] = row_word;
  end

  tas_clock_gate #(.DRIVE(2)) u_gate_read_lane (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (stage5_row_clk[4])
  );

  always_ff @(posedge stage5_row_clk[4]) begin
    stage5_read_lane <= read_lane;
  end

  // Cycle c+5: modify

  logic apply_level;
  logic apply_shift;

  assign apply_level = stage5_valid & stage5_reads & stage5_in_window;
  assign apply_shift = stage5_valid & stage5_shift & ~stage5_invalid & stage5_shift_in_range;

  // Add to the read lane
  amounts_t read_amounts;
  logic read_removed;
  logic removed;
  logic [31:0] new_level;

  assign read_amounts = change_amounts(stage5_read_lane, stage5_level_data, 1'b1);
  assign read_removed = stage5_remove_possible & (stage5_read_lane[19:0] <= stage5_remove_limit);
  assign removed = stage5_use_read ? read_removed : stage5_known_removed;
  assign new_level = ~stage5_use_read ? stage5_known_level
                   : read_removed ? 32'd0
                   : {stage5_level_data[31:30], read_amounts.count, read_amounts.quantity};

  // Merge the lane into the latest copy of its row
  logic [255:0] result_row;
  logic [255:0] latest_row;
  logic [255:0] merged_row;

  assign latest_row = stage5_forward_row ? result_row : stage5_read_row;

  for (genvar lane = 0; lane < 8; lane++) begin : g_merge
    assign merged_row[32 * lane +: 32] = (stage5_price[2:0] == 3'(lane)) ? new_level : latest_row[32 * lane +: 32];
  end

  // Result registers, the source of forwarding and of the write data
  logic [4:0] result_clk;

  for (genvar word = 0; word < 4; word++) begin : g_result_row
    tas_clock_gate #(.DRIVE(4)) u_gate_result_row (
      .clk       (clk),
      .enable    (apply_level),
      .scan_en   (scan_en),
      .gated_clk (result_clk[word])
    );

    logic [63:0] row_word;

    always_ff @(posedge result_clk[word]) begin
      row_word <= merged_row[64 * word +: 64];
    end

    assign result_row[64 * word +: 64] = row_word;
  end

  tas_clock_gate #(.DRIVE(2)) u_gate_result_level (
    .clk       (clk),
    .enable    (apply_level),
    .scan_en   (scan_en),
    .gated_clk (result_clk[4])
  );

  always_ff @(posedge result_clk[4]) begin
    result_amounts <= new_level[29:0];
    result_bank <= stage5_bank;
    result_address <= stage5_row;
    result_lane <= stage5_price[2:0];
  end

  assign ingress_write_data = result_row;

  // Mark the result valid after the first applied level
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      result_valid <= 1'b0;
    end else if (apply_level) begin
      result_valid <= 1'b1;
    end
  end

  // Build the slot masks
  logic [63:0] slot_select;
  logic [63:0] clear_pattern;
  logic [63:0] shift_clear;

  assign slot_select = 64'd1 << ((stage5_book == BOOK_OUTRIGHT) ? stage5_price[5:0] : {1'b0, stage5_price[4:0]});

  // Repeat the count every 32 slots for a calendar, so one rotation serves both lengths
  assign clear_pattern = (stage5_book == BOOK_OUTRIGHT) ? ~({64{1'b1}} << stage5_clear_count)
                                                       : {2{~({32{1'b1}} << stage5_clear_count[4:0])}};

  assign shift_clear = stage5_clears_all ? {64{1'b1}}
                                         : (clear_pattern << stage5_clear_start) | (clear_pattern >> (7'd64 - {1'b0, stage5_clear_start}));

  // Drive the window update
  assign update_bitmap = apply_level | apply_shift;
  assign update_base = apply_shift;
  assign update_book = stage5_book;
  assign update_ladder = stage5_ladder;
  assign update_clear = stage5_shift ? shift_clear : slot_select;
  assign update_set = (stage5_shift | removed) ? 64'd0 : slot_select;
  assign update_value = stage5_shift ? stage5_shifted_base : stage5_price;

  // Name the tasks that the delta marks
  logic [31:0] own_task;
  logic [31:0] next_task;
  logic [31:0] marks;
  logic [4:0] next_month;

  assign next_month = {1'b0, stage5_ladder[4:1]} + 5'd1;
  assign own_task = 32'd1 << stage5_ladder;
  assign next_task = 32'(64'd1 << {next_month, ~stage5_ladder[0]});

  assign marks = (stage5_book == BOOK_OUTRIGHT) ? own_task
               : (stage5_book == BOOK_TAS) ? (own_task | next_task)
               : next_task;

  // Register marks and events at the end of c+5
  logic applied;
  logic marks_valid;
  logic [31:0] marks_q;
  logic marks_clk;

  assign applied = apply_level | apply_shift;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      marks_valid <= 1'b0;
      ingress_level <= 1'b0;
      event_window_drop <= 1'b0;
      event_invalid_drop <= 1'b0;
      event_underflow <= 1'b0;
      event_saturation <= 1'b0;
      event_price_reject <= 1'b0;
    end else begin
      marks_valid <= applied;
      ingress_level <= apply_level;
      event_window_drop <= stage5_valid & (stage5_slot_outside | (stage5_reads & ~stage5_in_window));
      event_invalid_drop <= stage5_valid & stage5_invalid;
      event_underflow <= apply_level & (stage5_use_read ? read_amounts.underflow : stage5_known_underflow);
      event_saturation <= apply_level & (stage5_use_read ? read_amounts.saturation : stage5_known_saturation);
      event_price_reject <= stage5_valid & ~stage5_invalid & ((stage5_shift & ~stage5_shift_in_range)
                                                            | (stage5_reference & ~stage5_estimate_in_range));
    end
  end

  tas_clock_gate #(.DRIVE(4)) u_gate_marks (
    .clk       (clk),
    .enable    (stage5_valid),
    .scan_en   (scan_en),
    .gated_clk (marks_clk)
  );

  always_ff @(posedge marks_clk) begin
    marks_q <= marks;
    ingress_sequence <= stage5_sequence;
  end

  assign ingress_dirty = {32{marks_valid}} & marks_q;

  // Ladder port: read in c+3, write in c+6
  logic request_read;
  logic address_clk;

  assign request_read = stage2_valid & stage2_reads;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      ingress_bank_enable <= '0;
      ingress_bank_write <= 1'b0;
    end else begin
      ingress_bank_enable <= (apply_level ? (8'd1 << stage5_bank) : 8'd0) | (request_read ? (8'd1 << stage2_bank) : 8'd0);
      ingress_bank_write <= apply_level;
    end
  end

  tas_clock_gate #(.DRIVE(1)) u_gate_address (
    .clk       (clk),
    .enable    (apply_level | request_read),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    ingress_address <= apply_level ? stage5_row : stage2_row;
  end

  // Hold the activity gate open from the input register to the row write
  assign ingress_active = input_valid | stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid
                        | ingress_bank_write;

endmodule
