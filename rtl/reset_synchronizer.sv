// ============================================================================
// reset_synchronizer.sv  Core reset from the asynchronous rst_n pin
// ============================================================================

module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_out
);

  logic first_stage;
  logic second_stage;

  // plain flops, no scan flop of the kit has an asynchronous reset
  always_ff @(posedge clk) begin
    first_stage  <= reset_n_in;
    second_stage <= first_stage;
  end

  // tester drives reset directly in scan mode
  assign reset_out = scan_mode ? !reset_n_in : !second_stage;

endmodule
