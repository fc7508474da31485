// ==========================================================================
// wfu.sv: top level of the warp formation unit
// ==========================================================================

module wfu
  import wfu_pkg::*;
#(
  parameter int OPEN_WARPS     = OPEN_WARPS_DEFAULT,
  parameter int RETEST_CREDITS = RETEST_CREDITS_DEFAULT
) (
  input  logic         clk,
  input  logic         rst_n,

  // rasterizer
  input  logic         rast_valid,
  input  logic [319:0] rast_data,
  output logic         rast_ready,

  // depth unit
  input  logic [1:0]   dep_retire_valid,
  input  logic [1:0]   dep_retire_slot,
  input  logic [15:0]  dep_retire_position,
  input  logic [23:0]  dep_retire_sequence,
  output logic         dep_retest_valid,
  output logic [143:0] dep_retest_data,
  input  logic         dep_retest_credit,
  input  logic         dep_result_valid,
  input  logic [15:0]  dep_result_tag,
  input  logic [3:0]   dep_result_mask,
  input  logic [11:0]  dep_result_sequence,

  // shader core
  output logic         warp_valid,
  output logic [575:0] warp_data,
  input  logic         warp_ready,

  // configuration ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in,
  output logic [15:0]  ring_out,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets and test control
  // --------------------------------------------------------------------------

  logic       core_rst_n;
  logic [2:0] pin_rst_n;
  logic       ring_reset_n;
  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // The transfer outputs take their own copies of the core reset, one for
  // each pin group, so that their release does not run through the tree
  // that resets the core's registers.
  reset_sync #(
    .COPIES (3)
  ) core_reset (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_rst_n),
    .rst_n_copy (pin_rst_n)
  );

  reset_sync ring_reset (
    .clk        (ring_clk),
    .rst_n_in   (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (ring_reset_n),
    .rst_n_copy ()
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  logic         intake_ready;
  logic [8:0]   quad0_position;
  logic [8:0]   quad1_position;
  logic [3:0]   quad0_late_count;
  logic [2:0]   quad0_pending_count;
  logic [2:0]   quad0_bound;
  logic [3:0]   quad1_late_count;
  logic [2:0]   quad1_pending_count;
  logic [2:0]   quad1_bound;
  logic         quad0_late_increment;
  logic         quad0_pending_increment;
  logic         quad1_late_increment;
  logic         quad1_pending_increment;
  logic [3:0]   decided_epoch;
  logic [3:0]   epoch;

  logic [1:0]   room_one;
  logic [1:0]   room_two;
  logic [1:0]   tail_parity;
  logic [3:0]   bank_ready;
  logic         quad0_present;
  logic         quad0_slot;
  logic         quad1_present;
  logic         quad1_slot;
  logic         write0_valid;
  logic         write0_late;
  entry_t       write0_entry;
  logic         write1_valid;
  logic         write1_late;
  entry_t       write1_entry;

  logic [1:0]   head_valid;
  logic [1:0]   head_late;
  entry_t       head0_entry;
  entry_t       head1_entry;
  logic [1:0]   head_pop;
  logic [3:0]   head0_late_count;
  logic [3:0]   head1_late_count;

  logic [11:0]  slot0_tile;
  logic [11:0]  slot1_tile;
  logic         decrement_valid;
  logic [8:0]   decrement_position;
  logic         decrement_late;
  logic         bound_valid;
  logic [8:0]   bound_position;
  logic [3:0]   bound_value;
  logic [1:0]   retire_dropped;

  logic         direct_room;
  logic         direct0_valid;
  lane_t        direct0_lane;
  logic         direct1_valid;
  lane_t        direct1_lane;
  logic [1:0]   slot_finished;
  logic [11:0]  finished0_tile;
  logic [11:0]  finished1_tile;
  logic         survivor_valid;
  lane_t        survivor_lane;
  logic         survivor_taken;

  logic         retest_valid;
  logic         packer_valid;
  logic         warp_sent;

  logic [1:0]   accepted_count;
  logic [1:0]   held_count;
  logic [1:0]   dropped_count;
  logic         issued;
  logic         result_accepted;
  logic         result_dropped;
  logic         replay_dropped;

  logic [7:0]   flush_interval;
  logic         counter_clear;
  logic [3:0]   read_index;
  logic [15:0]  read_value;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  intake quad_intake (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .test_enable             (test_enable),
    .rast_valid              (rast_valid),
    .rast_data               (rast_data),
    .rast_ready              (intake_ready),
    .quad0_position          (quad0_position),
    .quad1_position          (quad1_position),
    .quad0_late_count        (quad0_late_count),
    .quad0_pending_count     (quad0_pending_count),
    .quad0_bound             (quad0_bound),
    .quad1_late_count        (quad1_late_count),
    .quad1_pending_count     (quad1_pending_count),
    .quad1_bound             (quad1_bound),
    .quad0_late_increment    (quad0_late_increment),
    .quad0_pending_increment (quad0_pending_increment),
    .quad1_late_increment    (quad1_late_increment),
    .quad1_pending_increment (quad1_pending_increment),
    .decided_epoch           (decided_epoch),
    .epoch                   (epoch),
    .room_one                (room_one),
    .room_two                (room_two),
    .tail_parity             (tail_parity),
    .bank_ready              (bank_ready),
    .quad0_present           (quad0_present),
    .quad0_slot              (quad0_slot),
    .quad1_present           (quad1_present),
    .quad1_slot              (quad1_slot),
    .write0_valid            (write0_valid),
    .write0_late             (write0_late),
    .write0_entry            (write0_entry),
    .write1_valid            (write1_valid),
    .write1_late             (write1_late),
    .write1_entry            (write1_entry),
    .decrement_valid         (decrement_valid),
    .decrement_slot          (decrement_position[8]),
    .slot0_tile              (slot0_tile),
    .slot1_tile              (slot1_tile),
    .direct_room             (direct_room),
    .direct0_valid           (direct0_valid),
    .direct0_lane            (direct0_lane),
    .direct1_valid           (direct1_valid),
    .direct1_lane            (direct1_lane),
    .slot_finished           (slot_finished),
    .finished0_tile          (finished0_tile),
    .finished1_tile          (finished1_tile),
    .accepted_count          (accepted_count),
    .held_count              (held_count),
    .dropped_count           (dropped_count)
  );

  scoreboard counts (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .quad0_position          (quad0_position),
    .quad1_position          (quad1_position),
    .quad0_late_count        (quad0_late_count),
    .quad0_pending_count     (quad0_pending_count),
    .quad0_bound             (quad0_bound),
    .quad1_late_count        (quad1_late_count),
    .quad1_pending_count     (quad1_pending_count),
    .quad1_bound             (quad1_bound),
    .quad0_late_increment    (quad0_late_increment),
    .quad0_pending_increment (quad0_pending_increment),
    .quad1_late_increment    (quad1_late_increment),
    .quad1_pending_increment (quad1_pending_increment),
    .decided_epoch           (decided_epoch),
    .epoch                   (epoch),
    .retire_valid            (dep_retire_valid),
    .retire_slot             (dep_retire_slot),
    .retire_position         (dep_retire_position),
    .retire_sequence         (dep_retire_sequence),
    .retire_dropped          (retire_dropped),
    .decrement_valid         (decrement_valid),
    .decrement_position      (decrement_position),
    .decrement_late          (decrement_late),
    .bound_valid             (bound_valid),
    .bound_position          (bound_position),
    .bound_value             (bound_value),
    .head0_position          (head0_entry.position),
    .head1_position          (head1_entry.position),
    .head0_late_count        (head0_late_count),
    .head1_late_count        (head1_late_count)
  );

  pending_buffer held_quads (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .quad0_present (quad0_present),
    .quad0_slot    (quad0_slot),
    .quad1_present (quad1_present),
    .quad1_slot    (quad1_slot),
    .write0_valid  (write0_valid),
    .write0_late   (write0_late),
    .write0_entry  (write0_entry),
    .write1_valid  (write1_valid),
    .write1_late   (write1_late),
    .write1_entry  (write1_entry),
    .room_one      (room_one),
    .room_two      (room_two),
    .tail_parity   (tail_parity),
    .bank_ready    (bank_ready),
    .head_valid    (head_valid),
    .head_late     (head_late),
    .head0_entry   (head0_entry),
    .head1_entry   (head1_entry),
    .head_pop      (head_pop)
  );

  replay #(
    .RETEST_CREDITS (RETEST_CREDITS)
  ) retest (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (test_enable),
    .head_valid         (head_valid),
    .head_late          (head_late),
    .head0_entry        (head0_entry),
    .head1_entry        (head1_entry),
    .head_pop           (head_pop),
    .head0_late_count   (head0_late_count),
    .head1_late_count   (head1_late_count),
    .slot0_tile         (slot0_tile),
    .slot1_tile         (slot1_tile),
    .retest_valid       (retest_valid),
    .retest_data        (dep_retest_data),
    .retest_credit      (dep_retest_credit),
    .result_valid       (dep_result_valid),
    .result_tag         (dep_result_tag),
    .result_mask        (dep_result_mask),
    .result_sequence    (dep_result_sequence),
    .bound_valid        (bound_valid),
    .bound_position     (bound_position),
    .bound_value        (bound_value),
    .decrement_valid    (decrement_valid),
    .decrement_position (decrement_position),
    .decrement_late     (decrement_late),
    .survivor_valid     (survivor_valid),
    .survivor_lane      (survivor_lane),
    .survivor_taken     (survivor_taken),
    .issued             (issued),
    .result_accepted    (result_accepted),
    .result_dropped     (result_dropped),
    .replay_dropped     (replay_dropped)
  );

  warp_packer #(
    .OPEN_WARPS (OPEN_WARPS)
  ) packer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (test_enable),
    .direct0_valid  (direct0_valid),
    .direct0_lane   (direct0_lane),
    .direct1_valid  (direct1_valid),
    .direct1_lane   (direct1_lane),
    .direct_room    (direct_room),
    .survivor_valid (survivor_valid),
    .survivor_lane  (survivor_lane),
    .survivor_taken (survivor_taken),
    .slot_finished  (slot_finished),
    .finished0_tile (finished0_tile),
    .finished1_tile (finished1_tile),
    .flush_interval (flush_interval),
    .warp_valid     (packer_valid),
    .warp_data      (warp_data),
    .warp_ready     (warp_ready),
    .warp_sent      (warp_sent)
  );

  // --------------------------------------------------------------------------
  // Transfer outputs
  // --------------------------------------------------------------------------

  // The reset pin closes the handshakes at once, so that no transfer
  // completes on the edge at which reset is asserted.
  assign rast_ready       = intake_ready & pin_rst_n[0];
  assign dep_retest_valid = retest_valid & pin_rst_n[1];
  assign warp_valid       = packer_valid & pin_rst_n[2];

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  logic [15:0] event_counts;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_counts <= '0;
    end else begin
      event_counts[1:0]   <= accepted_count;
      event_counts[3:2]   <= held_count;
      event_counts[5:4]   <= 2'(issued);
      event_counts[7:6]   <= 2'(result_accepted);
      event_counts[9:8]   <= dropped_count + 2'(replay_dropped);
      event_counts[11:10] <= 2'(warp_sent);
      event_counts[13:12] <= 2'(retire_dropped[0]) + 2'(retire_dropped[1]);
      event_counts[15:14] <= 2'(result_dropped);
    end
  end

  // Stall cycles at the intake and on the warp bus. The ready outputs are
  // low during the core reset, which clears these flops in any case.
  logic [1:0] stall_events;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stall_events <= '0;
    end else begin
      stall_events[0] <= rast_valid & ~rast_ready;
      stall_events[1] <= warp_valid & ~warp_ready;
    end
  end

  event_counters counters (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .event_counts (event_counts),
    .stall_events (stall_events),
    .clear        (counter_clear),
    .read_index   (read_index),
    .read_value   (read_value),
    .test_enable  (test_enable)
  );

  // --------------------------------------------------------------------------
  // Configuration ring
  // --------------------------------------------------------------------------

  logic [7:0]  cfg_flush_interval;
  logic        cfg_clear_request;
  logic        cfg_clear_taken;
  logic        snap_start;
  logic [3:0]  snap_index;
  logic        snap_done;
  logic [15:0] snap_value;

  ring_node node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_reset_n),
    .test_enable        (test_enable),
    .ring_in            (ring_in),
    .ring_out           (ring_out),
    .cfg_flush_interval (cfg_flush_interval),
    .cfg_clear_request  (cfg_clear_request),
    .cfg_clear_taken    (cfg_clear_taken),
    .snap_start         (snap_start),
    .snap_index         (snap_index),
    .snap_done          (snap_done),
    .snap_value         (snap_value)
  );

  ring_sync crossing (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_reset_n),
    .ring_rst_pin_n     (ring_rst_n),
    .test_mode          (test_mode),
    .test_enable        (test_enable),
    .cfg_flush_interval (cfg_flush_interval),
    .cfg_clear_request  (cfg_clear_request),
    .cfg_clear_taken    (cfg_clear_taken),
    .snap_start         (snap_start),
    .snap_index         (snap_index),
    .snap_done          (snap_done),
    .snap_value         (snap_value),
    .flush_interval     (flush_interval),
    .clear              (counter_clear),
    .read_index         (read_index),
    .read_value         (read_value)
  );

endmodule
