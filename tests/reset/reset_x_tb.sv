// ==========================================================================
// reset_x_tb.sv: known outputs after reset from an unknown state
// ==========================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF_NS      = 0.625;
  localparam real RING_HALF_NS      = 5.0;
  localparam real RING_PHASE_NS     = 1.7;
  localparam int  CORE_RESET_CYCLES = 32;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  CORE_CYCLES       = 48;
  localparam int  RING_CYCLES       = 32;
  localparam int  READY_CYCLES      = 3;

  // ------------------------------------------------------------------------
  // Block
  // ------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         rast_ready;
  logic         dep_retest_valid;
  logic [143:0] dep_retest_data;
  logic         warp_valid;
  logic [575:0] warp_data;
  logic [15:0]  ring_out;
  logic [16:0]  scan_out;

  // Functional mode with every other input at 0
  wfu dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rast_valid          (1'b0),
    .rast_data           ('0),
    .rast_ready          (rast_ready),
    .dep_retire_valid    ('0),
    .dep_retire_slot     ('0),
    .dep_retire_position ('0),
    .dep_retire_sequence ('0),
    .dep_retest_valid    (dep_retest_valid),
    .dep_retest_data     (dep_retest_data),
    .dep_retest_credit   (1'b0),
    .dep_result_valid    (1'b0),
    .dep_result_tag      ('0),
    .dep_result_mask     ('0),
    .dep_result_sequence ('0),
    .warp_valid          (warp_valid),
    .warp_data           (warp_data),
    .warp_ready          (1'b0),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_in             ('0),
    .ring_out            (ring_out),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             ('0),
    .scan_out            (scan_out)
  );

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  int failures;

  // Only the first failures are printed
  function automatic void report_failure(string text);
    failures++;
    if (failures <= 20) begin
      $display("reset x: %s", text);
    end
  endfunction

  function automatic void expect_value(string name, logic [15:0] value, logic [15:0] expected,
                                       string phase, int cycle);
    if (value !== expected) begin
      report_failure($sformatf("%s is %0b, expected %0b, %s cycle %0d", name, value, expected, phase, cycle));
    end
  endfunction

  function automatic int unknown_data_bits();
    int count;
    count = 0;
    foreach (warp_data[bit_index]) begin
      count += int'($isunknown(warp_data[bit_index]));
    end
    foreach (dep_retest_data[bit_index]) begin
      count += int'($isunknown(dep_retest_data[bit_index]));
    end
    foreach (scan_out[bit_index]) begin
      count += int'($isunknown(scan_out[bit_index]));
    end
    return count;
  endfunction

  // ------------------------------------------------------------------------
  // Core domain
  // ------------------------------------------------------------------------

  // Outputs are sampled just before the falling edge, after the rising edge
  // of the cycle has settled.
  task automatic core_cycle();
    #(CORE_HALF_NS);
    clk = 1'b1;
    #(CORE_HALF_NS);
  endtask

  task automatic run_core();
    int ready_cycle;

    // In reset, every valid and the ready low
    for (int cycle = 1; cycle <= CORE_RESET_CYCLES; cycle++) begin
      core_cycle();
      expect_value("rast_ready", 16'(rast_ready), 16'h0, "core reset", cycle);
      expect_value("warp_valid", 16'(warp_valid), 16'h0, "core reset", cycle);
      expect_value("dep_retest_valid", 16'(dep_retest_valid), 16'h0, "core reset", cycle);
      clk = 1'b0;
    end
    rst_n = 1'b1;

    // After release, ready rises within three cycles and stays up
    ready_cycle = 0;
    for (int cycle = 1; cycle <= CORE_CYCLES; cycle++) begin
      core_cycle();
      if (ready_cycle == 0 && rast_ready === 1'b1) begin
        ready_cycle = cycle;
      end
      if (ready_cycle != 0 || cycle >= READY_CYCLES) begin
        expect_value("rast_ready", 16'(rast_ready), 16'h1, "after core reset", cycle);
      end else begin
        expect_value("rast_ready known", 16'($isunknown(rast_ready)), 16'h0, "after core reset", cycle);
      end
      expect_value("warp_valid", 16'(warp_valid), 16'h0, "after core reset", cycle);
      expect_value("dep_retest_valid", 16'(dep_retest_valid), 16'h0, "after core reset", cycle);
      if (unknown_data_bits() != 0) begin
        report_failure($sformatf("%0d data output bits unknown, after core reset cycle %0d", unknown_data_bits(), cycle));
      end
      clk = 1'b0;
    end
    $display("reset x: rast_ready rose %0d cycles after rst_n", ready_cycle);
  endtask

  // ------------------------------------------------------------------------
  // Ring domain
  // ------------------------------------------------------------------------

  task automatic ring_cycle();
    #(RING_HALF_NS);
    ring_clk = 1'b1;
    #(RING_HALF_NS);
  endtask

  task automatic run_ring();
    #(RING_PHASE_NS);

    for (int cycle = 1; cycle <= RING_RESET_CYCLES; cycle++) begin
      ring_cycle();
      expect_value("ring_out", ring_out, 16'h0, "ring reset", cycle);
      ring_clk = 1'b0;
    end
    ring_rst_n = 1'b1;

    for (int cycle = 1; cycle <= RING_CYCLES; cycle++) begin
      ring_cycle();
      expect_value("ring_out", ring_out, 16'h0, "after ring reset", cycle);
      ring_clk = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  initial begin
    failures   = 0;
    clk        = 1'b0;
    ring_clk   = 1'b0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;

    fork
      run_core();
      run_ring();
    join

    if (failures == 0) begin
      $display("reset x: PASS, control outputs at their reset values, every output bit known");
    end else begin
      $error("reset x: FAIL, %0d wrong or unknown samples", failures);
    end
    $finish;
  end

endmodule
