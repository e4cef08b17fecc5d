// Giske-TAS implied book

module giske_tas #(
  parameter int IMPLIED_DEPTH = 8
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

  // Stitched in the flow
  assign scan_out = '0;

endmodule
