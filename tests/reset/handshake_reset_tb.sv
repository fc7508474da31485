// ==========================================================================
// handshake_reset_tb.sv: held crossing words under either reset
// ==========================================================================

`timescale 1ns/1ps

module handshake_reset_tb;

  // The ring period is nine core periods, 9.999 ns against the nominal
  // 10 ns, so that the phase set for a sweep stays put through it.
  localparam real CORE_LOW_NS      = 0.555;
  localparam real CORE_HIGH_NS     = 0.556;
  localparam int  CORE_PERIOD_PS   = 1111;
  localparam int  CORE_FIRST_PS    = 555;
  localparam real RING_LOW_NS      = 4.999;
  localparam real RING_HIGH_NS     = 5.0;
  localparam int  RING_PERIOD_PS   = 9999;
  localparam int  PHASES           = 4;
  localparam int  PHASE_PS [PHASES] = '{80, 370, 660, 950};

  // reset pulses
  localparam int  CORE_LEAD_PS     = 150;
  localparam int  RING_LEAD_PS     = 300;
  localparam int  CORE_RELEASE_PS  = 400;
  localparam int  RING_RELEASE_PS  = 2000;
  localparam int  SHORT_EDGES      = 2;
  localparam int  CORE_LONG_EDGES  = 48;
  localparam int  RING_LONG_EDGES  = 8;

  // ring registers
  localparam logic [7:0]  FLUSH_ADDRESS  = 8'h01;
  localparam logic [7:0]  STATUS_ADDRESS = 8'h02;
  localparam logic [7:0]  SELECT_ADDRESS = 8'h03;
  localparam logic [7:0]  DATA_ADDRESS   = 8'h04;
  localparam logic [15:0] RETIRE_COUNTER = 16'd6;
  localparam logic [15:0] STATUS_DONE    = 16'h0001;

  // limits
  localparam int  RISE_RING_CYCLES = 12;
  localparam int  STATUS_POLLS     = 16;
  localparam int  READY_CYCLES     = 64;
  localparam int  FAILURES_SHOWN   = 30;
  localparam real RUN_LIMIT_NS     = 5.0e5;

  // ------------------------------------------------------------------------
  // Block
  // ------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         rast_ready;
  logic [1:0]   dep_retire_valid;
  logic         dep_retest_valid;
  logic [143:0] dep_retest_data;
  logic         warp_valid;
  logic [575:0] warp_data;
  logic [15:0]  ring_in;
  logic [15:0]  ring_out;
  logic [16:0]  scan_out;

  // Retires at positions 0 and 1 of slot 0, whose late counts stay at zero,
  // so that each one is dropped and counted in counter 6
  wfu dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rast_valid          (1'b0),
    .rast_data           ('0),
    .rast_ready          (rast_ready),
    .dep_retire_valid    (dep_retire_valid),
    .dep_retire_slot     ('0),
    .dep_retire_position (16'h0100),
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
    .warp_ready          (1'b1),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_in             (ring_in),
    .ring_out            (ring_out),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             ('0),
    .scan_out            (scan_out)
  );

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  int     ring_phase_ps;
  longint ring_edge_ps;
  event   core_sample;
  event   ring_sample;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_until_ps(longint time_ps);
    if (time_ps > now_ps()) begin
      #((time_ps - now_ps()) / 1000.0);
    end
  endtask

  // next core edge
  function automatic longint core_edge_after(longint time_ps);
    return CORE_FIRST_PS + ((time_ps - CORE_FIRST_PS) / CORE_PERIOD_PS + 1) * CORE_PERIOD_PS;
  endfunction

  // Each monitor samples 1 ps before an edge, so it sees the values that
  // the edge takes and none of those that it makes.
  initial begin
    clk = 1'b0;
    forever begin
      #(CORE_LOW_NS - 0.001);
      ->core_sample;
      #0.001;
      clk = 1'b1;
      #(CORE_HIGH_NS);
      clk = 1'b0;
    end
  end

  // The low phase stretches until the next edge lies at ring_phase_ps after
  // a core edge.
  initial begin
    longint edge_ps;
    ring_clk = 1'b0;
    ring_edge_ps = 0;
    forever begin
      edge_ps = now_ps() + RING_PERIOD_PS - 5000;
      edge_ps += (ring_phase_ps - (edge_ps - CORE_FIRST_PS) % CORE_PERIOD_PS + CORE_PERIOD_PS) % CORE_PERIOD_PS;
      wait_until_ps(edge_ps - 1);
      ->ring_sample;
      #0.001;
      ring_clk = 1'b1;
      ring_edge_ps = now_ps();
      #(RING_HIGH_NS);
      ring_clk = 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Failures
  // ------------------------------------------------------------------------

  string case_name;
  int    failures;
  int    cases;

  function automatic void fail(string text);
    failures++;
    if (failures <= FAILURES_SHOWN) begin
      $display("handshake reset: FAIL, %s: %s", case_name, text);
    end
  endfunction

  function automatic string ns(longint time_ps);
    return $sformatf("%0.3f ns", time_ps / 1000.0);
  endfunction

  // ------------------------------------------------------------------------
  // Held words
  // ------------------------------------------------------------------------

  // A window runs from the edge that loads a word and raises its request or
  // acknowledge to the edge on which the other side samples it, that edge
  // included. It also ends once the other side can no longer sample it,
  // because the request that it answers was dropped.
  typedef enum int {
    SNAPSHOT_WORD,
    STALE_WORD,
    CONFIG_WORD
  } held_word_t;

  localparam int HELD_WORDS = 3;

  typedef struct {
    longint      time_ps;
    logic [15:0] old_value;
    logic [15:0] new_value;
  } change_t;

  string       word_name [HELD_WORDS] = '{"snapshot_value", "config_stale", "config_flush_interval/config_clear"};
  string       start_name [HELD_WORDS] = '{"acknowledge", "acknowledge", "request"};
  bit          window_open [HELD_WORDS];
  bit          window_closing [HELD_WORDS];
  longint      window_start_ps [HELD_WORDS];
  longint      window_end_ps [HELD_WORDS];
  string       window_end_name [HELD_WORDS];
  string       window_case [HELD_WORDS];
  int          windows_closed [HELD_WORDS];
  int          windows_dropped [HELD_WORDS];
  bit          window_dropped [HELD_WORDS];
  logic [15:0] word_value [HELD_WORDS];
  change_t     changes [HELD_WORDS][$];
  int          config_dropped_edges;

  function automatic void open_window(held_word_t word);
    settle_window(word);
    if (!window_open[word]) begin
      window_open[word] = 1'b1;
      window_closing[word] = 1'b0;
      window_start_ps[word] = now_ps();
      window_case[word] = case_name;
      changes[word].delete();
      if (word == CONFIG_WORD) begin
        config_dropped_edges = 0;
      end
    end
  endfunction

  function automatic void close_window(held_word_t word, longint end_ps, string end_name, bit dropped);
    if (window_open[word] && !window_closing[word]) begin
      window_closing[word] = 1'b1;
      window_end_ps[word] = end_ps;
      window_end_name[word] = end_name;
      window_dropped[word] = dropped;
    end
  endfunction

  // A window is judged after its closing edge, once every change on that
  // edge is in the log.
  function automatic void settle_window(held_word_t word);
    if (window_closing[word] && now_ps() > window_end_ps[word]) begin
      for (int index = 0; index < changes[word].size(); index++) begin
        if (changes[word][index].time_ps > window_start_ps[word] && changes[word][index].time_ps <= window_end_ps[word]) begin
          failures++;
          if (failures <= FAILURES_SHOWN) begin
            $display("handshake reset: FAIL, %s: %s changed from 0x%h to 0x%h at %s, inside the window from %s (%s rose) to %s (%s)",
                     window_case[word], word_name[word], changes[word][index].old_value, changes[word][index].new_value,
                     ns(changes[word][index].time_ps), ns(window_start_ps[word]), start_name[word],
                     ns(window_end_ps[word]), window_end_name[word]);
          end
        end
      end
      changes[word].delete();
      window_open[word] = 1'b0;
      window_closing[word] = 1'b0;
      windows_closed[word]++;
      windows_dropped[word] += int'(window_dropped[word]);
    end
  endfunction

  function automatic void note_change(held_word_t word, logic [15:0] value);
    change_t change;
    if (window_open[word] && value !== word_value[word]) begin
      change.time_ps = now_ps();
      change.old_value = word_value[word];
      change.new_value = value;
      changes[word].push_back(change);
    end
    word_value[word] = value;
  endfunction

  // changes
  always @(dut.crossing.snapshot_value) begin
    note_change(SNAPSHOT_WORD, dut.crossing.snapshot_value);
  end

  always @(dut.crossing.config_stale) begin
    note_change(STALE_WORD, 16'(dut.crossing.config_stale));
  end

  always @(dut.crossing.config_flush_interval or dut.crossing.config_clear) begin
    note_change(CONFIG_WORD, {7'd0, dut.crossing.config_clear, dut.crossing.config_flush_interval});
  end

  // window starts
  always @(posedge dut.crossing.snapshot_acknowledge) begin
    open_window(SNAPSHOT_WORD);
  end

  always @(posedge dut.crossing.config_acknowledge) begin
    open_window(STALE_WORD);
  end

  always @(posedge dut.crossing.config_request) begin
    open_window(CONFIG_WORD);
  end

  // ring side samples
  always @(ring_sample) begin
    settle_window(SNAPSHOT_WORD);
    settle_window(STALE_WORD);
    if (window_open[SNAPSHOT_WORD]) begin
      if (dut.crossing.snap_done === 1'b1) begin
        close_window(SNAPSHOT_WORD, now_ps() + 1, "ring capture", 1'b0);
      end else if (dut.crossing.snapshot_request !== 1'b1) begin
        close_window(SNAPSHOT_WORD, ring_edge_ps, "snapshot request dropped", 1'b1);
      end
    end
    if (window_open[STALE_WORD]) begin
      if (dut.crossing.config_arrival === 1'b1) begin
        close_window(STALE_WORD, now_ps() + 1, "ring arrival", 1'b0);
      end else if (dut.crossing.config_request !== 1'b1) begin
        close_window(STALE_WORD, ring_edge_ps, "configuration request dropped", 1'b1);
      end
    end
  end

  // The core may still capture on the two edges after the ring request
  // falls, while its synchronizer drains.
  always @(core_sample) begin
    settle_window(SNAPSHOT_WORD);
    settle_window(STALE_WORD);
    settle_window(CONFIG_WORD);
    if (window_open[CONFIG_WORD]) begin
      if (dut.crossing.config_capture === 1'b1) begin
        close_window(CONFIG_WORD, now_ps() + 1, "core capture", 1'b0);
      end else if (dut.crossing.config_request !== 1'b1) begin
        config_dropped_edges++;
        if (config_dropped_edges == 2) begin
          close_window(CONFIG_WORD, now_ps() + 1, "configuration request dropped", 1'b1);
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Rises of the handshake signals
  // ------------------------------------------------------------------------

  typedef enum int {
    SNAPSHOT_REQUEST,
    SNAPSHOT_ACKNOWLEDGE,
    SNAPSHOT_DONE,
    CONFIG_REQUEST,
    CONFIG_ACKNOWLEDGE,
    CONFIG_ARRIVAL
  } watched_t;

  localparam int WATCHED = 6;

  int     rise_count [WATCHED];
  longint rise_ps [WATCHED];

  function automatic void note_rise(watched_t signal);
    rise_count[signal]++;
    rise_ps[signal] = now_ps();
  endfunction

  always @(posedge dut.crossing.snapshot_request) note_rise(SNAPSHOT_REQUEST);
  always @(posedge dut.crossing.snapshot_acknowledge) note_rise(SNAPSHOT_ACKNOWLEDGE);
  always @(posedge dut.crossing.snap_done) note_rise(SNAPSHOT_DONE);
  always @(posedge dut.crossing.config_request) note_rise(CONFIG_REQUEST);
  always @(posedge dut.crossing.config_acknowledge) note_rise(CONFIG_ACKNOWLEDGE);
  always @(posedge dut.crossing.config_arrival) note_rise(CONFIG_ARRIVAL);

  // next rise or time out
  task automatic await_rise(watched_t signal, int ring_cycles, output bit seen, output longint time_ps);
    int start;
    start = rise_count[signal];
    fork
      wait (rise_count[signal] != start);
      repeat (ring_cycles) @(posedge ring_clk);
    join_any
    disable fork;
    seen = (rise_count[signal] != start);
    time_ps = rise_ps[signal];
  endtask

  // ------------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------------

  int retire_total;

  task automatic await_core_ready();
    int cycle;
    cycle = 0;
    do begin
      @(negedge clk);
      cycle++;
    end while (rast_ready !== 1'b1 && cycle < READY_CYCLES);
    if (rast_ready !== 1'b1) begin
      fail("rast_ready did not rise after the core reset");
    end
    repeat (2) @(negedge clk);
  endtask

  // retire traffic
  task automatic drive_retires(int count);
    int left;
    left = count;
    while (left > 0) begin
      @(negedge clk);
      dep_retire_valid = (left >= 2) ? 2'b11 : 2'b01;
      left -= (left >= 2) ? 2 : 1;
    end
    @(negedge clk);
    dep_retire_valid = 2'b00;
    retire_total += count;
    repeat (4) @(negedge clk);
  endtask

  // reset pin pulse
  task automatic pulse_core_reset(longint edge_ps, int edges);
    wait_until_ps(edge_ps - CORE_LEAD_PS);
    rst_n = 1'b0;
    retire_total = 0;
    wait_until_ps(edge_ps + (edges - 1) * CORE_PERIOD_PS + CORE_RELEASE_PS);
    rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------------
  // Ring side
  // ------------------------------------------------------------------------

  // one ring frame
  task automatic ring_access(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] value);
    logic [15:0] command;
    command = {1'b1, write, 1'b0, 5'd0, address};
    @(negedge ring_clk);
    ring_in = command;
    @(negedge ring_clk);
    ring_in = data;
    if (ring_out !== (command | 16'h2000)) begin
      fail($sformatf("ring command 0x%h came back as 0x%h", command, ring_out));
    end
    @(negedge ring_clk);
    ring_in = '0;
    value = ring_out;
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] data);
    logic [15:0] value;
    ring_access(1'b1, address, data, value);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    ring_access(1'b0, address, '0, value);
  endtask

  // snapshot result
  task automatic read_snapshot(output bit done, output logic [15:0] value);
    logic [15:0] status;
    int poll;
    poll = 0;
    do begin
      ring_read(STATUS_ADDRESS, status);
      poll++;
    end while (status !== STATUS_DONE && poll < STATUS_POLLS);
    done = (status === STATUS_DONE);
    if (!done) begin
      fail($sformatf("STATUS reads 0x%h after %0d polls, snap_valid is not set", status, poll));
    end
    ring_read(DATA_ADDRESS, value);
  endtask

  task automatic start_snapshot(output bit seen, output longint request_ps);
    ring_write(SELECT_ADDRESS, RETIRE_COUNTER);
    await_rise(SNAPSHOT_REQUEST, RISE_RING_CYCLES, seen, request_ps);
    if (!seen) begin
      fail("snapshot_request did not rise after the write of SNAP_SELECT");
    end
  endtask

  // next configuration transfer
  task automatic start_transfer(logic [7:0] interval, output bit seen, output longint request_ps);
    ring_write(FLUSH_ADDRESS, {8'd0, interval});
    await_rise(CONFIG_REQUEST, RISE_RING_CYCLES, seen, request_ps);
    if (!seen) begin
      fail("config_request did not rise after the write of FLUSH_INTERVAL");
    end else begin
      #0.001;
      if (dut.crossing.config_flush_interval !== interval) begin
        fail($sformatf("the transfer after the write holds 0x%h, not 0x%h", dut.crossing.config_flush_interval, interval));
      end
    end
  endtask

  // ring reset pin pulse
  task automatic pulse_ring_reset(longint edge_ps, int edges);
    wait_until_ps(edge_ps - RING_LEAD_PS);
    ring_rst_n = 1'b0;
    wait_until_ps(edge_ps + (edges - 1) * RING_PERIOD_PS + RING_RELEASE_PS);
    ring_rst_n = 1'b1;
  endtask

  // ring out of reset
  task automatic await_ring_ready();
    repeat (3) @(posedge ring_clk);
  endtask

  // next transfer arrival
  task automatic await_transfer();
    bit     seen;
    longint time_ps;
    await_rise(CONFIG_ARRIVAL, 2 * RISE_RING_CYCLES, seen, time_ps);
    if (!seen) begin
      fail("no configuration transfer arrived after the reset");
    end
  endtask

  // ------------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------------

  // case values
  function automatic int case_count();
    return 7 + (cases * 11) % 53;
  endfunction

  function automatic logic [7:0] case_interval();
    return 8'h41 + 8'((cases * 13) % 61);
  endfunction

  // snapshot without reset
  task automatic measure_snapshot(output int acknowledge_edge, output int capture_edge, output int capture_ring_edge);
    bit          seen;
    bit          done;
    longint      request_ps;
    longint      acknowledge_ps;
    longint      done_ps;
    longint      capture_ps;
    logic [15:0] value;

    case_name = $sformatf("snapshot without reset, phase %0d ps", ring_phase_ps);
    acknowledge_edge = 0;
    capture_edge = 0;
    capture_ring_edge = 0;
    drive_retires(case_count());
    start_snapshot(seen, request_ps);
    if (seen) begin
      await_rise(SNAPSHOT_ACKNOWLEDGE, RISE_RING_CYCLES, seen, acknowledge_ps);
      await_rise(SNAPSHOT_DONE, RISE_RING_CYCLES, done, done_ps);
      if (seen && done) begin
        capture_ps = done_ps + RING_PERIOD_PS;
        acknowledge_edge = (acknowledge_ps - core_edge_after(request_ps)) / CORE_PERIOD_PS + 1;
        capture_edge = (capture_ps - 1 - core_edge_after(request_ps)) / CORE_PERIOD_PS + 1;
        capture_ring_edge = (capture_ps - request_ps) / RING_PERIOD_PS;
      end else begin
        fail("the snapshot was not acknowledged and captured");
      end
    end
    read_snapshot(done, value);
    if (value !== 16'(retire_total)) begin
      fail($sformatf("SNAP_DATA reads 0x%h, expected 0x%h", value, 16'(retire_total)));
    end
    cases++;
  endtask

  // transfer without reset
  task automatic measure_transfer(output int capture_edge, output int arrival_edge, output int arrival_ring_edge);
    bit     seen;
    bit     arrived;
    longint request_ps;
    longint acknowledge_ps;
    longint arrival_ps;

    case_name = $sformatf("transfer without reset, phase %0d ps", ring_phase_ps);
    capture_edge = 0;
    arrival_edge = 0;
    arrival_ring_edge = 0;
    start_transfer(case_interval(), seen, request_ps);
    if (seen) begin
      await_rise(CONFIG_ACKNOWLEDGE, RISE_RING_CYCLES, seen, acknowledge_ps);
      await_rise(CONFIG_ARRIVAL, RISE_RING_CYCLES, arrived, arrival_ps);
      if (seen && arrived) begin
        arrival_ps += RING_PERIOD_PS;
        capture_edge = (acknowledge_ps - core_edge_after(request_ps)) / CORE_PERIOD_PS + 1;
        arrival_edge = (arrival_ps - 1 - core_edge_after(request_ps)) / CORE_PERIOD_PS + 1;
        arrival_ring_edge = (arrival_ps - request_ps) / RING_PERIOD_PS;
      end else begin
        fail("the transfer was not acknowledged and did not arrive");
      end
    end
    cases++;
  endtask

  // Once the acknowledge has risen, at the latest on the first edge in
  // reset, SNAP_DATA must read V. Before it, the core may serve the request
  // again from the cleared counters.
  task automatic snapshot_core_case(int edge_number, int acknowledge_edge, bit long_reset, output bit acknowledged);
    bit          seen;
    bit          done;
    longint      request_ps;
    longint      reset_edge_ps;
    int          acknowledges;
    logic [15:0] value;
    logic [15:0] expected;

    case_name = $sformatf("snapshot, %s core reset at core edge %0d after the request (acknowledge at %0d), phase %0d ps",
                          long_reset ? "long" : "short", edge_number, acknowledge_edge, ring_phase_ps);
    drive_retires(case_count());
    expected = 16'(retire_total);
    start_snapshot(seen, request_ps);
    acknowledged = 1'b0;
    if (seen) begin
      acknowledges = rise_count[SNAPSHOT_ACKNOWLEDGE];
      reset_edge_ps = core_edge_after(request_ps) + (edge_number - 1) * CORE_PERIOD_PS;
      pulse_core_reset(reset_edge_ps, long_reset ? CORE_LONG_EDGES : SHORT_EDGES);
      acknowledged = (rise_count[SNAPSHOT_ACKNOWLEDGE] != acknowledges) && (rise_ps[SNAPSHOT_ACKNOWLEDGE] <= reset_edge_ps);
    end
    await_core_ready();
    read_snapshot(done, value);
    if (acknowledged && value !== expected) begin
      fail($sformatf("SNAP_DATA reads 0x%h, expected V = 0x%h", value, expected));
    end else if (value !== expected && value !== 16'h0000) begin
      fail($sformatf("SNAP_DATA reads 0x%h, expected V = 0x%h or 0", value, expected));
    end
    cases++;
  endtask

  // A long reset holds the transfer open across a ring write of another
  // interval, which must wait for the next transfer.
  task automatic transfer_core_case(int edge_number, int capture_edge, bit long_reset);
    bit         seen;
    longint     request_ps;
    logic [7:0] interval;

    case_name = $sformatf("transfer, %s core reset at core edge %0d after the request (capture at %0d), phase %0d ps",
                          long_reset ? "long" : "short", edge_number, capture_edge, ring_phase_ps);
    interval = case_interval();
    start_transfer(interval, seen, request_ps);
    if (seen) begin
      fork
        pulse_core_reset(core_edge_after(request_ps) + (edge_number - 1) * CORE_PERIOD_PS,
                         long_reset ? CORE_LONG_EDGES : SHORT_EDGES);
        if (long_reset) begin
          ring_write(FLUSH_ADDRESS, {8'd0, ~interval});
        end
      join
    end
    await_core_ready();
    await_transfer();
    cases++;
  endtask

  // The ring abandons the snapshot. A new one must read the counter, which
  // the ring reset leaves alone.
  task automatic snapshot_ring_case(int edge_number, bit long_reset);
    bit          seen;
    bit          done;
    longint      request_ps;
    logic [15:0] value;

    case_name = $sformatf("snapshot, %s ring reset at ring edge %0d after the request, phase %0d ps",
                          long_reset ? "long" : "short", edge_number, ring_phase_ps);
    drive_retires(case_count());
    start_snapshot(seen, request_ps);
    if (seen) begin
      pulse_ring_reset(request_ps + edge_number * RING_PERIOD_PS, long_reset ? RING_LONG_EDGES : SHORT_EDGES);
    end
    await_ring_ready();
    start_snapshot(seen, request_ps);
    read_snapshot(done, value);
    if (value !== 16'(retire_total)) begin
      fail($sformatf("SNAP_DATA of the next snapshot reads 0x%h, expected 0x%h", value, 16'(retire_total)));
    end
    cases++;
  endtask

  task automatic transfer_ring_case(int edge_number, bit long_reset);
    bit     seen;
    longint request_ps;

    case_name = $sformatf("transfer, %s ring reset at ring edge %0d after the request, phase %0d ps",
                          long_reset ? "long" : "short", edge_number, ring_phase_ps);
    start_transfer(case_interval(), seen, request_ps);
    if (seen) begin
      pulse_ring_reset(request_ps + edge_number * RING_PERIOD_PS, long_reset ? RING_LONG_EDGES : SHORT_EDGES);
    end
    await_ring_ready();
    await_transfer();
    cases++;
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  int snapshot_core_cases;
  int snapshot_acknowledged_cases;
  int transfer_core_cases;
  int ring_cases;

  initial begin
    int acknowledge_edge;
    int capture_edge;
    int capture_ring_edge;
    int transfer_capture_edge;
    int arrival_edge;
    int arrival_ring_edge;
    bit acknowledged;

    failures = 0;
    cases = 0;
    case_name = "start";
    ring_phase_ps = PHASE_PS[0];
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    dep_retire_valid = 2'b00;
    ring_in = '0;
    retire_total = 0;

    // both resets together
    repeat (4) @(posedge ring_clk);
    #1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    await_ring_ready();
    await_core_ready();

    for (int phase = 0; phase < PHASES; phase++) begin
      ring_phase_ps = PHASE_PS[phase];
      repeat (2) @(posedge ring_clk);

      // handshakes without reset
      measure_snapshot(acknowledge_edge, capture_edge, capture_ring_edge);
      measure_transfer(transfer_capture_edge, arrival_edge, arrival_ring_edge);
      $display("handshake reset: phase %0d ps, snapshot acknowledged at core edge %0d and captured at ring edge %0d, after core edge %0d; transfer captured at core edge %0d and arrived at ring edge %0d, after core edge %0d",
               ring_phase_ps, acknowledge_edge, capture_ring_edge, capture_edge,
               transfer_capture_edge, arrival_ring_edge, arrival_edge);

      // core reset against the snapshot
      for (int edge_number = 1; edge_number <= capture_edge; edge_number++) begin
        for (int long_reset = 0; long_reset < 2; long_reset++) begin
          snapshot_core_case(edge_number, acknowledge_edge, long_reset, acknowledged);
          snapshot_core_cases++;
          snapshot_acknowledged_cases += int'(acknowledged);
        end
      end

      // core reset against the configuration transfer
      for (int edge_number = 1; edge_number <= arrival_edge; edge_number++) begin
        for (int long_reset = 0; long_reset < 2; long_reset++) begin
          transfer_core_case(edge_number, transfer_capture_edge, long_reset);
          transfer_core_cases++;
        end
      end

      // ring reset against both
      for (int edge_number = 1; edge_number <= capture_ring_edge; edge_number++) begin
        for (int long_reset = 0; long_reset < 2; long_reset++) begin
          snapshot_ring_case(edge_number, long_reset);
          ring_cases++;
        end
      end
      for (int edge_number = 1; edge_number <= arrival_ring_edge; edge_number++) begin
        for (int long_reset = 0; long_reset < 2; long_reset++) begin
          transfer_ring_case(edge_number, long_reset);
          ring_cases++;
        end
      end
    end

    // last windows
    repeat (4) @(posedge ring_clk);
    case_name = "end";
    if (windows_closed[SNAPSHOT_WORD] == 0 || windows_closed[STALE_WORD] == 0 || windows_closed[CONFIG_WORD] == 0) begin
      fail("a held word was never watched through a whole window");
    end

    if (failures > FAILURES_SHOWN) begin
      $display("handshake reset: FAIL, %0d more failures not shown", failures - FAILURES_SHOWN);
    end
    if (failures == 0) begin
      $display("handshake reset: PASS, %0d cases (%0d snapshots with a core reset, %0d of them acknowledged by the first edge in reset, %0d transfers with a core reset, %0d with a ring reset), windows watched %0d snapshot_value, %0d config_stale and %0d configuration word, %0d ended by a dropped request",
               cases, snapshot_core_cases, snapshot_acknowledged_cases, transfer_core_cases, ring_cases,
               windows_closed[SNAPSHOT_WORD], windows_closed[STALE_WORD], windows_closed[CONFIG_WORD],
               windows_dropped[SNAPSHOT_WORD] + windows_dropped[STALE_WORD] + windows_dropped[CONFIG_WORD]);
    end else begin
      $display("handshake reset: FAIL, %0d failures in %0d cases", failures, cases);
    end
    $finish;
  end

  initial begin
    #(RUN_LIMIT_NS);
    $display("handshake reset: FAIL, no end within %0.0f ns, in %s", RUN_LIMIT_NS, case_name);
    $finish;
  end

endmodule
