// Giske-TAS implied book

module giske_tas #(
  parameter int IMPLIED_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  // Book deltas from the market-data decoder
  input  logic         delta_valid,
  output logic         delta_ready,
  input  logic [127:0] delta_data,

  // Implied level updates to the trigger block
  output logic         upd_valid,
  input  logic         upd_ready,
  output logic [127:0] upd_data,

  // AHB-Lite slave
  input  logic         HCLK,
  input  logic         HRESETn,
  input  logic         HSEL,
  input  logic [11:0]  HADDR,
  input  logic [1:0]   HTRANS,
  input  logic         HWRITE,
  input  logic [2:0]   HSIZE,
  input  logic [31:0]  HWDATA,
  input  logic         HREADY,
  output logic [31:0]  HRDATA,
  output logic         HREADYOUT,
  output logic         HRESP,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int DEPTH = IMPLIED_DEPTH;

  // Activity gate
  logic          gated_clk;
  logic          wake_delta;
  logic          wake_ingress;
  logic          wake_rebuild;
  logic          wake_emitter;
  logic          wake_transfer;
  logic          wake_register;
  logic          wake_reset;
  logic          wake_any;
  logic          activity_q;
  logic [1:0]    drain_count;
  logic          gate_enable;
  logic          ingress_active;
  logic          rebuild_active;
  logic          emitter_active;
  logic          register_active;
  logic          ingress_in_reset;
  logic          window_in_reset;
  logic          rebuild_in_reset;
  logic          emitter_in_reset;
  logic          regs_in_reset;

  // Ingress plan and ladder port
  logic          entry_phase;
  logic [7:0]    plan_read;
  logic [7:0]    plan_write;
  logic [7:0]    ingress_bank_enable;
  logic          ingress_bank_write;
  logic [5:0]    ingress_address;
  logic [255:0]  ingress_write_data;
  logic          guard_pause;
  logic [31:0]   ingress_dirty;
  logic [31:0]   ingress_sequence;
  logic          ingress_level;
  logic [31:0]   estimate_dirty;
  logic [31:0]   estimate_sequence;

  // Ladder memories
  logic [7:0]    ladder_enable;
  logic [7:0]    ladder_write;
  logic [47:0]   ladder_address;
  logic [2047:0] ladder_read_data;

  // Window lookup and update
  logic          lookup_next_request;
  logic [1:0]    lookup_next_book;
  logic [4:0]    lookup_next_ladder;
  logic          lookup_request;
  logic [1:0]    lookup_book;
  logic [4:0]    lookup_ladder;
  logic [5:0]    lookup_slot;
  logic [15:0]   lookup_base;
  logic          lookup_occupied;
  logic          update_bitmap;
  logic          update_base;
  logic [1:0]    update_book;
  logic [4:0]    update_ladder;
  logic [63:0]   update_clear;
  logic [63:0]   update_set;
  logic [15:0]   update_value;
  logic          estimate_update;
  logic [3:0]    estimate_month;
  logic [15:0]   estimate_value;

  // Counter events
  logic          event_accepted;
  logic          event_window_drop;
  logic          event_invalid_drop;
  logic          event_underflow;
  logic          event_saturation;
  logic          event_price_reject;

  // Configuration and readback
  logic [15:0]   month_enable;
  logic [255:0]  tick_offset;
  logic [127:0]  month_code;
  logic [31:0]   config_dirty;
  logic [255:0]  reference_estimate;
  logic [511:0]  outright_base_table;
  logic [479:0]  calendar_base_table;

  // Window capture
  logic          capture_valid;
  logic [4:0]    capture_task;
  logic [15:0]   outright_best_tick;
  logic          outright_empty;
  logic [15:0]   outright_base;
  logic [63:0]   outright_bitmap;
  logic [4:0]    tas_best_slot;
  logic [15:0]   tas_best_price;
  logic          tas_empty;
  logic [31:0]   tas_bitmap;
  logic [15:0]   tas_price_base;
  logic [4:0]    leg_best_slot;
  logic [15:0]   leg_best_price;
  logic          leg_empty;
  logic [31:0]   leg_bitmap;
  logic [15:0]   leg_price_base;
  logic [15:0]   calendar_best_tick;
  logic          calendar_empty;
  logic [15:0]   calendar_base;
  logic [31:0]   calendar_bitmap;

  // Book memories
  logic [1:0]    book_enable;
  logic [1:0]    book_write;
  logic [11:0]   book_address;
  logic [511:0]  book_write_data;
  logic [511:0]  book_read_data;

  // Merger
  logic                merger_start;
  logic [DEPTH*32-1:0] outright_levels;
  logic [3:0]          outright_distance;
  logic [DEPTH-1:0]    outright_valid;
  logic [DEPTH*32-1:0] tas_levels;
  logic [3:0]          tas_distance;
  logic [DEPTH-1:0]    tas_valid;
  logic [DEPTH*32-1:0] synthetic_row;
  logic                synthetic_filled;

  // Grid
  logic                grid_start;
  logic [DEPTH*32-1:0] leg_a_levels;
  logic [DEPTH-1:0]    leg_a_valid;
  logic [DEPTH*32-1:0] leg_b_levels;
  logic [DEPTH-1:0]    leg_b_valid;
  logic [DEPTH*32-1:0] calendar_levels;
  logic [3:0]          calendar_distance;
  logic [DEPTH-1:0]    calendar_valid;
  logic [3:0]          implied_distance;
  logic [DEPTH-1:0]    diagonal_valid;
  logic [DEPTH*32-1:0] implied_row;
  logic                implied_filled;

  // Rebuild to emitter
  logic                row_write;
  logic [4:0]          row_task;
  logic [31:0]         row_select;
  logic [DEPTH-1:0]    synthetic_changes;
  logic [DEPTH-1:0]    implied_changes;
  logic [15:0]         synthetic_best;
  logic [15:0]         implied_best;
  logic [31:0]         row_sequence;
  logic [1:0]          book_free;
  logic                emitter_read;
  logic                emitter_read_kind;
  logic [4:0]          emitter_read_task;
  logic [15:0]         published_best;
  logic [31:0]         published_sequence;

  // Status
  logic          rebuild_busy;
  logic          rebuild_done;
  logic [15:0]   rebuild_cycles;
  logic          guard_event;
  logic          update_sent;
  logic          emitter_busy;

  // AHB handshake
  logic          request;
  logic          request_write;
  logic [11:0]   request_address;
  logic [2:0]    request_size;
  logic [31:0]   request_write_data;
  logic          acknowledge;
  logic          acknowledge_error;
  logic [31:0]   acknowledge_read_data;
  logic          hclk_reset_n;

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // Name the terms that wake the block
  assign wake_delta = delta_valid;
  assign wake_ingress = ingress_active;
  assign wake_rebuild = rebuild_active;
  assign wake_emitter = emitter_active;
  assign wake_transfer = upd_valid & upd_ready;
  assign wake_register = register_active;
  assign wake_reset = ~rst_n | ingress_in_reset | window_in_reset | rebuild_in_reset | emitter_in_reset | regs_in_reset;
  assign wake_any = wake_delta | wake_ingress | wake_rebuild | wake_emitter | wake_transfer | wake_register | wake_reset;

  // Set the enable at the edge after any term, and clear it after 4 cycles with none
  always_ff @(posedge clk) begin
    if (wake_any) begin
      activity_q <= 1'b1;
      drain_count <= 2'd0;
    end else if (drain_count == 2'd3) begin
      activity_q <= 1'b0;
    end else begin
      drain_count <= drain_count + 2'd1;
    end
  end

  // Pass the edge that completes a stalled transfer without waiting for the enable register
  assign gate_enable = activity_q | wake_transfer;

  // Check that no term finds the gate shut
  // Work inside the block keeps the gate open at the next edge. The check is an immediate
  // assertion, because the four-state simulator does not read concurrent ones.
  always @(posedge clk) begin
    assert (!(wake_ingress | wake_rebuild | wake_emitter | wake_transfer) || gate_enable);
  end

  tas_clock_gate #(
    .DRIVE (8)
  ) u_activity_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  tas_ingress u_ingress (
    .clk                 (gated_clk),
    .free_clk            (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .awake               (activity_q),
    .in_reset            (ingress_in_reset),
    .ingress_active      (ingress_active),
    .delta_valid         (delta_valid),
    .delta_ready         (delta_ready),
    .delta_data          (delta_data),
    .guard_pause         (guard_pause),
    .entry_phase         (entry_phase),
    .plan_read           (plan_read),
    .plan_write          (plan_write),
    .ingress_bank_enable (ingress_bank_enable),
    .ingress_bank_write  (ingress_bank_write),
    .ingress_address     (ingress_address),
    .ingress_write_data  (ingress_write_data),
    .ladder_read_data    (ladder_read_data),
    .ingress_dirty       (ingress_dirty),
    .ingress_sequence    (ingress_sequence),
    .ingress_level       (ingress_level),
    .estimate_dirty      (estimate_dirty),
    .estimate_sequence   (estimate_sequence),
    .tick_offset         (tick_offset),
    .lookup_next_request (lookup_next_request),
    .lookup_next_book    (lookup_next_book),
    .lookup_next_ladder  (lookup_next_ladder),
    .lookup_request      (lookup_request),
    .lookup_book         (lookup_book),
    .lookup_ladder       (lookup_ladder),
    .lookup_slot         (lookup_slot),
    .lookup_base         (lookup_base),
    .lookup_occupied     (lookup_occupied),
    .update_bitmap       (update_bitmap),
    .update_base         (update_base),
    .update_book         (update_book),
    .update_ladder       (update_ladder),
    .update_clear        (update_clear),
    .update_set          (update_set),
    .update_value        (update_value),
    .estimate_update     (estimate_update),
    .estimate_month      (estimate_month),
    .estimate_value      (estimate_value),
    .event_accepted      (event_accepted),
    .event_window_drop   (event_window_drop),
    .event_invalid_drop  (event_invalid_drop),
    .event_underflow     (event_underflow),
    .event_saturation    (event_saturation),
    .event_price_reject  (event_price_reject)
  );

  tas_window u_window (
    .clk                 (gated_clk),
    .free_clk            (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .in_reset            (window_in_reset),
    .month_enable        (month_enable),
    .tick_offset         (tick_offset),
    .lookup_next_request (lookup_next_request),
    .lookup_next_book    (lookup_next_book),
    .lookup_next_ladder  (lookup_next_ladder),
    .lookup_request      (lookup_request),
    .lookup_book         (lookup_book),
    .lookup_ladder       (lookup_ladder),
    .lookup_slot         (lookup_slot),
    .lookup_base         (lookup_base),
    .lookup_occupied     (lookup_occupied),
    .update_bitmap       (update_bitmap),
    .update_base         (update_base),
    .update_book         (update_book),
    .update_ladder       (update_ladder),
    .update_clear        (update_clear),
    .update_set          (update_set),
    .update_value        (update_value),
    .estimate_update     (estimate_update),
    .estimate_month      (estimate_month),
    .estimate_value      (estimate_value),
    .reference_estimate  (reference_estimate),
    .outright_base_table (outright_base_table),
    .calendar_base_table (calendar_base_table),
    .capture_valid       (capture_valid),
    .capture_task        (capture_task),
    .outright_best_tick  (outright_best_tick),
    .outright_empty      (outright_empty),
    .outright_base       (outright_base),
    .outright_bitmap     (outright_bitmap),
    .tas_best_slot       (tas_best_slot),
    .tas_best_price      (tas_best_price),
    .tas_empty           (tas_empty),
    .tas_bitmap          (tas_bitmap),
    .tas_price_base      (tas_price_base),
    .leg_best_slot       (leg_best_slot),
    .leg_best_price      (leg_best_price),
    .leg_empty           (leg_empty),
    .leg_bitmap          (leg_bitmap),
    .leg_price_base      (leg_price_base),
    .calendar_best_tick  (calendar_best_tick),
    .calendar_empty      (calendar_empty),
    .calendar_base       (calendar_base),
    .calendar_bitmap     (calendar_bitmap)
  );

  tas_rebuild #(
    .DEPTH (DEPTH)
  ) u_rebuild (
    .clk                 (gated_clk),
    .free_clk            (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .in_reset            (rebuild_in_reset),
    .rebuild_active      (rebuild_active),
    .entry_phase         (entry_phase),
    .plan_read           (plan_read),
    .plan_write          (plan_write),
    .ingress_bank_enable (ingress_bank_enable),
    .ingress_bank_write  (ingress_bank_write),
    .ingress_address     (ingress_address),
    .guard_pause         (guard_pause),
    .ingress_dirty       (ingress_dirty),
    .ingress_sequence    (ingress_sequence),
    .ingress_level       (ingress_level),
    .estimate_dirty      (estimate_dirty),
    .estimate_sequence   (estimate_sequence),
    .config_dirty        (config_dirty),
    .ladder_enable       (ladder_enable),
    .ladder_write        (ladder_write),
    .ladder_address      (ladder_address),
    .ladder_read_data    (ladder_read_data),
    .capture_valid       (capture_valid),
    .capture_task        (capture_task),
    .outright_best_tick  (outright_best_tick),
    .outright_empty      (outright_empty),
    .outright_base       (outright_base),
    .outright_bitmap     (outright_bitmap),
    .tas_best_slot       (tas_best_slot),
    .tas_best_price      (tas_best_price),
    .tas_empty           (tas_empty),
    .tas_bitmap          (tas_bitmap),
    .tas_price_base      (tas_price_base),
    .leg_best_slot       (leg_best_slot),
    .leg_best_price      (leg_best_price),
    .leg_empty           (leg_empty),
    .leg_bitmap          (leg_bitmap),
    .leg_price_base      (leg_price_base),
    .calendar_best_tick  (calendar_best_tick),
    .calendar_empty      (calendar_empty),
    .calendar_base       (calendar_base),
    .calendar_bitmap     (calendar_bitmap),
    .book_enable         (book_enable),
    .book_write          (book_write),
    .book_address        (book_address),
    .book_write_data     (book_write_data),
    .book_read_data      (book_read_data),
    .merger_start        (merger_start),
    .outright_levels     (outright_levels),
    .outright_distance   (outright_distance),
    .outright_valid      (outright_valid),
    .tas_levels          (tas_levels),
    .tas_distance        (tas_distance),
    .tas_valid           (tas_valid),
    .synthetic_row       (synthetic_row),
    .synthetic_filled    (synthetic_filled),
    .grid_start          (grid_start),
    .leg_a_levels        (leg_a_levels),
    .leg_a_valid         (leg_a_valid),
    .leg_b_levels        (leg_b_levels),
    .leg_b_valid         (leg_b_valid),
    .calendar_levels     (calendar_levels),
    .calendar_distance   (calendar_distance),
    .calendar_valid      (calendar_valid),
    .implied_distance    (implied_distance),
    .diagonal_valid      (diagonal_valid),
    .implied_row         (implied_row),
    .implied_filled      (implied_filled),
    .row_write           (row_write),
    .row_task            (row_task),
    .row_select          (row_select),
    .synthetic_changes   (synthetic_changes),
    .implied_changes     (implied_changes),
    .synthetic_best      (synthetic_best),
    .implied_best        (implied_best),
    .row_sequence        (row_sequence),
    .book_free           (book_free),
    .emitter_read        (emitter_read),
    .emitter_read_kind   (emitter_read_kind),
    .emitter_read_task   (emitter_read_task),
    .published_best      (published_best),
    .published_sequence  (published_sequence),
    .rebuild_busy        (rebuild_busy),
    .rebuild_done        (rebuild_done),
    .rebuild_cycles      (rebuild_cycles),
    .guard_event         (guard_event)
  );

  tas_merger #(
    .DEPTH (DEPTH)
  ) u_merger (
    .clk                (gated_clk),
    .scan_en            (scan_en),
    .start              (merger_start),
    .outright_levels    (outright_levels),
    .outright_distance  (outright_distance),
    .outright_valid     (outright_valid),
    .tas_levels         (tas_levels),
    .tas_distance       (tas_distance),
    .tas_valid          (tas_valid),
    .synthetic_row      (synthetic_row),
    .synthetic_filled   (synthetic_filled)
  );

  tas_grid #(
    .DEPTH (DEPTH)
  ) u_grid (
    .clk                (gated_clk),
    .scan_en            (scan_en),
    .start              (grid_start),
    .leg_a_levels       (leg_a_levels),
    .leg_a_valid        (leg_a_valid),
    .leg_b_levels       (leg_b_levels),
    .leg_b_valid        (leg_b_valid),
    .calendar_levels    (calendar_levels),
    .calendar_distance  (calendar_distance),
    .calendar_valid     (calendar_valid),
    .implied_distance   (implied_distance),
    .diagonal_valid     (diagonal_valid),
    .implied_row        (implied_row),
    .implied_filled     (implied_filled)
  );

  tas_emitter #(
    .DEPTH (DEPTH)
  ) u_emitter (
    .clk                (gated_clk),
    .free_clk           (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_reset           (emitter_in_reset),
    .emitter_active     (emitter_active),
    .upd_valid          (upd_valid),
    .upd_ready          (upd_ready),
    .upd_data           (upd_data),
    .month_code         (month_code),
    .update_sent        (update_sent),
    .emitter_busy       (emitter_busy),
    .row_write          (row_write),
    .row_task           (row_task),
    .row_select         (row_select),
    .synthetic_changes  (synthetic_changes),
    .implied_changes    (implied_changes),
    .synthetic_best     (synthetic_best),
    .implied_best       (implied_best),
    .row_sequence       (row_sequence),
    .book_write_data    (book_write_data),
    .book_free          (book_free),
    .emitter_read       (emitter_read),
    .emitter_read_kind  (emitter_read_kind),
    .emitter_read_task  (emitter_read_task),
    .published_best     (published_best),
    .published_sequence (published_sequence),
    .book_read_data     (book_read_data)
  );

  tas_regs #(
    .DEPTH (DEPTH)
  ) u_regs (
    .clk                   (gated_clk),
    .free_clk              (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .in_reset              (regs_in_reset),
    .register_active       (register_active),
    .hclk_reset_n          (hclk_reset_n),
    .request               (request),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_size          (request_size),
    .request_write_data    (request_write_data),
    .acknowledge           (acknowledge),
    .acknowledge_error     (acknowledge_error),
    .acknowledge_read_data (acknowledge_read_data),
    .month_enable          (month_enable),
    .tick_offset           (tick_offset),
    .month_code            (month_code),
    .config_dirty          (config_dirty),
    .reference_estimate    (reference_estimate),
    .outright_base_table   (outright_base_table),
    .calendar_base_table   (calendar_base_table),
    .entry_phase           (entry_phase),
    .event_accepted        (event_accepted),
    .event_window_drop     (event_window_drop),
    .event_invalid_drop    (event_invalid_drop),
    .event_underflow       (event_underflow),
    .event_saturation      (event_saturation),
    .event_price_reject    (event_price_reject),
    .rebuild_busy          (rebuild_busy),
    .rebuild_done          (rebuild_done),
    .rebuild_cycles        (rebuild_cycles),
    .guard_event           (guard_event),
    .update_sent           (update_sent),
    .emitter_busy          (emitter_busy)
  );

  tas_ahb u_ahb (
    .HCLK                  (HCLK),
    .HRESETn               (HRESETn),
    .scan_en               (scan_en),
    .HSEL                  (HSEL),
    .HADDR                 (HADDR),
    .HTRANS                (HTRANS),
    .HWRITE                (HWRITE),
    .HSIZE                 (HSIZE),
    .HWDATA                (HWDATA),
    .HREADY                (HREADY),
    .HRDATA                (HRDATA),
    .HREADYOUT             (HREADYOUT),
    .HRESP                 (HRESP),
    .request               (request),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_size          (request_size),
    .request_write_data    (request_write_data),
    .acknowledge           (acknowledge),
    .acknowledge_error     (acknowledge_error),
    .acknowledge_read_data (acknowledge_read_data),
    .hclk_reset_n          (hclk_reset_n)
  );

  // Outright ladder memories
  for (genvar bank = 0; bank < 4; bank++) begin : u_outright_bank
    tas_sram u_sram (
      .clk        (gated_clk),
      .scan_en    (scan_en),
      .enable     (ladder_enable[bank]),
      .write      (ladder_write[bank]),
      .address    (ladder_address[6*bank +: 6]),
      .write_data (ingress_write_data),
      .read_data  (ladder_read_data[256*bank +: 256])
    );
  end

  // TAS ladder memories
  for (genvar bank = 0; bank < 2; bank++) begin : u_tas_bank
    tas_sram u_sram (
      .clk        (gated_clk),
      .scan_en    (scan_en),
      .enable     (ladder_enable[4+bank]),
      .write      (ladder_write[4+bank]),
      .address    (ladder_address[6*(4+bank) +: 6]),
      .write_data (ingress_write_data),
      .read_data  (ladder_read_data[256*(4+bank) +: 256])
    );
  end

  // Calendar ladder memories
  for (genvar bank = 0; bank < 2; bank++) begin : u_calendar_bank
    tas_sram u_sram (
      .clk        (gated_clk),
      .scan_en    (scan_en),
      .enable     (ladder_enable[6+bank]),
      .write      (ladder_write[6+bank]),
      .address    (ladder_address[6*(6+bank) +: 6]),
      .write_data (ingress_write_data),
      .read_data  (ladder_read_data[256*(6+bank) +: 256])
    );
  end

  // Published book memories
  tas_sram u_synthetic_book (
    .clk        (gated_clk),
    .scan_en    (scan_en),
    .enable     (book_enable[0]),
    .write      (book_write[0]),
    .address    (book_address[5:0]),
    .write_data (book_write_data[255:0]),
    .read_data  (book_read_data[255:0])
  );

  tas_sram u_implied_book (
    .clk        (gated_clk),
    .scan_en    (scan_en),
    .enable     (book_enable[1]),
    .write      (book_write[1]),
    .address    (book_address[11:6]),
    .write_data (book_write_data[511:256]),
    .read_data  (book_read_data[511:256])
  );

endmodule
