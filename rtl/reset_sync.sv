// ==========================================================================
// reset_sync.sv: asynchronous assert, synchronous release of a reset
// ==========================================================================

module reset_sync #(
  parameter int COPIES = 0
) (
  input  logic                          clk,
  input  logic                          rst_n_in,
  input  logic                          test_mode,
  output logic                          rst_n_out,
  output logic [(COPIES > 0 ? COPIES : 1)-1:0] rst_n_copy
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

  // Output copies
  if (COPIES > 0) begin : copies

    // Each copy of the second stage samples the first stage on the same
    // edge, so it always equals stage_two. The copies are kept apart so
    // that each can sit beside the pins that it gates, away from the
    // reset tree. Only the first stage samples the pin.
    (* keep *) logic [COPIES-1:0] copy_two;

    always_ff @(posedge clk) begin
      copy_two <= {COPIES{stage_one}};
    end

    assign rst_n_copy = {COPIES{rst_n_in}} & ({COPIES{test_mode}} | ({COPIES{stage_one}} & copy_two));

  end else begin : no_copies

    assign rst_n_copy = rst_n_out;

  end

endmodule
