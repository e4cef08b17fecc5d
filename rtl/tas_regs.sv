// Register file

module tas_regs
  import tas_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic          clk,
  input  logic          free_clk,
  input  logic          rst_n,
  input  logic          scan_en,
  output logic          in_reset,
  output logic          register_active,

  // Handshake with the AHB front end
  input  logic          hclk_reset_n,
  input  logic          request,
  input  logic          request_write,
  input  logic [11:0]   request_address,
  input  logic [2:0]    request_size,
  input  logic [31:0]   request_write_data,
  output logic          acknowledge,
  output logic          acknowledge_error,
  output logic [31:0]   acknowledge_read_data,

  // Configuration
  output logic [15:0]   month_enable,
  output logic [255:0]  tick_offset,
  output logic [127:0]  month_code,
  output logic [31:0]   config_dirty,

  // Window readback
  input  logic [255:0]  reference_estimate,
  input  logic [511:0]  outright_base_table,
  input  logic [479:0]  calendar_base_table,

  // Ingress events
  input  logic          entry_phase,
  input  logic          event_accepted,
  input  logic          event_window_drop,
  input  logic          event_invalid_drop,
  input  logic          event_underflow,
  input  logic          event_saturation,
  input  logic          event_price_reject,

  // Rebuild and emitter status
  input  logic          rebuild_busy,
  input  logic          rebuild_done,
  input  logic [15:0]   rebuild_cycles,
  input  logic          guard_event,
  input  logic          update_sent,
  input  logic          emitter_busy
);

  localparam logic [31:0] BLOCK_ID = 32'h5441_5301;
  localparam logic [31:0] BLOCK_CONFIG = {18'd0, 5'd15, 5'd16, 4'(DEPTH)};
  localparam logic signed [16:0] PRICE_MIN = -17'sd32768;
  localparam logic signed [16:0] TAS_BASE_MAX = 17'sd32736;

  logic reset_q;

  // Register the reset ahead of the activity gate
  always_ff @(posedge free_clk) begin
    reset_q <= rst_n;
  end


  // Synchronize the AHB reset and request ahead of the activity gate, so that a request wakes the block
  logic link_reset_n;
  logic request_seen;

  tas_sync u_sync_reset (
    .clk      (free_clk),
    .data_in  (hclk_reset_n),
    .data_out (link_reset_n)
  );

  tas_sync u_sync_request (
    .clk      (free_clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Count the synchronized AHB reset as well, so that it wakes the block and the clk half of the
  // handshake gets the edges that clear its acknowledge
  assign in_reset = ~reset_q | ~link_reset_n;

  // Hold the request words in the clk domain
  //
  // The words are taken one cycle after the synchronized request rises, so the decode and every
  // register behind it start from flops next to them and not from the HCLK half.
  logic held_q;
  logic hold;
  logic held_write;
  logic [11:0] held_address;
  logic [2:0] held_size;
  logic [31:0] held_write_data;
  logic held_clk;
  logic take;

  assign hold = request_seen & ~acknowledge & ~held_q;

  always_ff @(posedge clk) begin
    if (!link_reset_n) begin
      held_q <= 1'b0;
    end else begin
      held_q <= hold | (held_q & ~take);
    end
  end

  tas_clock_gate #(.DRIVE(2)) u_gate_held (
    .clk       (clk),
    .enable    (hold),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= request_write;
    held_address <= request_address;
    held_size <= request_size;
    held_write_data <= request_write_data;
  end

  // Decode the address
  logic [9:0] word;
  logic word_access;
  logic hit_id;
  logic hit_config;
  logic hit_enable;
  logic hit_status;
  logic hit_rebuild;
  logic hit_rebuild_max;
  logic hit_month_map;
  logic hit_tick;
  logic hit_reference;
  logic hit_outright_base;
  logic hit_calendar_base;
  logic hit_counter;
  logic readable;
  logic writable;

  assign word = held_address[11:2];
  assign word_access = (held_size == 3'd2) & (held_address[1:0] == 2'd0);
  assign hit_id = word == 10'h000;
  assign hit_config = word == 10'h001;
  assign hit_enable = word == 10'h002;
  assign hit_status = word == 10'h003;
  assign hit_rebuild = word == 10'h004;
  assign hit_rebuild_max = word == 10'h005;
  assign hit_month_map = word[9:2] == 8'h02;
  assign hit_tick = word[9:4] == 6'h01;
  assign hit_reference = word[9:4] == 6'h02;
  assign hit_outright_base = word[9:5] == 5'h02;
  assign hit_calendar_base = (word[9:5] == 5'h03) & (word[4:0] < 5'd30);
  assign hit_counter = word[9:3] == 7'h10;
  assign writable = hit_enable | hit_rebuild_max | hit_month_map | hit_tick | hit_counter;
  assign readable = writable | hit_id | hit_config | hit_status | hit_rebuild | hit_reference | hit_outright_base
                  | hit_calendar_base;

  // Check a tick offset against the month's estimate
  logic [15:0] month_reference;
  logic signed [16:0] tick_base;
  logic tick_in_range;

  assign month_reference = reference_estimate[16 * word[3:0] +: 16];
  assign tick_base = signed'({month_reference[15], month_reference}) + signed'({held_write_data[15], held_write_data[15:0]});
  assign tick_in_range = (tick_base >= PRICE_MIN) & (tick_base <= TAS_BASE_MAX);

  // Take the request
  //
  // Tick writes wait for a cycle with the parity of c. Estimates change only at the end of c+3,
  // so each range check sees the other table's latest value and the two never pass together.
  logic tick_wait;
  logic access_error;
  logic tick_refused;
  logic write_done;

  assign tick_wait = reset_q & held_write & hit_tick & ~entry_phase;
  assign take = link_reset_n & held_q & ~acknowledge & ~tick_wait;
  assign tick_refused = reset_q & word_access & held_write & hit_tick & ~tick_in_range;
  assign access_error = ~reset_q | ~word_access | ~readable | (held_write & ~writable) | tick_refused;
  assign write_done = take & held_write & ~access_error;

  // Raise the acknowledge and hold it until the request falls
  always_ff @(posedge clk) begin
    if (!link_reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= take | (acknowledge & request_seen);
    end
  end

  // Hold the activity gate open from the synchronized request until the acknowledge falls
  assign register_active = request_seen | acknowledge;

  // Write strobes
  logic write_enable;
  logic write_rebuild_max;
  logic [3:0] write_month_map;
  logic [15:0] write_tick;
  logic [7:0] write_counter;

  assign write_enable = write_done & hit_enable;
  assign write_rebuild_max = write_done & hit_rebuild_max;
  assign write_month_map = {4{write_done & hit_month_map}} & (4'd1 << word[1:0]);
  assign write_tick = {16{write_done & hit_tick}} & (16'd1 << word[3:0]);
  assign write_counter = {8{write_done & hit_counter}} & (8'd1 << word[2:0]);

  // Month enable
  logic enable_clk;

  tas_clock_gate #(.DRIVE(1)) u_gate_enable (
    .clk       (clk),
    .enable    (~reset_q | write_enable),
    .scan_en   (scan_en),
    .gated_clk (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    month_enable <= reset_q ? held_write_data[15:0] : 16'hFFFF;
  end

  // Month map
  logic [31:0] month_map [0:3];

  for (genvar index = 0; index < 4; index++) begin : g_month_map
    logic map_clk;
    logic [31:0] codes;

    tas_clock_gate #(.DRIVE(2)) u_gate_month_map (
      .clk       (clk),
      .enable    (~reset_q | write_month_map[index]),
      .scan_en   (scan_en),
      .gated_clk (map_clk)
    );

    always_ff @(posedge map_clk) begin
      codes <= held_write_data & {32{reset_q}};
    end

    assign month_map[index] = codes;
    assign month_code[32 * index +: 32] = codes;
  end

  // Tick table
  for (genvar month = 0; month < 16; month++) begin : g_tick
    logic tick_clk;
    logic [15:0] offset;

    tas_clock_gate #(.DRIVE(1)) u_gate_tick (
      .clk       (clk),
      .enable    (~reset_q | write_tick[month]),
      .scan_en   (scan_en),
      .gated_clk (tick_clk)
    );

    always_ff @(posedge tick_clk) begin
      offset <= held_write_data[15:0] & {16{reset_q}};
    end

    assign tick_offset[16 * month +: 16] = offset;
  end

  // Mark the rebuild tasks that a configuration write feeds
  logic dirty_pulse;
  logic [31:0] dirty_marks;
  logic dirty_clk;
  logic config_write;

  assign config_write = write_enable | (write_done & (hit_month_map | hit_tick));

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      dirty_pulse <= 1'b0;
    end else begin
      dirty_pulse <= config_write;
    end
  end

  tas_clock_gate #(.DRIVE(2)) u_gate_dirty (
    .clk       (clk),
    .enable    (config_write),
    .scan_en   (scan_en),
    .gated_clk (dirty_clk)
  );

  always_ff @(posedge dirty_clk) begin
    dirty_marks <= hit_tick ? 32'(64'd15 << {word[3:0], 1'b0}) : 32'hFFFF_FFFF;
  end

  assign config_dirty = {32{dirty_pulse}} & dirty_marks;

  // Rebuild time
  logic [15:0] rebuild_length;
  logic [15:0] rebuild_longest;
  logic [15:0] longest_base;
  logic rebuild_clk;

  assign longest_base = write_rebuild_max ? 16'd0 : rebuild_longest;

  tas_clock_gate #(.DRIVE(2)) u_gate_rebuild (
    .clk       (clk),
    .enable    (~reset_q | rebuild_done | write_rebuild_max),
    .scan_en   (scan_en),
    .gated_clk (rebuild_clk)
  );

  always_ff @(posedge rebuild_clk) begin
    if (!reset_q) begin
      rebuild_length <= 16'd0;
      rebuild_longest <= 16'd0;
    end else begin
      if (rebuild_done) begin
        rebuild_length <= rebuild_cycles;
      end
      if (rebuild_done && rebuild_cycles > longest_base) begin
        rebuild_longest <= rebuild_cycles;
      end else begin
        rebuild_longest <= longest_base;
      end
    end
  end

  // Event counters; a clearing write still counts the events of its own cycle
  logic [1:0] counter_step [0:7];
  logic [31:0] counter [0:7];

  assign counter_step[0] = {1'b0, event_accepted};
  assign counter_step[1] = {1'b0, event_window_drop};
  assign counter_step[2] = {1'b0, event_invalid_drop};
  assign counter_step[3] = {1'b0, event_underflow};
  assign counter_step[4] = {1'b0, event_saturation};
  assign counter_step[5] = {1'b0, event_price_reject} + {1'b0, take & tick_refused};
  assign counter_step[6] = {1'b0, update_sent};
  assign counter_step[7] = {1'b0, guard_event};

  for (genvar index = 0; index < 8; index++) begin : g_counter
    logic counter_clk;
    logic [31:0] count;
    logic [31:0] count_base;

    assign count_base = write_counter[index] ? 32'd0 : count;

    tas_clock_gate #(.DRIVE(2)) u_gate_counter (
      .clk       (clk),
      .enable    (~reset_q | write_counter[index] | (counter_step[index] != 2'd0)),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!reset_q) begin
        count <= 32'd0;
      end else begin
        count <= count_base + {30'd0, counter_step[index]};
      end
    end

    assign counter[index] = count;
  end

  // Select the read value
  logic [31:0] read_value;

  assign read_value = ({32{hit_id}} & BLOCK_ID)
                    | ({32{hit_config}} & BLOCK_CONFIG)
                    | ({32{hit_enable}} & {16'd0, month_enable})
                    | ({32{hit_status}} & {30'd0, emitter_busy, rebuild_busy})
                    | ({32{hit_rebuild}} & {16'd0, rebuild_length})
                    | ({32{hit_rebuild_max}} & {16'd0, rebuild_longest})
                    | ({32{hit_month_map}} & month_map[word[1:0]])
                    | ({32{hit_tick}} & {16'd0, tick_offset[16 * word[3:0] +: 16]})
                    | ({32{hit_reference}} & {16'd0, month_reference})
                    | ({32{hit_outright_base}} & {16'd0, outright_base_table[16 * word[4:0] +: 16]})
                    | ({32{hit_calendar_base}} & {16'd0, calendar_base_table[16 * word[4:0] +: 16]})
                    | ({32{hit_counter}} & counter[word[2:0]]);

  // Hold the answer while the acknowledge is high
  logic answer_clk;

  tas_clock_gate #(.DRIVE(2)) u_gate_answer (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    acknowledge_error <= access_error;
    acknowledge_read_data <= read_value;
  end

endmodule
