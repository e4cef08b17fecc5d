// Delta emitter

module tas_emitter
  import tas_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                clk,
  input  logic                free_clk,
  input  logic                rst_n,
  input  logic                scan_en,
  output logic                in_reset,
  output logic                emitter_active,

  // Update port
  output logic                upd_valid,
  input  logic                upd_ready,
  output logic [127:0]        upd_data,
  input  logic [127:0]        month_code,
  output logic                update_sent,
  output logic                emitter_busy,

  // Rows written by the rebuild
  input  logic                row_write,
  input  logic [4:0]          row_task,
  input  logic [TASKS-1:0]    row_select,
  input  logic [DEPTH-1:0]    synthetic_changes,
  input  logic [DEPTH-1:0]    implied_changes,
  input  logic [15:0]         synthetic_best,
  input  logic [15:0]         implied_best,
  input  logic [31:0]         row_sequence,
  input  logic [511:0]        book_write_data,

  // Book reads in free port cycles
  input  logic [1:0]          book_free,
  output logic                emitter_read,
  output logic                emitter_read_kind,
  output logic [4:0]          emitter_read_task,
  input  logic [15:0]         published_best,
  input  logic [31:0]         published_sequence,
  input  logic [511:0]        book_read_data
);

  // A book is named by {kind, task}: kind 0 is the synthetic book of the task, kind 1 its implied book
  localparam int ROW_BITS = DEPTH * 32;
  localparam int ENTRY_BITS = 6 + 16 + 32 + ROW_BITS;

  // Pick the first request after the last one served, wrapping around
  function automatic logic [5:0] round_robin(input logic [63:0] request, input logic [5:0] last);
    logic [127:0] doubled;
    logic [127:0] lowest;
    logic [5:0]   index;
    doubled = {request, request & ~((64'd2 << last) - 64'd1)};
    lowest = doubled & (~doubled + 128'd1);
    index = 6'd0;
    for (int position = 0; position < 128; position++) begin
      index = index | ({6{lowest[position]}} & 6'(position));
    end
    return index;
  endfunction

  logic reset_q;

  // Register the reset ahead of the activity gate
  always_ff @(posedge free_clk) begin
    reset_q <= rst_n;
  end

  assign in_reset = ~reset_q;

  logic                take;
  logic [5:0]          take_book;
  logic [DEPTH-1:0]    take_mask;
  logic                take_head;
  logic                issue;
  logic                send;
  logic [DEPTH-1:0]    source_mask;
  logic [DEPTH-1:0]    lowest;

  // Changed masks

  logic [DEPTH-1:0] synthetic_mask [TASKS];
  logic [DEPTH-1:0] implied_mask [TASKS];
  logic [63:0]      mask_filled;
  logic [TASKS-1:0] synthetic_taken_any;
  logic [TASKS-1:0] implied_taken_any;

  for (genvar index = 0; index < TASKS; index++) begin : g_mask
    logic             gated_clock;
    logic             written;
    logic             synthetic_taken;
    logic             implied_taken;
    logic [DEPTH-1:0] synthetic_q;

    assign written = row_write && row_select[index];
    assign synthetic_taken = take && take_book == {1'b0, 5'(index)};
    assign implied_taken = take && take_book == {1'b1, 5'(index)};

    tas_clock_gate #(
      .DRIVE (1)
    ) u_gate (
      .clk       (clk),
      .enable    (!reset_q || written || synthetic_taken || implied_taken),
      .scan_en   (scan_en),
      .gated_clk (gated_clock)
    );

    // Clear the bits that are taken; a write in the same cycle sets its bits again
    always_ff @(posedge gated_clock) begin
      if (!reset_q) begin
        synthetic_q <= '0;
      end else begin
        synthetic_q <= (synthetic_taken ? '0 : synthetic_q) | (written ? synthetic_changes : '0);
      end
    end

    assign synthetic_mask[index] = synthetic_q;

    // Month 0 has no implied book
    if (index >= 2) begin : g_implied
      logic [DEPTH-1:0] implied_q;

      always_ff @(posedge gated_clock) begin
        if (!reset_q) begin
          implied_q <= '0;
        end else begin
          implied_q <= (implied_taken ? '0 : implied_q) | (written ? implied_changes : '0);
        end
      end

      assign implied_mask[index] = implied_q;
    end else begin : g_no_implied
      assign implied_mask[index] = '0;
    end

    assign synthetic_taken_any[index] = synthetic_taken;
    assign implied_taken_any[index] = implied_taken;
    assign mask_filled[index] = synthetic_q != '0;
    assign mask_filled[32 + index] = implied_mask[index] != '0;
  end

  // Row queue

  logic [1:0]            queue_valid_q;
  logic                  queue_older_q;
  wire  [ENTRY_BITS-1:0] entry_q [2];
  logic [ENTRY_BITS-1:0] entry_d [2];
  logic [ENTRY_BITS-1:0] synthetic_entry;
  logic [ENTRY_BITS-1:0] implied_entry;
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  queue_filled;
  logic                  head_slot;
  logic [1:0]            kept;
  logic [1:0]            synthetic_match;
  logic [1:0]            implied_match;
  logic [1:0]            synthetic_slot;
  logic [1:0]            implied_slot;
  logic [DEPTH-1:0]      synthetic_written;
  logic [DEPTH-1:0]      implied_written;
  logic                  synthetic_new;
  logic                  implied_new;
  logic                  queue_clock;
  logic                  entry_clock;

  assign synthetic_entry = {1'b0, row_task, synthetic_best, row_sequence, book_write_data[ROW_BITS-1:0]};
  assign implied_entry = {1'b1, row_task, implied_best, row_sequence, book_write_data[256 +: ROW_BITS]};

  // Serve the older slot first
  assign queue_filled = queue_valid_q != 2'b00;
  assign head_slot = (queue_valid_q == 2'b11) ? queue_older_q : queue_valid_q[1];
  assign head_entry = head_slot ? entry_q[1] : entry_q[0];

  // Find the entries left after this cycle's take, and those of the written books
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      kept[slot] = queue_valid_q[slot] && !(take_head && head_slot == 1'(slot));
      synthetic_match[slot] = row_write && kept[slot] && entry_q[slot][ENTRY_BITS-1 -: 6] == {1'b0, row_task};
      implied_match[slot] = row_write && kept[slot] && entry_q[slot][ENTRY_BITS-1 -: 6] == {1'b1, row_task};
    end
  end

  // Find the masks of the written books after this cycle's take
  always_comb begin
    synthetic_written = synthetic_changes;
    implied_written = implied_changes;
    for (int index = 0; index < TASKS; index++) begin
      synthetic_written = synthetic_written |
                          (synthetic_mask[index] & {DEPTH{row_select[index] && !synthetic_taken_any[index]}});
      implied_written = implied_written |
                        (implied_mask[index] & {DEPTH{row_select[index] && !implied_taken_any[index]}});
    end
  end

  assign synthetic_new = row_write && synthetic_match == 2'b00 && synthetic_written != '0;
  assign implied_new = row_write && implied_match == 2'b00 && implied_written != '0;

  // Offer the free slots to the written rows, the synthetic row first.
  // The slots are chosen before the compare ends, and the compare decides only the valid bits, so a
  // single free slot beside an unrelated entry goes to the synthetic row even when only the implied
  // row changed. That implied row is then read from its memory.
  always_comb begin
    synthetic_slot = 2'b00;
    implied_slot = 2'b00;
    if (kept == 2'b00) begin
      synthetic_slot = 2'b01;
      implied_slot = 2'b10;
    end else if (kept != 2'b11) begin
      if (synthetic_match != 2'b00) begin
        implied_slot = ~kept;
      end else begin
        synthetic_slot = ~kept;
      end
    end
  end

  // Replace a queued row of the same book, otherwise fill a free slot
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      if (synthetic_match[slot] || synthetic_slot[slot]) begin
        entry_d[slot] = synthetic_entry;
      end else if (implied_match[slot] || implied_slot[slot]) begin
        entry_d[slot] = implied_entry;
      end else begin
        entry_d[slot] = entry_q[slot];
      end
    end
  end

  tas_clock_gate #(
    .DRIVE (1)
  ) u_gate_queue (
    .clk       (clk),
    .enable    (!reset_q || take_head || row_write),
    .scan_en   (scan_en),
    .gated_clk (queue_clock)
  );

  // A slot that was kept stays older than one filled now
  always_ff @(posedge queue_clock) begin
    if (!reset_q) begin
      queue_valid_q <= 2'b00;
      queue_older_q <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        queue_valid_q[slot] <= kept[slot] || (synthetic_slot[slot] && synthetic_new) ||
                               (implied_slot[slot] && implied_new);
      end
      if (kept != 2'b11) begin
        queue_older_q <= kept[1];
      end
    end
  end

  // Register each slot in groups of up to 64 flops
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    wire [ENTRY_BITS-1:0] slot_q;

    for (genvar slice = 0; slice < (ENTRY_BITS + 63) / 64; slice++) begin : g_slice
      localparam int WIDTH = (ENTRY_BITS - 64 * slice < 64) ? ENTRY_BITS - 64 * slice : 64;
      localparam int DRIVE = (WIDTH > 48) ? 4 : (WIDTH > 16) ? 2 : 1;
      logic             gated_clock;
      logic [WIDTH-1:0] slice_q;

      tas_clock_gate #(
        .DRIVE (DRIVE)
      ) u_gate (
        .clk       (clk),
        .enable    (row_write),
        .scan_en   (scan_en),
        .gated_clk (gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        slice_q <= entry_d[slot][64 * slice +: WIDTH];
      end

      assign slot_q[64 * slice +: WIDTH] = slice_q;
    end

    assign entry_q[slot] = slot_q;
  end

  // Book reads for rows that missed the queue

  logic [63:0] pending;
  logic        candidate_valid_q;
  logic [5:0]  candidate_q;
  logic [5:0]  last_read_q;
  logic        candidate_clock;

  // Leave out books that wait in the queue
  always_comb begin
    for (int book = 0; book < 64; book++) begin
      pending[book] = mask_filled[book] &&
                      !(queue_valid_q[0] && entry_q[0][ENTRY_BITS-1 -: 6] == 6'(book)) &&
                      !(queue_valid_q[1] && entry_q[1][ENTRY_BITS-1 -: 6] == 6'(book));
    end
  end

  tas_clock_gate #(
    .DRIVE (1)
  ) u_gate_candidate (
    .clk       (clk),
    .enable    (!reset_q || candidate_valid_q || pending != 64'd0),
    .scan_en   (scan_en),
    .gated_clk (candidate_clock)
  );

  // Choose the next book a cycle ahead; a stale choice only reads a row that was already sent or queued
  always_ff @(posedge candidate_clock) begin
    if (!reset_q) begin
      candidate_valid_q <= 1'b0;
      last_read_q <= 6'd63;
    end else begin
      candidate_valid_q <= pending != 64'd0;
      if (issue) begin
        last_read_q <= candidate_q;
      end
    end
  end

  always_ff @(posedge candidate_clock) begin
    candidate_q <= round_robin(pending, last_read_q);
  end

  // Current book

  logic [DEPTH-1:0]    current_mask_q;
  logic                loading_q;
  logic [5:0]          current_book_q;
  logic [15:0]         current_best_q;
  logic [31:0]         current_sequence_q;
  wire  [ROW_BITS-1:0] current_values_q;
  logic [ROW_BITS-1:0] current_values_d;
  logic                output_free;
  logic                upd_valid_q;
  logic                control_clock;
  logic                book_clock;

  assign send = output_free && !loading_q && current_mask_q != '0;
  assign take_head = output_free && current_mask_q == '0 && queue_filled;
  assign issue = current_mask_q == '0 && !queue_filled && candidate_valid_q && book_free[candidate_q[5]];
  assign take = take_head || issue;
  assign take_book = take_head ? head_entry[ENTRY_BITS-1 -: 6] : candidate_q;
  assign take_mask = take_book[5] ? implied_mask[take_book[4:0]] : synthetic_mask[take_book[4:0]];

  assign emitter_read = issue;
  assign emitter_read_kind = candidate_q[5];
  assign emitter_read_task = candidate_q[4:0];

  tas_clock_gate #(
    .DRIVE (1)
  ) u_gate_control (
    .clk       (clk),
    .enable    (!reset_q || send || take || loading_q),
    .scan_en   (scan_en),
    .gated_clk (control_clock)
  );

  // Take a whole mask, then clear one bit per update
  always_ff @(posedge control_clock) begin
    if (!reset_q) begin
      current_mask_q <= '0;
      loading_q <= 1'b0;
    end else begin
      loading_q <= issue;
      if (issue) begin
        current_mask_q <= take_mask;
      end else if (send || take_head) begin
        current_mask_q <= source_mask & ~lowest;
      end
    end
  end

  tas_clock_gate #(
    .DRIVE (4)
  ) u_gate_book (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (book_clock)
  );

  always_ff @(posedge book_clock) begin
    if (take_head) begin
      {current_book_q, current_best_q, current_sequence_q} <= head_entry[ENTRY_BITS-1 -: 54];
    end else begin
      current_book_q <= candidate_q;
      current_best_q <= published_best;
      current_sequence_q <= published_sequence;
    end
  end

  // Load the row from the queue head or, a cycle after the read, from its book memory
  assign current_values_d = take_head ? head_entry[ROW_BITS-1:0] : book_read_data[256 * current_book_q[5] +: ROW_BITS];

  for (genvar slice = 0; slice < (ROW_BITS + 63) / 64; slice++) begin : g_values
    localparam int WIDTH = (ROW_BITS - 64 * slice < 64) ? ROW_BITS - 64 * slice : 64;
    localparam int DRIVE = (WIDTH > 48) ? 4 : (WIDTH > 16) ? 2 : 1;
    logic             gated_clock;
    logic [WIDTH-1:0] slice_q;

    tas_clock_gate #(
      .DRIVE (DRIVE)
    ) u_gate (
      .clk       (clk),
      .enable    (take_head || loading_q),
      .scan_en   (scan_en),
      .gated_clk (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      slice_q <= current_values_d[64 * slice +: WIDTH];
    end

    assign current_values_q[64 * slice +: WIDTH] = slice_q;
  end

  // Update word

  logic [5:0]          source_book;
  logic [15:0]         source_best;
  logic [31:0]         source_sequence;
  logic [ROW_BITS-1:0] source_values;
  logic                source_side;
  logic [3:0]          source_index;
  logic [31:0]         level;
  logic [2:0]          level_index;
  logic [15:0]         price;
  logic                emit;

  // Send from the current book, or start on the queue head
  assign source_mask = send ? current_mask_q : take_mask;
  assign source_book = send ? current_book_q : head_entry[ENTRY_BITS-1 -: 6];
  assign {source_best, source_sequence} = send ? {current_best_q, current_sequence_q} :
                                                 head_entry[ROW_BITS +: 48];
  assign source_values = send ? current_values_q : head_entry[ROW_BITS-1:0];
  assign lowest = source_mask & (~source_mask + 1'b1);

  // Bid books step down from the best price and ask books step up
  assign source_side = source_book[0] ^ source_book[5];
  assign source_index = source_book[4:1] - 4'(source_book[5]);

  // Select the lowest changed level with its price
  always_comb begin
    level = 32'd0;
    level_index = 3'd0;
    price = 16'd0;
    for (int lane = 0; lane < DEPTH; lane++) begin
      level = level | (source_values[32 * lane +: 32] & {32{lowest[lane]}});
      level_index = level_index | (3'(lane) & {3{lowest[lane]}});
      price = price | ((source_side ? source_best + 16'(lane) : source_best - 16'(lane)) & {16{lowest[lane]}});
    end
  end

  assign emit = send || (take_head && take_mask != '0);

  // Output stage

  localparam int WORD_BITS = 8 + 8 + 32 + 32 + 16 + 3 + 1 + 4 + 1;

  logic [WORD_BITS-1:0] word;
  logic [WORD_BITS-1:0] skid_word_q;
  logic [WORD_BITS-1:0] output_word_d;
  wire  [WORD_BITS-1:0] output_word_q;
  logic                 skid_valid_q;
  logic                 update_sent_q;
  logic                 load_output;
  logic                 skid_clock;
  logic                 status_clock;

  assign word = {month_code[8 * source_book[4:1] +: 8] & {8{source_book[5]}}, month_code[8 * source_index +: 8],
                 source_sequence, level, price, level_index, source_side, source_index, source_book[5]};

  // The emitter sees only the registered skid state, never upd_ready.
  // A word emitted while the port holds an untaken one waits in the skid register.
  assign output_free = !skid_valid_q;
  assign load_output = (!upd_valid_q || upd_ready) && (skid_valid_q || emit);
  assign output_word_d = skid_valid_q ? skid_word_q : word;

  tas_clock_gate #(
    .DRIVE (1)
  ) u_gate_status (
    .clk       (clk),
    .enable    (!reset_q || upd_valid_q || emit || update_sent_q),
    .scan_en   (scan_en),
    .gated_clk (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (!reset_q) begin
      upd_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      update_sent_q <= 1'b0;
    end else begin
      if (!upd_valid_q || upd_ready) begin
        upd_valid_q <= skid_valid_q || emit;
      end
      skid_valid_q <= upd_valid_q && !upd_ready && (skid_valid_q || emit);
      update_sent_q <= upd_valid_q && upd_ready;
    end
  end

  tas_clock_gate #(
    .DRIVE (4)
  ) u_gate_skid (
    .clk       (clk),
    .enable    (emit && upd_valid_q),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_word_q <= word;
  end

  // Register the port word in groups of up to 64 flops
  for (genvar slice = 0; slice < (WORD_BITS + 63) / 64; slice++) begin : g_word
    localparam int WIDTH = (WORD_BITS - 64 * slice < 64) ? WORD_BITS - 64 * slice : 64;
    localparam int DRIVE = (WIDTH > 48) ? 4 : (WIDTH > 16) ? 2 : 1;
    logic             gated_clock;
    logic [WIDTH-1:0] slice_q;

    tas_clock_gate #(
      .DRIVE (DRIVE)
    ) u_gate (
      .clk       (clk),
      .enable    (load_output),
      .scan_en   (scan_en),
      .gated_clk (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      slice_q <= output_word_d[64 * slice +: WIDTH];
    end

    assign output_word_q[64 * slice +: WIDTH] = slice_q;
  end

  // Drop the offer in the cycle after reset is first sampled
  assign upd_valid = upd_valid_q && reset_q;
  assign upd_data = {16'd0, output_word_q[WORD_BITS-1:9], 5'd0, output_word_q[8:6], 1'b0, output_word_q[5:1], 1'b0,
                     output_word_q[0]};
  assign update_sent = update_sent_q;

  assign emitter_busy = current_mask_q != '0 || upd_valid_q || skid_valid_q || mask_filled != 64'd0;

  // Hold the activity gate open while a word waits inside the emitter.
  // A word held at the port alone does not count, because it needs no edge until upd_ready takes it.
  assign emitter_active = queue_filled || skid_valid_q || mask_filled != 64'd0 || current_mask_q != '0 || loading_q;

endmodule
