// AHB-Lite front end

module tas_ahb (
  input  logic        HCLK,
  input  logic        HRESETn,
  input  logic        scan_en,

  // AHB-Lite slave
  input  logic        HSEL,
  input  logic [11:0] HADDR,
  input  logic [1:0]  HTRANS,
  input  logic        HWRITE,
  input  logic [2:0]  HSIZE,
  input  logic [31:0] HWDATA,
  input  logic        HREADY,
  output logic [31:0] HRDATA,
  output logic        HREADYOUT,
  output logic        HRESP,

  // Handshake with the register file
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [2:0]  request_size,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic        acknowledge_error,
  input  logic [31:0] acknowledge_read_data,
  output logic        hclk_reset_n
);

  // States; bits 0 to 3 drive HREADYOUT, HRESP, the request and the read data enable
  localparam logic [3:0] STATE_IDLE = 4'b0001;
  localparam logic [3:0] STATE_DONE = 4'b1001;
  localparam logic [3:0] STATE_WAIT = 4'b0000;
  localparam logic [3:0] STATE_REQUEST = 4'b0100;
  localparam logic [3:0] STATE_ERROR_FIRST = 4'b0010;
  localparam logic [3:0] STATE_ERROR_LAST = 4'b0011;

  logic [3:0] state;
  logic [3:0] next_state;
  logic acknowledge_seen;
  logic accept;
  logic launch;
  logic finish;

  // Register the reset for the clk half
  // The clk half synchronizes this flop and not the port, so that the crossing starts at a
  // register instead of an input that arrives 2.2 ns into the HCLK cycle.
  always_ff @(posedge HCLK) begin
    hclk_reset_n <= HRESETn;
  end

  // Synchronize the acknowledge
  tas_sync u_sync_acknowledge (
    .clk      (HCLK),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  assign HREADYOUT = state[0];
  assign HRESP = state[1];
  assign request = state[2];
  assign accept = HSEL & HREADY & HTRANS[1] & HREADYOUT;
  assign launch = (state == STATE_WAIT) & ~acknowledge_seen;
  assign finish = request & acknowledge_seen;

  // Wait for the old acknowledge to fall, raise the request, then answer
  always_comb begin
    next_state = state;
    case (state)
      STATE_WAIT: begin
        if (!acknowledge_seen) begin
          next_state = STATE_REQUEST;
        end
      end
      STATE_REQUEST: begin
        if (acknowledge_seen) begin
          next_state = acknowledge_error ? STATE_ERROR_FIRST : STATE_DONE;
        end
      end
      STATE_ERROR_FIRST: begin
        next_state = STATE_ERROR_LAST;
      end
      default: begin
        next_state = accept ? STATE_WAIT : STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge HCLK) begin
    if (!HRESETn) begin
      state <= STATE_IDLE;
    end else begin
      state <= next_state;
    end
  end

  // Address phase
  logic address_clk;

  tas_clock_gate #(.DRIVE(1)) u_gate_address (
    .clk       (HCLK),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    request_write <= HWRITE;
    request_address <= HADDR;
    request_size <= HSIZE;
  end

  // Write data, held from the request until the acknowledge
  logic write_data_clk;

  tas_clock_gate #(.DRIVE(2)) u_gate_write_data (
    .clk       (HCLK),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    request_write_data <= HWDATA;
  end

  // Read data
  logic read_data_clk;
  logic [31:0] read_data;

  tas_clock_gate #(.DRIVE(2)) u_gate_read_data (
    .clk       (HCLK),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= acknowledge_read_data;
  end

  assign HRDATA = (state[3] & ~request_write) ? read_data : 32'd0;

endmodule
