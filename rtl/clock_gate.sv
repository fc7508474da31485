// ==========================================================================
// clock_gate.sv: integrated clock gate of the kit
// ==========================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst_n,
  output logic gclk
);

  logic cell_enable;

  // a synchronous reset must reach the flops behind the gate
  assign cell_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_SL gate_cell (
    .ENA  (cell_enable),
    .SE   (test_enable),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
