// AHB-Lite master for the register port

package tas_ahb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STATUS_OKAY = 0;
  localparam int STATUS_ERROR = 1;
  localparam int STATUS_ABANDONED = 2;
  localparam int STATUS_TIMEOUT = 3;

  localparam bit [1:0] TRANS_IDLE = 2'b00;
  localparam bit [1:0] TRANS_BUSY = 2'b01;
  localparam bit [1:0] TRANS_NONSEQ = 2'b10;

  class tas_ahb_master;

    virtual tas_bench_if vif;

    int  errors;
    int  reset_remaining;
    bit  checks_enabled;
    bit  busy;
    int  last_wait_states;
    int  max_wait_states;
    int  transfers;
    bit  reset_sampled_low;

    realtime step_time;

    function new(virtual tas_bench_if bus);
      vif = bus;
      vif.HRESETn = 1'b0;
      vif.HSEL = 1'b0;
      vif.HADDR = '0;
      vif.HTRANS = TRANS_IDLE;
      vif.HWRITE = 1'b0;
      vif.HSIZE = 3'd2;
      vif.HWDATA = '0;
      vif.foreign_ready = 1'b1;
      errors = 0;
      reset_remaining = 0;
      checks_enabled = 1'b0;
      busy = 1'b0;
      last_wait_states = 0;
      max_wait_states = 0;
      transfers = 0;
      reset_sampled_low = 1'b1;
      step_time = -1.0;
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR: %0t ns AHB: %s", $realtime, message);
    endfunction

    // Drive HRESETn and watch the idle bus, once per HCLK cycle
    task agent();
      forever begin
        @(negedge vif.HCLK);
        reset_sampled_low = !vif.HRESETn;
        if (reset_remaining > 0) begin
          vif.HRESETn = 1'b0;
          reset_remaining--;
        end else begin
          vif.HRESETn = 1'b1;
        end

        if (checks_enabled && reset_sampled_low) begin
          if (vif.HREADYOUT !== 1'b1 || vif.HRESP !== 1'b0) fail("HREADYOUT low or HRESP high while HRESETn is low");
        end
        if (checks_enabled && !reset_sampled_low && !busy) begin
          if (vif.HREADYOUT !== 1'b1) fail($sformatf("HREADYOUT is %b on an idle bus", vif.HREADYOUT));
          if (vif.HRESP !== 1'b0) fail("HRESP high on an idle bus");
          if (vif.HRDATA !== 32'b0) fail($sformatf("HRDATA %h on an idle bus", vif.HRDATA));
        end
      end
    endtask

    // Resume just after a falling edge, once the agent has driven it
    task next_step();
      @(negedge vif.HCLK);
      #(0.01);
      step_time = $realtime;
    endtask

    task hold_reset(int cycles);
      reset_remaining = cycles;
    endtask

    task wait_reset_done();
      while (reset_remaining > 0 || !vif.HRESETn) next_step();
    endtask

    task cycles(int count);
      repeat (count) next_step();
    endtask

    // Return the bus to idle after a reset or a timeout
    task release_bus();
      vif.HSEL = 1'b0;
      vif.HTRANS = TRANS_IDLE;
      vif.HADDR = '0;
      vif.HWRITE = 1'b0;
      vif.HSIZE = 3'd2;
      vif.HWDATA = '0;
      busy = 1'b0;
    endtask

    // Wait for the end of a data phase and classify its response
    task finish_data_phase(input bit is_read, output bit [31:0] read_data, output int status);
      bit error_seen;
      int waits;
      error_seen = 1'b0;
      waits = 0;
      read_data = '0;
      status = STATUS_TIMEOUT;
      forever begin
        if (!vif.HRESETn) begin
          status = STATUS_ABANDONED;
          return;
        end
        if (vif.HREADYOUT === 1'b1) begin
          if (vif.HRESP === 1'b1) begin
            if (!error_seen) fail("ERROR response without its first cycle");
            status = STATUS_ERROR;
            if (vif.HRDATA !== 32'b0) fail($sformatf("HRDATA %h in an ERROR response", vif.HRDATA));
          end else if (vif.HRESP === 1'b0) begin
            if (error_seen) fail("HRESP fell inside an ERROR response");
            status = STATUS_OKAY;
            read_data = vif.HRDATA;
            if (!is_read && vif.HRDATA !== 32'b0) fail($sformatf("HRDATA %h at the end of a write", vif.HRDATA));
          end else begin
            fail("HRESP unknown at the end of a transfer");
            status = STATUS_ERROR;
          end
          last_wait_states = waits;
          if (waits > max_wait_states) max_wait_states = waits;
          return;
        end
        if (vif.HREADYOUT !== 1'b0) begin
          fail("HREADYOUT unknown in a data phase");
        end else if (vif.HRESP === 1'b1) begin
          error_seen = 1'b1;
        end else if (error_seen) begin
          fail("HRESP fell after the first ERROR cycle");
          error_seen = 1'b0;
        end
        if (vif.HRDATA !== 32'b0) fail($sformatf("HRDATA %h during a wait state", vif.HRDATA));
        next_step();
        waits++;
        if (waits > 120) begin
          fail("transfer never completed");
          return;
        end
      end
    endtask

    // Wait until the bus can take an address phase
    task wait_bus(output bit ready);
      int waits;
      waits = 0;
      ready = 1'b1;

      // Start on a falling edge after the agent has driven it
      if (step_time != $realtime) next_step();
      while (vif.HRESETn !== 1'b1 || (vif.HREADYOUT & vif.foreign_ready) !== 1'b1 || reset_remaining > 0) begin
        next_step();
        if (++waits > 200) begin
          fail("bus never became ready");
          ready = 1'b0;
          return;
        end
      end
    endtask

    // One transfer with an idle cycle after it
    task transfer(input bit write, input bit [11:0] address, input bit [2:0] size,
                            input bit [31:0] write_data, input bit [1:0] trans,
                            output bit [31:0] read_data, output int status);
      bit ready;
      read_data = '0;
      status = STATUS_TIMEOUT;
      wait_bus(ready);
      if (!ready) return;

      // Address phase
      busy = 1'b1;
      vif.HSEL = 1'b1;
      vif.HTRANS = trans;
      vif.HADDR = address;
      vif.HWRITE = write;
      vif.HSIZE = size;
      next_step();

      // Data phase
      vif.HSEL = 1'b0;
      vif.HTRANS = TRANS_IDLE;
      vif.HADDR = '0;
      vif.HWRITE = 1'b0;
      vif.HWDATA = write ? write_data : 32'b0;
      finish_data_phase(!write, read_data, status);
      transfers++;
      if (status == STATUS_TIMEOUT || status == STATUS_ABANDONED) begin
        release_bus();
        return;
      end
      next_step();
      release_bus();
    endtask

    // Two transfers with the second address phase inside the first data phase
    task transfer_pair(input bit first_write, input bit [11:0] first_address,
                                 input bit [31:0] first_data, input bit second_write,
                                 input bit [11:0] second_address, input bit [31:0] second_data,
                                 output bit [31:0] first_read, output bit [31:0] second_read,
                                 output int first_status, output int second_status);
      bit ready;
      first_read = '0;
      second_read = '0;
      first_status = STATUS_TIMEOUT;
      second_status = STATUS_TIMEOUT;
      wait_bus(ready);
      if (!ready) return;

      busy = 1'b1;
      vif.HSEL = 1'b1;
      vif.HTRANS = TRANS_NONSEQ;
      vif.HADDR = first_address;
      vif.HWRITE = first_write;
      vif.HSIZE = 3'd2;
      next_step();

      // Second address phase, held until the first data phase ends
      vif.HADDR = second_address;
      vif.HWRITE = second_write;
      vif.HWDATA = first_write ? first_data : 32'b0;
      finish_data_phase(!first_write, first_read, first_status);
      if (first_status != STATUS_OKAY) begin
        fail("first transfer of a pipelined pair did not end OKAY");
        release_bus();
        return;
      end
      next_step();

      vif.HSEL = 1'b0;
      vif.HTRANS = TRANS_IDLE;
      vif.HADDR = '0;
      vif.HWRITE = 1'b0;
      vif.HWDATA = second_write ? second_data : 32'b0;
      finish_data_phase(!second_write, second_read, second_status);
      transfers += 2;
      if (second_status == STATUS_OKAY || second_status == STATUS_ERROR) next_step();
      release_bus();
    endtask

    // A transfer whose address phase waits behind another slave's wait states
    task transfer_behind_foreign(input bit write, input bit [11:0] address,
                                           input bit [31:0] write_data, input int foreign_waits,
                                           output bit [31:0] read_data, output int status);
      bit ready;
      read_data = '0;
      status = STATUS_TIMEOUT;
      wait_bus(ready);
      if (!ready) return;

      // Address phase for the other slave
      busy = 1'b1;
      vif.HSEL = 1'b0;
      vif.HTRANS = TRANS_NONSEQ;
      vif.HADDR = 12'hFF0;
      vif.HWRITE = 1'b1;
      vif.HSIZE = 3'd2;
      next_step();

      // Its data phase stretches while our address phase waits
      vif.foreign_ready = 1'b0;
      vif.HSEL = 1'b1;
      vif.HTRANS = TRANS_NONSEQ;
      vif.HADDR = address;
      vif.HWRITE = write;
      vif.HWDATA = 32'hDEAD_BEEF;
      repeat (foreign_waits) begin
        next_step();
        if (vif.HREADYOUT !== 1'b1) fail("HREADYOUT low while the slave is not addressed");
      end
      vif.foreign_ready = 1'b1;
      next_step();

      vif.HSEL = 1'b0;
      vif.HTRANS = TRANS_IDLE;
      vif.HADDR = '0;
      vif.HWRITE = 1'b0;
      vif.HWDATA = write ? write_data : 32'b0;
      finish_data_phase(!write, read_data, status);
      transfers++;
      if (status == STATUS_OKAY || status == STATUS_ERROR) next_step();
      release_bus();
    endtask

  endclass

endpackage
