// Giske-TAS bench pins

interface tas_bench_if;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk;
  logic         HCLK;
  logic         rst_n;
  logic         delta_valid;
  logic         delta_ready;
  logic [127:0] delta_data;
  logic         upd_valid;
  logic         upd_ready;
  logic [127:0] upd_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         HRESETn;
  logic         HSEL;
  logic [11:0]  HADDR;
  logic [1:0]   HTRANS;
  logic         HWRITE;
  logic [2:0]   HSIZE;
  logic [31:0]  HWDATA;
  logic [31:0]  HRDATA;
  logic         HREADYOUT;
  logic         HRESP;

  // Another slave's ready, for the shared-bus case
  logic         foreign_ready;

endinterface
