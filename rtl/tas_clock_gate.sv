// Clock gate

module tas_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Pick the gate size from the register group it drives
  if (DRIVE >= 8) begin : g_x8
    ICGx8DC_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_en),
      .GCLK (gated_clk)
    );
  end else if (DRIVE >= 4) begin : g_x4
    ICGx4_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_en),
      .GCLK (gated_clk)
    );
  end else if (DRIVE >= 2) begin : g_x2
    ICGx2_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_en),
      .GCLK (gated_clk)
    );
  end else begin : g_x1
    ICGx1_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_en),
      .GCLK (gated_clk)
    );
  end

endmodule
