// ==========================================================================
// warp_packer.sv: open warps, lane placement and warp output
// ==========================================================================

module warp_packer
  import wfu_pkg::*;
#(
  parameter int OPEN_WARPS = OPEN_WARPS_DEFAULT
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // direct quads from the intake decision
  input  logic         direct0_valid,
  input  lane_t        direct0_lane,
  input  logic         direct1_valid,
  input  lane_t        direct1_lane,
  output logic         direct_room,

  // replay side
  input  logic         survivor_valid,
  input  lane_t        survivor_lane,
  output logic         survivor_taken,

  // tile state
  input  logic [1:0]   slot_finished,
  input  logic [11:0]  finished0_tile,
  input  logic [11:0]  finished1_tile,
  input  logic [7:0]   flush_interval,

  // warp port
  output logic         warp_valid,
  output logic [575:0] warp_data,
  input  logic         warp_ready,
  output logic         warp_sent
);

  // One register more than the open warps, so that a warp closed to make
  // room can wait for its turn at the output while the new one opens.
  localparam int N = OPEN_WARPS + 1;

  // --------------------------------------------------------------------------
  // Direct queue
  // --------------------------------------------------------------------------

  // Four entries that shift toward the head, with a registered room flag for
  // two, so the intake never waits on this cycle's placement.
  lane_t      queue_entry   [4];
  lane_t      queue_shifted [4];
  logic [2:0] queue_count;
  logic [1:0] queue_pop;
  logic [2:0] queue_kept;
  logic [2:0] queue_count_next;

  assign queue_kept       = queue_count - 3'(queue_pop);
  assign queue_count_next = queue_kept + 3'(direct0_valid) + 3'(direct1_valid);

  // at most two entries leave in a cycle
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] index;
      index = 2'(k);
      case (queue_pop)
        2'd0:    queue_shifted[k] = queue_entry[index];
        2'd1:    queue_shifted[k] = queue_entry[index + 2'd1];
        default: queue_shifted[k] = queue_entry[index + 2'd2];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      direct_room <= 1'b1;
      for (int k = 0; k < 4; k++) begin
        queue_entry[k] <= '0;
      end
    end else begin
      queue_count <= queue_count_next;
      direct_room <= queue_count_next <= 3'd2;
      for (int k = 0; k < 4; k++) begin
        if (3'(k) < queue_kept) begin
          queue_entry[k] <= queue_shifted[k];
        end else if (3'(k) == queue_kept) begin
          queue_entry[k] <= direct0_valid ? direct0_lane : direct1_lane;
        end else if (3'(k) == queue_kept + 3'd1) begin
          queue_entry[k] <= direct1_lane;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Warp state
  // --------------------------------------------------------------------------

  logic [N-1:0] occupied;
  logic [N-1:0] closed;
  logic         warp_slot  [N];
  logic [11:0]  warp_tile  [N];
  logic [3:0]   warp_count [N];
  logic [8:0]   warp_idle  [N];
  lane_t        warp_lane  [N][8];
  logic [N-1:0] oldest;
  logic [2:0]   occupied_count;

  // oldest is one-hot, so age order follows from a rotation
  function automatic logic [N-1:0] rotate(input logic [N-1:0] value);
    return {value[N-2:0], value[N-1]};
  endfunction

  // --------------------------------------------------------------------------
  // Closing conditions from registered state
  // --------------------------------------------------------------------------

  logic [N-1:0] finish_hit;
  logic [N-1:0] flush_hit;
  logic         emit;
  logic         output_ready;
  logic [N-1:0] emit_ready;

  // an interval of 0 stands for 256 cycles
  logic [8:0] flush_limit;

  assign flush_limit = {flush_interval == 8'd0, flush_interval};

  always_comb begin
    for (int w = 0; w < N; w++) begin
      logic queued;
      queued = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (3'(k) < queue_count && queue_entry[k].slot == warp_slot[w] && queue_entry[k].tile == warp_tile[w]) begin
          queued = 1'b1;
        end
      end
      // once the slot has moved on to another tile, this warp's tile has ended
      if ((warp_slot[w] ? finished1_tile : finished0_tile) == warp_tile[w]) begin
        finish_hit[w] = occupied[w] && slot_finished[warp_slot[w]] && !queued;
      end else begin
        finish_hit[w] = occupied[w] && !queued;
      end
      flush_hit[w]  = occupied[w] && warp_idle[w] >= flush_limit;
      emit_ready[w] = oldest[w] && occupied[w] && (closed[w] || finish_hit[w] || flush_hit[w]);
    end
  end

  assign emit = output_ready && emit_ready != '0;

  // --------------------------------------------------------------------------
  // Age order and allocation order
  // --------------------------------------------------------------------------

  // A register freed by this cycle's emission becomes the youngest, so ages
  // count from the warp after it.
  logic [N-1:0] first;
  logic [N-1:0] older [N];
  logic [N-1:0] fresh [3];
  logic [N-1:0] present;
  logic [2:0]   free_count;

  assign first      = emit ? rotate(oldest) : oldest;
  assign present    = occupied & ~(emit ? oldest : '0);
  assign free_count = 3'(N) - occupied_count + 3'(emit);

  always_comb begin
    logic [N-1:0] walk;
    logic [N-1:0] seen;
    for (int v = 0; v < N; v++) begin
      older[v] = '0;
    end
    // walk from the first warp; each warp is older than those after it
    walk = first;
    seen = '0;
    for (int step = 0; step < N; step++) begin
      for (int v = 0; v < N; v++) begin
        if (walk[v]) begin
          older[v] = ~(seen | walk);
        end
      end
      seen = seen | walk;
      walk = rotate(walk);
    end
    // the next free registers, in the order they are taken
    walk = first;
    for (int step = 0; step < N; step++) begin
      if (3'(step) < occupied_count - 3'(emit)) begin
        walk = rotate(walk);
      end
    end
    for (int k = 0; k < 3; k++) begin
      fresh[k] = walk;
      walk     = rotate(walk);
    end
  end

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------

  lane_t      candidate_lane  [3];
  logic [2:0] candidate_valid;
  logic       survivor_conflict;

  always_comb begin
    survivor_conflict = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < queue_count && queue_entry[k].slot == survivor_lane.slot
          && queue_entry[k].position == survivor_lane.position) begin
        survivor_conflict = 1'b1;
      end
    end
  end

  assign candidate_lane[0]  = queue_entry[0];
  assign candidate_lane[1]  = queue_entry[1];
  assign candidate_lane[2]  = survivor_lane;
  assign candidate_valid[0] = queue_count != 3'd0;
  assign candidate_valid[1] = queue_count > 3'd1;
  assign candidate_valid[2] = survivor_valid & ~survivor_conflict;

  // matches against registered warps, all in parallel
  logic [N-1:0] same_tile [3];
  logic [N-1:0] holds     [3];
  logic [N-1:0] open_room;
  logic [2:0]   pair_tile;
  logic [2:0]   pair_position;

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      for (int w = 0; w < N; w++) begin
        same_tile[q][w] = present[w] && warp_slot[w] == candidate_lane[q].slot
                        && warp_tile[w] == candidate_lane[q].tile;
        holds[q][w] = 1'b0;
        for (int l = 0; l < 8; l++) begin
          if (4'(l) < warp_count[w] && warp_lane[w][l].position == candidate_lane[q].position) begin
            holds[q][w] = 1'b1;
          end
        end
        holds[q][w] = holds[q][w] & same_tile[q][w];
      end
    end
    for (int w = 0; w < N; w++) begin
      open_room[w] = present[w] && !closed[w] && warp_count[w] != 4'd8;
    end
    // pairs in the order 0-1, 0-2, 1-2
    pair_tile[0]     = candidate_lane[0].slot == candidate_lane[1].slot && candidate_lane[0].tile == candidate_lane[1].tile;
    pair_tile[1]     = candidate_lane[0].slot == candidate_lane[2].slot && candidate_lane[0].tile == candidate_lane[2].tile;
    pair_tile[2]     = candidate_lane[1].slot == candidate_lane[2].slot && candidate_lane[1].tile == candidate_lane[2].tile;
    pair_position[0] = pair_tile[0] && candidate_lane[0].position == candidate_lane[1].position;
    pair_position[1] = pair_tile[1] && candidate_lane[0].position == candidate_lane[2].position;
    pair_position[2] = pair_tile[2] && candidate_lane[1].position == candidate_lane[2].position;
  end

  // --------------------------------------------------------------------------
  // Placement
  // --------------------------------------------------------------------------

  // Each candidate sees the earlier ones only through small warp vectors, so
  // the wide compares above stay off the serial chain.
  logic [2:0]   placed;
  logic [N-1:0] placed_into [3];
  logic [2:0]   place_lane  [3];
  logic [N-1:0] allocated;
  logic [1:0]   allocations;
  logic [N-1:0] forced_close;
  logic [3:0]   added       [N];

  always_comb begin
    logic [N-1:0] same_now;
    logic [N-1:0] holds_now;
    logic [N-1:0] room_now;
    logic [N-1:0] blocked;
    logic [N-1:0] allowed;
    logic [N-1:0] target;
    logic [N-1:0] open_now;
    logic [N-1:0] next_free;
    logic [2:0]   open_total;
    logic         stopped;

    placed       = '0;
    allocated    = '0;
    allocations  = '0;
    forced_close = '0;
    stopped      = 1'b0;
    room_now     = open_room;
    open_now     = present & ~closed;
    open_total   = '0;
    for (int w = 0; w < N; w++) begin
      added[w] = '0;
    end

    for (int q = 0; q < 3; q++) begin
      placed_into[q] = '0;
      place_lane[q]  = '0;

      // earlier candidates of this cycle
      same_now  = same_tile[q];
      holds_now = holds[q];
      for (int p = 0; p < q; p++) begin
        if (placed[p] && pair_tile[p + q - 1]) begin
          same_now = same_now | placed_into[p];
        end
        if (placed[p] && pair_position[p + q - 1]) begin
          holds_now = holds_now | placed_into[p];
        end
      end

      // oldest open warp of the tile younger than every holder
      blocked = '0;
      for (int v = 0; v < N; v++) begin
        if (holds_now[v]) begin
          blocked = blocked | ~older[v];
        end
      end
      allowed = same_now & room_now & ~blocked;
      target  = '0;
      for (int w = 0; w < N; w++) begin
        if (allowed[w] && (allowed & ~older[w] & ~(N'(1) << w)) == '0) begin
          target[w] = 1'b1;
        end
      end

      if (candidate_valid[q] && !stopped) begin
        if (target != '0) begin
          placed[q]      = 1'b1;
          placed_into[q] = target;
        end else begin
          // at the open limit the oldest open warp closes first
          open_total = '0;
          for (int w = 0; w < N; w++) begin
            open_total = open_total + 3'(open_now[w]);
          end
          if (open_total >= 3'(OPEN_WARPS)) begin
            for (int w = 0; w < N; w++) begin
              if (open_now[w] && (open_now & ~older[w] & ~(N'(1) << w)) == '0) begin
                forced_close[w] = 1'b1;
              end
            end
            open_now = open_now & ~forced_close;
            room_now = room_now & ~forced_close;
          end
          // no more than two allocations come before the last candidate
          case (allocations)
            2'd0:    next_free = fresh[0];
            2'd1:    next_free = fresh[1];
            default: next_free = fresh[2];
          endcase
          if (3'(allocations) < free_count) begin
            placed[q]      = 1'b1;
            placed_into[q] = next_free;
            allocated      = allocated | next_free;
            allocations    = allocations + 2'd1;
            open_now       = open_now | placed_into[q];
          end else begin
            stopped = 1'b1;
          end
        end
      end

      // lane and room after this candidate; a full warp closes with every
      // older warp
      for (int w = 0; w < N; w++) begin
        if (placed_into[q][w]) begin
          place_lane[q] = allocated[w] ? 3'(added[w]) : 3'(warp_count[w] + added[w]);
          if (!allocated[w] && warp_count[w] + added[w] == 4'd7) begin
            room_now = room_now & older[w];
            open_now = open_now & older[w];
          end else begin
            room_now[w] = 1'b1;
          end
          added[w] = added[w] + 4'd1;
        end
      end
    end
  end

  assign queue_pop      = 2'(placed[0]) + 2'(placed[1]);
  assign survivor_taken = placed[2];

  // --------------------------------------------------------------------------
  // Closing
  // --------------------------------------------------------------------------

  logic [N-1:0] next_closed;
  logic [3:0]   next_count [N];

  always_comb begin
    logic [N-1:0] closing;
    for (int w = 0; w < N; w++) begin
      next_count[w] = allocated[w] ? added[w] : warp_count[w] + added[w];
      closing[w]    = forced_close[w]
                    || (present[w] && (closed[w] || finish_hit[w] || flush_hit[w] || next_count[w] == 4'd8));
    end
    // closing a warp closes every older warp, since warps leave in age order
    for (int w = 0; w < N; w++) begin
      next_closed[w] = closing[w];
      for (int v = 0; v < N; v++) begin
        if (closing[v] && present[v] && older[w][v] && present[w]) begin
          next_closed[w] = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Warp registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied       <= '0;
      closed         <= '0;
      oldest         <= N'(1);
      occupied_count <= '0;
      for (int w = 0; w < N; w++) begin
        warp_slot[w]  <= 1'b0;
        warp_tile[w]  <= '0;
        warp_count[w] <= '0;
        warp_idle[w]  <= '0;
      end
    end else begin
      occupied       <= present | allocated;
      closed         <= next_closed;
      oldest         <= first;
      occupied_count <= occupied_count - 3'(emit) + 3'(allocations);
      for (int w = 0; w < N; w++) begin
        warp_count[w] <= next_count[w];
        for (int q = 2; q >= 0; q--) begin
          if (placed_into[q][w] && allocated[w]) begin
            warp_slot[w] <= candidate_lane[q].slot;
            warp_tile[w] <= candidate_lane[q].tile;
          end
        end
        if (added[w] != 4'd0) begin
          warp_idle[w] <= '0;
        end else if (warp_idle[w] != 9'h1ff) begin
          warp_idle[w] <= warp_idle[w] + 9'd1;
        end
      end
    end
  end

  // lanes change only while a candidate is present
  logic lane_enable;

  assign lane_enable = candidate_valid[0] | survivor_valid;

  for (genvar w = 0; w < N; w++) begin : warp_lanes
    logic  lane_clk;
    lane_t lane_q [8];

    clock_gate lane_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (test_enable),
      .rst_n       (rst_n),
      .gclk        (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (!rst_n) begin
        for (int l = 0; l < 8; l++) begin
          lane_q[l] <= '0;
        end
      end else begin
        for (int q = 0; q < 3; q++) begin
          if (placed_into[q][w]) begin
            lane_q[place_lane[q]] <= candidate_lane[q];
          end
        end
      end
    end

    for (genvar l = 0; l < 8; l++) begin : lanes
      assign warp_lane[w][l] = lane_q[l];
    end
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  logic [WARP_BITS-1:0] emit_data;
  logic [WARP_BITS-1:0] output_data;

  // lanes past the count are sent as zero
  always_comb begin
    emit_data = '0;
    for (int w = 0; w < N; w++) begin
      for (int l = 0; l < 8; l++) begin
        if (oldest[w] && 4'(l) < warp_count[w]) begin
          emit_data[LANE_BITS*l +: LANE_BITS] = emit_data[LANE_BITS*l +: LANE_BITS] | warp_lane[w][l];
        end
      end
    end
  end

  skid_buffer #(
    .WIDTH (WARP_BITS)
  ) output_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (emit),
    .in_data     (emit_data),
    .in_ready    (output_ready),
    .out_valid   (warp_valid),
    .out_data    (output_data),
    .out_ready   (warp_ready)
  );

  // reserved lane bits are driven low
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      warp_data[72*l +: 72] = {{(72 - LANE_BITS){1'b0}}, output_data[LANE_BITS*l +: LANE_BITS]};
    end
  end

  assign warp_sent = warp_valid & warp_ready;

endmodule
