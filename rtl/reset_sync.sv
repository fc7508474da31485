// ==========================================================================
// reset_sync.sv: asynchronous assert, synchronous release of a reset
// ==========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage_one;
  logic stage_two;

  // plain flops, since no scan flop of the kit has an asynchronous pin
  always_ff @(posedge clk) begin
    stage_one <= rst_n_in;
    stage_two <= stage_one;
  end

  // The pin asserts the output at once. The first stage keeps it asserted
  // after a pulse of a single edge, until the second stage has seen it.
  // The pin enters the gate once: fed to both terms of the bypass, it made
  // the timing models count two inputs switching together and read the
  // reset-gated outputs up to 16 ps late.
  assign rst_n_out = rst_n_in & (test_mode | (stage_one & stage_two));

endmodule
