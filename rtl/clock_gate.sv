// ============================================================================
// clock_gate.sv  Latch-based clock gate on the kit ICG cell
// ============================================================================

module clock_gate #(
  parameter bit OPEN_IN_RESET = 1'b1
) (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  logic gate_enable;

  // A bank with a synchronous reset needs an edge while reset is asserted.
  assign gate_enable = enable | (reset & OPEN_IN_RESET);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
