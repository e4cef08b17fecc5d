// Giske-TAS reference model

package tas_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MONTHS = 16;
  localparam int SPREADS = 15;
  localparam int TASKS = 32;
  localparam int DEPTH = 6;
  localparam int OUTRIGHT_SLOTS = 64;
  localparam int LADDER_SLOTS = 32;
  localparam int QUANTITY_MAX = (1 << 20) - 1;
  localparam int COUNT_MAX = (1 << 10) - 1;
  localparam int PRICE_MIN = -32768;
  localparam int PRICE_MAX = 32767;
  localparam bit [31:0] REGISTER_SEQUENCE = 32'hFFFF_FFFF;

  localparam int OP_LEVEL_ADD = 0;
  localparam int OP_LEVEL_SET = 1;
  localparam int OP_WINDOW_SHIFT = 2;
  localparam int OP_REFERENCE = 3;
  localparam int BOOK_OUTRIGHT = 0;
  localparam int BOOK_TAS = 1;
  localparam int BOOK_CALENDAR = 2;
  localparam int BOOK_SYNTHETIC = 0;
  localparam int BOOK_IMPLIED = 1;

  typedef enum int {
    DELTA_APPLIED,
    DELTA_INVALID,
    DELTA_WINDOW,
    DELTA_PRICE
  } delta_result_e;

  // Level fields
  function automatic int level_quantity(bit [31:0] level);
    return int'(level[19:0]);
  endfunction

  function automatic int level_count(bit [31:0] level);
    return int'(level[29:20]);
  endfunction

  function automatic int level_flags(bit [31:0] level);
    return int'(level[31:30]);
  endfunction

  function automatic bit [31:0] make_level(int quantity, int count, int flags);
    bit [31:0] level;
    if (quantity == 0) return 32'b0;
    level[19:0] = quantity[19:0];
    level[29:20] = count[9:0];
    level[31:30] = flags[1:0];
    return level;
  endfunction

  function automatic int saturate(int value, int maximum);
    return (value > maximum) ? maximum : value;
  endfunction

  // Combine two levels at one price
  function automatic bit [31:0] level_sum(bit [31:0] a, bit [31:0] b);
    if (a[19:0] == 0) return b;
    if (b[19:0] == 0) return a;
    return make_level(saturate(level_quantity(a) + level_quantity(b), QUANTITY_MAX),
                      saturate(level_count(a) + level_count(b), COUNT_MAX),
                      level_flags(a) | level_flags(b));
  endfunction

  // Pair two implied legs
  function automatic bit [31:0] level_pair(bit [31:0] a, bit [31:0] b);
    int quantity;
    int count;
    if (a[19:0] == 0 || b[19:0] == 0) return 32'b0;
    quantity = (level_quantity(a) < level_quantity(b)) ? level_quantity(a) : level_quantity(b);
    count = (level_count(a) < level_count(b)) ? level_count(a) : level_count(b);
    return make_level(quantity, count, level_flags(a) | level_flags(b));
  endfunction

  function automatic bit price_in_range(int price);
    return price >= PRICE_MIN && price <= PRICE_MAX;
  endfunction

  function automatic int sign16(bit [15:0] value);
    return int'(signed'(value));
  endfunction

  // Build a delta word
  function automatic bit [127:0] make_delta(int op, int book, int index, int side, int price,
                                            int quantity, int count, int flags, bit [31:0] sequence_number);
    bit [127:0] word;
    word = '0;
    word[3:0] = op[3:0];
    word[5:4] = book[1:0];
    word[9:6] = index[3:0];
    word[10] = side[0];
    word[27:12] = price[15:0];
    word[51:32] = quantity[19:0];
    word[61:52] = count[9:0];
    word[63:62] = flags[1:0];
    word[95:64] = sequence_number;
    return word;
  endfunction

  function automatic int task_of_book(int kind, int index, int side);
    return (kind == BOOK_SYNTHETIC) ? 2 * index + side : 2 * (index + 1) + (1 - side);
  endfunction

  // One book as it stood after a delta
  typedef struct packed {
    int                   best;
    bit [DEPTH-1:0][31:0] level;
  } book_record_t;

  // History lengths per book and over all books
  localparam int HISTORY_ORDER_LENGTH = 256;
  localparam int RECENT_RECORDS = 128;

  function automatic bit [37:0] history_key(int kind, int index, int side, bit [31:0] sequence_number);
    return {kind[0], index[3:0], side[0], sequence_number};
  endfunction

  function automatic int book_number(int kind, int index, int side);
    return 32 * kind + 2 * index + side;
  endfunction

  class tas_model;

    bit [31:0] outright [MONTHS][2][OUTRIGHT_SLOTS];
    bit [31:0] tas [MONTHS][2][LADDER_SLOTS];
    bit [31:0] calendar [SPREADS][2][LADDER_SLOTS];
    int outright_base [MONTHS][2];
    int calendar_base [SPREADS][2];
    int reference [MONTHS];
    int tick_offset [MONTHS];
    bit [15:0] enable;
    bit [31:0] month_map [4];

    bit [31:0] accepted;
    bit [31:0] window_drops;
    bit [31:0] invalid_drops;
    bit [31:0] underflows;
    bit [31:0] saturations;
    bit [31:0] price_rejects;

    // Sequence numbers each task may publish
    bit allowed_sequence [bit [36:0]];
    bit register_marked [TASKS];
    bit [31:0] task_sequence [TASKS];
    bit task_marked [TASKS];

    // Books after each delta that marked their task
    book_record_t history [bit [37:0]];
    bit           history_doubtful [bit [37:0]];
    bit [31:0]    history_order [64][$];
    int           marked_tasks [$];
    bit [37:0]    recent_keys [$];
    longint       recent_stamps [$];
    bit           doubtful;

    // Result of the last book build
    bit [31:0] book_level [DEPTH];
    int book_best;
    bit book_empty;

    function new();
      doubtful = 1'b0;
      reset();
    endfunction

    function void reset();
      foreach (outright[m, s, k]) outright[m][s][k] = 32'b0;
      foreach (tas[m, s, k]) tas[m][s][k] = 32'b0;
      foreach (calendar[m, s, k]) calendar[m][s][k] = 32'b0;
      foreach (outright_base[m, s]) outright_base[m][s] = 0;
      foreach (calendar_base[m, s]) calendar_base[m][s] = 0;
      foreach (reference[m]) reference[m] = 0;
      foreach (tick_offset[m]) tick_offset[m] = 0;
      enable = 16'hFFFF;
      foreach (month_map[n]) month_map[n] = 32'b0;
      clear_counters();
      allowed_sequence.delete();
      history.delete();
      history_doubtful.delete();
      foreach (history_order[b]) history_order[b].delete();
      marked_tasks.delete();
      recent_keys.delete();
      recent_stamps.delete();
      foreach (register_marked[t]) begin
        register_marked[t] = 1'b0;
        task_sequence[t] = 32'b0;
        task_marked[t] = 1'b0;
      end
    endfunction

    function void clear_counters();
      accepted = 0;
      window_drops = 0;
      invalid_drops = 0;
      underflows = 0;
      saturations = 0;
      price_rejects = 0;
    endfunction

    // Record a task mark
    function void mark_task(int task_index, bit [31:0] sequence_number, bit from_register);
      if (task_index < 0 || task_index >= TASKS) return;
      task_sequence[task_index] = sequence_number;
      task_marked[task_index] = 1'b1;
      if (from_register) begin
        register_marked[task_index] = 1'b1;
      end else begin
        allowed_sequence[{task_index[4:0], sequence_number}] = 1'b1;
        marked_tasks.push_back(task_index);
      end
    endfunction

    // Record both books of every task that the last delta marked
    function void record_marked(bit [31:0] sequence_number, longint stamp);
      foreach (marked_tasks[k]) begin
        int task_index;
        task_index = marked_tasks[k];
        record_book(BOOK_SYNTHETIC, task_index / 2, task_index % 2, sequence_number, stamp);
        if (task_index >= 2) record_book(BOOK_IMPLIED, task_index / 2 - 1, 1 - task_index % 2, sequence_number, stamp);
      end
      marked_tasks.delete();
    endfunction

    function void record_book(int kind, int index, int side, bit [31:0] sequence_number, longint stamp);
      book_record_t record;
      bit [37:0] key;
      int book;
      build_book(kind, index, side);
      record.best = book_best;
      for (int i = 0; i < DEPTH; i++) record.level[i] = book_level[i];
      key = history_key(kind, index, side, sequence_number);
      history[key] = record;
      history_doubtful[key] = doubtful;
      book = book_number(kind, index, side);
      history_order[book].push_back(sequence_number);
      if (history_order[book].size() > HISTORY_ORDER_LENGTH) void'(history_order[book].pop_front());
      recent_keys.push_back(key);
      recent_stamps.push_back(stamp);
      if (recent_keys.size() > RECENT_RECORDS) begin
        void'(recent_keys.pop_front());
        void'(recent_stamps.pop_front());
      end
    endfunction

    // Distrust records from a given stamp on, while a register write may land among them
    function void doubt_from(longint stamp);
      foreach (recent_keys[k]) begin
        if (recent_stamps[k] >= stamp) history_doubtful[recent_keys[k]] = 1'b1;
      end
    endfunction

    // First sequence number from a given one on whose book holds a level, or FFFF_FFFFh
    function bit [31:0] first_sequence_showing(int kind, int index, int side, bit [31:0] from_sequence,
                                               int level, bit [31:0] contents);
      bit found;
      int book;
      found = 1'b0;
      book = book_number(kind, index, side);
      foreach (history_order[book][k]) begin
        bit [31:0] candidate;
        candidate = history_order[book][k];
        if (candidate == from_sequence) found = 1'b1;
        if (found && history[history_key(kind, index, side, candidate)].level[level] == contents) return candidate;
      end
      return REGISTER_SEQUENCE;
    endfunction

    function void mark_month(int month, bit [31:0] sequence_number, bit from_register);
      mark_task(2 * month, sequence_number, from_register);
      mark_task(2 * month + 1, sequence_number, from_register);
      if (month < MONTHS - 1) begin
        mark_task(2 * month + 2, sequence_number, from_register);
        mark_task(2 * month + 3, sequence_number, from_register);
      end
    endfunction

    function void mark_all_from_register();
      for (int t = 0; t < TASKS; t++) mark_task(t, REGISTER_SEQUENCE, 1'b1);
    endfunction

    function bit sequence_allowed(int task_index, bit [31:0] sequence_number);
      if (sequence_number == REGISTER_SEQUENCE && register_marked[task_index]) return 1'b1;
      return allowed_sequence.exists({task_index[4:0], sequence_number});
    endfunction

    function bit tas_range_ok(int ref_value, int tick_value);
      return ref_value + tick_value + LADDER_SLOTS - 1 <= PRICE_MAX &&
             ref_value + tick_value >= PRICE_MIN;
    endfunction

    // Apply one accepted delta
    function delta_result_e apply_delta(bit [127:0] word);
      int op;
      int book;
      int index;
      int side;
      int price;
      int quantity_change;
      int count_change;
      int flags;
      bit [31:0] sequence_number;

      op = int'(word[3:0]);
      book = int'(word[5:4]);
      index = int'(word[9:6]);
      side = int'(word[10]);
      price = sign16(word[27:12]);
      flags = int'(word[63:62]);
      sequence_number = word[95:64];
      accepted++;
      marked_tasks.delete();

      // Validity
      if (op > OP_REFERENCE ||
          (op != OP_REFERENCE && book == 3) ||
          (op != OP_REFERENCE && book == BOOK_CALENDAR && index == SPREADS) ||
          (op == OP_WINDOW_SHIFT && book == BOOK_TAS)) begin
        invalid_drops++;
        return DELTA_INVALID;
      end

      // Reference estimate
      if (op == OP_REFERENCE) begin
        if (!tas_range_ok(price, tick_offset[index])) begin
          price_rejects++;
          return DELTA_PRICE;
        end
        reference[index] = price;
        mark_month(index, sequence_number, 1'b0);
        return DELTA_APPLIED;
      end

      // Window shift
      if (op == OP_WINDOW_SHIFT) begin
        int length;
        int old_base;
        int new_base;
        length = (book == BOOK_OUTRIGHT) ? OUTRIGHT_SLOTS : LADDER_SLOTS;
        old_base = (book == BOOK_OUTRIGHT) ? outright_base[index][side] : calendar_base[index][side];
        new_base = old_base + price;
        if (new_base + length - 1 > PRICE_MAX || new_base < PRICE_MIN) begin
          price_rejects++;
          return DELTA_PRICE;
        end
        for (int slot = 0; slot < length; slot++) begin
          int old_tick;
          old_tick = old_base + ((slot - old_base) & (length - 1));
          if (old_tick - new_base < 0 || old_tick - new_base >= length) begin
            if (book == BOOK_OUTRIGHT) outright[index][side][slot] = 32'b0;
            else calendar[index][side][slot] = 32'b0;
          end
        end
        if (book == BOOK_OUTRIGHT) begin
          outright_base[index][side] = new_base;
          mark_task(2 * index + side, sequence_number, 1'b0);
        end else begin
          calendar_base[index][side] = new_base;
          mark_task(2 * (index + 1) + (1 - side), sequence_number, 1'b0);
        end
        return DELTA_APPLIED;
      end

      // Level add or set
      begin
        bit [31:0] old_level;
        int slot;
        int quantity;
        int count;
        bit saturated;
        bit underflowed;

        if (book == BOOK_TAS) begin
          if (price < 0 || price >= LADDER_SLOTS) begin
            window_drops++;
            return DELTA_WINDOW;
          end
          slot = price;
          old_level = tas[index][side][slot];
        end else begin
          int base;
          int length;
          length = (book == BOOK_OUTRIGHT) ? OUTRIGHT_SLOTS : LADDER_SLOTS;
          base = (book == BOOK_OUTRIGHT) ? outright_base[index][side] : calendar_base[index][side];
          if (price - base < 0 || price - base >= length) begin
            window_drops++;
            return DELTA_WINDOW;
          end
          slot = price & (length - 1);
          old_level = (book == BOOK_OUTRIGHT) ? outright[index][side][slot] : calendar[index][side][slot];
        end

        saturated = 1'b0;
        underflowed = 1'b0;
        if (op == OP_LEVEL_ADD) begin
          quantity = level_quantity(old_level) + sign20(word[51:32]);
          count = level_count(old_level) + sign10(word[61:52]);
          if (quantity > QUANTITY_MAX) begin quantity = QUANTITY_MAX; saturated = 1'b1; end
          if (quantity < 0) begin quantity = 0; underflowed = 1'b1; end
          if (count > COUNT_MAX) begin count = COUNT_MAX; saturated = 1'b1; end
          if (count < 0) begin count = 0; underflowed = 1'b1; end
          if (saturated) saturations++;
          if (underflowed) underflows++;
        end else begin
          quantity = int'(word[51:32]);
          count = int'(word[61:52]);
        end

        if (book == BOOK_OUTRIGHT) begin
          outright[index][side][slot] = make_level(quantity, count, flags);
          mark_task(2 * index + side, sequence_number, 1'b0);
        end else if (book == BOOK_TAS) begin
          tas[index][side][slot] = make_level(quantity, count, flags);
          mark_task(2 * index + side, sequence_number, 1'b0);
          if (index < MONTHS - 1) mark_task(2 * (index + 1) + (1 - side), sequence_number, 1'b0);
        end else begin
          calendar[index][side][slot] = make_level(quantity, count, flags);
          mark_task(2 * (index + 1) + (1 - side), sequence_number, 1'b0);
        end
        return DELTA_APPLIED;
      end
    endfunction

    function int sign20(bit [19:0] value);
      return int'(signed'(value));
    endfunction

    function int sign10(bit [9:0] value);
      return int'(signed'(value));
    endfunction

    // Register writes
    function bit write_tick(int month, bit [31:0] value);
      int new_tick;
      new_tick = sign16(value[15:0]);
      if (!tas_range_ok(reference[month], new_tick)) begin
        price_rejects++;
        return 1'b0;
      end
      tick_offset[month] = new_tick;
      mark_month(month, REGISTER_SEQUENCE, 1'b1);
      return 1'b1;
    endfunction

    function void write_enable(bit [31:0] value);
      enable = value[15:0];
      mark_all_from_register();
    endfunction

    function void write_month_map(int n, bit [31:0] value);
      month_map[n] = value;
      mark_all_from_register();
    endfunction

    function bit [7:0] month_code(int month);
      return month_map[month / 4][8 * (month % 4) +: 8];
    endfunction

    // Ladder lookups by price
    function bit [31:0] outright_at(int month, int side, int tick);
      int base;
      if (!enable[month]) return 32'b0;
      base = outright_base[month][side];
      if (tick - base < 0 || tick - base >= OUTRIGHT_SLOTS) return 32'b0;
      return outright[month][side][tick & (OUTRIGHT_SLOTS - 1)];
    endfunction

    function bit [31:0] tas_at(int month, int side, int price);
      int slot;
      if (!enable[month]) return 32'b0;
      slot = price - reference[month] - tick_offset[month];
      if (slot < 0 || slot >= LADDER_SLOTS) return 32'b0;
      return tas[month][side][slot];
    endfunction

    function bit [31:0] calendar_at(int spread, int side, int tick);
      int base;
      base = calendar_base[spread][side];
      if (tick - base < 0 || tick - base >= LADDER_SLOTS) return 32'b0;
      return calendar[spread][side][tick & (LADDER_SLOTS - 1)];
    endfunction

    // Best prices, side 0 highest and side 1 lowest
    // Each scan starts at the best end of the window and stops at the first level, because the
    // books of every marked task are built after each delta.
    function bit outright_best(int month, int side, output int best);
      best = 0;
      if (!enable[month]) return 1'b0;
      for (int step = 0; step < OUTRIGHT_SLOTS; step++) begin
        int tick;
        tick = outright_base[month][side] + ((side == 0) ? OUTRIGHT_SLOTS - 1 - step : step);
        if (outright[month][side][tick & (OUTRIGHT_SLOTS - 1)] != 0) begin
          best = tick;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit tas_best(int month, int side, output int best);
      best = 0;
      if (!enable[month]) return 1'b0;
      for (int step = 0; step < LADDER_SLOTS; step++) begin
        int slot;
        slot = (side == 0) ? LADDER_SLOTS - 1 - step : step;
        if (tas[month][side][slot] != 0) begin
          best = reference[month] + tick_offset[month] + slot;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit calendar_best(int spread, int side, output int best);
      best = 0;
      for (int step = 0; step < LADDER_SLOTS; step++) begin
        int tick;
        tick = calendar_base[spread][side] + ((side == 0) ? LADDER_SLOTS - 1 - step : step);
        if (calendar[spread][side][tick & (LADDER_SLOTS - 1)] != 0) begin
          best = tick;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int outward(int price, int side, int distance);
      return (side == 0) ? price - distance : price + distance;
    endfunction

    function int better(int a, int b, int side);
      if (side == 0) return (a > b) ? a : b;
      return (a < b) ? a : b;
    endfunction

    // Synthetic outright book of (month, side)
    function void build_synthetic(int month, int side);
      int best_outright;
      int best_tas;
      bit has_outright;
      bit has_tas;

      has_outright = outright_best(month, side, best_outright);
      has_tas = tas_best(month, side, best_tas);
      for (int i = 0; i < DEPTH; i++) book_level[i] = 32'b0;
      book_empty = 1'b1;
      book_best = 0;
      if (!has_outright && !has_tas) return;

      if (has_outright && has_tas) book_best = better(best_outright, best_tas, side);
      else book_best = has_outright ? best_outright : best_tas;

      for (int i = 0; i < DEPTH; i++) begin
        int price;
        price = outward(book_best, side, i);
        if (!price_in_range(price)) continue;
        book_level[i] = level_sum(outright_at(month, side, price), tas_at(month, side, price));
        if (book_level[i] != 0) book_empty = 1'b0;
      end
    endfunction

    // Implied spread book of (spread, side)
    function void build_implied(int spread, int side);
      int best_near;
      int best_far;
      int best_calendar;
      bit has_near;
      bit has_far;
      bit has_calendar;
      bit has_pairs;
      int p0;
      bit [31:0] diagonal [DEPTH];

      has_near = tas_best(spread, side, best_near);
      has_far = tas_best(spread + 1, 1 - side, best_far);
      has_calendar = calendar_best(spread, side, best_calendar);
      has_pairs = has_near && has_far;
      p0 = best_near - best_far;

      for (int k = 0; k < DEPTH; k++) diagonal[k] = 32'b0;
      if (has_pairs) begin
        for (int i = 0; i < DEPTH; i++) begin
          for (int j = 0; i + j < DEPTH; j++) begin
            bit [31:0] near_leg;
            bit [31:0] far_leg;
            near_leg = tas_at(spread, side, outward(best_near, side, i));
            far_leg = tas_at(spread + 1, 1 - side, outward(best_far, 1 - side, j));
            diagonal[i + j] = level_sum(diagonal[i + j], level_pair(near_leg, far_leg));
          end
        end
      end

      for (int i = 0; i < DEPTH; i++) book_level[i] = 32'b0;
      book_empty = 1'b1;
      book_best = 0;
      if (!has_pairs && !has_calendar) return;

      if (has_pairs && has_calendar) book_best = better(p0, best_calendar, side);
      else book_best = has_pairs ? p0 : best_calendar;

      for (int i = 0; i < DEPTH; i++) begin
        int price;
        int k;
        bit [31:0] implied_part;
        price = outward(book_best, side, i);
        k = (side == 0) ? p0 - price : price - p0;
        implied_part = 32'b0;
        if (has_pairs && k >= 0 && k < DEPTH && price_in_range(price)) implied_part = diagonal[k];
        if (price_in_range(price)) book_level[i] = level_sum(implied_part, calendar_at(spread, side, price));
        if (book_level[i] != 0) book_empty = 1'b0;
      end
    endfunction

    function void build_book(int kind, int index, int side);
      if (kind == BOOK_SYNTHETIC) build_synthetic(index, side);
      else build_implied(index, side);
    endfunction

  endclass

  // Activity gate timing at the ports
  localparam int GATE_DRAIN_CYCLES = 4;
  localparam int INGRESS_CYCLES = 7;
  localparam int GUARD_GAP_CYCLES = 6;
  localparam int SLEEP_LOW_CYCLES = 6;
  localparam int WAKE_EDGE_FIRST = 2;
  localparam int WAKE_EDGE_LAST = 3;
  localparam int RESET_READY_EDGES = 5;

  // The clk half of the register handshake, and the drain after it, finish well inside this many
  // clk cycles of the end of a transfer or of HRESETn. Until then the block may be awake for a
  // reason that the clk ports do not show.
  localparam int REGISTER_WAKE_CYCLES = 40;

  typedef enum int {
    OFFER_AWAKE,
    OFFER_ASLEEP,
    OFFER_UNKNOWN,
    OFFER_RESET
  } offer_state_e;

  // What the delta and update ports show of the activity gate
  class tas_gate_model;

    longint term_until;
    longint register_until;
    longint reset_until;
    longint awake_since;
    longint ready_from;
    bit     run_ready;
    longint low_since;
    bit     asleep;
    longint sleep_cycles;
    int     sleeps;

    bit         previous_valid;
    bit         previous_upd_valid;
    bit [127:0] previous_upd_data;

    longint       offer_cycle;
    offer_state_e offer_state;
    int           wake_offers;
    int           wake_edges_worst;

    string messages [$];

    function new();
      sleep_cycles = 0;
      sleeps = 0;
      wake_offers = 0;
      wake_edges_worst = -1;
      restart(0);
    endfunction

    // Forget the gate's state, for a stretch that the ports cannot judge
    function void restart(longint cycle);
      term_until = cycle;
      register_until = cycle + REGISTER_WAKE_CYCLES;
      reset_until = cycle + RESET_READY_EDGES;
      awake_since = -1;
      ready_from = cycle;
      run_ready = 1'b0;
      low_since = -1;
      asleep = 1'b0;
      previous_valid = 1'b1;
      previous_upd_valid = 1'b0;
      previous_upd_data = '0;
      offer_cycle = -1;
      offer_state = OFFER_RESET;
    endfunction

    // A term held in one of the last four cycles keeps the gate open
    function bit known_awake(longint cycle);
      return term_until >= cycle - GATE_DRAIN_CYCLES;
    endfunction

    // Every cycle from a given one to now was known to be awake
    function bit awake_from(longint cycle);
      return awake_since >= 0 && awake_since <= cycle;
    endfunction

    function void note_wake(int edges);
      wake_offers++;
      if (edges > wake_edges_worst) wake_edges_worst = edges;
    endfunction

    // One clk cycle as the bench drives and samples it
    function void step(longint cycle, bit reset_term, bit register_busy, bit delta_valid, bit delta_ready,
                       bit upd_valid, bit upd_ready, bit [127:0] upd_data);
      bit awake;
      bit quiet;
      bit accepted;
      int edges;

      awake = known_awake(cycle);
      quiet = !awake && register_until < cycle && reset_until < cycle;
      accepted = delta_valid && delta_ready;

      // Asleep: delta_ready low, every other output held
      if (asleep && !quiet) asleep = 1'b0;
      if (asleep) begin
        sleep_cycles++;
        if (delta_ready)
          messages.push_back("delta_ready high while the block is asleep and nothing has woken it");
        if (upd_valid != previous_upd_valid || (upd_valid && upd_data != previous_upd_data))
          messages.push_back("upd_valid or upd_data changed while the block is asleep");
      end
      if (delta_ready) low_since = -1;
      else if (low_since < 0) low_since = cycle;
      if (!asleep && quiet && low_since >= 0 && cycle - low_since + 1 >= SLEEP_LOW_CYCLES) begin
        asleep = 1'b1;
        sleeps++;
      end

      // Awake: an accept slot in the first two cycles, then every second cycle or after a guard's pair of refused slots
      if (awake && reset_until < cycle) begin
        if (awake_since < 0) begin
          awake_since = cycle;
          ready_from = cycle;
          run_ready = 1'b0;
        end
        if (delta_ready) begin
          ready_from = cycle;
          run_ready = 1'b1;
        end else if (!run_ready && cycle > awake_since) begin
          messages.push_back("delta_ready high in neither of the first two cycles after the block woke");
          ready_from = cycle;
          run_ready = 1'b1;
        end else if (cycle - ready_from > GUARD_GAP_CYCLES) begin
          messages.push_back($sformatf("delta_ready low for %0d cycles while the block must be awake", cycle - ready_from));
          ready_from = cycle;
        end
      end else begin
        awake_since = -1;
        ready_from = cycle;
      end

      // First delta after a quiet stretch
      if (delta_valid && !previous_valid) begin
        offer_cycle = cycle;
        if (reset_until >= cycle) offer_state = OFFER_RESET;
        else if (asleep) offer_state = OFFER_ASLEEP;
        else if (awake) offer_state = OFFER_AWAKE;
        else offer_state = OFFER_UNKNOWN;
      end
      if (offer_cycle >= 0 && (offer_state == OFFER_ASLEEP || offer_state == OFFER_UNKNOWN)) begin
        edges = int'(cycle - offer_cycle) + 1;
        if (accepted) begin
          if (offer_state == OFFER_ASLEEP) begin
            note_wake(edges);
            if (edges < WAKE_EDGE_FIRST)
              messages.push_back($sformatf("delta offered to a sleeping block accepted at edge %0d, before it could wake", edges));
          end
          offer_cycle = -1;
        end else if (edges >= WAKE_EDGE_LAST) begin
          messages.push_back($sformatf("delta offered %s not accepted by edge %0d",
                                       (offer_state == OFFER_ASLEEP) ? "to a sleeping block" : "after a quiet stretch",
                                       WAKE_EDGE_LAST));
          offer_cycle = -1;
        end
      end
      if (accepted) offer_cycle = -1;

      // Terms the ports show, where a reset empties the ingress and ends its pipeline term
      if (reset_term) begin
        term_until = cycle;
      end else begin
        if ((delta_valid || (upd_valid && upd_ready)) && term_until < cycle) term_until = cycle;
        if (accepted && term_until < cycle + INGRESS_CYCLES) term_until = cycle + INGRESS_CYCLES;
      end
      if (register_busy) register_until = cycle + REGISTER_WAKE_CYCLES;
      if (reset_term) reset_until = cycle + RESET_READY_EDGES;
      previous_valid = delta_valid;
      previous_upd_valid = upd_valid;
      previous_upd_data = upd_data;
    endfunction

  endclass

endpackage
