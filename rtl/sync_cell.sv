// ==========================================================================
// sync_cell.sv: two-flop synchronizer of one level
// ==========================================================================

module sync_cell (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage_one;
  logic stage_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_one <= 1'b0;
      stage_two <= 1'b0;
    end else begin
      stage_one <= d;
      stage_two <= stage_one;
    end
  end

  assign q = stage_two;

endmodule
