// Giske-TAS top-level bench

package tas_bench_pkg;

  import tas_model_pkg::*;
  import tas_ahb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [1:0] TRANS_IDLE = 2'b00;
  localparam bit [1:0] TRANS_BUSY = 2'b01;
  localparam bit [1:0] TRANS_NONSEQ = 2'b10;
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABANDONED = 2;
  localparam int AHB_TIMEOUT = 3;

  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_CONFIG = 12'h004;
  localparam bit [11:0] ADDRESS_ENABLE = 12'h008;
  localparam bit [11:0] ADDRESS_STATUS = 12'h00C;
  localparam bit [11:0] ADDRESS_REBUILD = 12'h010;
  localparam bit [11:0] ADDRESS_REBUILD_MAX = 12'h014;
  localparam bit [11:0] ADDRESS_MONTH_MAP = 12'h020;
  localparam bit [11:0] ADDRESS_TICK = 12'h040;
  localparam bit [11:0] ADDRESS_REF = 12'h080;
  localparam bit [11:0] ADDRESS_OBASE = 12'h100;
  localparam bit [11:0] ADDRESS_CBASE = 12'h180;
  localparam bit [11:0] ADDRESS_ACCEPTED = 12'h200;
  localparam bit [11:0] ADDRESS_WINDOW_DROPS = 12'h204;
  localparam bit [11:0] ADDRESS_INVALID_DROPS = 12'h208;
  localparam bit [11:0] ADDRESS_UNDERFLOWS = 12'h20C;
  localparam bit [11:0] ADDRESS_SATURATIONS = 12'h210;
  localparam bit [11:0] ADDRESS_PRICE_REJECTS = 12'h214;
  localparam bit [11:0] ADDRESS_UPDATES = 12'h218;
  localparam bit [11:0] ADDRESS_GUARDS = 12'h21C;

  localparam bit [31:0] ID_VALUE = 32'h5441_5301;
  localparam bit [31:0] CONFIG_VALUE = 32'h0000_1F00 | DEPTH;

  localparam int ERROR_LIMIT = 40;

  // Sequence check reporting
  localparam int SEQUENCE_REPORT_LIMIT = 6;

  // A register write may land this many cycles after a delta accepted before it, still ahead of that delta's change
  localparam int REGISTER_LAND_CYCLES = 16;

  // Idle stretches
  localparam int LONG_IDLE_CYCLES = 1200;
  localparam real IDLE_WINDOW_NS = 5000.0;

  class tas_bench;

    virtual tas_bench_if vif;
    tas_ahb_master ahb;

    // Run settings
    string test_name;
    int    seed;
    real   clk_period_ns;
    real   watchdog_ns;

    // Bench state
    tas_model model;
    tas_gate_model gate;
    longint   gate_closed_cycles;
    int       wake_edges_measured;
    int       errors;
    int       case_errors_at_start;
    bit [63:0] random_state;

    function new(virtual tas_bench_if bus);
      vif = bus;
      ahb = new(bus);
      model = new();
      gate = new();
      gate_closed_cycles = 0;
      wake_edges_measured = -1;
      cycle = 0;
      reset_remaining = 0;
      reset_sampled_low = 1'b1;
      checks_enabled = 1'b0;
      resets_seen = 0;
      delta_taken = 1'b0;
      previous_ready = 1'b0;
      release_wait = 0;
      release_pending = 1'b0;
      ready_percent = 100;
      update_waiting = 1'b0;
      waiting_word = '0;
      waiting_since = 0;
      first_accept_cycle = -1;
      last_accept_cycle = -1;
      discarded_deltas = 0;
      last_update_cycle = 0;
      last_update_offered = 0;
      last_ready_cycle = -1;
      refused_slots = 0;
      updates_checked = 0;
      updates_since_clear = 0;
      sequence_checks = 0;
      sequence_mismatches = 0;
      case_mismatches_at_start = 0;
      logging_updates = 1'b0;
      deltas_accepted = 0;
      errors = 0;
      month_map_in_flight = 1'b0;
      month_map_written_cycle = -1000;
      foreach (previous_month_map[n]) previous_month_map[n] = 32'b0;
      vif.rst_n = 1'b0;
      vif.delta_valid = 1'b0;
      vif.delta_data = '0;
      vif.upd_ready = 1'b0;
      vif.scan_en = 1'b0;
      vif.scan_in = '0;
    endfunction

    // Errors and random numbers

    function int total_errors();
      return errors + ahb.errors;
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR: %0t ns %s", $realtime, message);
    endfunction

    function void finish_run(string reason);
      if (reason != "") $display("%s", reason);
      $display("gate: %0d sleeps seen at the ports, %0d cycles asleep, %0d deltas offered while asleep",
               gate.sleeps, gate.sleep_cycles, gate.wake_offers);
      if (gate.wake_offers > 0 || wake_edges_measured >= 0)
        $display("FIGURE first_delta_wake_cycles %0d",
                 (gate.wake_edges_worst > wake_edges_measured) ? gate.wake_edges_worst : wake_edges_measured);
`ifdef TAS_GATE_PROBE
      $display("FIGURE gate_closed_cycles %0d", gate_closed_cycles);
`endif
      $display("sequence check: %0d updates compared with the book after the delta they name, %0d mismatched",
               sequence_checks, sequence_mismatches);
      if (sequence_mismatches > SEQUENCE_REPORT_LIMIT)
        fail($sformatf("%0d updates in all did not match the book after the delta they name, %0d of them not printed",
                       sequence_mismatches, sequence_mismatches - SEQUENCE_REPORT_LIMIT));
      $display("summary: %0d updates checked, %0d deltas accepted, %0d errors",
               updates_checked, deltas_accepted, total_errors());
      if (total_errors() == 0 && updates_checked > 0 && reason == "") $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endfunction

    function int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[31:0];
    endfunction

    function int random_range(int low, int high);
      return low + int'(random_word() % (high - low + 1));
    endfunction

    // Stop a run that hangs
    task watchdog();
      #(watchdog_ns);
      finish_run($sformatf("watchdog: run still going at %0t ns", $realtime));
    endtask

    // Mirror of the published books, built from update words

    bit [31:0] mirror_level [2][MONTHS][2][DEPTH];
    int        mirror_price [2][MONTHS][2][DEPTH];
    bit        mirror_sent [2][MONTHS][2][DEPTH];
    bit [31:0] mirror_sequence [2][MONTHS][2][DEPTH];

    int        updates_checked;
    int        updates_since_clear;
    int        sequence_checks;
    int        sequence_mismatches;
    int        case_mismatches_at_start;
    bit        logging_updates;
    bit [127:0] update_log [$];
    int        deltas_accepted;
    longint    first_offer_cycle [bit [31:0]];
    longint    accept_cycle [bit [31:0]];
    bit [63:0] books_of_sequence [bit [31:0]];
    longint    last_book_update [2][MONTHS][2];

    // Month-map writes in flight, for the code check
    bit [31:0] previous_month_map [4];
    bit [31:0] incoming_month_map [4];
    bit        month_map_in_flight;
    longint    month_map_written_cycle;

    function void clear_mirror();
      foreach (last_book_update[k, i, s]) last_book_update[k][i][s] = 0;
      foreach (mirror_level[k, i, s, l]) begin
        mirror_level[k][i][s][l] = 32'b0;
        mirror_price[k][i][s][l] = 0;
        mirror_sent[k][i][s][l] = 1'b0;
        mirror_sequence[k][i][s][l] = 32'b0;
      end
    endfunction

    function bit code_matches(int month, bit [7:0] code, longint offer_cycle);
      bit [7:0] previous;
      if (code == model.month_code(month)) return 1'b1;
      previous = previous_month_map[month / 4][8 * (month % 4) +: 8];
      if (month_map_in_flight && code == incoming_month_map[month / 4][8 * (month % 4) +: 8]) return 1'b1;
      return code == previous && (month_map_in_flight || offer_cycle <= month_map_written_cycle + 4);
    endfunction

    // Check one transferred update word and apply it to the mirror
    function void check_update(bit [127:0] word, longint offer_cycle);
      int kind;
      int index;
      int side;
      int level;
      bit [31:0] contents;
      bit [31:0] sequence_number;

      kind = int'(word[1:0]);
      index = int'(word[5:2]);
      side = int'(word[6]);
      level = int'(word[10:8]);
      contents = word[63:32];
      sequence_number = word[95:64];
      updates_checked++;
      updates_since_clear++;
      if (logging_updates) update_log.push_back(word);

      if (word[7] != 1'b0 || word[15:11] != 5'b0 || word[127:112] != 16'b0)
        fail($sformatf("update %h has a nonzero reserved field", word));
      if (kind > BOOK_IMPLIED || (kind == BOOK_IMPLIED && index >= SPREADS) || level >= DEPTH) begin
        fail($sformatf("update %h names no book level", word));
        return;
      end
      if (contents[19:0] == 20'b0 && contents[31:20] != 12'b0)
        fail($sformatf("update %h is empty but has a count or flags", word));
      if (!code_matches(index, word[103:96], offer_cycle))
        fail($sformatf("update %h carries code %h, month %0d has %h", word, word[103:96], index, model.month_code(index)));
      if (kind == BOOK_SYNTHETIC && word[111:104] != 8'b0)
        fail($sformatf("synthetic update %h has a second code", word));
      if (kind == BOOK_IMPLIED && !code_matches(index + 1, word[111:104], offer_cycle))
        fail($sformatf("implied update %h carries second code %h, month %0d has %h", word, word[111:104], index + 1, model.month_code(index + 1)));
      if (!model.sequence_allowed(task_of_book(kind, index, side), sequence_number))
        fail($sformatf("update %h carries sequence %h, which never marked task %0d",
                       word, sequence_number, task_of_book(kind, index, side)));
      if (sequence_number != REGISTER_SEQUENCE) check_sequence(kind, index, side, level, word);

      mirror_level[kind][index][side][level] = contents;
      mirror_price[kind][index][side][level] = sign16(word[31:16]);
      mirror_sent[kind][index][side][level] = 1'b1;
      mirror_sequence[kind][index][side][level] = sequence_number;
      books_of_sequence[sequence_number][32 * kind + 2 * index + side] = 1'b1;
      last_book_update[kind][index][side] = cycle;
    endfunction

    function string book_name(int kind, int index, int side);
      return $sformatf("%s %0d %s", (kind == BOOK_SYNTHETIC) ? "synthetic" : "implied", index,
                       (side == 0) ? "bid" : "ask");
    endfunction

    function string level_text(bit [31:0] contents);
      return $sformatf("q%0d c%0d f%0d", level_quantity(contents), level_count(contents), level_flags(contents));
    endfunction

    // The level sent must be the book's level as it stood right after the delta that the update names
    function void check_sequence(int kind, int index, int side, int level, bit [127:0] word);
      bit [37:0] key;
      book_record_t record;
      bit [31:0] shown;
      bit [31:0] sequence_number;
      bit [31:0] expected_sequence;
      int price;
      sequence_number = word[95:64];
      key = history_key(kind, index, side, sequence_number);
      if (!model.history.exists(key) || model.history_doubtful[key]) return;
      record = model.history[key];
      shown = word[63:32];
      price = model.outward(record.best, side, level);
      sequence_checks++;
      if (shown == record.level[level] && (shown == 0 || sign16(word[31:16]) == sign16(price[15:0]))) return;

      // Name the delta that first left the level shown
      sequence_mismatches++;
      if (sequence_mismatches > SEQUENCE_REPORT_LIMIT) return;
      expected_sequence = model.first_sequence_showing(kind, index, side, sequence_number, level, shown);
      fail($sformatf("sequence check: %s level %0d sent %s at %0d with sequence %h, but after %h it held %s at %0d; %s",
                     book_name(kind, index, side), level, level_text(shown), sign16(word[31:16]), sequence_number,
                     sequence_number, level_text(record.level[level]), sign16(price[15:0]),
                     (expected_sequence == REGISTER_SEQUENCE) ? "no delta so far leaves that level" :
                     $sformatf("expected sequence %h, the first delta that leaves that level", expected_sequence)));
      if (sequence_mismatches == SEQUENCE_REPORT_LIMIT)
        $display("sequence check: further mismatches are counted and not printed");
    endfunction

    // Compare the mirror with the model's books, level by level
    function int compare_books(string tag);
      int mismatches;
      mismatches = 0;
      for (int kind = 0; kind < 2; kind++) begin
        for (int index = 0; index < ((kind == BOOK_SYNTHETIC) ? MONTHS : SPREADS); index++) begin
          for (int side = 0; side < 2; side++) begin
            model.build_book(kind, index, side);
            for (int level = 0; level < DEPTH; level++) begin
              bit [31:0] expected;
              int price;
              bit bad;
              expected = model.book_level[level];
              price = model.outward(model.book_best, side, level);
              bad = 1'b0;
              if (expected != 0) begin
                bad = !mirror_sent[kind][index][side][level] ||
                      mirror_level[kind][index][side][level] != expected ||
                      mirror_price[kind][index][side][level] != sign16(price[15:0]);
              end else begin
                bad = mirror_sent[kind][index][side][level] && mirror_level[kind][index][side][level] != 0;
              end
              if (bad) begin
                mismatches++;
                if (mismatches <= 8)
                  fail($sformatf("%s: %s level %0d holds %0s q%0d c%0d f%0d at %0d, model q%0d c%0d f%0d at %0d",
                                 tag, book_name(kind, index, side), level,
                                 mirror_sent[kind][index][side][level] ? "" : "(never sent)",
                                 level_quantity(mirror_level[kind][index][side][level]),
                                 level_count(mirror_level[kind][index][side][level]),
                                 level_flags(mirror_level[kind][index][side][level]),
                                 mirror_price[kind][index][side][level],
                                 level_quantity(expected), level_count(expected), level_flags(expected), price));
              end
            end
          end
        end
      end
      if (mismatches > 8) fail($sformatf("%s: %0d mismatching levels in all", tag, mismatches));
      return mismatches;
    endfunction

    // Clock-domain agent state

    longint      cycle;
    int          reset_remaining;
    bit          reset_sampled_low;
    bit          checks_enabled;
    int          resets_seen;
    bit [127:0]  delta_queue [$];
    bit          delta_taken;
    bit          previous_ready;
    int          release_wait;
    bit          release_pending;
    int          ready_percent;
    bit          update_waiting;
    bit [127:0]  waiting_word;
    longint      waiting_since;
    longint      first_accept_cycle;
    longint      last_accept_cycle;
    int          discarded_deltas;
    longint      last_update_cycle;
    longint      last_update_offered;
    longint      last_ready_cycle;
    int          refused_slots;

    // Clock-domain agent: drives rst_n and both ports, once per cycle at the falling edge
    task clock_agent();
      bit reset_edge;
      longint ready_gap;
      bit [31:0] sequence_number;
      forever begin
        @(negedge vif.clk);
        if (total_errors() > ERROR_LIMIT) finish_run("too many errors, run stopped");
        cycle++;
        reset_sampled_low = (vif.rst_n !== 1'b1);

        // Reset pin
        if (reset_remaining > 0) begin
          vif.rst_n = 1'b0;
          reset_remaining--;
        end else begin
          vif.rst_n = 1'b1;
        end
        reset_edge = !vif.rst_n && !reset_sampled_low;

        // Outputs held low in reset
        if (checks_enabled && reset_sampled_low) begin
          if (vif.delta_ready !== 1'b0) fail("delta_ready not low while rst_n is sampled low");
          if (vif.upd_valid !== 1'b0) fail("upd_valid not low while rst_n is sampled low");
        end

        // delta_ready returns within 4 cycles of release
        if (reset_sampled_low) begin
          release_pending = 1'b1;
          release_wait = 0;
        end else if (release_pending) begin
          if (vif.delta_ready === 1'b1) begin
            release_pending = 1'b0;
          end else if (++release_wait > 5) begin
            if (checks_enabled) fail("delta_ready did not rise within 4 cycles of rst_n release");
            release_pending = 1'b0;
          end
        end

        // Delta port
        if (delta_taken) begin
          if (delta_queue.size() > 0) void'(delta_queue.pop_front());
          delta_taken = 1'b0;
        end
        if (delta_queue.size() > 0) begin
          vif.delta_valid = 1'b1;
          vif.delta_data = delta_queue[0];
        end else begin
          vif.delta_valid = 1'b0;
          vif.delta_data = {random_word(), random_word(), random_word(), random_word()};
        end
        if (checks_enabled && !reset_sampled_low) begin
          if ($isunknown(vif.delta_ready)) fail("delta_ready unknown");
          else if (vif.delta_ready && previous_ready) fail("delta_ready high in two cycles in a row");
        end
        previous_ready = (vif.delta_ready === 1'b1);

        if (vif.delta_valid && vif.delta_ready === 1'b1) begin
          delta_taken = 1'b1;
          if (!vif.rst_n) begin
            discarded_deltas++;
          end else begin
            sequence_number = vif.delta_data[95:64];
            void'(model.apply_delta(vif.delta_data));
            model.record_marked(sequence_number, cycle);
            accept_cycle[sequence_number] = cycle;
            deltas_accepted++;
            if (first_accept_cycle < 0) first_accept_cycle = cycle;
            last_accept_cycle = cycle;
          end
        end

        // Update port
        vif.upd_ready = (ready_percent >= 100) || (ready_percent > 0 && random_range(0, 99) < ready_percent);
        if (checks_enabled && !reset_sampled_low) begin
          if ($isunknown(vif.upd_valid)) begin
            fail("upd_valid unknown");
          end else if (vif.upd_valid) begin
            if (update_waiting && vif.upd_data !== waiting_word)
              fail($sformatf("upd_data changed from %h to %h before its transfer", waiting_word, vif.upd_data));
            if (!update_waiting) waiting_since = cycle;
            sequence_number = vif.upd_data[95:64];
            if (!first_offer_cycle.exists(sequence_number)) first_offer_cycle[sequence_number] = cycle;
            if (vif.upd_ready) begin
              check_update(vif.upd_data, waiting_since);
              update_waiting = 1'b0;
              last_update_cycle = cycle;
              last_update_offered = waiting_since;
            end else begin
              update_waiting = 1'b1;
              waiting_word = vif.upd_data;
            end
          end else begin
            if (update_waiting) fail("upd_valid fell before its transfer");
            update_waiting = 1'b0;
          end
        end else begin
          update_waiting = 1'b0;
        end

        // Sleep and wake as the ports show them
        if (!checks_enabled || vif.scan_en !== 1'b0) begin
          gate.restart(cycle);
        end else begin
          gate.step(cycle, vif.rst_n !== 1'b1 || reset_sampled_low,
                    ahb.busy || ahb.reset_remaining > 0 || vif.HRESETn !== 1'b1,
                    vif.delta_valid, vif.delta_ready === 1'b1, vif.upd_valid === 1'b1, vif.upd_ready, vif.upd_data);
          while (gate.messages.size() > 0) fail(gate.messages.pop_front());
        end

        // Refused accept slots come in pairs, one pair per guard, while the block is known to be awake
        if (!checks_enabled || reset_sampled_low) begin
          last_ready_cycle = -1;
        end else if (vif.delta_ready === 1'b1) begin
          if (last_ready_cycle >= 0 && gate.awake_from(last_ready_cycle)) begin
            ready_gap = cycle - last_ready_cycle;
            if (ready_gap % 2 != 0) begin
              fail($sformatf("delta_ready high %0d cycles after its last accept slot", ready_gap));
            end else if (ready_gap > 2) begin
              if (ready_gap / 2 - 1 != 2)
                fail($sformatf("delta_ready refused in %0d consecutive accept slots, not 2", ready_gap / 2 - 1));
              refused_slots += int'(ready_gap / 2 - 1);
            end
          end
          last_ready_cycle = cycle;
        end

        // The published books read as empty from the first reset edge
        if (reset_edge) begin
          model.reset();
          clear_mirror();
          updates_since_clear = 0;
          refused_slots = 0;
          resets_seen++;
          update_waiting = 1'b0;
        end

      end
    endtask

    // Resume just after a falling edge of clk, once the agent has driven it
    task next_cycle();
      @(negedge vif.clk);
      #(0.01);
    endtask

    task cycles(int count);
      repeat (count) next_cycle();
    endtask

    // Hold rst_n low for a number of cycles and wait for its release
    task pulse_reset(int length);
      reset_remaining = length;
      next_cycle();
      while (reset_remaining > 0) next_cycle();
      next_cycle();
    endtask

    task pulse_hreset(int length);
      ahb.hold_reset(length);
      ahb.next_step();
      ahb.wait_reset_done();
    endtask

    // Delta stimulus

    bit [31:0] next_sequence;

    function bit [127:0] new_delta(int op, int book, int index, int side, int price,
                                             int quantity = 0, int count = 0, int flags = 0);
      bit [31:0] sequence_number;
      sequence_number = next_sequence;
      next_sequence++;
      if (next_sequence == REGISTER_SEQUENCE) next_sequence = 1;
      return make_delta(op, book, index, side, price, quantity, count, flags, sequence_number);
    endfunction

    task put(bit [127:0] word);
      delta_queue.push_back(word);
    endtask

    task set_outright(int month, int side, int tick, int quantity, int count = 1, int flags = 0);
      put(new_delta(OP_LEVEL_SET, BOOK_OUTRIGHT, month, side, tick, quantity, count, flags));
    endtask

    task add_outright(int month, int side, int tick, int quantity, int count = 0, int flags = 0);
      put(new_delta(OP_LEVEL_ADD, BOOK_OUTRIGHT, month, side, tick, quantity, count, flags));
    endtask

    task set_tas(int month, int side, int slot, int quantity, int count = 1, int flags = 0);
      put(new_delta(OP_LEVEL_SET, BOOK_TAS, month, side, slot, quantity, count, flags));
    endtask

    task add_tas(int month, int side, int slot, int quantity, int count = 0, int flags = 0);
      put(new_delta(OP_LEVEL_ADD, BOOK_TAS, month, side, slot, quantity, count, flags));
    endtask

    task set_calendar(int spread, int side, int tick, int quantity, int count = 1, int flags = 0);
      put(new_delta(OP_LEVEL_SET, BOOK_CALENDAR, spread, side, tick, quantity, count, flags));
    endtask

    task add_calendar(int spread, int side, int tick, int quantity, int count = 0, int flags = 0);
      put(new_delta(OP_LEVEL_ADD, BOOK_CALENDAR, spread, side, tick, quantity, count, flags));
    endtask

    task shift_outright(int month, int side, int amount);
      put(new_delta(OP_WINDOW_SHIFT, BOOK_OUTRIGHT, month, side, amount));
    endtask

    task shift_calendar(int spread, int side, int amount);
      put(new_delta(OP_WINDOW_SHIFT, BOOK_CALENDAR, spread, side, amount));
    endtask

    task estimate(int month, int price);
      put(new_delta(OP_REFERENCE, BOOK_OUTRIGHT, month, 0, price));
    endtask

    // Wait until every queued delta has been accepted
    task drain();
      int waited;
      waited = 0;
      while (delta_queue.size() > 0 || delta_taken) begin
        next_cycle();
        if (++waited > 20000) begin
          fail($sformatf("%0d deltas never accepted", delta_queue.size()));
          delta_queue.delete();
          delta_taken = 1'b0;
          return;
        end
      end
    endtask

    // Send one delta and return its sequence number once it is accepted
    task send_one(bit [127:0] word, output bit [31:0] sequence_number);
      sequence_number = word[95:64];
      put(word);
      drain();
    endtask

    // A random delta over all months and ladder kinds
    function bit [127:0] random_delta();
      int roll;
      int book;
      int side;
      int index;
      int base;
      int price;
      roll = random_range(0, 99);
      book = random_range(0, 2);
      side = random_range(0, 1);
      index = (book == BOOK_CALENDAR) ? random_range(0, SPREADS - 1) : random_range(0, MONTHS - 1);

      // Invalid words
      if (roll < 3) begin
        case (random_range(0, 3))
          0: return new_delta(random_range(4, 15), book, index, side, 0, 1, 1, 0);
          1: return new_delta(OP_LEVEL_ADD, 3, index, side, 0, 1, 1, 0);
          2: return new_delta(OP_LEVEL_SET, BOOK_CALENDAR, 15, side, 0, 1, 1, 0);
          default: return new_delta(OP_WINDOW_SHIFT, BOOK_TAS, index, side, 1);
        endcase
      end

      // Window shifts, mostly small
      if (roll < 8) begin
        int amount;
        int sizes [12] = '{-65, -64, -63, -33, -32, -31, 31, 32, 33, 63, 64, 65};
        amount = (random_range(0, 4) == 0) ? sizes[random_range(0, 11)] : random_range(-3, 3);
        if (book == BOOK_TAS) book = BOOK_OUTRIGHT;
        if (book == BOOK_CALENDAR && index >= SPREADS) index = SPREADS - 1;
        return new_delta(OP_WINDOW_SHIFT, book, index, side, amount);
      end

      // Reference estimates near the current one
      if (roll < 12) begin
        index = random_range(0, MONTHS - 1);
        return new_delta(OP_REFERENCE, random_range(0, 3), index, side, model.reference[index] + random_range(-3, 3));
      end

      // Level deltas, half of them near the inside of the ladder
      if (book == BOOK_TAS) begin
        price = (random_range(0, 1) == 0) ? random_range(-1, 32) :
                ((side == 0) ? 31 - random_range(0, 10) : random_range(0, 10));
      end else begin
        int length;
        length = (book == BOOK_OUTRIGHT) ? OUTRIGHT_SLOTS : LADDER_SLOTS;
        base = (book == BOOK_OUTRIGHT) ? model.outright_base[index][side] : model.calendar_base[index][side];
        price = (random_range(0, 1) == 0) ? base + random_range(-2, length + 1) :
                ((side == 0) ? base + length - 1 - random_range(0, 12) : base + random_range(0, 12));
      end
      if (random_range(0, 99) < 65)
        return new_delta(OP_LEVEL_ADD, book, index, side, price, random_range(-60, 120), random_range(-3, 4), random_range(0, 3));
      return new_delta(OP_LEVEL_SET, book, index, side, price,
                       (random_range(0, 6) == 0) ? 0 : random_range(1, 200), random_range(0, 20), random_range(0, 3));
    endfunction

    // Keep the delta port busy with random deltas for a number of acceptances
    task random_traffic(int count);
      int target;
      target = deltas_accepted + count;
      while (deltas_accepted < target) begin
        while (delta_queue.size() < 2) put(random_delta());
        next_cycle();
      end
      drain();
    endtask

    // Register access

    task ahb_access(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size,
                              output bit [31:0] read_data, output int status);
      ahb.transfer(write, address, size, data, TRANS_NONSEQ, read_data, status);
    endtask

    task reg_read(bit [11:0] address, output bit [31:0] data);
      int status;
      ahb_access(1'b0, address, 32'b0, 3'd2, data, status);
      if (status != AHB_OKAY) fail($sformatf("read of %h ended with status %0d", address, status));
    endtask

    task reg_write(bit [11:0] address, bit [31:0] data);
      bit [31:0] unused;
      int status;
      ahb_access(1'b1, address, data, 3'd2, unused, status);
      if (status != AHB_OKAY) fail($sformatf("write of %h to %h ended with status %0d", data, address, status));
    endtask

    task expect_ahb_error(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size, string what);
      bit [31:0] read_data;
      int status;
      ahb_access(write, address, data, size, read_data, status);
      if (status != AHB_ERROR) fail($sformatf("%s: %s of %h size %0d ended with status %0d, not ERROR",
                                              what, write ? "write" : "read", address, size, status));
    endtask

    task expect_register(bit [11:0] address, bit [31:0] expected, string what);
      bit [31:0] value;
      reg_read(address, value);
      if (value !== expected) fail($sformatf("%s at %h reads %h, expected %h", what, address, value, expected));
    endtask

    // Signed 16-bit fields may read with zero or sign extension
    task expect_signed16(bit [11:0] address, int expected, string what);
      bit [31:0] value;
      reg_read(address, value);
      if (value[15:0] !== expected[15:0] || (value[31:16] !== 16'h0000 && value[31:16] !== {16{value[15]}}))
        fail($sformatf("%s at %h reads %h, expected %0d", what, address, value, expected));
    endtask

    task write_tick(int month, bit [31:0] value);
      bit [31:0] unused;
      int status;
      bit accept;
      accept = model.tas_range_ok(model.reference[month], sign16(value[15:0]));
      if (accept) begin
        model.register_marked[2 * month] = 1'b1;
        model.register_marked[2 * month + 1] = 1'b1;
        if (month < MONTHS - 1) begin
          model.register_marked[2 * month + 2] = 1'b1;
          model.register_marked[2 * month + 3] = 1'b1;
        end
      end
      begin_register_change();
      ahb_access(1'b1, ADDRESS_TICK + 12'(4 * month), value, 3'd2, unused, status);
      model.doubtful = 1'b0;
      if (status != (accept ? AHB_OKAY : AHB_ERROR))
        fail($sformatf("TICK[%0d] write of %0d ended with status %0d, expected %0d",
                       month, sign16(value[15:0]), status, accept ? AHB_OKAY : AHB_ERROR));
      void'(model.write_tick(month, value));
    endtask

    task write_enable(bit [31:0] value);
      foreach (model.register_marked[t]) model.register_marked[t] = 1'b1;
      begin_register_change();
      reg_write(ADDRESS_ENABLE, value);
      model.doubtful = 1'b0;
      model.write_enable(value);
    endtask

    // Books recorded while a TICK or ENABLE write may land are not held to their sequence number
    function void begin_register_change();
      model.doubt_from(cycle - REGISTER_LAND_CYCLES);
      model.doubtful = 1'b1;
    endfunction

    task write_month_map(int n, bit [31:0] value);
      foreach (model.register_marked[t]) model.register_marked[t] = 1'b1;
      foreach (previous_month_map[i]) previous_month_map[i] = model.month_map[i];
      incoming_month_map = previous_month_map;
      incoming_month_map[n] = value;
      month_map_in_flight = 1'b1;
      reg_write(ADDRESS_MONTH_MAP + 12'(4 * n), value);
      model.write_month_map(n, value);
      month_map_in_flight = 1'b0;
      month_map_written_cycle = cycle;
    endtask

    // Clear every counter, the bench's count of updates with them
    task clear_counters();
      for (int address = ADDRESS_ACCEPTED; address <= ADDRESS_GUARDS; address += 4) reg_write(12'(address), 32'hFFFF_FFFF);
      model.clear_counters();
      updates_since_clear = 0;
      refused_slots = 0;
    endtask

    // guard_rule: 0 reads zero, 1 reads nonzero, 2 unchecked after random traffic
    task check_counters(string tag, int guard_rule = 2);
      bit [31:0] value;
      expect_register(ADDRESS_ACCEPTED, model.accepted, {tag, ": ACCEPTED"});
      expect_register(ADDRESS_WINDOW_DROPS, model.window_drops, {tag, ": WINDOW_DROPS"});
      expect_register(ADDRESS_INVALID_DROPS, model.invalid_drops, {tag, ": INVALID_DROPS"});
      expect_register(ADDRESS_UNDERFLOWS, model.underflows, {tag, ": UNDERFLOWS"});
      expect_register(ADDRESS_SATURATIONS, model.saturations, {tag, ": SATURATIONS"});
      expect_register(ADDRESS_PRICE_REJECTS, model.price_rejects, {tag, ": PRICE_REJECTS"});
      expect_register(ADDRESS_UPDATES, 32'(updates_since_clear), {tag, ": UPDATES"});
      reg_read(ADDRESS_GUARDS, value);
      if (guard_rule == 0 && value != 0) fail($sformatf("%s: GUARDS reads %0d without a flood", tag, value));
      if (guard_rule == 1 && value == 0) fail($sformatf("%s: GUARDS reads zero after a flood", tag));
    endtask

    // Each guard refuses two accept slots, and a wait of 128 cycles comes before each
    task check_guards(string tag, longint flood_cycles);
      bit [31:0] guards;
      reg_read(ADDRESS_GUARDS, guards);
      $display("[%0t ns] %s: GUARDS %0d, %0d accept slots refused in %0d flood cycles", $realtime, tag,
               guards, refused_slots, flood_cycles);
      if (refused_slots != 2 * int'(guards))
        fail($sformatf("%s: %0d accept slots refused for GUARDS %0d", tag, refused_slots, guards));
      if (longint'(guards) > flood_cycles / 128 + 1)
        fail($sformatf("%s: GUARDS %0d in %0d flood cycles, more than one per 128-cycle wait", tag, guards, flood_cycles));
    endtask

    // Every register against the model
    task check_registers(string tag, int guard_rule = 2);
      bit [31:0] value;
      bit [31:0] longest;
      expect_register(ADDRESS_ID, ID_VALUE, {tag, ": ID"});
      expect_register(ADDRESS_CONFIG, CONFIG_VALUE, {tag, ": CONFIG"});
      expect_register(ADDRESS_ENABLE, {16'b0, model.enable}, {tag, ": ENABLE"});
      expect_register(ADDRESS_STATUS, 32'b0, {tag, ": STATUS"});
      reg_read(ADDRESS_REBUILD, value);
      reg_read(ADDRESS_REBUILD_MAX, longest);
      if (value[31:16] != 0 || longest[31:16] != 0)
        fail($sformatf("%s: REBUILD %h and REBUILD_MAX %h", tag, value, longest));
      for (int n = 0; n < 4; n++) expect_register(ADDRESS_MONTH_MAP + 12'(4 * n), model.month_map[n], {tag, ": MONTH_MAP"});
      for (int m = 0; m < MONTHS; m++) begin
        expect_signed16(ADDRESS_TICK + 12'(4 * m), model.tick_offset[m], $sformatf("%s: TICK[%0d]", tag, m));
        expect_signed16(ADDRESS_REF + 12'(4 * m), model.reference[m], $sformatf("%s: REF[%0d]", tag, m));
      end
      for (int l = 0; l < 2 * MONTHS; l++)
        expect_signed16(ADDRESS_OBASE + 12'(4 * l), model.outright_base[l / 2][l % 2], $sformatf("%s: OBASE[%0d]", tag, l));
      for (int l = 0; l < 2 * SPREADS; l++)
        expect_signed16(ADDRESS_CBASE + 12'(4 * l), model.calendar_base[l / 2][l % 2], $sformatf("%s: CBASE[%0d]", tag, l));
      check_counters(tag, guard_rule);
    endtask

    // Quiet points

    // Wait for the block to go quiet, then compare the mirror and the counters
    task settle(string tag, int guard_rule = 2, bit counters = 1'b1);
      int saved_percent;
      bit [31:0] status;
      bit quiet;
      saved_percent = ready_percent;
      ready_percent = 100;
      drain();
      cycles(24);
      quiet = 1'b0;
      for (int attempt = 0; attempt < 150 && !quiet; attempt++) begin
        reg_read(ADDRESS_STATUS, status);
        if (status == 0 && vif.upd_valid === 1'b0 && !update_waiting) quiet = 1'b1;
        else cycles(16);
      end
      if (!quiet) fail($sformatf("%s: block never went quiet (STATUS %h)", tag, status));
      cycles(2);
      void'(compare_books(tag));
      if (counters) check_counters(tag, guard_rule);
      ready_percent = saved_percent;
    endtask

    // Reset the clk domain and start from empty books
    task fresh_start();
      ready_percent = 100;
      drain();
      pulse_reset(6);
      cycles(4);
    endtask

    function void case_begin(string name);
      case_errors_at_start = total_errors();
      case_mismatches_at_start = sequence_mismatches;
      $display("[%0t ns] case %s: start", $realtime, name);
    endfunction

    function void case_end(string name);
      int found;
      found = total_errors() - case_errors_at_start;
      if (sequence_mismatches > case_mismatches_at_start) begin
        $display("[%0t ns] case %s: %0d updates did not match the book after the delta they name", $realtime, name,
                 sequence_mismatches - case_mismatches_at_start);
        if (found == 0) found = sequence_mismatches - case_mismatches_at_start;
      end
      if (found == 0) $display("[%0t ns] case %s: passed", $realtime, name);
      else $display("[%0t ns] case %s: FAILED with %0d errors", $realtime, name, found);
    endfunction

    // Latency of the first update carrying a sequence number, or -1
    task latency_of(bit [31:0] sequence_number, int limit, output int latency);
      longint waited;
      latency = -1;
      waited = 0;
      while (!first_offer_cycle.exists(sequence_number) && waited < limit) begin
        next_cycle();
        waited++;
      end
      if (first_offer_cycle.exists(sequence_number) && accept_cycle.exists(sequence_number))
        latency = int'(first_offer_cycle[sequence_number] - accept_cycle[sequence_number]);
    endtask

    // Expected level of one book, for directed checks
    function bit [31:0] model_level(int kind, int index, int side, int level);
      model.build_book(kind, index, side);
      return model.book_level[level];
    endfunction

    function void expect_model_level(string tag, int kind, int index, int side, int level,
                                               int quantity, int count, int flags);
      bit [31:0] level_word;
      level_word = model_level(kind, index, side, level);
      if (level_word != make_level(quantity, count, flags))
        fail($sformatf("%s: model %s level %0d is q%0d c%0d f%0d, worked out q%0d c%0d f%0d", tag,
                       book_name(kind, index, side), level, level_quantity(level_word),
                       level_count(level_word), level_flags(level_word), quantity, count, flags));
    endfunction

    // Model self-checks against books worked out by hand

    int self_check_errors;

    function void self_apply(tas_model subject, int op, int book, int index, int side, int price,
                                       int quantity, int count, int flags, delta_result_e expected);
      delta_result_e result;
      result = subject.apply_delta(make_delta(op, book, index, side, price, quantity, count, flags, 32'h1000 + subject.accepted));
      if (result != expected) begin
        self_check_errors++;
        fail($sformatf("model self-check: delta op %0d book %0d index %0d side %0d price %0d gave %s, expected %s",
                       op, book, index, side, price, result.name(), expected.name()));
      end
    endfunction

    function void self_expect_book(tas_model subject, string tag, int kind, int index, int side,
                                           int best, bit [31:0] level0, bit [31:0] level1, bit [31:0] level2,
                                           bit [31:0] level3, bit [31:0] level4, bit [31:0] level5,
                                           bit [31:0] level6, bit [31:0] level7);
      bit [31:0] levels [DEPTH];
      levels[0] = level0;
      levels[1] = level1;
      levels[2] = level2;
      levels[3] = level3;
      levels[4] = level4;
      levels[5] = level5;
      if (DEPTH > 6) levels[6] = level6;
      if (DEPTH > 7) levels[7] = level7;
      subject.build_book(kind, index, side);
      if (subject.book_best != best) begin
        self_check_errors++;
        fail($sformatf("model self-check %s: best %0d, worked out %0d", tag, subject.book_best, best));
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (subject.book_level[i] != levels[i]) begin
          self_check_errors++;
          fail($sformatf("model self-check %s: level %0d is q%0d c%0d f%0d, worked out q%0d c%0d f%0d", tag, i,
                         level_quantity(subject.book_level[i]), level_count(subject.book_level[i]),
                         level_flags(subject.book_level[i]), level_quantity(levels[i]),
                         level_count(levels[i]), level_flags(levels[i])));
        end
      end
    endfunction

    function void self_expect_empty(tas_model subject, string tag, int kind, int index, int side);
      subject.build_book(kind, index, side);
      if (!subject.book_empty) begin
        self_check_errors++;
        fail($sformatf("model self-check %s: book is not empty", tag));
      end
    endfunction

    function void self_expect_value(string tag, longint value, longint expected);
      if (value != expected) begin
        self_check_errors++;
        fail($sformatf("model self-check %s: %0d, worked out %0d", tag, value, expected));
      end
    endfunction

    function void model_self_check();
      tas_model subject;
      self_check_errors = 0;

      // Synthetic bid: outright and TAS at one price
      subject = new();
      self_apply(subject, OP_LEVEL_SET, BOOK_OUTRIGHT, 3, 0, 10, 5, 1, 1, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_OUTRIGHT, 3, 0, 8, 7, 2, 2, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_TAS, 3, 0, 9, 3, 1, 0, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_TAS, 3, 0, 8, 4, 2, 1, DELTA_APPLIED);
      self_expect_book(subject, "synthetic bid", BOOK_SYNTHETIC, 3, 0, 10,
                       make_level(5, 1, 1), make_level(3, 1, 0), make_level(11, 4, 3), 0, 0, 0, 0, 0);
      self_expect_empty(subject, "synthetic ask of a bid-only month", BOOK_SYNTHETIC, 3, 1);
      self_expect_value("task marks of a TAS bid delta", {subject.task_marked[6], subject.task_marked[9]}, 3);

      // A disabled month reads as empty
      subject.write_enable(32'hFFF7);
      self_expect_empty(subject, "disabled month", BOOK_SYNTHETIC, 3, 0);

      // Synthetic ask: TAS better than outright, window shift, drops
      subject = new();
      self_apply(subject, OP_REFERENCE, 0, 6, 0, 100, 0, 0, 0, DELTA_APPLIED);
      void'(subject.write_tick(6, 32'hFFFF_FFFB));
      self_apply(subject, OP_LEVEL_SET, BOOK_TAS, 6, 1, 3, 9, 3, 0, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_OUTRIGHT, 6, 1, 100, 2, 1, 2, DELTA_WINDOW);
      self_apply(subject, OP_WINDOW_SHIFT, BOOK_OUTRIGHT, 6, 1, 64, 0, 0, 0, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_OUTRIGHT, 6, 1, 100, 2, 1, 2, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_OUTRIGHT, 6, 1, 105, 1, 1, 0, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_OUTRIGHT, 6, 1, 128, 1, 1, 0, DELTA_WINDOW);
      self_apply(subject, OP_LEVEL_SET, BOOK_OUTRIGHT, 6, 1, 63, 1, 1, 0, DELTA_WINDOW);
      self_expect_book(subject, "synthetic ask", BOOK_SYNTHETIC, 6, 1, 98,
                       make_level(9, 3, 0), 0, make_level(2, 1, 2), 0, 0, 0, 0, make_level(1, 1, 0));
      self_expect_value("window drops", subject.window_drops, 3);
      self_expect_value("register mark sequence", subject.task_sequence[12], REGISTER_SEQUENCE);

      // Implied bid with calendar levels above and inside the grid
      subject = new();
      self_apply(subject, OP_REFERENCE, 0, 0, 0, 100, 0, 0, 0, DELTA_APPLIED);
      self_apply(subject, OP_REFERENCE, 0, 1, 0, 90, 0, 0, 0, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_TAS, 0, 0, 5, 10, 2, 1, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_TAS, 0, 0, 4, 4, 1, 0, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_TAS, 1, 1, 2, 6, 3, 2, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_TAS, 1, 1, 3, 8, 1, 0, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_CALENDAR, 0, 0, 12, 100, 5, 0, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_CALENDAR, 0, 0, 15, 1, 1, 0, DELTA_APPLIED);
      self_expect_book(subject, "implied bid", BOOK_IMPLIED, 0, 0, 15,
                       make_level(1, 1, 0), 0, make_level(6, 2, 3), make_level(112, 7, 3), make_level(4, 1, 0), 0, 0, 0);
      self_expect_value("implied bid sequence", subject.task_sequence[3], 32'h1000 + 7);

      // Implied ask with a gap in the far leg
      subject = new();
      self_apply(subject, OP_LEVEL_SET, BOOK_TAS, 4, 1, 10, 3, 1, 0, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_TAS, 5, 0, 20, 5, 2, 1, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_TAS, 5, 0, 18, 2, 4, 0, DELTA_APPLIED);
      self_expect_book(subject, "implied ask", BOOK_IMPLIED, 4, 1, -10,
                       make_level(3, 1, 1), 0, make_level(2, 1, 0), 0, 0, 0, 0, 0);
      self_expect_empty(subject, "implied bid without legs", BOOK_IMPLIED, 4, 0);

      // Saturation and underflow
      subject = new();
      void'(subject.write_tick(2, 32'd9));
      self_apply(subject, OP_LEVEL_SET, BOOK_OUTRIGHT, 2, 0, 40, 600000, 1000, 0, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_ADD, BOOK_OUTRIGHT, 2, 0, 40, 524287, 100, 1, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_TAS, 2, 0, 31, 100000, 10, 2, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_OUTRIGHT, 2, 0, 38, 5, 3, 0, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_ADD, BOOK_OUTRIGHT, 2, 0, 38, -10, 0, 0, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_OUTRIGHT, 2, 0, 39, 10, 3, 0, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_ADD, BOOK_OUTRIGHT, 2, 0, 39, 1, -5, 0, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_ADD, BOOK_OUTRIGHT, 2, 0, 37, -3, 1, 0, DELTA_APPLIED);
      self_expect_book(subject, "saturated synthetic", BOOK_SYNTHETIC, 2, 0, 40,
                       make_level(QUANTITY_MAX, COUNT_MAX, 3), make_level(11, 0, 0), 0, 0, 0, 0, 0, 0);
      self_expect_value("saturations", subject.saturations, 1);
      self_expect_value("underflows", subject.underflows, 3);

      // Window shifts
      subject = new();
      self_apply(subject, OP_LEVEL_SET, BOOK_OUTRIGHT, 9, 1, 5, 1, 1, 0, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_OUTRIGHT, 9, 1, 60, 2, 1, 0, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_OUTRIGHT, 9, 1, 63, 3, 1, 0, DELTA_APPLIED);
      self_apply(subject, OP_WINDOW_SHIFT, BOOK_OUTRIGHT, 9, 1, 10, 0, 0, 0, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_OUTRIGHT, 9, 1, 70, 4, 1, 0, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_OUTRIGHT, 9, 1, 5, 4, 1, 0, DELTA_WINDOW);
      self_expect_book(subject, "shifted ask", BOOK_SYNTHETIC, 9, 1, 60,
                       make_level(2, 1, 0), 0, 0, make_level(3, 1, 0), 0, 0, 0, 0);
      self_apply(subject, OP_WINDOW_SHIFT, BOOK_OUTRIGHT, 9, 1, -20, 0, 0, 0, DELTA_APPLIED);
      self_expect_empty(subject, "ask shifted past its levels", BOOK_SYNTHETIC, 9, 1);
      self_apply(subject, OP_WINDOW_SHIFT, BOOK_OUTRIGHT, 9, 1, 64, 0, 0, 0, DELTA_APPLIED);
      self_apply(subject, OP_WINDOW_SHIFT, BOOK_OUTRIGHT, 9, 1, 32700, 0, 0, 0, DELTA_PRICE);
      self_apply(subject, OP_WINDOW_SHIFT, BOOK_OUTRIGHT, 9, 1, 32650, 0, 0, 0, DELTA_APPLIED);
      self_expect_value("base at the top of the range", subject.outright_base[9][1], 32704);
      self_apply(subject, OP_WINDOW_SHIFT, BOOK_TAS, 9, 1, 1, 0, 0, 0, DELTA_INVALID);
      self_apply(subject, OP_LEVEL_SET, BOOK_CALENDAR, 15, 1, 1, 1, 1, 0, DELTA_INVALID);
      self_apply(subject, 7, BOOK_OUTRIGHT, 1, 1, 1, 1, 1, 0, DELTA_INVALID);
      self_apply(subject, OP_LEVEL_ADD, 3, 1, 1, 1, 1, 1, 0, DELTA_INVALID);
      self_apply(subject, OP_REFERENCE, 3, 15, 1, 7, 0, 0, 0, DELTA_APPLIED);
      self_expect_value("invalid drops", subject.invalid_drops, 4);

      // Estimate and tick ranges
      subject = new();
      self_apply(subject, OP_REFERENCE, 0, 11, 0, 32736, 0, 0, 0, DELTA_APPLIED);
      self_apply(subject, OP_REFERENCE, 0, 11, 0, 32737, 0, 0, 0, DELTA_PRICE);
      self_apply(subject, OP_REFERENCE, 0, 11, 0, -32768, 0, 0, 0, DELTA_APPLIED);
      self_expect_value("tick write below the range", subject.write_tick(11, 32'hFFFF_FFFF), 0);
      self_expect_value("price rejects", subject.price_rejects, 2);

      // Spread prices past 16 bits
      subject = new();
      self_apply(subject, OP_REFERENCE, 0, 12, 0, 32736, 0, 0, 0, DELTA_APPLIED);
      self_apply(subject, OP_REFERENCE, 0, 13, 0, -2, 0, 0, 0, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_TAS, 12, 0, 31, 10, 1, 0, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_TAS, 12, 0, 30, 20, 1, 0, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_TAS, 12, 0, 29, 30, 1, 0, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_TAS, 13, 1, 0, 1, 1, 0, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_TAS, 13, 1, 1, 2, 1, 0, DELTA_APPLIED);
      self_apply(subject, OP_LEVEL_SET, BOOK_TAS, 13, 1, 2, 3, 1, 0, DELTA_APPLIED);
      self_expect_book(subject, "implied bid past the range", BOOK_IMPLIED, 12, 0, 32769,
                       0, 0, make_level(6, 3, 0), make_level(5, 2, 0), make_level(3, 1, 0), 0, 0, 0);

      if (self_check_errors == 0) $display("model self-check: passed");
      else $display("model self-check: FAILED with %0d errors", self_check_errors);
    endfunction

    // Shared setups

    // Levels on every ladder near the inside, for runs that need a full book
    task populate_all();
      for (int m = 0; m < MONTHS; m++) begin
        for (int side = 0; side < 2; side++) begin
          for (int k = 0; k < 4; k++) begin
            set_outright(m, side, (side == 0) ? 40 - 2 * k : 44 + 2 * k, 10 + m + k, 1 + k, k % 4);
            set_tas(m, side, (side == 0) ? 20 - 3 * k : 22 + 2 * k, 5 + m + 2 * k, 1 + k, (k + 1) % 4);
          end
          if (m < SPREADS) begin
            set_calendar(m, side, (side == 0) ? 2 + m % 3 : 30 - m % 3, 7 + m, 2, side + 1);
          end
        end
      end
      drain();
    endtask

    // workload: sustained mixed traffic, then an idle phase

    task run_workload();
      int sustained;
      real interval;
      longint sustained_start;
      int loaded_count;
      longint loaded_sum;
      int loaded_max;
      int updates_before_idle;
      realtime idle_start;
      int idle_cycles;
      int awake_cycles;
      bit [31:0] value;

      case_begin("workload sustained mix");
      fresh_start();
      populate_all();
      settle("workload after populating");
      ready_percent = 90;
      sustained = 4000;
      first_accept_cycle = -1;
      sustained_start = deltas_accepted;
      for (int part = 0; part < 8; part++) begin
        random_traffic(sustained / 8);
        $display("[%0t ns] workload: %0d deltas accepted, %0d updates checked", $realtime,
                 deltas_accepted - sustained_start, updates_checked);
      end
      interval = real'(last_accept_cycle - first_accept_cycle) / real'(deltas_accepted - sustained_start - 1);
      $display("FIGURE update_interval_cycles %0.3f", interval);
      if (interval > 2.0) fail($sformatf("mean delta interval %0.3f cycles under sustained load, limit 2", interval));
      settle("workload after the sustained phase", 2);

      // Output latency under load
      loaded_count = 0;
      loaded_sum = 0;
      loaded_max = 0;
      foreach (first_offer_cycle[sequence_number]) begin
        if (accept_cycle.exists(sequence_number)) begin
          int latency;
          latency = int'(first_offer_cycle[sequence_number] - accept_cycle[sequence_number]);
          loaded_count++;
          loaded_sum += latency;
          if (latency > loaded_max) loaded_max = latency;
        end
      end
      if (loaded_count > 0)
        $display("workload: output latency under load, mean %0.1f and worst %0d cycles over %0d deltas",
                 real'(loaded_sum) / loaded_count, loaded_max, loaded_count);
      if (loaded_count == 0) fail("no update carried the sequence number of a workload delta");
      case_end("workload sustained mix");

      // Idle with both clocks running, from the point where every changed level has gone out
      case_begin("workload idle");
      reg_read(ADDRESS_STATUS, value);
      if (value != 0) fail($sformatf("STATUS %h before the idle phase", value));
      if (vif.upd_valid !== 1'b0 || update_waiting) fail("an update is still offered before the idle phase");
      if (compare_books("workload before idle") != 0) fail("changed levels left to send before the idle phase");

      // Start the window once the STATUS read's handshake and the gate's drain are over
      cycles(REGISTER_WAKE_CYCLES);
      updates_before_idle = updates_checked;
      idle_start = $realtime;
      idle_cycles = 0;
      awake_cycles = 0;
      $display("FIGURE idle_start_ns %0.1f", idle_start);
      while ($realtime < idle_start + IDLE_WINDOW_NS) begin
        next_cycle();
        idle_cycles++;
        if (vif.delta_ready !== 1'b0) awake_cycles++;
      end
      $display("FIGURE idle_end_ns %0.1f", $realtime);
      $display("workload: delta_ready high in %0d of %0d idle cycles", awake_cycles, idle_cycles);
      if (awake_cycles > 0) fail($sformatf("block awake in %0d of %0d cycles of the idle window", awake_cycles, idle_cycles));
      if (updates_checked != updates_before_idle) fail("updates sent in the idle phase");
      void'(compare_books("workload after idle"));
      check_registers("workload after idle", 2);
      case_end("workload idle");
    endtask

    // rebuild: full rebuilds from register writes

    task run_rebuild();
      bit [31:0] value;
      bit [31:0] longest;

      case_begin("rebuild after ENABLE write");
      fresh_start();
      populate_all();
      settle("rebuild after populating");
      write_enable(32'h0000_FFFF);
      settle("rebuild after ENABLE write");
      reg_read(ADDRESS_REBUILD, value);
      $display("FIGURE rebuild_cycles %0d", value);
      if (value == 0 || value > 96) fail($sformatf("full rebuild took %0d cycles, limit 96", value));
      reg_read(ADDRESS_REBUILD_MAX, longest);
      if (longest < value) fail($sformatf("REBUILD_MAX %0d below REBUILD %0d", longest, value));
      case_end("rebuild after ENABLE write");

      case_begin("rebuild after MONTH_MAP write");
      write_month_map(1, 32'h4443_4241);
      settle("rebuild after MONTH_MAP write");
      reg_read(ADDRESS_REBUILD, value);
      $display("rebuild: MONTH_MAP write rebuilt every book in %0d cycles", value);
      if (value == 0 || value > 96) fail($sformatf("full rebuild took %0d cycles, limit 96", value));
      reg_write(ADDRESS_REBUILD_MAX, 32'h1);
      expect_register(ADDRESS_REBUILD_MAX, 32'h0, "REBUILD_MAX after its clearing write");
      case_end("rebuild after MONTH_MAP write");

      // New codes reach every book once its contents change
      case_begin("rebuild codes after a content change");
      for (int m = 0; m < MONTHS; m++) add_tas(m, 0, 20, 1);
      settle("rebuild codes");
      case_end("rebuild codes after a content change");

      case_begin("rebuild with months disabled");
      write_enable(32'h0000_7FFE);
      settle("rebuild with months 0 and 15 disabled");
      reg_read(ADDRESS_REBUILD, value);
      if (value == 0 || value > 96) fail($sformatf("full rebuild took %0d cycles, limit 96", value));
      write_enable(32'h0000_FFFF);
      settle("rebuild with every month enabled again");
      check_registers("rebuild registers", 0);
      case_end("rebuild with months disabled");

      case_begin("rebuild from one estimate");
      estimate(7, 3);
      settle("rebuild after an estimate for month 7");
      reg_read(ADDRESS_REBUILD, value);
      $display("rebuild: estimate for month 7 rebuilt in %0d cycles", value);
      if (value == 0 || value > 96) fail($sformatf("estimate rebuild took %0d cycles", value));
      case_end("rebuild from one estimate");
    endtask

    // latency: uncontended delta to first update

    int worst_latency;

    task measure_latency(string name, bit [127:0] word, int limit = 22);
      bit [31:0] sequence_number;
      int latency;
      settle({"before ", name}, 0, 1'b0);
      send_one(word, sequence_number);
      latency_of(sequence_number, 400, latency);
      if (latency < 0) begin
        fail($sformatf("%s: no update carried sequence %h", name, sequence_number));
      end else begin
        $display("latency: %s took %0d cycles", name, latency);
        if (latency > limit) fail($sformatf("%s: latency %0d cycles, limit %0d", name, latency, limit));
        if (latency > worst_latency) worst_latency = latency;
      end
    endtask

    // Outright best 20 ticks above the TAS bids of month 0, one TAS ask for month 1
    task setup_next_spread_only();
      fresh_start();
      set_outright(0, 0, 30, 10, 2, 1);
      set_outright(0, 0, 29, 11, 1, 0);
      set_tas(0, 0, 10, 5, 1, 0);
      set_tas(1, 1, 2, 7, 3, 2);
      settle("next-spread setup", 0, 1'b0);
    endtask

    task case_next_spread_only(string name);
      bit [31:0] sequence_number;
      int latency;
      bit [63:0] books;
      case_begin(name);
      setup_next_spread_only();
      send_one(new_delta(OP_LEVEL_SET, BOOK_TAS, 0, 0, 9, 4, 1, 1), sequence_number);
      latency_of(sequence_number, 400, latency);
      settle(name);
      books = books_of_sequence.exists(sequence_number) ? books_of_sequence[sequence_number] : 64'b0;
      if (latency < 0) fail($sformatf("%s: no update for the TAS bid delta", name));
      else if (latency > 22) fail($sformatf("%s: first update after %0d cycles, limit 22", name, latency));
      if (books != (64'b1 << 32)) fail($sformatf("%s: delta updated books %h, only implied 0 bid expected", name, books));
      expect_model_level(name, BOOK_IMPLIED, 0, 0, 1, 4, 1, 3);
      if (mirror_level[BOOK_IMPLIED][0][0][1] != make_level(4, 1, 3) || mirror_price[BOOK_IMPLIED][0][0][1] != 7)
        fail($sformatf("%s: implied 0 bid level 1 not published as q4 c1 f3 at 7", name));
      if (latency > worst_latency) worst_latency = latency;
      $display("latency: TAS bid delta seen only in spread 0 after %0d cycles", latency);
      case_end(name);
    endtask

    // Worst latency by delta kind and by the place of the changed task among the tasks started for it
    int place_worst [3][4];
    int place_count [3][4];

    // Place of a task among a delta's marked tasks in the order that the sequencer takes them after its last start
    function int start_place(int last_task, int changed_task, int marked [$]);
      int place;
      place = 1;
      foreach (marked[k]) begin
        if (marked[k] != changed_task && (marked[k] - last_task - 1 + TASKS) % TASKS < (changed_task - last_task - 1 + TASKS) % TASKS)
          place++;
      end
      return place;
    endfunction

    // Park the sequencer on one outright task, then time a delta whose only change is in one task that it marks
    task latency_after_last_task(string tag, int kind_slot, int last_task, bit [127:0] word, int marked [$],
                                 int changed_task, int book_kind, int book_index, int book_side);
      bit [31:0] sequence_number;
      bit [63:0] books;
      int latency;
      int place;
      add_outright(last_task / 2, last_task % 2, model.outright_base[last_task / 2][last_task % 2], 0);
      settle({tag, ": sequencer parked"}, 0, 1'b0);
      send_one(word, sequence_number);
      latency_of(sequence_number, 400, latency);
      settle(tag, 0, 1'b0);
      place = start_place(last_task, changed_task, marked);
      books = books_of_sequence.exists(sequence_number) ? books_of_sequence[sequence_number] : 64'b0;
      if (books != (64'b1 << book_number(book_kind, book_index, book_side)))
        fail($sformatf("%s: the delta updated books %h, only %s expected", tag, books, book_name(book_kind, book_index, book_side)));
      if (latency < 0) begin
        fail($sformatf("%s: no update carried sequence %h", tag, sequence_number));
        return;
      end
      $display("latency: %s, last start (%0d, %s), changed task (%0d, %s) started %0d of %0d: %0d cycles", tag,
               last_task / 2, (last_task % 2 == 0) ? "bid" : "ask", changed_task / 2, (changed_task % 2 == 0) ? "bid" : "ask",
               place, marked.size(), latency);
      if (latency > 22) fail($sformatf("%s: first update %0d cycles after acceptance, limit 22", tag, latency));
      if (latency > worst_latency) worst_latency = latency;
      if (latency > place_worst[kind_slot][place - 1]) place_worst[kind_slot][place - 1] = latency;
      place_count[kind_slot][place - 1]++;
    endtask

    // Estimates and TAS levels whose only change is in the implied book built by the last task they mark
    task case_last_marked_task(string name);
      string kinds [3] = '{"estimate", "TAS bid", "TAS ask"};
      int marked [$];
      case_begin(name);
      foreach (place_worst[k, p]) begin
        place_worst[k][p] = -1;
        place_count[k][p] = 0;
      end
      for (int month = 1; month <= 13; month++) begin
        string tag;
        tag = $sformatf("%s, month %0d", name, month);
        $display("[%0t ns] latency: month %0d", $realtime, month);
        fresh_start();

        // Build the implied bid of spread m from TAS bid m and TAS ask m + 1, with the TAS bid kept out of the synthetic book
        set_tas(month, 0, 10, 50, 5, 1);
        settle({tag, ": TAS bid"}, 0, 1'b0);
        set_outright(month, 0, 16 + DEPTH, 20, 2, 0);
        settle({tag, ": outright bid"}, 0, 1'b0);
        set_tas(month + 1, 1, 5, 40, 4, 2);
        settle({tag, ": TAS ask of the next month"}, 0, 1'b0);
        set_outright(month + 1, 1, 30, 10, 1, 0);
        settle({tag, ": outright ask of the next month"}, 0, 1'b0);
        set_calendar(month, 0, 3, 7, 1, 0);
        settle({tag, ": calendar bid"}, 0, 1'b0);

        // Time an estimate for month m after each of its marked tasks and the task before them
        marked = '{2 * month, 2 * month + 1, 2 * month + 2, 2 * month + 3};
        for (int last_task = 2 * month - 1; last_task <= 2 * month + 3; last_task++)
          latency_after_last_task($sformatf("estimate month %0d", month), 0, last_task,
                                  new_delta(OP_REFERENCE, BOOK_OUTRIGHT, month, 0, (last_task % 2 == 0) ? 0 : 1),
                                  marked, 2 * month + 3, BOOK_IMPLIED, month, 0);

        // Time TAS bid levels of month m, which mark (m, bid) and (m + 1, ask)
        marked = '{2 * month, 2 * month + 3};
        latency_after_last_task($sformatf("TAS bid month %0d", month), 1, 2 * month - 1,
                                new_delta(OP_LEVEL_SET, BOOK_TAS, month, 0, 10, 30, 5, 1), marked, 2 * month + 3,
                                BOOK_IMPLIED, month, 0);
        latency_after_last_task($sformatf("TAS bid month %0d", month), 1, 2 * month + 2,
                                new_delta(OP_LEVEL_SET, BOOK_TAS, month, 0, 10, 20, 5, 1), marked, 2 * month + 3,
                                BOOK_IMPLIED, month, 0);

        // Pair a TAS ask of month m, kept behind an outright ask, with a TAS bid of month m + 1
        set_outright(month, 1, 20 - DEPTH - 2, 8, 1, 0);
        set_tas(month, 1, 20, 25, 2, 0);
        set_tas(month + 1, 0, 3, 15, 1, 1);
        settle({tag, ": TAS ask legs"}, 0, 1'b0);
        marked = '{2 * month + 1, 2 * month + 2};
        latency_after_last_task($sformatf("TAS ask month %0d", month), 2, 2 * month - 1,
                                new_delta(OP_LEVEL_SET, BOOK_TAS, month, 1, 20, 10, 2, 0), marked, 2 * month + 2,
                                BOOK_IMPLIED, month, 1);
        latency_after_last_task($sformatf("TAS ask month %0d", month), 2, 2 * month + 1,
                                new_delta(OP_LEVEL_SET, BOOK_TAS, month, 1, 20, 5, 2, 0), marked, 2 * month + 2,
                                BOOK_IMPLIED, month, 1);
      end

      // Print the worst figure by place
      foreach (place_worst[k, p]) begin
        if (place_count[k][p] > 0)
          $display("latency: %s, changed task started %0d: worst %0d cycles over %0d deltas", kinds[k], p + 1,
                   place_worst[k][p], place_count[k][p]);
      end
      case_end(name);
    endtask

    task run_latency();
      worst_latency = 0;
      case_begin("latency per delta kind");
      fresh_start();
      populate_all();
      settle("latency setup");
      measure_latency("outright bid month 3, new best", new_delta(OP_LEVEL_SET, BOOK_OUTRIGHT, 3, 0, 41, 9, 1, 0));
      measure_latency("outright ask month 12, new best", new_delta(OP_LEVEL_SET, BOOK_OUTRIGHT, 12, 1, 21, 9, 1, 0));
      measure_latency("outright bid month 0, inside level", new_delta(OP_LEVEL_ADD, BOOK_OUTRIGHT, 0, 0, 38, 3, 1, 0));
      measure_latency("TAS bid month 5", new_delta(OP_LEVEL_ADD, BOOK_TAS, 5, 0, 20, 4, 1, 0));
      measure_latency("TAS ask month 15", new_delta(OP_LEVEL_ADD, BOOK_TAS, 15, 1, 22, 4, 1, 0));
      measure_latency("TAS ask month 0", new_delta(OP_LEVEL_SET, BOOK_TAS, 0, 1, 21, 4, 1, 0));
      measure_latency("calendar bid spread 9", new_delta(OP_LEVEL_SET, BOOK_CALENDAR, 9, 0, 31, 4, 1, 0));
      measure_latency("calendar ask spread 0", new_delta(OP_LEVEL_SET, BOOK_CALENDAR, 0, 1, 1, 4, 1, 0));
      measure_latency("calendar ask spread 14", new_delta(OP_LEVEL_SET, BOOK_CALENDAR, 14, 1, 5, 4, 1, 0));
      measure_latency("estimate month 8", new_delta(OP_REFERENCE, BOOK_OUTRIGHT, 8, 0, 1));
      settle("latency after the kinds", 0);
      check_counters("latency counters", 0);
      case_end("latency per delta kind");

      // A TAS delta whose only change is in the next task's spread, for months 0 and 7
      case_next_spread_only("d: TAS bid month 0 seen only in spread 0");
      case_begin("latency next spread month 7");
      fresh_start();
      set_outright(7, 1, 5, 10, 2, 1);
      set_tas(7, 1, 25, 5, 1, 0);
      set_tas(8, 0, 30, 7, 3, 2);
      settle("month 7 next-spread setup", 0, 1'b0);
      measure_latency("TAS ask month 7 seen only in spread 7", new_delta(OP_LEVEL_SET, BOOK_TAS, 7, 1, 26, 4, 1, 0));
      settle("latency month 7");
      case_end("latency next spread month 7");

      case_last_marked_task("latency of a change in the last marked task");

      $display("FIGURE update_latency_cycles %0d", worst_latency);
    endtask

    // reset: each reset alone and together, at their minimum lengths

    // Stop offering deltas; one already taken at the coming edge still counts
    task stop_traffic();
      delta_queue.delete();
    endtask

    // Read a TICK register and adopt it in the model when it holds one of two values
    task adopt_tick(int month, int first, int second, string tag);
      bit [31:0] value;
      reg_read(ADDRESS_TICK + 12'(4 * month), value);
      if (sign16(value[15:0]) == second) begin
        void'(model.write_tick(month, 32'(second)));
      end else if (sign16(value[15:0]) == first) begin
        model.tick_offset[month] = first;
      end else begin
        fail($sformatf("%s: TICK[%0d] reads %0d, expected %0d or %0d", tag, month, sign16(value[15:0]), first, second));
        model.tick_offset[month] = sign16(value[15:0]);
      end
    endtask

    task run_reset();
      bit [127:0] replay [$];
      bit [31:0] value;
      bit [31:0] sequence_number;
      int status;
      int updates_before;

      case_begin("reset both at minimum length from the start state");
      expect_register(ADDRESS_ID, ID_VALUE, "ID after the first resets");
      check_registers("reset values");
      populate_all();
      settle("after the first resets");
      case_end("reset both at minimum length from the start state");

      // Every counter counts, then rst_n alone clears them all
      case_begin("rst_n clears every counter");
      set_outright(2, 0, 40, 600000, 1, 0);
      add_outright(2, 0, 40, 524287, 1, 0);
      add_outright(2, 0, 37, -5, 0, 0);
      set_outright(2, 0, 500, 10, 1, 0);
      put(new_delta(9, BOOK_OUTRIGHT, 2, 0, 0));
      shift_outright(2, 1, 32767);
      for (int step = 0; step < 600; step++) put(flood_delta(BOOK_TAS, 0, step));
      settle("counters before rst_n", 1);
      for (int address = ADDRESS_ACCEPTED; address <= ADDRESS_GUARDS; address += 4) begin
        reg_read(12'(address), value);
        if (value == 0) fail($sformatf("counter at %h reads zero before rst_n", address));
      end
      pulse_reset(4);
      cycles(4);
      for (int address = ADDRESS_ACCEPTED; address <= ADDRESS_GUARDS; address += 4)
        expect_register(12'(address), 32'b0, "counter after rst_n");
      check_registers("registers after rst_n", 0);
      populate_all();
      settle("populated again after rst_n");
      case_end("rst_n clears every counter");

      // rst_n alone with deltas, updates and backpressure in flight, then the same deltas again
      case_begin("rst_n alone in mid-traffic, then replay");
      replay.delete();
      for (int k = 0; k < 200; k++) replay.push_back(random_delta());
      foreach (replay[k]) put(replay[k]);
      ready_percent = 40;
      cycles(180);
      reset_remaining = 4;
      cycles(1);
      stop_traffic();
      cycles(8);
      ready_percent = 100;
      updates_before = updates_checked;
      cycles(150);
      if (updates_checked != updates_before) fail("updates sent after rst_n with no delta since");
      $display("reset: rst_n in mid-traffic, %0d deltas discarded at the reset edge, replaying", discarded_deltas);
      foreach (replay[k]) put(replay[k]);
      drain();
      settle("replay after rst_n");
      check_registers("registers after replay");
      case_end("rst_n alone in mid-traffic, then replay");

      // HRESETn alone: the clk domain goes on
      case_begin("HRESETn alone in mid-traffic");
      fork
        random_traffic(300);
        begin
          cycles(100);
          fork
            begin
              bit [31:0] unused;
              int abandoned_status;
              ahb_access(1'b0, ADDRESS_ID, 32'b0, 3'd2, unused, abandoned_status);
            end
            begin
              ahb.cycles(2);
              pulse_hreset(4);
            end
          join
        end
      join
      expect_register(ADDRESS_ID, ID_VALUE, "ID after HRESETn");
      settle("after HRESETn in mid-traffic");
      check_registers("registers after HRESETn");
      case_end("HRESETn alone in mid-traffic");

      case_begin("both resets together in mid-traffic");
      fork
        random_traffic(200);
        begin
          cycles(120);
          fork
            pulse_reset(4);
            pulse_hreset(4);
          join
          stop_traffic();
        end
      join
      drain();
      populate_all();
      settle("after both resets in mid-traffic");
      check_registers("registers after both resets");
      case_end("both resets together in mid-traffic");

      // A delta and an AHB transfer in the first cycle after each reset
      case_begin("access in the first cycle after rst_n");
      reset_remaining = 4;
      cycles(2);
      set_outright(5, 0, 33, 17, 2, 1);
      while (reset_remaining > 0) next_cycle();
      drain();
      settle("first delta after rst_n");
      if (model.accepted != 1) fail($sformatf("%0d deltas applied, expected the one offered at release", model.accepted));
      reset_remaining = 4;
      cycles(1);
      while (reset_remaining > 0) next_cycle();
      write_tick(1, 32'd5);
      expect_signed16(ADDRESS_TICK + 12'h4, 5, "TICK[1] written just after rst_n");
      case_end("access in the first cycle after rst_n");

      case_begin("access in the first cycle after HRESETn");
      ahb.hold_reset(4);
      ahb.next_step();
      ahb.wait_reset_done();
      ahb_access(1'b0, ADDRESS_ID, 32'b0, 3'd2, value, status);
      if (status != AHB_OKAY || value != ID_VALUE) fail($sformatf("first read after HRESETn: status %0d data %h", status, value));
      write_tick(1, 32'd6);
      expect_signed16(ADDRESS_TICK + 12'h4, 6, "TICK[1] after HRESETn");
      case_end("access in the first cycle after HRESETn");

      // rst_n at each clk cycle of a write and of a read
      case_begin("rst_n at each clk cycle of an AHB write");
      for (int offset = 0; offset < 26; offset++) begin
        write_tick(2, 32'd11);
        fork
          begin
            bit [31:0] unused;
            ahb_access(1'b1, ADDRESS_TICK + 12'h8, 32'd22, 3'd2, unused, status);
          end
          begin
            cycles(offset);
            pulse_reset(4);
          end
        join
        cycles(2);
        if (status == AHB_ERROR) adopt_tick(2, 0, 0, "write refused in rst_n");
        else if (status == AHB_OKAY) adopt_tick(2, 0, 22, "write around rst_n");
        else fail($sformatf("write around rst_n at offset %0d ended with status %0d", offset, status));
        expect_register(ADDRESS_ID, ID_VALUE, "ID after rst_n in a write");
        if (offset % 8 == 7) $display("reset: rst_n swept over %0d clk cycles of a write", offset + 1);
      end
      case_end("rst_n at each clk cycle of an AHB write");

      case_begin("rst_n at each clk cycle of an AHB read");
      for (int offset = 0; offset < 26; offset++) begin
        write_tick(2, 32'd33);
        fork
          ahb_access(1'b0, ADDRESS_TICK + 12'h8, 32'b0, 3'd2, value, status);
          begin
            cycles(offset);
            pulse_reset(4);
          end
        join
        if (status == AHB_OKAY && value[15:0] != 16'd33 && value[15:0] != 16'd0)
          fail($sformatf("read around rst_n at offset %0d returned %h", offset, value));
        if (status != AHB_OKAY && status != AHB_ERROR)
          fail($sformatf("read around rst_n at offset %0d ended with status %0d", offset, status));
        cycles(2);
        expect_signed16(ADDRESS_TICK + 12'h8, 0, "TICK[2] after rst_n");
        if (offset % 8 == 7) $display("reset: rst_n swept over %0d clk cycles of a read", offset + 1);
      end
      case_end("rst_n at each clk cycle of an AHB read");

      // HRESETn at each HCLK cycle of a write and of a read
      case_begin("HRESETn at each HCLK cycle of an AHB write");
      for (int offset = 0; offset < 8; offset++) begin
        write_tick(3, 32'd44);
        model.register_marked[6] = 1'b1;
        model.register_marked[7] = 1'b1;
        model.register_marked[8] = 1'b1;
        model.register_marked[9] = 1'b1;
        fork
          begin
            bit [31:0] unused;
            ahb_access(1'b1, ADDRESS_TICK + 12'hC, 32'd55, 3'd2, unused, status);
          end
          begin
            ahb.cycles(offset);
            pulse_hreset(4);
          end
        join
        if (status != AHB_OKAY && status != AHB_ABANDONED)
          fail($sformatf("write around HRESETn at offset %0d ended with status %0d", offset, status));
        adopt_tick(3, 44, 55, "write around HRESETn");
      end
      case_end("HRESETn at each HCLK cycle of an AHB write");

      case_begin("HRESETn at each HCLK cycle of an AHB read");
      for (int offset = 0; offset < 8; offset++) begin
        fork
          ahb_access(1'b0, ADDRESS_ID, 32'b0, 3'd2, value, status);
          begin
            ahb.cycles(offset);
            pulse_hreset(4);
          end
        join
        if (status == AHB_OKAY && value != ID_VALUE) fail($sformatf("read around HRESETn returned %h", value));
        if (status != AHB_OKAY && status != AHB_ABANDONED)
          fail($sformatf("read around HRESETn at offset %0d ended with status %0d", offset, status));
        expect_register(ADDRESS_ID, ID_VALUE, "ID after HRESETn in a read");
      end
      case_end("HRESETn at each HCLK cycle of an AHB read");

      case_begin("both resets at each HCLK cycle of an AHB write");
      for (int offset = 0; offset < 8; offset++) begin
        write_tick(4, 32'd66);
        fork
          begin
            bit [31:0] unused;
            ahb_access(1'b1, ADDRESS_TICK + 12'h10, 32'd77, 3'd2, unused, status);
          end
          begin
            ahb.cycles(offset);
            fork
              pulse_hreset(4);
              pulse_reset(4);
            join
          end
        join
        if (status == AHB_ERROR) fail("write around both resets ended with ERROR after HRESETn");
        adopt_tick(4, 0, 77, "write around both resets");
      end
      settle("after the reset sweeps");
      check_registers("registers after the reset sweeps");
      case_end("both resets at each HCLK cycle of an AHB write");

      // Scan shift scrambles the state; the resets must bring back empty books
      case_begin("scan shift then both resets");
      populate_all();
      settle("before scan shift");
      checks_enabled = 1'b0;
      ahb.checks_enabled = 1'b0;
      ready_percent = 0;
      vif.scan_en = 1'b1;
      for (int k = 0; k < 40; k++) begin
        vif.scan_in = 16'(random_word());
        next_cycle();
      end
      vif.scan_en = 1'b0;
      vif.scan_in = '0;
      cycles(2);
      fork
        pulse_reset(4);
        pulse_hreset(4);
      join
      ready_percent = 100;
      cycles(2);
      checks_enabled = 1'b1;
      ahb.checks_enabled = 1'b1;
      updates_before = updates_checked;
      cycles(200);
      if (updates_checked != updates_before) fail("updates sent after scan shift and reset with no delta");
      check_registers("registers after scan shift and reset");
      populate_all();
      send_one(new_delta(OP_LEVEL_ADD, BOOK_TAS, 9, 1, 23, 5, 1, 0), sequence_number);
      settle("after scan shift and reset");
      case_end("scan shift then both resets");
    endtask

    // ahb: responses, wait states and every register

    task run_ahb();
      bit [31:0] value;
      bit [31:0] first_read;
      bit [31:0] second_read;
      int status;
      int second_status;
      int unmapped [12] = '{'h018, 'h01C, 'h030, 'h03C, 'h0C0, 'h0FC, 'h1F8, 'h1FC, 'h220, 'h3FC, 'h800, 'hFFC};

      case_begin("ahb reset values of every register");
      fresh_start();
      check_registers("reset values");
      expect_register(ADDRESS_REBUILD, 32'b0, "REBUILD after reset");
      expect_register(ADDRESS_REBUILD_MAX, 32'b0, "REBUILD_MAX after reset");
      case_end("ahb reset values of every register");

      case_begin("ahb read-write registers");
      write_enable(32'hFFFF_5A5A);
      expect_register(ADDRESS_ENABLE, 32'h0000_5A5A, "ENABLE");
      write_enable(32'h0000_FFFF);
      for (int n = 0; n < 4; n++) write_month_map(n, 32'h1020_3040 + 32'h0101_0101 * n);
      for (int n = 0; n < 4; n++) expect_register(ADDRESS_MONTH_MAP + 12'(4 * n), model.month_map[n], "MONTH_MAP");
      for (int m = 0; m < MONTHS; m++) write_tick(m, (m % 2 == 0) ? 32'(m * 100) : 32'hABCD_0000 | 32'(16'(-m * 7)));
      for (int m = 0; m < MONTHS; m++) expect_signed16(ADDRESS_TICK + 12'(4 * m), model.tick_offset[m], "TICK");
      for (int m = 0; m < MONTHS; m++) write_tick(m, 32'b0);
      case_end("ahb read-write registers");

      case_begin("ahb counters and their clearing writes");
      set_outright(0, 0, 5, 10);
      set_outright(0, 0, 100, 10);
      put(new_delta(9, 0, 0, 0, 0));
      add_outright(0, 0, 6, -4, 1);
      set_outright(0, 0, 7, 600000, 1000);
      add_outright(0, 0, 7, 524287, 100);
      estimate(0, 32767);
      settle("counters set");
      for (int address = ADDRESS_ACCEPTED; address <= ADDRESS_GUARDS; address += 4) begin
        reg_write(12'(address), 32'h0000_0001);
        expect_register(12'(address), 32'b0, "counter after its clearing write");
      end
      model.clear_counters();
      updates_since_clear = 0;
      reg_write(ADDRESS_REBUILD_MAX, 32'hFFFF_FFFF);
      expect_register(ADDRESS_REBUILD_MAX, 32'b0, "REBUILD_MAX after its clearing write");
      check_counters("counters cleared");
      case_end("ahb counters and their clearing writes");

      case_begin("ahb errors: read-only writes");
      expect_ahb_error(1'b1, ADDRESS_ID, 32'h0, 3'd2, "ID write");
      expect_ahb_error(1'b1, ADDRESS_CONFIG, 32'h0, 3'd2, "CONFIG write");
      expect_ahb_error(1'b1, ADDRESS_STATUS, 32'h3, 3'd2, "STATUS write");
      expect_ahb_error(1'b1, ADDRESS_REBUILD, 32'h5, 3'd2, "REBUILD write");
      expect_ahb_error(1'b1, ADDRESS_REF, 32'h5, 3'd2, "REF[0] write");
      expect_ahb_error(1'b1, ADDRESS_REF + 12'h3C, 32'h5, 3'd2, "REF[15] write");
      expect_ahb_error(1'b1, ADDRESS_OBASE, 32'h5, 3'd2, "OBASE[0] write");
      expect_ahb_error(1'b1, ADDRESS_OBASE + 12'h7C, 32'h5, 3'd2, "OBASE[31] write");
      expect_ahb_error(1'b1, ADDRESS_CBASE, 32'h5, 3'd2, "CBASE[0] write");
      expect_ahb_error(1'b1, ADDRESS_CBASE + 12'h74, 32'h5, 3'd2, "CBASE[29] write");
      check_registers("after read-only writes");
      case_end("ahb errors: read-only writes");

      case_begin("ahb errors: unmapped, size and alignment");
      foreach (unmapped[k]) begin
        expect_ahb_error(1'b0, 12'(unmapped[k]), 32'h0, 3'd2, "unmapped read");
        expect_ahb_error(1'b1, 12'(unmapped[k]), 32'h1, 3'd2, "unmapped write");
      end
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        expect_ahb_error(1'b0, ADDRESS_ID, 32'h0, 3'(size), "read of a wrong size");
        expect_ahb_error(1'b1, ADDRESS_TICK + 12'h14, 32'h0000_0123, 3'(size), "TICK write of a wrong size");
      end
      for (int offset = 1; offset < 4; offset++) begin
        expect_ahb_error(1'b0, ADDRESS_ID + 12'(offset), 32'h0, 3'd2, "misaligned read");
        expect_ahb_error(1'b1, ADDRESS_TICK + 12'h14 + 12'(offset), 32'h0000_0123, 3'd2, "misaligned TICK write");
        expect_ahb_error(1'b1, ADDRESS_ENABLE + 12'(offset), 32'h0, 3'd2, "misaligned ENABLE write");
      end
      check_registers("after size and alignment errors");
      case_end("ahb errors: unmapped, size and alignment");

      case_begin("ahb errors: TICK range refusal");
      estimate(2, 32700);
      estimate(3, -32700);
      drain();
      write_tick(2, 32'd36);
      write_tick(2, 32'd37);
      write_tick(2, 32'hFFFF_8000);
      write_tick(3, 32'hFFFF_FF9C);
      write_tick(3, 32'hFFFF_FFBC);
      write_tick(3, 32'h0000_7FFF);
      settle("after TICK refusals");
      check_registers("after TICK refusals");
      case_end("ahb errors: TICK range refusal");

      case_begin("ahb errors: access during rst_n");
      reset_remaining = 120;
      cycles(3);
      expect_ahb_error(1'b0, ADDRESS_ID, 32'h0, 3'd2, "read in rst_n");
      expect_ahb_error(1'b1, ADDRESS_TICK + 12'h18, 32'h0000_0042, 3'd2, "TICK write in rst_n");
      expect_ahb_error(1'b1, ADDRESS_ENABLE, 32'h0000_0001, 3'd2, "ENABLE write in rst_n");
      while (reset_remaining > 0) next_cycle();
      cycles(4);
      check_registers("after access during rst_n");
      case_end("ahb errors: access during rst_n");

      case_begin("ahb wait states, idle and busy transfers");
      ahb.max_wait_states = 0;
      for (int k = 0; k < 8; k++) expect_register(ADDRESS_ID, ID_VALUE, "ID");
      $display("ahb: OKAY reads took up to %0d wait states", ahb.max_wait_states);
      if (ahb.max_wait_states == 0) fail("register reads ended without a wait state");
      ahb.transfer(1'b0, ADDRESS_ID, 3'd2, 32'b0, TRANS_IDLE, value, status);
      if (status != AHB_OKAY || ahb.last_wait_states != 0) fail("IDLE transfer did not get a zero-wait OKAY");
      ahb.transfer(1'b1, ADDRESS_TICK + 12'h1C, 3'd2, 32'h0000_0099, TRANS_BUSY, value, status);
      if (status != AHB_OKAY || ahb.last_wait_states != 0) fail("BUSY transfer did not get a zero-wait OKAY");
      expect_signed16(ADDRESS_TICK + 12'h1C, model.tick_offset[7], "TICK[7] after a BUSY write");
      case_end("ahb wait states, idle and busy transfers");

      case_begin("ahb pipelined transfers");
      foreach (model.register_marked[t]) model.register_marked[t] = 1'b1;
      ahb.transfer_pair(1'b1, ADDRESS_TICK + 12'h20, 32'h0000_0123, 1'b0, ADDRESS_TICK + 12'h20, 32'b0,
                        first_read, second_read, status, second_status);
      if (status != AHB_OKAY || second_status != AHB_OKAY || second_read[15:0] != 16'h0123)
        fail($sformatf("write then read of TICK[8]: status %0d %0d, read %h", status, second_status, second_read));
      void'(model.write_tick(8, 32'h0000_0123));
      ahb.transfer_pair(1'b0, ADDRESS_ID, 32'b0, 1'b0, ADDRESS_CONFIG, 32'b0, first_read, second_read, status, second_status);
      if (status != AHB_OKAY || second_status != AHB_OKAY || first_read != ID_VALUE || second_read != CONFIG_VALUE)
        fail($sformatf("ID then CONFIG read back to back: %h %h", first_read, second_read));
      ahb.transfer_pair(1'b0, ADDRESS_ID, 32'b0, 1'b1, ADDRESS_ID, 32'b0, first_read, second_read, status, second_status);
      if (status != AHB_OKAY || second_status != AHB_ERROR)
        fail($sformatf("read then read-only write back to back: status %0d %0d", status, second_status));
      case_end("ahb pipelined transfers");

      case_begin("ahb address phase behind another slave");
      ahb.transfer_behind_foreign(1'b1, ADDRESS_TICK + 12'h24, 32'h0000_0321, 3, value, status);
      if (status != AHB_OKAY) fail($sformatf("write behind another slave ended with status %0d", status));
      void'(model.write_tick(9, 32'h0000_0321));
      ahb.transfer_behind_foreign(1'b0, ADDRESS_TICK + 12'h24, 32'b0, 5, value, status);
      if (status != AHB_OKAY || value[15:0] != 16'h0321) fail($sformatf("read behind another slave: %h", value));
      settle("after AHB cases");
      check_registers("final registers", 0);
      case_end("ahb address phase behind another slave");
    endtask

    // window: shifts of every size, edges and wrapped slot indices

    int shift_sizes [18] = '{1, -1, 7, -8, 31, -31, 32, -32, 33, -33, 63, -63, 64, -64, 65, -65, 100, -100};

    task case_shift_sizes(string name, int book, int index);
      int length;
      case_begin(name);
      length = (book == BOOK_OUTRIGHT) ? OUTRIGHT_SLOTS : LADDER_SLOTS;
      for (int side = 0; side < 2; side++) begin
        foreach (shift_sizes[k]) begin
          int base;
          base = (book == BOOK_OUTRIGHT) ? model.outright_base[index][side] : model.calendar_base[index][side];

          // Fill both edges and the middle before each shift
          for (int offset = 0; offset < length; offset += (length / 8) + k % 3) begin
            put(new_delta(OP_LEVEL_SET, book, index, side, base + offset, 3 + offset + k, 1 + k % 5, offset % 4));
          end
          put(new_delta(OP_LEVEL_SET, book, index, side, base + length - 1, 50 + k, 2, 1));
          put(new_delta(OP_LEVEL_SET, book, index, side, base, 60 + k, 3, 2));
          put(new_delta(OP_WINDOW_SHIFT, book, index, side, shift_sizes[k]));
          settle($sformatf("%s side %0d after a shift of %0d", name, side, shift_sizes[k]), 0, 1'b0);
        end
        $display("window: %s side %0d swept over %0d shift sizes", name, side, $size(shift_sizes));
      end
      check_counters(name);
      case_end(name);
    endtask

    // Books whose windows reach past a ladder's window edge
    task case_window_edges(string name);
      case_begin(name);
      fresh_start();

      // Outright bid of month 6 at both edges, TAS bids above the window
      shift_outright(6, 0, 200);
      for (int tick = 200; tick < 203; tick++) set_outright(6, 0, tick, tick - 190, 1, 0);
      for (int tick = 261; tick < 264; tick++) set_outright(6, 0, tick, tick - 250, 2, 1);
      settle({name, ": bid best at the top edge"}, 0, 1'b0);
      estimate(6, 256);
      set_tas(6, 0, 10, 5, 1, 2);
      settle({name, ": synthetic bid above the outright window"}, 0, 1'b0);

      // Outright ask of month 10, TAS asks below the window
      shift_outright(10, 1, 200);
      for (int tick = 200; tick < 203; tick++) set_outright(10, 1, tick, tick - 190, 1, 0);
      for (int tick = 261; tick < 264; tick++) set_outright(10, 1, tick, tick - 250, 2, 1);
      settle({name, ": ask best at the bottom edge"}, 0, 1'b0);
      estimate(10, 190);
      set_tas(10, 1, 7, 5, 1, 2);
      settle({name, ": synthetic ask below the outright window"}, 0, 1'b0);

      // A lone level at each edge
      shift_outright(7, 0, 300);
      set_outright(7, 0, 300, 9, 1, 0);
      shift_outright(7, 1, 300);
      set_outright(7, 1, 363, 9, 1, 0);
      settle({name, ": lone levels at the far edges"}, 0, 1'b0);

      // Ticks at each edge and one past it
      set_outright(6, 0, 199, 1, 1, 0);
      set_outright(6, 0, 264, 1, 1, 0);
      set_outright(6, 0, 200, 44, 1, 0);
      set_outright(6, 0, 263, 45, 1, 0);
      set_calendar(1, 0, -1, 1, 1, 0);
      set_calendar(1, 0, 32, 1, 1, 0);
      set_calendar(1, 0, 0, 4, 1, 0);
      set_calendar(1, 0, 31, 5, 1, 0);
      set_tas(11, 0, -1, 1, 1, 0);
      set_tas(11, 0, 32, 1, 1, 0);
      set_tas(11, 0, 64, 1, 1, 0);
      settle({name, ": ticks at the edges and past them"});

      // Calendar window of spread 2 with implied prices outside it
      shift_calendar(2, 0, 500);
      shift_calendar(2, 1, 500);
      for (int side = 0; side < 2; side++) begin
        set_calendar(2, side, 500, 11, 1, 1);
        set_calendar(2, side, 501, 12, 1, 1);
        set_calendar(2, side, 530, 13, 1, 2);
        set_calendar(2, side, 531, 14, 1, 2);
      end
      estimate(2, 600);
      estimate(3, 72);
      set_tas(2, 0, 4, 20, 2, 0);
      set_tas(3, 1, 0, 21, 2, 0);
      set_tas(2, 1, 0, 22, 2, 0);
      set_tas(3, 0, 31, 23, 2, 0);
      settle({name, ": implied prices past the calendar window"}, 0, 1'b0);

      // TAS windows that run past slot 0 and slot 31
      for (int slot = 28; slot < 32; slot++) set_tas(12, 1, slot, slot, 1, 1);
      for (int slot = 0; slot < 4; slot++) set_tas(12, 0, slot, slot + 1, 1, 2);
      for (int slot = 0; slot < 4; slot++) set_tas(13, 0, slot, 40 + slot, 1, 0);
      for (int slot = 28; slot < 32; slot++) set_tas(13, 1, slot, 50 + slot, 1, 0);
      settle({name, ": TAS windows past the slot range"});
      case_end(name);
    endtask

    task case_wrapped_best(string name);
      case_begin(name);
      fresh_start();
      shift_outright(1, 0, 970);
      shift_outright(1, 1, 970);
      set_outright(1, 0, 970, 8, 1, 0);
      set_outright(1, 0, 1025, 9, 1, 0);
      set_outright(1, 1, 970, 10, 1, 0);
      set_outright(1, 1, 1025, 11, 1, 0);
      shift_calendar(5, 0, 970);
      shift_calendar(5, 1, 970);
      set_calendar(5, 0, 970, 3, 1, 0);
      set_calendar(5, 0, 1000, 4, 1, 0);
      set_calendar(5, 1, 970, 5, 1, 0);
      set_calendar(5, 1, 1000, 6, 1, 0);
      settle({name, ": slots 10 and 1"});
      shift_outright(1, 0, 30);
      shift_outright(1, 1, -30);
      shift_calendar(5, 0, 20);
      shift_calendar(5, 1, -5);
      settle({name, ": after partial shifts"});
      case_end(name);
    endtask

    task case_base_range(string name);
      case_begin(name);
      fresh_start();
      shift_outright(13, 1, 32704);
      shift_outright(13, 1, 1);
      shift_outright(13, 0, -32768);
      shift_outright(13, 0, -1);
      shift_calendar(7, 0, 32736);
      shift_calendar(7, 0, 1);
      shift_calendar(7, 1, -32768);
      shift_calendar(7, 1, -1);
      set_outright(13, 1, 32767, 5, 1, 0);
      set_outright(13, 1, 32760, 6, 1, 0);
      set_outright(13, 0, -32768, 7, 1, 0);
      set_outright(13, 0, -32765, 8, 1, 0);
      set_calendar(7, 0, 32767, 9, 1, 0);
      set_calendar(7, 1, -32768, 10, 1, 0);
      settle({name, ": ladders at the ends of the price range"});
      check_registers(name);
      case_end(name);
    endtask

    task run_window();
      fresh_start();
      populate_all();
      settle("window setup");
      case_shift_sizes("window shifts of every size, outright month 3", BOOK_OUTRIGHT, 3);
      case_shift_sizes("window shifts of every size, calendar spread 4", BOOK_CALENDAR, 4);
      check_registers("window bases", 0);
      case_window_edges("R2 window edges");
      case_wrapped_best("R12 best after wrapping shifts");
      case_base_range("window bases at the price limits");
    endtask

    // saturation: every adder and the 16-bit price range

    task case_ingress_saturation(string name);
      case_begin(name);
      fresh_start();
      set_outright(2, 0, 40, 600000, 1000, 0);
      add_outright(2, 0, 40, 524287, 100, 1);
      add_outright(2, 0, 40, 1, 1, 1);
      set_outright(2, 0, 38, 5, 3, 0);
      add_outright(2, 0, 38, -10, 0, 0);
      set_outright(2, 0, 39, 10, 3, 0);
      add_outright(2, 0, 39, 1, -5, 0);
      add_outright(2, 0, 37, -3, 1, 0);
      add_tas(2, 1, 4, 524287, 511, 0);
      add_tas(2, 1, 4, 524287, 511, 0);
      add_tas(2, 1, 4, 524287, 511, 3);
      add_calendar(2, 1, 9, -524288, -512, 0);
      add_calendar(2, 1, 9, 20, -512, 0);
      settle({name, ": ladders"});
      case_end(name);
    endtask

    task case_book_saturation(string name);
      case_begin(name);
      fresh_start();

      // Synthetic adder
      write_tick(4, 32'd9);
      set_outright(4, 0, 40, 1000000, 800, 1);
      set_tas(4, 0, 31, 100000, 500, 2);
      set_outright(4, 1, 50, 1048575, 1023, 0);
      set_tas(4, 1, 30, 1, 1, 0);
      set_tas(4, 1, 31, 1, 1, 0);

      // Anti-diagonal sums, then the calendar on top
      set_tas(8, 0, 20, 600000, 600, 0);
      set_tas(8, 0, 19, 600000, 600, 1);
      set_tas(9, 1, 5, 600000, 600, 0);
      set_tas(9, 1, 6, 600000, 600, 2);
      set_calendar(8, 0, 14, 1, 1, 0);
      set_calendar(8, 0, 15, 600000, 600, 0);
      settle({name, ": synthetic and implied adders"});
      expect_model_level(name, BOOK_IMPLIED, 8, 0, 1, QUANTITY_MAX, COUNT_MAX, 3);
      expect_model_level(name, BOOK_SYNTHETIC, 4, 0, 0, QUANTITY_MAX, COUNT_MAX, 3);
      case_end(name);
    endtask

    task case_price_range(string name);
      case_begin(name);
      fresh_start();

      // Estimates and tick offsets at the range limits
      estimate(1, 32736);
      estimate(1, 32737);
      estimate(2, -32768);
      estimate(2, -32769 + 65536);
      drain();
      write_tick(1, 32'd1);
      write_tick(1, 32'd0);
      write_tick(2, 32'hFFFF_FFFF);
      write_tick(2, 32'd5);
      estimate(2, -32773);
      estimate(2, -32774 + 65536);

      // Synthetic books at the ends of the range
      estimate(5, 32736);
      set_tas(5, 1, 31, 3, 1, 0);
      set_tas(5, 1, 28, 4, 1, 0);
      shift_outright(5, 1, 32704);
      set_outright(5, 1, 32766, 5, 1, 1);
      estimate(6, -32768);
      set_tas(6, 0, 2, 6, 1, 0);
      set_tas(6, 0, 0, 7, 1, 0);
      settle({name, ": synthetic books at the range ends"});

      // Spreads past 16 bits on both sides
      estimate(10, 32736);
      estimate(11, -2);
      for (int k = 0; k < 3; k++) begin
        set_tas(10, 0, 31 - k, 10 * (k + 1), 1, 0);
        set_tas(11, 1, k, k + 1, 1, 0);
      end
      estimate(12, -32768);
      estimate(13, 0);
      for (int k = 0; k < 3; k++) begin
        set_tas(12, 1, k, 10 * (k + 1), 1, 1);
        set_tas(13, 0, 2 - k, k + 1, 1, 2);
      end
      estimate(0, 32736);
      estimate(1, -32768);
      set_tas(0, 0, 31, 9, 1, 0);
      set_tas(1, 1, 0, 9, 1, 0);
      set_calendar(0, 0, 5, 9, 1, 0);
      settle({name, ": spreads past the range"});
      check_registers(name);
      case_end(name);
    endtask

    // Published count of one book level, with the level's quantity expected by the model
    function void expect_saturated_count(string tag, int kind, int index, int side, int level);
      bit [31:0] published;
      published = mirror_level[kind][index][side][level];
      if (!mirror_sent[kind][index][side][level] || level_count(published) != COUNT_MAX ||
          published != model_level(kind, index, side, level))
        fail($sformatf("%s: %s level %0d published q%0d c%0d, expected q%0d c%0d", tag,
                       book_name(kind, index, side), level, level_quantity(published), level_count(published),
                       level_quantity(model_level(kind, index, side, level)), COUNT_MAX));
    endfunction

    // Counts past 1023 at every level of every book adder
    task case_saturation_every_level(string name);
      case_begin(name);
      fresh_start();

      // Synthetic bid of month 4 and ask of month 5, outright and TAS at each price
      write_tick(4, 32'd9);
      write_tick(5, 32'd50);
      for (int level = 0; level < DEPTH; level++) begin
        set_outright(4, 0, 40 - level, 200 + level, 600 + 50 * level, level % 4);
        set_tas(4, 0, 31 - level, 300 + level, 500 + 40 * level, (level + 1) % 4);
        set_outright(5, 1, 50 + level, 400 + level, 1023, 0);
        set_tas(5, 1, level, 10 + level, 1 + level, 1);
      end

      // Implied bid of spread 8: every anti-diagonal plus a calendar level at its price
      for (int level = 0; level < DEPTH; level++) begin
        set_tas(8, 0, 20 - level, 100 + level, 600, 0);
        set_tas(9, 1, 5 + level, 120 + level, 700, level % 2);
        set_calendar(8, 0, 15 - level, 30 + level, 900 - 20 * level, 2);
      end
      settle({name, ": books with counts past the limit"});
      for (int level = 0; level < DEPTH; level++) begin
        expect_saturated_count(name, BOOK_SYNTHETIC, 4, 0, level);
        expect_saturated_count(name, BOOK_SYNTHETIC, 5, 1, level);
        expect_saturated_count(name, BOOK_IMPLIED, 8, 0, level);
      end
      $display("[%0t ns] saturation: counts at %0d published at every level of three books", $realtime, COUNT_MAX);

      // Step the synthetic counts down to just below the limit, then back over it
      for (int level = 0; level < DEPTH; level++) begin
        set_tas(4, 0, 31 - level, 300 + level, COUNT_MAX - (600 + 50 * level) - 1, 0);
      end
      settle({name, ": synthetic counts one below the limit"});
      for (int level = 0; level < DEPTH; level++) begin
        if (level_count(mirror_level[BOOK_SYNTHETIC][4][0][level]) != COUNT_MAX - 1)
          fail($sformatf("%s: synthetic 4 bid level %0d count %0d, expected %0d", name, level,
                         level_count(mirror_level[BOOK_SYNTHETIC][4][0][level]), COUNT_MAX - 1));
        add_tas(4, 0, 31 - level, 1, 2, 0);
      end
      settle({name, ": synthetic counts one past the limit"});
      for (int level = 0; level < DEPTH; level++) expect_saturated_count(name, BOOK_SYNTHETIC, 4, 0, level);
      case_end(name);
    endtask

    task run_saturation();
      case_ingress_saturation("saturation at the ingress adder");
      case_book_saturation("saturation at the synthetic, grid and calendar adders");
      case_saturation_every_level("saturation at every level of each book adder");
      case_price_range("price range of estimates, ticks and spreads");
    endtask

    // backpressure: long stretches of upd_ready low

    task wait_update_offered(int limit);
      int waited;
      waited = 0;
      while (vif.upd_valid !== 1'b1 && waited < limit) begin
        next_cycle();
        waited++;
      end
      if (vif.upd_valid !== 1'b1) fail("no update offered while upd_ready is low");
    endtask

    // A book rebuilt twice while its row waits at the output
    task case_rebuilt_while_waiting(string name);
      case_begin(name);
      fresh_start();
      populate_all();
      settle({name, ": setup"});
      ready_percent = 0;
      set_outright(4, 0, 40, 111, 1, 0);
      wait_update_offered(200);
      set_outright(4, 0, 40, 222, 2, 0);
      cycles(30);
      set_outright(4, 0, 40, 333, 3, 1);
      set_outright(4, 0, 38, 444, 4, 2);
      cycles(100);
      settle({name, ": upd_ready back high"});
      if (mirror_level[BOOK_SYNTHETIC][4][0][0] != make_level(333, 3, 1) ||
          mirror_level[BOOK_SYNTHETIC][4][0][2] != make_level(444, 4, 2))
        fail($sformatf("%s: synthetic 4 bid ends with q%0d and q%0d, not the newest 333 and 444", name,
                       level_quantity(mirror_level[BOOK_SYNTHETIC][4][0][0]),
                       level_quantity(mirror_level[BOOK_SYNTHETIC][4][0][2])));

      // Emitter busy with many books while one is rebuilt twice
      estimate(6, 2);
      estimate(9, 1);
      set_outright(9, 1, 21, 5, 1, 0);
      set_outright(9, 1, 21, 6, 1, 0);
      set_outright(9, 1, 21, 7, 2, 3);
      settle({name, ": emitter busy"});
      case_end(name);
    endtask

    // Let one delta's rebuild reach the emitter before the next delta
    task let_rebuild();
      drain();
      cycles(40);
    endtask

    // Every update logged since upd_ready rose carries its book's latest level, price and sequence
    function void check_latest_values(string tag);
      foreach (update_log[k]) begin
        int kind;
        int index;
        int side;
        int level;
        int price;
        bit [31:0] expected;
        kind = int'(update_log[k][1:0]);
        index = int'(update_log[k][5:2]);
        side = int'(update_log[k][6]);
        level = int'(update_log[k][10:8]);
        model.build_book(kind, index, side);
        expected = model.book_level[level];
        price = model.outward(model.book_best, side, level);
        if (update_log[k][63:32] != expected || (expected != 0 && sign16(update_log[k][31:16]) != sign16(price[15:0])))
          fail($sformatf("%s: %s level %0d sent q%0d at %0d, the book then held q%0d at %0d", tag,
                         book_name(kind, index, side), level, level_quantity(update_log[k][63:32]),
                         sign16(update_log[k][31:16]), level_quantity(expected), price));
        if (update_log[k][95:64] != model.task_sequence[task_of_book(kind, index, side)])
          fail($sformatf("%s: %s level %0d sent sequence %h, the latest for its task is %h", tag,
                         book_name(kind, index, side), level, update_log[k][95:64],
                         model.task_sequence[task_of_book(kind, index, side)]));
      end
      $display("[%0t ns] %s: %0d updates after upd_ready rose, all with the latest values", $realtime, tag, update_log.size());
      logging_updates = 1'b0;
      update_log.delete();
    endfunction

    task hold_updates();
      ready_percent = 0;
      update_log.delete();
      logging_updates = 1'b1;
    endtask

    task release_updates(string tag);
      ready_percent = 100;
      settle(tag);
      check_latest_values(tag);
    endtask

    // Rows rebuilt while they wait in the two-entry queue, beside the book of the other side
    task case_queue_replacement(string name);
      case_begin(name);

      // Second entry rebuilt, the other side of its month in its mask only
      fresh_start();
      hold_updates();
      set_outright(9, 0, 40, 11, 1, 0);
      let_rebuild();
      set_outright(3, 0, 40, 21, 1, 0);
      let_rebuild();
      set_outright(6, 0, 40, 31, 1, 0);
      let_rebuild();
      set_outright(6, 1, 44, 41, 1, 0);
      let_rebuild();
      set_outright(6, 0, 40, 32, 2, 1);
      let_rebuild();
      set_outright(6, 0, 38, 33, 3, 2);
      let_rebuild();
      set_outright(6, 1, 44, 42, 2, 1);
      let_rebuild();
      set_outright(6, 1, 45, 43, 1, 3);
      let_rebuild();
      release_updates({name, ": second entry, other side in its mask"});

      // Both entries hold the two sides of one month
      fresh_start();
      hold_updates();
      set_outright(10, 0, 40, 51, 1, 0);
      let_rebuild();
      set_outright(7, 1, 44, 61, 1, 0);
      let_rebuild();
      set_outright(7, 0, 40, 71, 1, 0);
      let_rebuild();
      set_outright(7, 0, 40, 72, 2, 1);
      let_rebuild();
      set_outright(7, 1, 44, 62, 2, 2);
      let_rebuild();
      set_outright(7, 0, 41, 73, 3, 3);
      let_rebuild();
      release_updates({name, ": both sides of month 7 queued"});

      // Synthetic and implied rows of one task fill the queue, the next task's rows wait in their masks
      fresh_start();
      set_tas(5, 1, 3, 81, 1, 0);
      set_tas(5, 0, 20, 82, 1, 0);
      settle({name, ": month 5 TAS legs"});
      hold_updates();
      set_outright(11, 0, 40, 5, 1, 0);
      let_rebuild();
      set_tas(6, 0, 20, 91, 1, 0);
      let_rebuild();
      set_tas(6, 1, 3, 93, 1, 0);
      let_rebuild();
      set_tas(6, 0, 20, 92, 2, 1);
      let_rebuild();
      set_tas(6, 0, 19, 95, 1, 2);
      let_rebuild();
      set_tas(6, 1, 3, 94, 2, 1);
      let_rebuild();
      release_updates({name, ": synthetic and implied rows of month 6"});
      case_end(name);
    endtask

    task case_long_backpressure(string name);
      case_begin(name);
      fresh_start();
      populate_all();
      settle({name, ": setup"});
      ready_percent = 0;
      random_traffic(300);
      cycles(300);
      settle({name, ": after 900 cycles low"});
      ready_percent = 5;
      random_traffic(300);
      settle({name, ": ready 1 in 20"});
      ready_percent = 50;
      random_traffic(300);
      settle({name, ": ready 1 in 2"});

      // More changed books than the row queue holds
      ready_percent = 0;
      for (int m = 0; m < 12; m++) set_outright(m, m % 2, (m % 2 == 0) ? 41 : 43, 90 + m, 1, 0);
      cycles(80);
      settle({name, ": queue overflow"});
      case_end(name);
    endtask

    // Updates transferred before the first one of a book, or -1 when it never went out
    function int updates_ahead_of(int kind, int index, int side);
      foreach (update_log[k]) begin
        if (int'(update_log[k][1:0]) == kind && int'(update_log[k][5:2]) == index && int'(update_log[k][6]) == side)
          return k;
      end
      return -1;
    endfunction

    // A queued row waits behind two books whose best price moves with every rebuild
    task case_queue_order(string name);
      int ahead;
      int pacing [2] = '{0, 2};
      case_begin(name);
      foreach (pacing[p]) begin
        fresh_start();
        for (int level = 0; level < DEPTH; level++) begin
          set_outright(2, 0, 40 - level, 20 + level, 1, 0);
          set_outright(3, 0, 40 - level, 30 + level, 1, 0);
          set_outright(9, 1, 44 + level, 40 + level, 1, 0);
        end
        settle({name, ": setup"});

        // Month 2 in progress, then month 9 ask and month 3 bid queued behind it
        hold_updates();
        set_outright(2, 0, 41, 9, 1, 0);
        let_rebuild();
        set_outright(9, 1, 44, 77, 2, 1);
        let_rebuild();
        set_outright(3, 0, 41, 9, 1, 0);
        let_rebuild();

        // Keep both bids changing while upd_ready is high one cycle in four
        ready_percent = 25;
        for (int step = 0; step < 120; step++) begin
          set_outright(2 + step % 2, 0, 41, (step % 4 < 2) ? 0 : 9 + step, 1, 0);
          cycles(pacing[p]);
        end
        drain();
        ready_percent = 100;
        settle($sformatf("%s: stream with %0d idle cycles per delta", name, pacing[p]));

        // Oldest first: the rest of month 2, then month 9
        ahead = updates_ahead_of(BOOK_SYNTHETIC, 9, 1);
        $display("[%0t ns] queue: %0d updates ahead of the queued month 9 ask, %0d sent in all", $realtime,
                 ahead, update_log.size());
        if (ahead < 0) fail($sformatf("%s: month 9 ask never sent", name));
        else if (ahead > DEPTH) fail($sformatf("%s: %0d updates of other books went out before the queued month 9 ask, at most %0d expected",
                                              name, ahead, DEPTH));
        logging_updates = 1'b0;
        update_log.delete();
      end
      case_end(name);
    endtask

    task run_backpressure();
      case_queue_order("queued row behind books that keep changing");
      case_rebuilt_while_waiting("R4 and a: book rebuilt twice while its update waits");
      case_queue_replacement("queued rows rebuilt beside the other side's book");
      case_long_backpressure("backpressure long stretches");
    endtask

    // flood: deltas to one SRAM every accept slot

    function bit [127:0] flood_delta(int bank_kind, int bank, int step);
      int month;
      if (bank_kind == BOOK_OUTRIGHT) begin
        month = bank + 4 * (step % 4);
        return new_delta(OP_LEVEL_SET, BOOK_OUTRIGHT, month, step % 2, (step % 2 == 0) ? 40 : 44, 100 + step % 50, 1, 0);
      end
      month = bank + 2 * (step % 8);
      return new_delta(OP_LEVEL_SET, BOOK_TAS, month, step % 2, (step % 2 == 0) ? 20 : 22, 100 + step % 50, 1, 0);
    endfunction

    task case_flood_own_month(string name);
      longint start;
      longint last_seen;
      longint longest_gap;
      int step;
      case_begin(name);
      fresh_start();
      populate_all();
      settle({name, ": setup"});
      start = cycle;
      last_seen = cycle;
      longest_gap = 0;
      step = 0;
      foreach (last_book_update[k, i, s]) last_book_update[k][i][s] = 0;
      while (cycle - start < 1600) begin
        while (delta_queue.size() < 2) begin
          put(new_delta(OP_LEVEL_SET, BOOK_OUTRIGHT, 0, step % 2, (step % 2 == 0) ? 40 : 44, 100 + step % 50, 1, 0));
          step++;
        end
        next_cycle();
        if (last_book_update[BOOK_SYNTHETIC][0][0] > last_seen) last_seen = last_book_update[BOOK_SYNTHETIC][0][0];
        if (last_book_update[BOOK_SYNTHETIC][0][1] > last_seen) last_seen = last_book_update[BOOK_SYNTHETIC][0][1];
        if (cycle - last_seen > longest_gap) longest_gap = cycle - last_seen;
      end
      stop_traffic();
      $display("flood: %0d deltas to month 0 in 1600 cycles, longest gap between its updates %0d cycles",
               step, longest_gap);
      if (longest_gap > 300) fail($sformatf("%s: month 0 went %0d cycles without an update", name, longest_gap));
      if (step < 700) fail($sformatf("%s: only %0d deltas accepted in 1600 cycles", name, step));
      settle({name, ": after the flood"}, 1);
      check_guards(name, 1600);
      case_end(name);
    endtask

    task case_flood_other_month(string name, bit print_figure);
      longint start;
      int step;
      int latency;
      bit [31:0] sequence_number;
      bit [127:0] word;
      case_begin(name);
      fresh_start();
      populate_all();
      settle({name, ": setup"});
      clear_counters();
      start = cycle;
      step = 0;
      sequence_number = 0;
      while (cycle - start < 900) begin
        while (delta_queue.size() < 2) begin
          if (step == 200) begin
            word = new_delta(OP_LEVEL_SET, BOOK_OUTRIGHT, 5, 0, 41, 77, 2, 1);
            sequence_number = word[95:64];
            put(word);
          end else begin
            put(flood_delta(BOOK_OUTRIGHT, 0, step));
          end
          step++;
        end
        next_cycle();
      end
      stop_traffic();
      latency_of(sequence_number, 10, latency);
      $display("flood: month 5 delta inside a flood to outright bank 0 published after %0d cycles", latency);
      if (print_figure) $display("FIGURE flood_latency_cycles %0d", latency);
      if (latency < 0 || latency > 40) fail($sformatf("%s: month 5 latency %0d cycles under a flood to another SRAM", name, latency));
      settle({name, ": after the flood"}, 2);
      check_guards(name, 900);
      case_end(name);
    endtask

    task case_flood_tas(string name);
      longint start;
      int accepted_before;
      int step;
      case_begin(name);
      fresh_start();
      populate_all();
      settle({name, ": setup"});
      clear_counters();
      start = cycle;
      accepted_before = deltas_accepted;
      step = 0;
      while (cycle - start < 1000) begin
        while (delta_queue.size() < 2) begin
          put(flood_delta(BOOK_TAS, 0, step));
          step++;
        end
        next_cycle();
      end
      stop_traffic();
      $display("flood: %0d TAS deltas accepted in 1000 cycles", deltas_accepted - accepted_before);
      if (deltas_accepted - accepted_before < 440) fail($sformatf("%s: only %0d deltas accepted", name, deltas_accepted - accepted_before));
      settle({name, ": after the flood"}, 1);
      check_guards(name, 1000);
      case_end(name);
    endtask

    // Every task of one outright SRAM stays dirty, so each start needs a guard and the watch must rotate
    task case_flood_every_task(string name);
      int months [4] = '{3, 7, 11, 15};
      longint start;
      longint previous [4][2];
      longint longest [4][2];
      longint bound;
      longint worst;
      int step;
      case_begin(name);
      fresh_start();
      populate_all();
      settle({name, ": setup"});
      clear_counters();
      // Allow 136 cycles per start, since the watch settles two cycles after a start and the freed slot
      // comes 128 + 6 cycles later. The published update may then wait behind two queued books.
      bound = 8 * (128 + 8) + 22 + 2 * DEPTH;
      foreach (last_book_update[k, i, s]) last_book_update[k][i][s] = 0;
      start = cycle;
      foreach (previous[i, s]) begin
        previous[i][s] = start;
        longest[i][s] = 0;
      end
      step = 0;
      while (cycle - start < 3200) begin

        // Ask levels at tick 25 fall inside the TAS-led synthetic window
        while (delta_queue.size() < 2) begin
          put(new_delta(OP_LEVEL_SET, BOOK_OUTRIGHT, months[step % 4], (step / 4) % 2, ((step / 4) % 2 == 0) ? 40 : 25,
                        100 + step % 50, 1, 0));
          step++;
        end
        next_cycle();
        foreach (months[i]) begin
          for (int side = 0; side < 2; side++) begin
            if (last_book_update[BOOK_SYNTHETIC][months[i]][side] > previous[i][side])
              previous[i][side] = last_book_update[BOOK_SYNTHETIC][months[i]][side];
            if (cycle - previous[i][side] > longest[i][side]) longest[i][side] = cycle - previous[i][side];
          end
        end
        if ((cycle - start) % 800 == 0) $display("[%0t ns] flood: %0d deltas to outright bank 3", $realtime, step);
      end
      stop_traffic();
      worst = 0;
      foreach (months[i]) begin
        for (int side = 0; side < 2; side++) begin
          if (longest[i][side] > worst) worst = longest[i][side];
          if (longest[i][side] > bound)
            fail($sformatf("%s: %s went %0d cycles without an update, bound %0d for eight flooded tasks", name,
                           book_name(BOOK_SYNTHETIC, months[i], side), longest[i][side], bound));
        end
      end
      $display("flood: longest gap between updates of the eight tasks of outright bank 3 %0d cycles, bound %0d",
               worst, bound);
      settle({name, ": after the flood"}, 1);
      check_guards(name, 3200);
      case_end(name);
    endtask

    task run_flood();
      case_flood_every_task("flood keeping every task of one SRAM dirty");
      case_flood_own_month("c: flood to month 0's outright SRAM");
      case_flood_other_month("R7 flood to one SRAM with a month 5 delta inside", 1'b1);
      case_flood_tas("flood to a TAS SRAM");
    endtask

    // review: one directed case per review finding

    task case_single_estimates(string name);
      case_begin(name);
      fresh_start();
      populate_all();
      for (int m = 0; m < MONTHS; m++) estimate(m, m);
      settle({name, ": full rebuild of other data"});
      estimate(0, 2);
      settle({name, ": estimate for month 0"});
      estimate(5, 3);
      settle({name, ": estimate for month 5"});
      estimate(15, -4);
      settle({name, ": estimate for month 15"});
      case_end(name);
    endtask

    // A second delta on the same ladders at each accept slot after the first
    task case_delta_during_task(string name);
      case_begin(name);
      fresh_start();
      populate_all();
      settle({name, ": setup"});
      for (int gap = 0; gap < 14; gap++) begin
        put(new_delta(OP_LEVEL_SET, BOOK_TAS, 6, 0, 20, 30 + gap, 1, 0));
        cycles(gap);
        put(new_delta(OP_LEVEL_SET, BOOK_TAS, 6, 0, 19, 60 + gap, 2, 1));
        cycles(gap % 3);
        put(new_delta(OP_LEVEL_SET, BOOK_TAS, 5, 1, 22, 90 + gap, 3, 2));
        settle($sformatf("%s: TAS deltas %0d cycles apart", name, gap), 0, 1'b0);
        put(new_delta(OP_LEVEL_SET, BOOK_OUTRIGHT, 9, 1, 44, 30 + gap, 1, 0));
        cycles(gap);
        put(new_delta(OP_LEVEL_SET, BOOK_OUTRIGHT, 9, 1, 45, 60 + gap, 2, 1));
        put(new_delta(OP_LEVEL_SET, BOOK_CALENDAR, 8, 1, 29, 10 + gap, 2, 1));
        settle($sformatf("%s: outright deltas %0d cycles apart", name, gap), 0, 1'b0);
      end
      check_counters(name);
      case_end(name);
    endtask

    task case_price_move(string name);
      case_begin(name);
      fresh_start();
      populate_all();
      settle({name, ": setup"});
      estimate(7, 1);
      settle({name, ": month 7 moved by one tick"});
      set_outright(2, 0, 41, 12, 1, 0);
      set_outright(2, 0, 40, 0, 0, 0);
      settle({name, ": new best with the old best's quantity"});
      set_outright(2, 1, 43, 12, 1, 0);
      set_outright(2, 1, 44, 0, 0, 0);
      set_tas(2, 1, 22, 0, 0, 0);
      settle({name, ": ask moves with its quantity"});
      case_end(name);
    endtask

    task case_reset_during_access(string name);
      int status;
      case_begin(name);
      fresh_start();
      for (int k = 0; k < 4; k++) begin
        write_tick(2, 32'd11);
        fork
          begin
            bit [31:0] unused;
            ahb_access(1'b1, ADDRESS_TICK + 12'h8, 32'd22, 3'd2, unused, status);
          end
          begin
            cycles(5 * k);
            pulse_reset(4);
          end
        join
        cycles(2);
        if (status == AHB_ERROR) adopt_tick(2, 0, 0, name);
        else adopt_tick(2, 0, 22, name);
        write_tick(3, 32'd44);
        fork
          begin
            bit [31:0] unused;
            ahb_access(1'b1, ADDRESS_TICK + 12'hC, 32'd55, 3'd2, unused, status);
          end
          begin
            ahb.cycles(k + 1);
            pulse_hreset(4);
          end
        join
        adopt_tick(3, 44, 55, name);
        expect_register(ADDRESS_ID, ID_VALUE, {name, ": ID"});
      end
      check_registers(name);
      case_end(name);
    endtask

    task case_reset_replay(string name);
      bit [127:0] replay [$];
      int updates_before;
      case_begin(name);
      fresh_start();
      for (int k = 0; k < 120; k++) replay.push_back(random_delta());
      foreach (replay[k]) put(replay[k]);
      ready_percent = 30;
      cycles(150);
      reset_remaining = 4;
      cycles(1);
      stop_traffic();
      cycles(6);
      ready_percent = 100;
      updates_before = updates_checked;
      cycles(100);
      if (updates_checked != updates_before) fail({name, ": updates after rst_n with no delta"});
      foreach (replay[k]) put(replay[k]);
      settle({name, ": replayed"});
      case_end(name);
    endtask

    task case_idle(string name);
      int updates_before;
      bit [31:0] value;
      case_begin(name);
      fresh_start();
      populate_all();
      settle({name, ": setup"});
      updates_before = updates_checked;
      cycles(600);
      if (updates_checked != updates_before || vif.upd_valid !== 1'b0) fail({name, ": activity in idle"});
      reg_read(ADDRESS_STATUS, value);
      if (value != 0) fail($sformatf("%s: STATUS %h in idle", name, value));
      check_registers(name);
      case_end(name);
    endtask

    task case_register_groups(string name);
      case_begin(name);
      fresh_start();
      for (int m = 0; m < MONTHS; m++) write_tick(m, 32'(m * 3 - 20));
      for (int n = 0; n < 4; n++) write_month_map(n, 32'h8070_6050 ^ (32'h1111_1111 * n));
      write_enable(32'h0000_BFFD);
      for (int m = 0; m < MONTHS; m++) begin
        shift_outright(m, 0, m + 1);
        shift_outright(m, 1, -m - 2);
        if (m < SPREADS) begin
          shift_calendar(m, 0, 2 * m - 7);
          shift_calendar(m, 1, 40 + m);
        end
        estimate(m, 100 - m);
      end
      populate_all();
      settle({name, ": groups written"});
      cycles(300);
      check_registers({name, ": after idle"});
      void'(compare_books({name, ": after idle"}));
      case_end(name);
    endtask

    task case_same_row(string name);
      case_begin(name);
      fresh_start();
      for (int k = 0; k < 48; k++) begin
        case (k % 4)
          0: add_outright(4, 0, 40, 5, 1, k % 4);
          1: add_outright(4, 0, 41, 7, 1, 1);
          2: add_outright(0, 0, 40, 3, 1, 2);
          default: add_outright(4, 0, 40, -2, 0, 3);
        endcase
      end
      for (int k = 0; k < 32; k++) begin
        add_tas(k % 2, 0, 20 + k % 3, 4, 1, 0);
        add_calendar(k % 2, 1, 8 + k % 2, 4, 1, 1);
      end
      settle({name, ": back to back on one row"});
      case_end(name);
    endtask

    // Deltas on every ladder, twice, so each book row is written in both copies
    task case_every_macro(string name);
      case_begin(name);
      fresh_start();
      populate_all();
      settle({name, ": first pass"});
      for (int m = 0; m < MONTHS; m++) begin
        add_outright(m, 0, 40, 1, 1, 3);
        add_outright(m, 1, 44, 1, 1, 3);
        add_tas(m, 0, 20, 1, 1, 3);
        add_tas(m, 1, 22, 1, 1, 3);
        if (m < SPREADS) begin
          add_calendar(m, 0, 2 + m % 3, 1, 1, 3);
          add_calendar(m, 1, 30 - m % 3, 1, 1, 3);
        end
      end
      settle({name, ": second pass"});
      case_end(name);
    endtask

    task case_tick_write(string name);
      int level_changes;
      case_begin(name);
      fresh_start();
      populate_all();
      settle({name, ": setup"});
      write_tick(7, 32'd3);
      settle({name, ": TICK[7] written"});
      level_changes = 0;
      for (int level = 0; level < DEPTH; level++) begin
        if (mirror_sent[BOOK_SYNTHETIC][7][1][level] && mirror_sequence[BOOK_SYNTHETIC][7][1][level] == REGISTER_SEQUENCE)
          level_changes++;
      end
      if (level_changes == 0) fail({name, ": synthetic 7 ask has no update with sequence FFFF_FFFF"});
      case_end(name);
    endtask

    task case_loaded_latency(string name);
      int worst;
      int latency;
      bit [31:0] sequence_number;
      bit [127:0] word;
      case_begin(name);
      fresh_start();
      populate_all();
      settle({name, ": setup"});
      worst = 0;
      for (int k = 0; k < 60; k++) begin
        word = new_delta(OP_LEVEL_SET, BOOK_OUTRIGHT, k % MONTHS, 0, 40, 200 + k, 1, 0);
        sequence_number = word[95:64];
        put(word);
        cycles(8);
        latency_of(sequence_number, 200, latency);
        if (latency < 0) fail($sformatf("%s: delta %0d never published", name, k));
        else if (latency > worst) worst = latency;
      end
      $display("review: worst latency %0d cycles with one delta every 8 cycles", worst);
      if (worst > 48) fail($sformatf("%s: latency %0d cycles under light load", name, worst));
      settle({name, ": after the stream"});
      case_end(name);
    endtask

    task case_tas_within_depth(string name);
      int distances [3] = '{0, DEPTH - 1, 12};
      case_begin(name);
      fresh_start();
      for (int k = 0; k < 5; k++) begin
        set_tas(11, 0, 20 - k, 10 + k, 1, 1);
        set_tas(11, 1, 5 + k, 20 + k, 1, 2);
        set_tas(12, 1, 6 + k, 30 + k, 1, 0);
      end
      settle({name, ": TAS only"});
      shift_outright(11, 1, -20);
      foreach (distances[k]) begin
        set_outright(11, 0, 20 + distances[k], 40 + k, 2, 0);
        set_outright(11, 0, 18 + distances[k], 50 + k, 2, 0);
        set_outright(11, 1, 5 - distances[k], 60 + k, 3, 0);
        set_outright(11, 1, 7 - distances[k], 70 + k, 1, 1);
        settle($sformatf("%s: outright %0d ticks better", name, distances[k]));
      end
      case_end(name);
    endtask

    // Implied count, flags and sequence numbers, from deltas and from register writes
    task case_implied_fields(string name);
      bit [31:0] sequence_number;
      case_begin(name);
      fresh_start();
      set_tas(3, 0, 20, 10, 7, 1);
      set_tas(3, 0, 19, 4, 2, 0);
      set_tas(4, 1, 5, 6, 3, 2);
      drain();
      send_one(new_delta(OP_LEVEL_SET, BOOK_TAS, 4, 1, 6, 8, 9, 0), sequence_number);
      settle({name, ": implied 3 bid from deltas"});
      expect_model_level(name, BOOK_IMPLIED, 3, 0, 0, 6, 3, 3);
      expect_model_level(name, BOOK_IMPLIED, 3, 0, 1, 12, 9, 3);
      if (mirror_sequence[BOOK_IMPLIED][3][0][1] != sequence_number)
        fail($sformatf("%s: implied 3 bid level 1 carries %h, the last delta was %h", name,
                       mirror_sequence[BOOK_IMPLIED][3][0][1], sequence_number));
      write_tick(4, 32'd1);
      settle({name, ": TICK[4] moves the spread"});
      for (int level = 0; level < 3; level++) begin
        if (mirror_sequence[BOOK_IMPLIED][3][0][level] != REGISTER_SEQUENCE)
          fail($sformatf("%s: implied 3 bid level %0d carries %h after a TICK write", name, level,
                         mirror_sequence[BOOK_IMPLIED][3][0][level]));
      end
      set_calendar(3, 0, 16, 5, 4, 2);
      settle({name, ": calendar under the grid"});
      write_enable(32'h0000_FFEF);
      settle({name, ": month 4 disabled"});
      if (mirror_sequence[BOOK_IMPLIED][3][0][2] != REGISTER_SEQUENCE)
        fail({name, ": level emptied by an ENABLE write does not carry FFFF_FFFF"});
      write_enable(32'h0000_FFFF);
      settle({name, ": month 4 enabled again"});
      case_end(name);
    endtask

    // Two deltas on one task, the second accepted a set number of cycles after the first
    task send_pair(string tag, bit [127:0] first, bit [127:0] second, int gap);
      bit [31:0] first_sequence;
      bit [31:0] second_sequence;
      int waited;
      first_sequence = first[95:64];
      second_sequence = second[95:64];
      accept_cycle.delete(first_sequence);
      accept_cycle.delete(second_sequence);
      first_offer_cycle.delete(first_sequence);
      first_offer_cycle.delete(second_sequence);
      books_of_sequence.delete(first_sequence);
      books_of_sequence.delete(second_sequence);
      put(first);
      waited = 0;
      while (!accept_cycle.exists(first_sequence) && waited < 40) begin
        next_cycle();
        waited++;
      end

      // Offer the second word in the cycle before its slot, since the agent drives at the next falling edge
      cycles(gap - 1);
      put(second);
      drain();
      if (!accept_cycle.exists(first_sequence) || !accept_cycle.exists(second_sequence))
        fail($sformatf("%s: a delta of the pair was never accepted", tag));
      else if (accept_cycle[second_sequence] - accept_cycle[first_sequence] != gap)
        fail($sformatf("%s: second delta accepted %0d cycles after the first, the case needs %0d", tag,
                       accept_cycle[second_sequence] - accept_cycle[first_sequence], gap));
    endtask

    // Every level that the second delta changed must last have gone out under its sequence number
    task expect_second_sequence(string tag, bit [31:0] first_sequence, bit [31:0] second_sequence,
                                int kind, int index, int side);
      book_record_t first_book;
      book_record_t second_book;
      int changed;
      string sent;
      bit [37:0] first_key;
      bit [37:0] second_key;
      first_key = history_key(kind, index, side, first_sequence);
      second_key = history_key(kind, index, side, second_sequence);
      if (!model.history.exists(first_key) || !model.history.exists(second_key)) begin
        fail($sformatf("%s: the pair did not mark the task of %s", tag, book_name(kind, index, side)));
        return;
      end
      first_book = model.history[first_key];
      second_book = model.history[second_key];
      changed = 0;
      sent = "";
      for (int level = 0; level < DEPTH; level++) begin
        int price_before;
        int price_after;
        price_before = model.outward(first_book.best, side, level);
        price_after = model.outward(second_book.best, side, level);
        if (first_book.level[level] == second_book.level[level] && (second_book.level[level] == 0 || price_before == price_after)) continue;
        changed++;
        sent = {sent, $sformatf(", level %0d with %h", level, mirror_sequence[kind][index][side][level])};
        if (!mirror_sent[kind][index][side][level])
          fail($sformatf("%s: %s level %0d never sent", tag, book_name(kind, index, side), level));
        else if (mirror_sequence[kind][index][side][level] != second_sequence)
          fail($sformatf("%s: %s level %0d shows %s at %0d with sequence %h, expected %h, the delta that made it",
                         tag, book_name(kind, index, side), level, level_text(mirror_level[kind][index][side][level]),
                         mirror_price[kind][index][side][level], mirror_sequence[kind][index][side][level], second_sequence));
      end
      if (changed == 0) fail($sformatf("%s: the second delta changes no level of %s", tag, book_name(kind, index, side)));
      $display("[%0t ns] %s: %s changed by %h, last sent%s", $realtime, tag, book_name(kind, index, side),
               second_sequence, sent);
    endtask

    task case_sequence_of_change(string name);
      int level_gaps [4] = '{2, 4, 6, 8};
      int other_gaps [3] = '{2, 4, 6};
      bit [31:0] first_sequence;
      bit [31:0] second_sequence;
      string tag;
      case_begin(name);
      first_sequence = 32'hE503_788F;
      second_sequence = 32'hE503_7890;

      // Set a level at tick 30, then a new level beside it
      foreach (level_gaps[g]) begin
        tag = $sformatf("%s, level beside a level %0d cycles later", name, level_gaps[g]);
        fresh_start();
        set_outright(12, 1, 30, 10, 1, 0);
        settle({tag, ": setup"}, 0, 1'b0);
        send_pair(tag, make_delta(OP_LEVEL_SET, BOOK_OUTRIGHT, 12, 1, 30, 11, 1, 0, first_sequence),
                  make_delta(OP_LEVEL_SET, BOOK_OUTRIGHT, 12, 1, 31, 5, 2, 1, second_sequence), level_gaps[g]);
        settle(tag, 0, 1'b0);
        expect_second_sequence(tag, first_sequence, second_sequence, BOOK_SYNTHETIC, 12, 1);
      end

      // Move the TAS level beside the outright best one tick outward by an estimate
      foreach (other_gaps[g]) begin
        tag = $sformatf("%s, estimate %0d cycles after a level", name, other_gaps[g]);
        fresh_start();
        estimate(12, 29);
        set_tas(12, 1, 2, 4, 1, 0);
        set_outright(12, 1, 30, 10, 1, 0);
        settle({tag, ": setup"}, 0, 1'b0);
        send_pair(tag, make_delta(OP_LEVEL_SET, BOOK_OUTRIGHT, 12, 1, 30, 11, 1, 0, first_sequence),
                  make_delta(OP_REFERENCE, BOOK_OUTRIGHT, 12, 0, 30, 0, 0, 0, second_sequence), other_gaps[g]);
        settle(tag, 0, 1'b0);
        expect_second_sequence(tag, first_sequence, second_sequence, BOOK_SYNTHETIC, 12, 1);
      end

      // Drop the level just set by a shift
      foreach (other_gaps[g]) begin
        tag = $sformatf("%s, shift %0d cycles after a level", name, other_gaps[g]);
        fresh_start();
        set_outright(12, 1, 30, 10, 1, 0);
        set_outright(12, 1, 33, 7, 1, 0);
        settle({tag, ": setup"}, 0, 1'b0);
        send_pair(tag, make_delta(OP_LEVEL_SET, BOOK_OUTRIGHT, 12, 1, 30, 11, 1, 0, first_sequence),
                  make_delta(OP_WINDOW_SHIFT, BOOK_OUTRIGHT, 12, 1, 31, 0, 0, 0, second_sequence), other_gaps[g]);
        settle(tag, 0, 1'b0);
        expect_second_sequence(tag, first_sequence, second_sequence, BOOK_SYNTHETIC, 12, 1);
      end

      // Change both TAS legs of spread 0, seen in its implied bid
      foreach (other_gaps[g]) begin
        tag = $sformatf("%s, far TAS leg %0d cycles after the near one", name, other_gaps[g]);
        fresh_start();
        set_tas(0, 0, 10, 5, 1, 0);
        set_tas(1, 1, 2, 7, 3, 2);
        settle({tag, ": setup"}, 0, 1'b0);
        send_pair(tag, make_delta(OP_LEVEL_SET, BOOK_TAS, 0, 0, 10, 6, 1, 0, first_sequence),
                  make_delta(OP_LEVEL_SET, BOOK_TAS, 1, 1, 3, 9, 2, 1, second_sequence), other_gaps[g]);
        settle(tag, 0, 1'b0);
        expect_second_sequence(tag, first_sequence, second_sequence, BOOK_IMPLIED, 0, 0);
      end
      case_end(name);
    endtask

    task run_review();
      case_single_estimates("R1 single estimates after a full rebuild");
      case_delta_during_task("R1 and b: deltas at each cycle of a task's reads");
      case_window_edges("R2 window edges");
      case_price_move("R3 price moves with equal quantities");
      case_rebuilt_while_waiting("R4 and a: book rebuilt twice while its update waits");
      case_reset_during_access("R5 resets during AHB transfers");
      case_reset_replay("R6 reset in mid-traffic then replay");
      case_flood_other_month("R7 flood with another month's delta", 1'b0);
      case_idle("R8 idle with both clocks");
      case_register_groups("R9 register groups hold their values");
      case_same_row("R10 back-to-back deltas on one row");
      case_tick_write("R11 and e: TICK write with no delta after it");
      case_wrapped_best("R12 best after wrapping shifts");
      case_book_saturation("R13 saturation at each adder");
      case_price_range("R14 extreme estimates and spreads");
      case_every_macro("R15 every macro row in use");
      case_loaded_latency("R16 latency under light load");
      case_tas_within_depth("N1 outright best better than the TAS best");
      case_implied_fields("e: implied count, flags and sequence numbers");
      case_sequence_of_change("sequence number of the latest change");
    endtask

    // random: mixed traffic with backpressure and register writes

    task run_random();
      fresh_start();
      populate_all();
      settle("random setup");
      for (int phase = 0; phase < 6; phase++) begin
        ready_percent = (phase % 3 == 0) ? 100 : (phase % 3 == 1) ? 60 : 10;
        case_begin($sformatf("random phase %0d", phase));
        fork
          random_traffic(500);
          begin
            cycles(random_range(50, 400));
            if (phase % 2 == 0) write_enable(32'(random_word()) | 32'h0000_0F0F);
            else write_month_map(random_range(0, 3), random_word());
          end
        join
        settle($sformatf("random phase %0d", phase), 0);
        write_tick(random_range(0, MONTHS - 1), 32'(random_range(-40, 40)));
        if (phase == 3) begin
          write_enable(32'h0000_FFFF);
          settle("random with every month enabled", 0, 1'b0);
          check_registers("random registers");
        end
        settle($sformatf("random phase %0d after a TICK write", phase), 0, 1'b0);
        case_end($sformatf("random phase %0d", phase));
      end
    endtask

    // gate: sleep and wake of the activity gate

    // Keep every port quiet, and expect the block asleep once the last register handshake is over
    task hold_idle(string tag, int length);
      int awake;
      longint first_awake;
      cycles(REGISTER_WAKE_CYCLES);
      awake = 0;
      first_awake = -1;
      for (int k = 0; k < length; k++) begin
        next_cycle();
        if (vif.delta_ready !== 1'b0) begin
          awake++;
          if (first_awake < 0) first_awake = cycle;
        end
      end
      if (awake > 0)
        fail($sformatf("%s: delta_ready high in %0d of %0d idle cycles, the first at cycle %0d", tag, awake, length, first_awake));
      else
        $display("[%0t ns] %s: asleep through %0d idle cycles", $realtime, tag, length);
    endtask

    // Offer one delta from the next cycle on and count the rising edges until it is taken
    task offer_timed(string tag, bit [127:0] word, int first_edge, int last_edge, output int edges);
      longint offered;
      bit [31:0] sequence_number;
      sequence_number = word[95:64];
      offered = cycle + 1;
      put(word);
      edges = -1;
      for (int k = 0; k < 40 && !accept_cycle.exists(sequence_number); k++) next_cycle();
      if (!accept_cycle.exists(sequence_number)) begin
        fail($sformatf("%s: delta not accepted within 40 cycles", tag));
        stop_traffic();
        cycles(2);
        return;
      end
      edges = int'(accept_cycle[sequence_number] - offered) + 1;
      $display("[%0t ns] %s: accepted at rising edge %0d after delta_valid rose", $realtime, tag, edges);
      if (edges < first_edge || edges > last_edge)
        fail($sformatf("%s: accepted at rising edge %0d, expected %0d to %0d", tag, edges, first_edge, last_edge));
      drain();
    endtask

    // First delta after a long idle
    task offer_after_idle(string tag, bit [127:0] word);
      int edges;
      offer_timed(tag, word, WAKE_EDGE_FIRST, WAKE_EDGE_LAST, edges);
      if (edges > wake_edges_measured) wake_edges_measured = edges;
    endtask

    // The delta's first update within the uncontended limit, then the books once the block is quiet
    task expect_published(string tag, bit [31:0] sequence_number);
      int latency;
      latency_of(sequence_number, 400, latency);
      if (latency < 0) begin
        fail($sformatf("%s: no update carried sequence %h", tag, sequence_number));
      end else begin
        $display("[%0t ns] %s: first update %0d cycles after acceptance", $realtime, tag, latency);
        if (latency > 22) fail($sformatf("%s: latency %0d cycles, limit 22", tag, latency));
      end
      settle(tag);
    endtask

    task case_delta_after_idle(string name);
      bit [127:0] words [4];
      case_begin(name);
      fresh_start();
      populate_all();
      settle({name, ": setup"});
      words[0] = new_delta(OP_LEVEL_SET, BOOK_OUTRIGHT, 3, 0, 41, 33, 2, 1);
      words[1] = new_delta(OP_LEVEL_ADD, BOOK_TAS, 6, 1, 22, 7, 1, 2);
      words[2] = new_delta(OP_LEVEL_SET, BOOK_CALENDAR, 9, 0, 5, 19, 3, 0);
      words[3] = new_delta(OP_REFERENCE, BOOK_OUTRIGHT, 11, 0, 2);
      foreach (words[k]) begin
        hold_idle($sformatf("%s: idle before delta %0d", name, k), LONG_IDLE_CYCLES);
        offer_after_idle($sformatf("%s: delta %0d", name, k), words[k]);
        expect_published($sformatf("%s: delta %0d", name, k), words[k][95:64]);
      end
      case_end(name);
    endtask

    task case_reset_while_asleep(string name);
      bit [127:0] word;
      int edges;
      case_begin(name);
      fresh_start();
      populate_all();
      write_tick(3, 32'd4);
      settle({name, ": setup"});
      hold_idle({name, ": before rst_n"}, LONG_IDLE_CYCLES);

      // rst_n alone, with the outputs in reset and delta_ready after it checked by the agent
      pulse_reset(4);
      cycles(4);
      check_registers({name, ": registers after rst_n"}, 0);
      populate_all();
      settle({name, ": populated again"});
      hold_idle({name, ": before the second rst_n"}, LONG_IDLE_CYCLES);

      // rst_n again, with a delta in the first cycle after it
      reset_remaining = 4;
      next_cycle();
      while (reset_remaining > 0) next_cycle();
      word = new_delta(OP_LEVEL_SET, BOOK_TAS, 4, 0, 18, 12, 2, 1);
      offer_timed({name, ": first delta after rst_n"}, word, 1, RESET_READY_EDGES, edges);
      expect_published({name, ": first delta after rst_n"}, word[95:64]);

      // Normal traffic
      random_traffic(200);
      write_tick(8, 32'd3);
      settle({name, ": traffic after rst_n"});
      check_registers({name, ": registers after traffic"});
      case_end(name);
    endtask

    task case_hreset_while_asleep(string name);
      bit [127:0] word;
      bit [31:0] value;
      int status;
      int edges;
      case_begin(name);
      fresh_start();
      populate_all();
      settle({name, ": setup"});
      hold_idle({name, ": before HRESETn"}, LONG_IDLE_CYCLES);

      // HRESETn alone, then a delta in the first clk cycle after it
      // The delta may find the block awake or asleep, since the reset register of the clk half of
      // the handshake may count as a unit's reset register and hold the gate open for a while.
      pulse_hreset(4);
      word = new_delta(OP_LEVEL_SET, BOOK_OUTRIGHT, 9, 0, 41, 21, 2, 0);
      offer_timed({name, ": first delta after HRESETn"}, word, 1, WAKE_EDGE_LAST, edges);
      expect_published({name, ": first delta after HRESETn"}, word[95:64]);
      hold_idle({name, ": before the second HRESETn"}, LONG_IDLE_CYCLES);

      // HRESETn again, with a read in the first HCLK cycle after it
      pulse_hreset(4);
      ahb_access(1'b0, ADDRESS_ID, 32'b0, 3'd2, value, status);
      if (status != AHB_OKAY || value != ID_VALUE)
        fail($sformatf("%s: first read after HRESETn ended with status %0d and data %h", name, status, value));

      // Normal traffic
      random_traffic(200);
      write_tick(2, 32'hFFFF_FFFE);
      settle({name, ": traffic after HRESETn"});
      check_registers({name, ": registers after traffic"});
      case_end(name);
    endtask

    task case_ahb_while_asleep(string name);
      int awake_waits;
      case_begin(name);
      fresh_start();
      populate_all();
      settle({name, ": setup"});
      expect_register(ADDRESS_ID, ID_VALUE, {name, ": ID"});
      awake_waits = ahb.last_wait_states;

      hold_idle({name, ": before a read"}, LONG_IDLE_CYCLES);
      expect_register(ADDRESS_ID, ID_VALUE, {name, ": ID read while asleep"});
      $display("[%0t ns] %s: ID read took %0d wait states after a long idle, %0d just after another read",
               $realtime, name, ahb.last_wait_states, awake_waits);

      // A TICK write marks the books of two months, which are rebuilt while the block is awake
      hold_idle({name, ": before a write"}, LONG_IDLE_CYCLES);
      write_tick(5, 32'd7);
      settle({name, ": rebuilt after a TICK write"});
      hold_idle({name, ": before a read back"}, LONG_IDLE_CYCLES);
      expect_signed16(ADDRESS_TICK + 12'h14, 7, {name, ": TICK[5] read while asleep"});

      hold_idle({name, ": before an unmapped read"}, LONG_IDLE_CYCLES);
      expect_ahb_error(1'b0, 12'h220, 32'b0, 3'd2, {name, ": unmapped read while asleep"});
      hold_idle({name, ": before a counter write"}, LONG_IDLE_CYCLES);
      reg_write(ADDRESS_ACCEPTED, 32'h1);
      model.accepted = 0;
      hold_idle({name, ": before the register check"}, LONG_IDLE_CYCLES);
      check_registers({name, ": registers"}, 0);
      case_end(name);
    endtask

    // Published books as the model builds them now
    bit [31:0] snapshot_level [2][MONTHS][2][DEPTH];
    int        snapshot_best [2][MONTHS][2];

    function void take_snapshot();
      for (int kind = 0; kind < 2; kind++) begin
        for (int index = 0; index < ((kind == BOOK_SYNTHETIC) ? MONTHS : SPREADS); index++) begin
          for (int side = 0; side < 2; side++) begin
            model.build_book(kind, index, side);
            snapshot_best[kind][index][side] = model.book_best;
            for (int level = 0; level < DEPTH; level++) snapshot_level[kind][index][side][level] = model.book_level[level];
          end
        end
      end
    endfunction

    // Rows and levels that differ from the snapshot, by the rule of the rebuild compare
    function void count_changes(output int rows, output int levels);
      rows = 0;
      levels = 0;
      for (int kind = 0; kind < 2; kind++) begin
        for (int index = 0; index < ((kind == BOOK_SYNTHETIC) ? MONTHS : SPREADS); index++) begin
          for (int side = 0; side < 2; side++) begin
            bit changed;
            changed = 1'b0;
            model.build_book(kind, index, side);
            for (int level = 0; level < DEPTH; level++) begin
              if (model.book_level[level] != snapshot_level[kind][index][side][level] ||
                  (!model.book_empty && model.book_best != snapshot_best[kind][index][side])) begin
                levels++;
                changed = 1'b1;
              end
            end
            if (changed) rows++;
          end
        end
      end
    endfunction

    // Estimates for every month, then silence until the emitter has sent every changed level
    task case_estimate_burst(string name, int stall, int percent);
      bit ready_seen [$];
      longint watch_start;
      longint quiet_since;
      longint open_until;
      int rows;
      int levels;
      int updates_before;
      int low_run;
      int longest_low;
      int awake_after;
      bit [31:0] sequence_number;
      case_begin(name);
      fresh_start();
      populate_all();
      settle({name, ": setup"});
      hold_idle({name, ": before the burst"}, 200);
      take_snapshot();
      updates_before = updates_checked;
      ready_percent = (stall > 0) ? 0 : percent;

      // Each month one tick below the one before, so every TAS window and every spread's P0 moves
      for (int m = 0; m < MONTHS; m++) estimate(m, 30 - m);
      sequence_number = delta_queue[0][95:64];
      drain();
      count_changes(rows, levels);
      $display("[%0t ns] %s: %0d estimates change %0d of %0d rows, %0d levels", $realtime, name, MONTHS,
               rows, 2 * (MONTHS + SPREADS), levels);
      if (rows != 2 * (MONTHS + SPREADS)) fail($sformatf("%s: the burst changes only %0d rows", name, rows));

      // Watch the ports alone until no update has been offered for 300 cycles
      watch_start = accept_cycle[sequence_number];
      for (longint c = watch_start; c <= cycle; c++) ready_seen.push_back(1'b1);
      quiet_since = cycle;
      while (cycle - quiet_since < 300 && cycle - watch_start < 8000) begin
        next_cycle();
        if (cycle - watch_start == stall) ready_percent = percent;
        ready_seen.push_back(vif.delta_ready === 1'b1);
        if (vif.upd_valid !== 1'b0) quiet_since = cycle;
      end
      if (cycle - quiet_since < 300) fail($sformatf("%s: updates still offered %0d cycles after the burst", name, cycle - watch_start));

      // Awake with an accept slot every second cycle until the last update was offered, asleep after it
      open_until = last_update_offered;
      low_run = 0;
      longest_low = 0;
      awake_after = 0;
      foreach (ready_seen[k]) begin
        longint at;
        at = watch_start + k;
        if (at <= open_until) begin
          low_run = ready_seen[k] ? 0 : low_run + 1;
          if (low_run > longest_low) longest_low = low_run;
        end else if (at > last_update_cycle + 2 * GATE_DRAIN_CYCLES && ready_seen[k]) begin
          awake_after++;
        end
      end
      $display("[%0t ns] %s: %0d updates, the last offered %0d cycles after the first estimate was taken, delta_ready low for at most %0d cycles before it",
               $realtime, name, updates_checked - updates_before, open_until - watch_start, longest_low);
      if (longest_low > 1)
        fail($sformatf("%s: delta_ready low for %0d cycles in a row with levels still to send", name, longest_low));
      if (awake_after > 0)
        fail($sformatf("%s: delta_ready high in %0d cycles after the last update", name, awake_after));
      if (updates_checked - updates_before < levels)
        fail($sformatf("%s: %0d updates for %0d changed levels", name, updates_checked - updates_before, levels));
      void'(compare_books({name, ": before any register access"}));
      settle({name, ": after the burst"});
      case_end(name);
    endtask

    // One word held at the output while upd_ready stays low and nothing else happens
    task case_long_stall(string name);
      bit [127:0] word;
      int updates_before;
      case_begin(name);
      fresh_start();
      set_outright(4, 0, 40, 10, 1, 0);
      set_outright(4, 0, 38, 20, 2, 1);
      settle({name, ": setup"});
      ready_percent = 0;
      add_outright(4, 0, 38, 5, 1, 0);
      drain();
      wait_update_offered(200);
      word = vif.upd_data;
      hold_idle({name, ": upd_ready low"}, LONG_IDLE_CYCLES);
      if (vif.upd_valid !== 1'b1 || vif.upd_data !== word) fail({name, ": the waiting update was withdrawn or changed"});

      // Release: the word goes out once, and the block wakes for the transfer
      updates_before = updates_checked;
      ready_percent = 100;
      cycles(60);
      if (updates_checked - updates_before != 1)
        fail($sformatf("%s: the stalled word went out %0d times", name, updates_checked - updates_before));
      if (vif.upd_valid !== 1'b0) fail({name, ": upd_valid still high after the stalled word went out"});
      if (mirror_level[BOOK_SYNTHETIC][4][0][2] != model_level(BOOK_SYNTHETIC, 4, 0, 2) ||
          level_quantity(mirror_level[BOOK_SYNTHETIC][4][0][2]) != 25)
        fail($sformatf("%s: synthetic 4 bid level 2 published as q%0d, expected q25", name,
                       level_quantity(mirror_level[BOOK_SYNTHETIC][4][0][2])));
      settle({name, ": after the stall"}, 0);
      case_end(name);
    endtask

    task run_gate();
      case_delta_after_idle("gate: first delta after a long idle");
      case_ahb_while_asleep("gate: AHB read and write while asleep");
      case_reset_while_asleep("gate: rst_n alone while asleep");
      case_hreset_while_asleep("gate: HRESETn alone while asleep");
      case_estimate_burst("gate: estimate burst past the row queue", 0, 100);
      case_estimate_burst("gate: estimate burst held by upd_ready low, then 1 in 3", 1000, 33);
      case_long_stall("gate: upd_ready low through a long stall");
    endtask

    // Run

    task run();
      next_sequence = 1;
      seed = 1;
      test_name = "workload";
      watchdog_ns = 300000.0;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.111;
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      clear_mirror();

      $display("giske_tas_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);
      model_self_check();

      fork
        clock_agent();
        ahb.agent();
        watchdog();
      join_none

      // Both resets from the start state, at their minimum length in the reset run
      if (test_name == "reset") begin
        reset_remaining = 4;
        ahb.hold_reset(4);
      end else begin
        reset_remaining = 10;
        ahb.hold_reset(6);
      end
      ahb.wait_reset_done();
      while (reset_remaining > 0) next_cycle();
      cycles(2);
      checks_enabled = 1'b1;
      ahb.checks_enabled = 1'b1;
      cycles(4);

      case (test_name)
        "workload":     run_workload();
        "rebuild":      run_rebuild();
        "latency":      run_latency();
        "reset":        run_reset();
        "ahb":          run_ahb();
        "window":       run_window();
        "saturation":   run_saturation();
        "backpressure": run_backpressure();
        "flood":        run_flood();
        "review":       run_review();
        "random":       run_random();
        "gate":         run_gate();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run("");
    endtask

  endclass

endpackage

module giske_tas_tb;

  import tas_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  real clk_period_ns;
  real clk_high_ns;
  real clk_low_ns;

  tas_bench_if bus ();
  tas_bench    bench;

  // Pin copies of the bench's drives
  // A write through a virtual interface does not wake continuous logic in Verilator, so a
  // netlist's gate-level decode of delta_data kept its start value. The bench's drives are
  // copied onto plain variables 0.1 ns after each falling edge of their clock, which is after
  // the agents drive and well ahead of the next rising edge.
  logic         rst_n;
  logic         delta_valid;
  logic [127:0] delta_data;
  logic         upd_ready;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic         HRESETn;
  logic         HSEL;
  logic [11:0]  HADDR;
  logic [1:0]   HTRANS;
  logic         HWRITE;
  logic [2:0]   HSIZE;
  logic [31:0]  HWDATA;
  logic         foreign_ready;

  // Copy the clk-domain drives
  initial begin
    #(0.1);
    forever begin
      rst_n = bus.rst_n;
      delta_valid = bus.delta_valid;
      delta_data = bus.delta_data;
      upd_ready = bus.upd_ready;
      scan_en = bus.scan_en;
      scan_in = bus.scan_in;
      @(negedge bus.clk);
      #(0.1);
    end
  end

  // Copy the HCLK-domain drives
  initial begin
    #(0.1);
    forever begin
      HRESETn = bus.HRESETn;
      HSEL = bus.HSEL;
      HADDR = bus.HADDR;
      HTRANS = bus.HTRANS;
      HWRITE = bus.HWRITE;
      HSIZE = bus.HSIZE;
      HWDATA = bus.HWDATA;
      foreign_ready = bus.foreign_ready;
      @(negedge bus.HCLK);
      #(0.1);
    end
  end

  giske_tas dut (
    .clk         (bus.clk),
    .rst_n       (rst_n),
    .delta_valid (delta_valid),
    .delta_ready (bus.delta_ready),
    .delta_data  (delta_data),
    .upd_valid   (bus.upd_valid),
    .upd_ready   (upd_ready),
    .upd_data    (bus.upd_data),
    .HCLK        (bus.HCLK),
    .HRESETn     (HRESETn),
    .HSEL        (HSEL),
    .HADDR       (HADDR),
    .HTRANS      (HTRANS),
    .HWRITE      (HWRITE),
    .HSIZE       (HSIZE),
    .HWDATA      (HWDATA),
    .HREADY      (bus.HREADYOUT & foreign_ready),
    .HRDATA      (bus.HRDATA),
    .HREADYOUT   (bus.HREADYOUT),
    .HRESP       (bus.HRESP),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (bus.scan_out)
  );

`ifdef TAS_GATE_PROBE

  // Activity gate against its enable terms
  // The probe names signals inside the design, which the sign-off bench rules forbid, so it is
  // built only with +define+TAS_GATE_PROBE in a local build.
  bit [3:0] term_history;
  int       probe_edges;

  initial probe_edges = 0;

  always @(posedge bus.clk) begin
    bit any_term;
    bit unit_term;
    bit gate_open;

    // Sample the values that held in the cycle that this edge ends
    any_term = dut.wake_delta | dut.wake_ingress | dut.wake_rebuild | dut.wake_emitter |
               dut.wake_transfer | dut.wake_register | dut.wake_reset;
    unit_term = dut.wake_ingress | dut.wake_rebuild | dut.wake_emitter;
    gate_open = dut.gate_enable;
    if (bench == null || !bench.checks_enabled || scan_en !== 1'b0) begin
      probe_edges = 0;
    end else begin
      if ($isunknown({any_term, gate_open, dut.activity_q}))
        bench.fail("gate probe: a wake term, activity_q or gate_enable is unknown");
      if (gate_open !== (dut.activity_q | dut.wake_transfer))
        bench.fail($sformatf("gate probe: gate_enable %b, activity_q %b, wake_transfer %b", gate_open, dut.activity_q, dut.wake_transfer));
      if (dut.u_activity_gate.enable !== gate_open) bench.fail("gate probe: the gate's enable pin is not gate_enable");
      if (dut.wake_transfer && !gate_open) bench.fail("gate probe: gate closed at an edge with upd_valid and upd_ready high");
      if (unit_term && !gate_open)
        bench.fail($sformatf("gate probe: gate closed at an edge while a unit term held (ingress %b, rebuild %b, emitter %b)",
                             dut.wake_ingress, dut.wake_rebuild, dut.wake_emitter));
      if (!dut.activity_q && bus.delta_ready !== 1'b0) bench.fail("gate probe: delta_ready high while activity_q is low");

      // activity_q is the OR of the terms of the four cycles before this one
      if (probe_edges >= 4 && dut.activity_q !== (|term_history))
        bench.fail($sformatf("gate probe: activity_q %b after terms %b in the last four cycles", dut.activity_q, term_history));
      if (!gate_open) bench.gate_closed_cycles++;
      probe_edges++;
    end
    term_history = {term_history[2:0], any_term};

    // The gated clock follows the enable at this edge
    #(0.01);
    if (bench != null && bench.checks_enabled && scan_en === 1'b0 && dut.u_activity_gate.gated_clk !== gate_open)
      bench.fail($sformatf("gate probe: gated clock %b at an edge with gate_enable %b", dut.u_activity_gate.gated_clk, gate_open));
  end

`endif

  // clk from +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.111;
    clk_high_ns = $rtoi(clk_period_ns * 500.0) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    bus.clk = 1'b0;
    forever begin
      #(clk_low_ns) bus.clk = 1'b1;
      #(clk_high_ns) bus.clk = 1'b0;
    end
  end

  // HCLK at 4 ns, started at an offset of sqrt(2) ns
  initial begin
    bus.HCLK = 1'b0;
    #(1.414);
    forever begin
      #(2.0) bus.HCLK = 1'b1;
      #(2.0) bus.HCLK = 1'b0;
    end
  end

  initial begin
    $timeformat(-9, 1, "", 8);
    bench = new(bus);
    bench.run();
  end

endmodule
