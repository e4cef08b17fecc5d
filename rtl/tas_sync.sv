// Two-flop synchronizer

module tas_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= data_in;
    data_out <= first_stage;
  end

endmodule
