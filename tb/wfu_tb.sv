// ==========================================================================
// wfu_tb.sv: self-checking testbench of the warp formation unit
// ==========================================================================

module wfu_tb;

  import wfu_ref_pkg::*;
  import wfu_bench_pkg::*;
  import wfu_runs_pkg::*;

  // ------------------------------------------------------------------------
  // Run options
  // ------------------------------------------------------------------------

  string  test_name;
  longint seed;
  real    period_ns;
  real    ring_period_ns;
  real    ring_phase_ns;
  longint cycle_limit;

  // ------------------------------------------------------------------------
  // Ports of the block
  // ------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         rast_valid;
  logic [319:0] rast_data;
  logic         rast_ready;
  logic [1:0]   dep_retire_valid;
  logic [1:0]   dep_retire_slot;
  logic [15:0]  dep_retire_position;
  logic [23:0]  dep_retire_sequence;
  logic         dep_retest_valid;
  logic [143:0] dep_retest_data;
  logic         dep_retest_credit;
  logic         dep_result_valid;
  logic [15:0]  dep_result_tag;
  logic [3:0]   dep_result_mask;
  logic [11:0]  dep_result_sequence;
  logic         warp_valid;
  logic [575:0] warp_data;
  logic         warp_ready;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [15:0]  ring_in;
  logic [15:0]  ring_out;
  logic         scan_en;
  logic         test_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  wfu dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rast_valid          (rast_valid),
    .rast_data           (rast_data),
    .rast_ready          (rast_ready),
    .dep_retire_valid    (dep_retire_valid),
    .dep_retire_slot     (dep_retire_slot),
    .dep_retire_position (dep_retire_position),
    .dep_retire_sequence (dep_retire_sequence),
    .dep_retest_valid    (dep_retest_valid),
    .dep_retest_data     (dep_retest_data),
    .dep_retest_credit   (dep_retest_credit),
    .dep_result_valid    (dep_result_valid),
    .dep_result_tag      (dep_result_tag),
    .dep_result_mask     (dep_result_mask),
    .dep_result_sequence (dep_result_sequence),
    .warp_valid          (warp_valid),
    .warp_data           (warp_data),
    .warp_ready          (warp_ready),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_in             (ring_in),
    .ring_out            (ring_out),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );
  // ------------------------------------------------------------------------
  // Bench state of the port drivers
  // ------------------------------------------------------------------------

  wfu_runs         bench;
  ring_reference   ring_model;

  // core side
  bit              core_late_reported;
  bit              warp_ready_now;
  bit              warp_willing;
  bit              warp_stalled;
  logic [575:0]    warp_stalled_data;

  // ring side
  ring_transaction ring_current;
  ring_transaction ring_waiting;
  bit              ring_current_valid;
  bit              ring_waiting_valid;
  bit [15:0]       ring_expected;
  bit              ring_expect_valid;
  bit              ring_expect_response;
  int              ring_reset_edges;

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  task automatic clock_core();
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  endtask

  task automatic clock_ring();
    ring_clk = 1'b0;
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = !ring_clk;
    end
  endtask

  // ------------------------------------------------------------------------
  // Core side, one step a quarter period after each rising edge
  // ------------------------------------------------------------------------

  task automatic core_engine();
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      core_step();
      ->bench.step_done;
    end
  endtask

  task automatic core_step();
    logic         ready;
    logic         warp_offer;
    logic [575:0] warp_word;
    logic         request_offer;
    logic [143:0] request_word;
    quad_record   late_quads[$];
    bit           accepted;

    bench.cycle++;
    bench.model.cycle = bench.cycle;
    bench.depth.cycle = bench.cycle;
    ready = rast_ready;
    warp_offer = warp_valid;
    warp_word = warp_data;
    request_offer = dep_retest_valid;
    request_word = dep_retest_data;

    if (bench.cycle % 5000 == 0) begin
      $display("cycle %0d: %0d quads taken, %0d owed, %0d in transit, %0d planned", bench.cycle, bench.quads_accepted,
               bench.model.waiting_quads(), bench.depth.transit_quads, bench.depth.plans.size());
      $fflush();
    end
    if (bench.cycle > cycle_limit) begin
      bench.model.fail($sformatf("watchdog: test %s ran past %0d cycles", test_name, cycle_limit));
      finish_run();
    end

    // reset asserted in mid-cycle
    if (bench.core_assert_request) begin
      bench.core_assert_request = 0;
      assert_core_reset();
      return;
    end
    if (bench.core_release_request) begin
      bench.core_release_request = 0;
      rst_n = 1'b1;
      bench.core_release_cycle = bench.cycle;
      core_late_reported = 0;
    end

    // reset: no port is open, inputs are noise
    if (bench.core_in_reset) begin
      if (rst_n === 1'b1 && ready === 1'b1) begin
        bench.core_in_reset = 0;
        bench.core_first_cycle = bench.cycle;
        if (bench.cycle - bench.core_release_cycle < 2 || bench.cycle - bench.core_release_cycle > 3)
          bench.model.fail($sformatf("rast_ready rose %0d cycles after rst_n", bench.cycle - bench.core_release_cycle));
      end
      else begin
        if (bench.core_judged && (ready !== 1'b0 || warp_offer !== 1'b0 || request_offer !== 1'b0))
          bench.model.fail("a core port is open during the core reset");
        if (rst_n === 1'b1 && bench.cycle - bench.core_release_cycle > 3 && !core_late_reported) begin
          bench.model.fail("rast_ready has not risen 3 cycles after rst_n");
          core_late_reported = 1;
        end
        if (rst_n === 1'b1) bench.depth.stamp_ahead();
        drive_reset_noise();
        return;
      end
    end

    // re-test request
    if (request_offer === 1'b1) begin
      request_t data;
      data = request_word;
      bench.last_request_quad = bench.model.request(data);
      bench.depth.receive(data);
      bench.requests_issued++;
      bench.last_request_cycle = bench.cycle;
    end
    else if (request_offer !== 1'b0) bench.model.fail("dep_retest_valid is unknown");

    // shader core
    // a shader core may also wait for warp_valid before it raises warp_ready
    warp_willing = 1;
    if (bench.warp_ready_percent < 100) warp_willing = bench.random.chance(bench.warp_ready_percent);
    warp_ready_now = warp_willing;
    if (bench.warp_ready_follows && warp_offer !== 1'b1) warp_ready_now = 0;
    if (warp_stalled && !(warp_offer === 1'b1 && warp_word === warp_stalled_data))
      bench.model.fail("warp_valid or warp_data changed before the warp moved");
    if (warp_offer === 1'b1 && warp_ready_now) begin
      bench.model.warp(warp_word, late_quads);
      bench.warps_taken++;
      foreach (late_quads[i]) bench.depth.schedule_retire(late_quads[i]);
    end
    else if (warp_offer !== 1'b1 && warp_offer !== 1'b0) bench.model.fail("warp_valid is unknown");
    warp_stalled = (warp_offer === 1'b1) && !warp_ready_now;
    warp_stalled_data = warp_word;
    if (!warp_willing) bench.model.last_activity = bench.cycle;

    // depth unit
    bench.depth.step();
    for (int port = 0; port < 2; port++) begin
      if (bench.depth.retire_valid[port]) begin
        bench.model.retire(bench.depth.retire_sent[port].slot, bench.depth.retire_sent[port].position, bench.depth.retire_sent[port].quad,
                     bench.depth.retire_sequence);
        bench.last_retire_cycle = bench.cycle;
      end
    end
    if (bench.depth.result_valid)
      void'(bench.model.result(bench.depth.result_sent.tag, bench.depth.result_sent.mask, bench.depth.result_sent.sequence_number, bench.depth.result_sent.wrote));
    if (bench.depth.credit_valid) bench.model.credit();

    // rasterizer
    if (ready !== 1'b1 && ready !== 1'b0) bench.model.fail("rast_ready is unknown");
    if (!bench.offering && bench.present_enable && bench.depth.transit.size() != 0) begin
      if (!bench.random.chance(bench.bubble_percent)) begin
        bench.offered = bench.depth.transit.pop_front();
        bench.offering = 1;
      end
    end
    accepted = (bench.offering) && (ready === 1'b1);
    if (bench.offering) bench.offered_cycles++;
    if (accepted) begin
      foreach (bench.offered.quads[i]) begin
        bench.model.accept(bench.offered.quads[i]);
        bench.depth.transit_quads--;
        bench.quads_accepted++;
      end
    end

    drive_inputs();
    bench.model.stall(bench.offering && ready === 1'b0, warp_offer === 1'b1 && !warp_ready_now);
    if (accepted) bench.offering = 0;
    bench.model.settle(bench.depth.idle() && warp_willing);
  endtask

  task automatic drive_inputs();
    retire_job job;
    rast_valid = (bench.offering);
    if (bench.offering) rast_data = bench.offered.data;
    for (int port = 0; port < 2; port++) begin
      dep_retire_valid[port] = bench.depth.retire_valid[port];
      if (bench.depth.retire_valid[port]) begin
        job = bench.depth.retire_sent[port];
        dep_retire_slot[port] = job.slot;
        dep_retire_position[8 * port +: 8] = job.position;
        dep_retire_sequence[12 * port +: 12] = bench.depth.retire_sequence[11:0];
      end
      else begin
        dep_retire_slot[port] = bench.random.chance(50);
        dep_retire_position[8 * port +: 8] = bench.random.below(256);
        dep_retire_sequence[12 * port +: 12] = bench.random.below(4096);
      end
    end
    dep_result_valid = bench.depth.result_valid;
    if (bench.depth.result_valid) begin
      dep_result_tag = bench.depth.result_sent.tag;
      dep_result_mask = bench.depth.result_sent.mask;
      dep_result_sequence = bench.depth.result_sent.sequence_number[11:0];
    end
    else begin
      dep_result_tag = bench.random.below(65536);
      dep_result_mask = bench.random.below(16);
      dep_result_sequence = bench.random.below(4096);
    end
    dep_retest_credit = bench.depth.credit_valid;
    warp_ready = warp_ready_now;
  endtask

  task automatic drive_reset_noise();
    rast_valid = bench.random.chance(50);
    for (int i = 0; i < 10; i++) rast_data[32 * i +: 32] = bench.random.word();
    dep_retire_valid = bench.random.below(4);
    dep_retire_slot = bench.random.below(4);
    dep_retire_position = bench.random.below(65536);
    dep_retire_sequence = bench.random.word();
    dep_retest_credit = bench.random.chance(50);
    dep_result_valid = bench.random.chance(50);
    dep_result_tag = bench.random.below(65536);
    dep_result_mask = bench.random.below(16);
    dep_result_sequence = bench.random.below(4096);
    warp_ready = bench.random.chance(50);
  endtask

  // Reset asserted between edges while a beat is offered and a warp is taken
  task automatic assert_core_reset();
    if (!bench.offering && bench.depth.transit.size() != 0) begin
        bench.offered = bench.depth.transit.pop_front();
        bench.offering = 1;
      end
    rast_valid = (bench.offering);
    if (bench.offering) rast_data = bench.offered.data;
    warp_ready = 1'b1;
    dep_retire_valid = 2'b00;
    dep_result_valid = 1'b0;
    dep_retest_credit = 1'b0;
    #(period_ns / 4.0);
    rst_n = 1'b0;
    #(period_ns / 8.0);
    if (rast_ready !== 1'b0 || warp_valid !== 1'b0 || dep_retest_valid !== 1'b0)
      bench.model.fail("rast_ready, warp_valid or dep_retest_valid stays high after rst_n falls");
    bench.core_in_reset = 1;
    bench.core_judged = 1;
    bench.core_resets++;
    bench.model.reset();
    bench.depth.reset();
    bench.offering = 0;
    warp_stalled = 0;
    bench.model.flush_interval = (bench.flush_cycles(bench.ring_flush) > FLUSH_RESET) ? bench.flush_cycles(bench.ring_flush) : FLUSH_RESET;
  endtask

  // ------------------------------------------------------------------------
  // Ring master, one step a quarter period after each rising edge
  // ------------------------------------------------------------------------

  task automatic ring_master();
    forever begin
      @(posedge ring_clk);
      #(ring_period_ns / 4.0);
      ring_step();
      ->bench.ring_step_done;
    end
  endtask

  task automatic ring_step();
    logic [15:0] seen;
    bit [15:0]   word;
    bit          served_read;
    bit          served_write;
    bit [7:0]    address;
    bench.ring_cycle++;
    seen = ring_out;

    if (bench.ring_assert_request) begin
      bench.ring_assert_request = 0;
      ring_rst_n = 1'b0;
      bench.ring_in_reset = 1;
      bench.ring_judged = 1;
      ring_reset_edges = 0;
      ring_model.reset();
      ring_expect_valid = 0;
      if (ring_current_valid) ring_current.aborted = 1;
      if (ring_waiting_valid) ring_waiting.aborted = 1;
      ring_current_valid = 0;
      ring_waiting_valid = 0;
    end
    if (bench.ring_release_request) begin
      bench.ring_release_request = 0;
      ring_rst_n = 1'b1;
      bench.ring_release_cycle = bench.ring_cycle;
    end

    // reset: ring_out is zero from the first edge, ring_in is ignored
    if (bench.ring_in_reset) begin
      if (bench.ring_judged && ring_reset_edges >= 1 && seen !== 16'h0000)
        bench.model.fail($sformatf("ring_out is %h during the ring reset", seen));
      ring_reset_edges++;
      if (!(ring_rst_n === 1'b1 && bench.ring_cycle - bench.ring_release_cycle == 2)) begin
        ring_in = bench.random.below(65536);
        return;
      end
      bench.ring_in_reset = 0;
    end

    // word forwarded from the last step
    if (ring_expect_valid) begin
      if (!ring_expect_response && seen !== ring_expected) bench.model.fail($sformatf("ring_out is %h, expected %h", seen, ring_expected));
      if (ring_waiting_valid) begin
        ring_waiting.response = seen;
        ring_waiting.complete = 1;
      end
    end
    ring_waiting_valid = 0;

    // next word
    if (ring_current_valid) begin
      word = ring_current.data;
      ring_waiting = ring_current;
      ring_waiting_valid = 1;
      ring_current_valid = 0;
    end
    else if (bench.ring_queue.size() != 0) begin
      ring_current = bench.ring_queue.pop_front();
      ring_current_valid = 1;
      word = ring_current.command;
    end
    else if (bench.random.chance(bench.ring_idle_command_percent)) begin
      // a command for another node, or one already served
      word = {1'b1, bench.random.chance(50) ? 1'b1 : 1'b0, 1'b0, 5'(bench.random.range(1, 31)), 8'(bench.random.below(256))};
      if (bench.random.chance(50)) word[13] = 1'b1;
      ring_current = new();
      ring_current_valid = 1;
      ring_current.command = word;
      ring_current.data = bench.random.below(65536);
    end
    else word = {1'b0, 15'(bench.random.below(32768))};
    ring_expected = ring_model.forward(word, served_read, served_write, address);
    ring_expect_response = served_read;
    ring_expect_valid = 1;
    ring_in = word;
  endtask

  // ------------------------------------------------------------------------
  // Start, run and verdict
  // ------------------------------------------------------------------------

  task automatic finish_run();
    bench.print_figures();
    $display("test %s seed %0d: %0d cycles, %0d quads, %0d re-tests, %0d warps, %0d core resets",
             test_name, seed, bench.cycle, bench.quads_accepted, bench.requests_issued, bench.warps_taken,
             bench.core_resets);
    $display("stall cycles: %0d at the intake, %0d on the warp bus", bench.model.stall_seen[0], bench.model.stall_seen[1]);
    if (bench.model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", bench.model.errors);
    $finish;
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    bench = new(seed);
    ring_model = new();
    ring_period_ns = 10.0;
    ring_phase_ns = 0.37 + real'(bench.random.below(900)) / 100.0;
    cycle_limit = 200000;

    // ports held at reset
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ring_in = '0;
    rast_valid = 1'b0;
    rast_data = '0;
    dep_retire_valid = '0;
    dep_retire_slot = '0;
    dep_retire_position = '0;
    dep_retire_sequence = '0;
    dep_retest_credit = 1'b0;
    dep_result_valid = 1'b0;
    dep_result_tag = '0;
    dep_result_mask = '0;
    dep_result_sequence = '0;
    warp_ready = 1'b0;

    // driver state, set in full because a gate-level start may fill it at random
    core_late_reported = 0;
    warp_ready_now = 0;
    warp_willing = 0;
    warp_stalled = 0;
    warp_stalled_data = '0;
    ring_current_valid = 0;
    ring_waiting_valid = 0;
    ring_expected = '0;
    ring_expect_valid = 0;
    ring_expect_response = 0;
    ring_reset_edges = 0;

    fork
      clock_core();
      clock_ring();
      core_engine();
      ring_master();
    join_none

    // both resets released after the clocks have run
    repeat (12) @(bench.step_done);
    bench.core_release_request = 1;
    repeat (3) @(bench.ring_step_done);
    bench.ring_release_request = 1;
    while (bench.ring_in_reset) @(bench.ring_step_done);
    while (bench.core_in_reset) @(bench.step_done);

    bench.run(test_name);
    finish_run();
  end

endmodule
