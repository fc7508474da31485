// ==========================================================================
// scan_shift_tb.sv: shift patterns through every scan chain
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // shift runs at 100 MHz in both domains
  localparam real HALF_PERIOD_NS = 5.0;
  localparam int  FLUSH_CYCLES   = 64;
  localparam int  CYCLES         = CHAIN_LONGEST + FLUSH_CYCLES;

  // ------------------------------------------------------------------------
  // Block
  // ------------------------------------------------------------------------

  logic         clk;
  logic         ring_clk;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;
  logic         rast_ready;
  logic         dep_retest_valid;
  logic [143:0] dep_retest_data;
  logic         warp_valid;
  logic [575:0] warp_data;
  logic [15:0]  ring_out;

  // Resets stay released, and the functional inputs stay at 0
  wfu dut (
    .clk                 (clk),
    .rst_n               (1'b1),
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
    .ring_rst_n          (1'b1),
    .ring_in             ('0),
    .ring_out            (ring_out),
    .scan_en             (1'b1),
    .test_mode           (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ------------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------------

  // Bits taken at each rising edge, and outputs just before it
  logic pattern  [CHAIN_COUNT][1:CYCLES];
  logic observed [CHAIN_COUNT][1:CYCLES];

  task automatic shift_domain(input bit ring);
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_RING[chain] == ring) begin
          pattern[chain][cycle] = 1'($urandom);
          scan_in[chain]        = pattern[chain][cycle];
        end
      end
      #(HALF_PERIOD_NS);

      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_RING[chain] == ring) begin
          observed[chain][cycle] = scan_out[chain];
        end
      end
      if (ring) begin
        ring_clk = 1'b1;
      end else begin
        clk = 1'b1;
      end
      #(HALF_PERIOD_NS);

      if (ring) begin
        ring_clk = 1'b0;
      end else begin
        clk = 1'b0;
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Comparison
  // ------------------------------------------------------------------------

  // The output before edge n is the bit taken at edge n - delay. Counting
  // stops at the limit.
  function automatic int mismatches(int chain, int delay, bit inverting, int limit);
    int count;
    count = 0;
    for (int cycle = delay + 1; cycle <= CYCLES && count < limit; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ inverting)) begin
        count++;
      end
    end
    return count;
  endfunction

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  initial begin
    int broken;
    int checked;

    if (CHAIN_COUNT != $bits(scan_in)) begin
      $fatal(1, "scan shift: the chain list has %0d chains, the block %0d scan inputs",
             CHAIN_COUNT, $bits(scan_in));
    end

    clk      = 1'b0;
    ring_clk = 1'b0;
    scan_in  = '0;

    // One domain shifts while the other clock stands, so that a chain on
    // the wrong clock does not move
    shift_domain(1'b0);
    shift_domain(1'b1);

    // Every chain against its listed length and inversion
    broken  = 0;
    checked = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int  length;
      bit  inverting;
      int  errors;
      int  measured;
      bit  measured_inverting;
      string clock_name;

      length     = CHAIN_LENGTH[chain];
      inverting  = CHAIN_INVERTING[chain];
      clock_name = CHAIN_RING[chain] ? "ring_clk" : "clk";
      errors     = mismatches(chain, length, inverting, CYCLES);
      checked   += CYCLES - length;

      // measured length: the shortest delay that the output follows
      measured           = 0;
      measured_inverting = 1'b0;
      for (int delay = 1; delay <= CYCLES - FLUSH_CYCLES && measured == 0; delay++) begin
        for (int polarity = 0; polarity < 2 && measured == 0; polarity++) begin
          if (mismatches(chain, delay, 1'(polarity), 1) == 0) begin
            measured           = delay;
            measured_inverting = 1'(polarity);
          end
        end
      end

      if (errors == 0 && measured == length && measured_inverting == inverting) begin
        $display("scan shift: chain %2d, length %4d, inverting %0d, %s: shifts correctly",
                 chain, length, inverting, clock_name);
      end else begin
        broken++;
        if (measured == 0) begin
          $display("scan shift: chain %2d, length %4d, inverting %0d, %s: %0d of %0d bits wrong, no delay matches",
                   chain, length, inverting, clock_name, errors, CYCLES - length);
        end else begin
          $display("scan shift: chain %2d, length %4d, inverting %0d, %s: %0d of %0d bits wrong, measured length %0d, inverting %0d",
                   chain, length, inverting, clock_name, errors, CYCLES - length, measured, measured_inverting);
        end
      end
    end

    if (broken == 0) begin
      $display("scan shift: PASS, %0d chains, %0d output bits checked", CHAIN_COUNT, checked);
    end else begin
      $error("scan shift: FAIL, %0d of %0d chains broken", broken, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
