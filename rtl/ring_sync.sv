// ==========================================================================
// ring_sync.sv: configuration and snapshot handshakes between clock domains
// ==========================================================================

module ring_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_rst_pin_n,
  input  logic        test_mode,
  input  logic        test_enable,
  // ring side
  input  logic [7:0]  cfg_flush_interval,
  input  logic        cfg_clear_request,
  output logic        cfg_clear_taken,
  input  logic        snap_start,
  input  logic [3:0]  snap_index,
  output logic        snap_done,
  output logic [15:0] snap_value,
  // core side
  output logic [7:0]  flush_interval,
  output logic        clear,
  output logic [3:0]  read_index,
  input  logic [15:0] read_value
);

  localparam logic [7:0] FlushReset = 8'h20;

  // The core side of both handshakes resets with the ring reset, brought to
  // clk by a synchronizer of its own, and not with the core reset. A core
  // reset therefore never lowers an acknowledge that the ring side may still
  // be sampling, and never serves again a request that it has already
  // acknowledged. Each held word loads only when its handshake loads it and
  // has no reset, so that no reset changes it while the other side samples it.
  logic handshake_rst_n;

  reset_sync handshake_reset (
    .clk        (clk),
    .rst_n_in   (ring_rst_pin_n),
    .test_mode  (test_mode),
    .rst_n_out  (handshake_rst_n),
    .rst_n_copy ()
  );

  // --------------------------------------------------------------------------
  // Configuration, ring side
  // --------------------------------------------------------------------------

  logic       config_request;
  logic       config_acknowledge;
  logic       config_acknowledge_synced;
  logic       config_load;
  logic       config_arrival;
  logic       config_hold_clock;
  logic [7:0] config_flush_interval;
  logic       config_clear;
  logic       config_stale;
  logic       core_was_reset;
  logic       discard_window;

  sync_cell config_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (config_acknowledge),
    .q     (config_acknowledge_synced)
  );

  // four-phase request, raised again as soon as the acknowledge falls
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_request <= 1'b0;
    end else begin
      config_request <= !config_acknowledge_synced;
    end
  end

  // next transfer loads, acknowledged transfer arrives
  assign config_load = !config_request && !config_acknowledge_synced;

  assign config_arrival = config_request && config_acknowledge_synced;

  // The gate does not open on reset. In the ring reset, the request and
  // the synchronized acknowledge are low, so the word takes the reset values
  // of the ring registers while the core side is held in reset.
  clock_gate config_hold_gate (
    .clk         (ring_clk),
    .enable      (config_load),
    .test_enable (test_enable),
    .rst_n       (1'b1),
    .gclk        (config_hold_clock)
  );

  // held transfer data
  always_ff @(posedge config_hold_clock) begin
    config_flush_interval <= cfg_flush_interval;
    config_clear <= cfg_clear_request;
  end

  // The first transfer that the core takes after its reset comes back marked
  // stale. A clear request still waiting then was written before the core
  // reset had cleared the counters, so it is dropped.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      core_was_reset <= 1'b0;
    end else if (config_arrival) begin
      core_was_reset <= config_stale;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      discard_window <= 1'b0;
    end else begin
      discard_window <= config_arrival;
    end
  end

  // request taken into a transfer or dropped
  assign cfg_clear_taken = (config_load && cfg_clear_request) || (discard_window && core_was_reset);

  // --------------------------------------------------------------------------
  // Configuration, core side
  // --------------------------------------------------------------------------

  logic       config_request_synced;
  logic       config_capture;
  logic       config_capture_clock;
  logic       captured_clear;
  logic       clear_window;
  logic       clear_armed;

  sync_cell config_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (config_request),
    .q     (config_request_synced)
  );

  // no transfer is taken in the core reset
  assign config_capture = config_request_synced && !config_acknowledge && rst_n;

  // acknowledge follows the request, and rises only on a capture
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= config_request_synced && (config_acknowledge || rst_n);
    end
  end

  clock_gate config_capture_gate (
    .clk         (clk),
    .enable      (config_capture),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .gclk        (config_capture_clock)
  );

  // core copy
  always_ff @(posedge config_capture_clock) begin
    if (!rst_n) begin
      flush_interval <= FlushReset;
      captured_clear <= 1'b0;
    end else begin
      flush_interval <= config_flush_interval;
      captured_clear <= config_clear;
    end
  end

  // A transfer already requested when the core leaves reset may carry a clear
  // that was applied before the reset, so its clear bit is ignored. The core
  // reset has cleared the counters in any case.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_armed <= 1'b0;
    end else if (!config_request_synced) begin
      clear_armed <= 1'b1;
    end
  end

  // held word returned with the acknowledge: set for the first transfer
  // taken after the core reset
  always_ff @(posedge clk) begin
    if (config_capture) begin
      config_stale <= !clear_armed;
    end
  end

  // one-cycle clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_window <= 1'b0;
    end else begin
      clear_window <= config_capture && clear_armed;
    end
  end

  assign clear = clear_window && captured_clear;

  // --------------------------------------------------------------------------
  // Snapshot, ring side
  // --------------------------------------------------------------------------

  logic snapshot_request;
  logic snapshot_acknowledge;
  logic snapshot_acknowledge_synced;
  logic snapshot_pending;
  logic snapshot_wanted;
  logic snapshot_launch;

  sync_cell snapshot_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snapshot_acknowledge),
    .q     (snapshot_acknowledge_synced)
  );

  assign snapshot_wanted = snap_start || snapshot_pending;

  assign snapshot_launch = snapshot_wanted && !snapshot_request && !snapshot_acknowledge_synced;

  // start waits for the previous acknowledge to fall
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_pending <= 1'b0;
    end else begin
      snapshot_pending <= snapshot_wanted && !snapshot_launch;
    end
  end

  // four-phase request
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= snapshot_launch || (snapshot_request && !snapshot_acknowledge_synced);
    end
  end

  assign snap_done = snapshot_request && snapshot_acknowledge_synced;

  // --------------------------------------------------------------------------
  // Snapshot, core side
  // --------------------------------------------------------------------------

  logic        snapshot_request_synced;
  logic        index_capture;
  logic        index_loaded;
  logic        snapshot_hold_clock;
  logic [15:0] snapshot_value;

  sync_cell snapshot_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (snapshot_request),
    .q     (snapshot_request_synced)
  );

  assign index_capture = snapshot_request_synced && !index_loaded && !snapshot_acknowledge;

  // counter index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
    end else if (index_capture) begin
      read_index <= snap_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_loaded <= 1'b0;
    end else begin
      index_loaded <= index_capture;
    end
  end

  // the gate does not open on reset
  clock_gate snapshot_hold_gate (
    .clk         (clk),
    .enable      (index_loaded),
    .test_enable (test_enable),
    .rst_n       (1'b1),
    .gclk        (snapshot_hold_clock)
  );

  // held counter value
  always_ff @(posedge snapshot_hold_clock) begin
    snapshot_value <= read_value;
  end

  // acknowledge once the value is held
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else if (index_loaded) begin
      snapshot_acknowledge <= 1'b1;
    end else if (!snapshot_request_synced) begin
      snapshot_acknowledge <= 1'b0;
    end
  end

  assign snap_value = snapshot_value;

endmodule
