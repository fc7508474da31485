// ==========================================================================
// wfu_runs_pkg.sv: scenarios and runs of the testbench
// ==========================================================================

`define WAIT_UNTIL(condition, limit, what) \
  begin \
    int waited; \
    waited = 0; \
    while (!(condition)) begin \
      @(step_done); \
      waited++; \
      if (waited > (limit)) begin \
        model.fail($sformatf("timeout waiting for %s", what)); \
        break; \
      end \
    end \
  end

package wfu_runs_pkg;

  import wfu_ref_pkg::*;
  import wfu_bench_pkg::*;

  class wfu_runs;

    // --------------------------------------------------------------------------
    // State shared with the port drivers
    // --------------------------------------------------------------------------

    wfu_reference    model;
    depth_unit       depth;
    random_source    random;

    longint          cycle;
    event            step_done;

    // core reset
    bit              core_in_reset;
    bit              core_judged;
    bit              core_assert_request;
    bit              core_release_request;
    longint          core_release_cycle;
    longint          core_first_cycle;
    int              core_resets;

    // rasterizer
    beat_record      offered;
    bit              offering;
    bit              present_enable;
    int              bubble_percent;
    longint          offered_cycles;

    // shader core
    int              warp_ready_percent;
    bit              warp_ready_follows;

    // tiles
    int              tile_serial_next;
    bit [11:0]       tile_index_next;
    bit              slot_next;

    // activity
    longint          quads_accepted;
    longint          requests_issued;
    longint          warps_taken;
    longint          last_request_cycle;
    quad_record      last_request_quad;
    longint          last_retire_cycle;
    int              ring_flush;
    bit              chaos_running;

    // figures
    real             direct_figure;
    real             replay_figure;
    int              latency_figure;
    int              queue_figure;
    bit              direct_measured;
    bit              replay_measured;
    bit              latency_measured;

    // ring
    longint          ring_cycle;
    event            ring_step_done;
    ring_transaction ring_queue[$];
    bit              ring_in_reset;
    bit              ring_judged;
    bit              ring_assert_request;
    bit              ring_release_request;
    longint          ring_release_cycle;
    int              ring_idle_command_percent;

    // Every field is set, because a gate-level start may fill the bench at random
    function new(longint seed);
      random = new(seed * 7919 + 17);
      depth = new(seed * 104729 + 3);
      model = new();
      cycle = 0;
      core_in_reset = 1;
      core_judged = 0;
      core_assert_request = 0;
      core_release_request = 0;
      core_release_cycle = 0;
      core_first_cycle = 0;
      core_resets = 0;
      offered = null;
      offering = 0;
      present_enable = 1;
      bubble_percent = 0;
      offered_cycles = 0;
      warp_ready_percent = 100;
      warp_ready_follows = 0;
      tile_serial_next = 0;
      tile_index_next = random.below(4096);
      slot_next = random.chance(50);
      quads_accepted = 0;
      requests_issued = 0;
      warps_taken = 0;
      last_request_cycle = 0;
      last_request_quad = null;
      last_retire_cycle = 0;
      ring_flush = FLUSH_RESET;
      chaos_running = 0;
      direct_figure = 0.0;
      replay_figure = 0.0;
      latency_figure = 0;
      queue_figure = 0;
      direct_measured = 0;
      replay_measured = 0;
      latency_measured = 0;
      ring_cycle = 0;
      ring_in_reset = 1;
      ring_judged = 0;
      ring_assert_request = 0;
      ring_release_request = 0;
      ring_release_cycle = 0;
      ring_idle_command_percent = 0;
    endfunction

    // --------------------------------------------------------------------------
    // Ring transactions
    // --------------------------------------------------------------------------

    task ring_access(bit write, bit [7:0] address, bit [15:0] data, output bit [15:0] response,
                     input int hops = 0, input bit done = 0);
      ring_transaction transaction;
      transaction = new();
      transaction.command = {1'b1, write, done, 5'(hops), address};
      transaction.data = data;
      ring_queue.push_back(transaction);
      while (!transaction.complete && !transaction.aborted) @(ring_step_done);
      response = transaction.response;
    endtask

    task ring_write(bit [7:0] address, bit [15:0] data);
      bit [15:0] response;
      ring_access(1'b1, address, data, response);
    endtask

    task ring_read(bit [7:0] address, output bit [15:0] value);
      ring_access(1'b0, address, 16'hA5C3 ^ {8'h00, address}, value);
    endtask

    task ring_expect(bit [7:0] address, bit [15:0] expected);
      bit [15:0] value;
      ring_read(address, value);
      if (value !== expected) model.fail($sformatf("ring register %02h reads %h, expected %h", address, value, expected));
    endtask

    task ring_wait(int cycles);
      repeat (cycles) @(ring_step_done);
    endtask

    // The idle cycles that a register value stands for
    function int flush_cycles(int interval);
      return (interval == 0) ? 256 : interval;
    endfunction

    // Flush interval written and given time to reach the core
    task set_flush(int interval);
      ring_write(ADDRESS_FLUSH, 16'(interval));
      ring_wait(20);
      ring_flush = interval;
      model.flush_interval = (flush_cycles(interval) > FLUSH_RESET) ? flush_cycles(interval) : FLUSH_RESET;
    endtask

    task read_counter(int index, output bit [15:0] value);
      bit [15:0] status;
      int polls;
      ring_write(ADDRESS_SELECT, 16'(index));
      polls = 0;
      do begin
        ring_read(ADDRESS_STATUS, status);
        if (status != 16'h0001 && status != 16'h0002)
          model.fail($sformatf("STATUS reads %h during a snapshot", status));
        polls++;
      end while (status != 16'h0001 && polls < 40);
      if (status != 16'h0001) model.fail($sformatf("snapshot of counter %0d never completed", index));
      ring_read(ADDRESS_SNAPSHOT, value);
      ring_expect(ADDRESS_SELECT, 16'(index));
    endtask

    // Every counter against the model, with the block quiet
    task check_counters();
      bit [15:0] value;
      for (int index = 0; index <= COUNT_LAST + 1; index++) begin
        read_counter(index, value);
        model.check_counter(index, value);
      end
    endtask

    task clear_counters();
      settle();
      ring_write(ADDRESS_CLEAR, 16'h0001);
      ring_wait(20);
      model.clear_counts();
    endtask

    // A stall counter read while its port may still be stalling
    task check_stall_counter(int index, output bit [15:0] value);
      longint first;
      first = model.stall_before[index - COUNT_INTAKE_STALLS];
      read_counter(index, value);
      model.check_stall_window(index, value, first, model.stall_seen[index - COUNT_INTAKE_STALLS]);
    endtask

    // --------------------------------------------------------------------------
    // Resets from the scenario
    // --------------------------------------------------------------------------

    task core_reset(int hold);
      core_assert_request = 1;
      @(step_done);
      while (!core_in_reset) @(step_done);
      repeat (hold) @(step_done);
      core_release_request = 1;
      `WAIT_UNTIL(!core_in_reset, 20, "the end of the core reset")
    endtask

    task ring_reset(int hold);
      ring_assert_request = 1;
      @(ring_step_done);
      repeat (hold) @(ring_step_done);
      ring_release_request = 1;
      while (ring_in_reset) @(ring_step_done);
      ring_flush = FLUSH_RESET;
    endtask

    // --------------------------------------------------------------------------
    // Stimulus helpers
    // --------------------------------------------------------------------------

    function tile_record new_tile();
      tile_record tile;
      while (!model.tile_index_free(tile_index_next)) tile_index_next++;
      tile = new(tile_serial_next, tile_index_next, slot_next);
      tile_serial_next++;
      tile_index_next++;
      slot_next = !slot_next;
      model.add_tile(tile);
      depth.open_tile(tile);
      return tile;
    endfunction

    function quad_plan send(tile_record tile, int position, bit late, depth_mode_t mode,
                            bit last = 0, int coverage = -1);
      bit [3:0] pixels;
      pixels = (coverage < 0) ? 4'(random.range(1, 15)) : 4'(coverage);
      return depth.plan(tile, position[7:0], late, pixels, mode, last);
    endfunction

    // A position of the tile's slot where no quad from now on is held by a late count or bound
    function int fresh_position(tile_record tile, int limit = 256);
      int position;
      for (int tries = 0; tries < 256; tries++) begin
        position = random.below(limit);
        if (model.fresh(tile.slot, position, depth.next_sequence)) return position;
      end
      return position;
    endfunction

    // A fresh position that none of the taken positions matches
    function int fresh_position_apart(tile_record tile, bit [255:0] taken);
      int position;
      for (int tries = 0; tries < 256; tries++) begin
        position = fresh_position(tile);
        if (!taken[position]) return position;
      end
      return position;
    endfunction

    // Two quads sent as quad 0 and quad 1 of one beat
    task send_pair(tile_record tile, int position, bit late0, bit late1, output quad_plan quads[2]);
      quads[0] = send(tile, position, late0, late0 ? DEPTH_MIXED : DEPTH_PASS);
      quads[1] = send(tile, position, late1, late1 ? DEPTH_MIXED : DEPTH_PASS);
      quads[0].starts_beat = 1;
    endtask

    function void phase(string what);
      $display("cycle %0d: %s", cycle, what);
      $fflush();
    endfunction

    task wait_cycles(int cycles);
      repeat (cycles) @(step_done);
    endtask

    task wait_accepted(quad_plan plan, int limit = 2000);
      `WAIT_UNTIL(plan.accepted(), limit, "a quad to be accepted")
    endtask

    task wait_left(quad_plan plan, int limit = 2000);
      `WAIT_UNTIL(plan.left(), limit, "a quad to leave in a warp")
    endtask

    task wait_requested(quad_plan plan, int limit = 2000);
      `WAIT_UNTIL(plan.requested(), limit, "a re-test request")
    endtask

    // Back to a calm neighbour: every stamped quad accepted, every quad out, nothing owed
    // With warp_ready raised only in reply to warp_valid, every warp still moves
    // as soon as it is offered, so the choice changes no timing of a correct block.
    task calm();
      warp_ready_percent = 100;
      warp_ready_follows = random.chance(50);
      bubble_percent = 0;
      present_enable = 1;
      depth.stamp_enable = 1;
      depth.retire_manual = 0;
      void'(depth.release_retires(0, -1));
      depth.credit_mode = CREDIT_AT_ONCE;
      depth.retire_delay_min = 1;
      depth.retire_delay_max = 12;
      depth.process_delay_min = 1;
      depth.process_delay_max = 4;
      depth.result_delay_min = 0;
      depth.result_delay_max = 4;
      depth.repeat_percent = 0;
      depth.corrupt_percent = 0;
    endtask

    // Every quad owed to a warp has left and nothing is owed outside the block.
    // With settle set, the block has also been quiet long enough for held quads
    // without a passing pixel to be concluded dropped.
    task drain(int limit = 6000, bit settle = 0);
      int waited;
      calm();
      waited = 0;
      while (!(depth.stream_empty() && !offering && depth.idle() && model.waiting_quads() == 0
               && (!settle || cycle - model.last_activity > SETTLE_CYCLES + model.flush_interval))) begin
        @(step_done);
        waited++;
        if (waited > limit) begin
          model.fail($sformatf("drain: %0d quads still waiting after %0d cycles", model.waiting_quads(), limit));
          model.report_waiting(4);
          break;
        end
      end
      if (settle) model.conclude_drops();
      wait_cycles(4);
    endtask

    task settle();
      drain(6000, 1);
    endtask

    // A new tile may start: one at a time, or a second one in the other slot.
    // Slots are used in turn, so the next tile waits while its slot still has a tile open.
    function bit may_open(stream_profile profile, int made, int quads, tile_record active[$]);
      if (made >= profile.tiles) return 0;
      if (profile.quad_budget != 0 && quads >= profile.quad_budget) return 0;
      if (active.size() == 0) return 1;
      if (active.size() == 1 && active[0].slot != slot_next) return random.chance(profile.interleave_percent);
      return 0;
    endfunction

    // Random tiles pushed to the rasterizer
    function void stream(stream_profile profile);
      tile_record  active[$];
      int          left[$];
      int          pool[$];
      int          made;
      int          quads;
      int          pick;
      int          index;
      int          size;
      int          position;
      bit          late;
      depth_mode_t mode;
      made = 0;
      quads = 0;
      while (active.size() != 0 || (made < profile.tiles && (profile.quad_budget == 0 || quads < profile.quad_budget))) begin
        while (may_open(profile, made, quads, active)) begin
          if (made < profile.three_tiles) size = 3;
          else if (random.chance(profile.large_percent)) size = random.range(profile.large_min, profile.large_max);
          else size = random.range(profile.small_min, profile.small_max);
          active.push_back(new_tile());
          left.push_back(size);
          made++;
          pool.delete();
        end
        pick = 0;
        if (active.size() > 1) pick = random.below(2);
        late = random.chance(profile.late_percent);
        if (late && profile.late_apart) position = profile.early_positions + random.below(profile.late_positions);
        else if (profile.distinct_small && active.size() == 1 && left[pick] <= profile.small_max) begin
          if (pool.size() == 0) begin
            for (int i = 0; i < profile.early_positions; i++) pool.push_back(i);
          end
          pick = 0;
          index = random.below(pool.size());
          position = pool[index];
          pool.delete(index);
        end
        else position = random.below(profile.early_positions);
        position = (position + profile.position_base) % 256;
        if (late) mode = profile.late_mode;
        else if (random.chance(profile.fail_percent)) mode = random.chance(50) ? DEPTH_FAIL : DEPTH_MIXED;
        else mode = DEPTH_SOME;
        void'(send(active[pick], position, late, mode, left[pick] == 1,
                   random.chance(profile.zero_coverage_percent) ? 0 : -1));
        quads++;
        left[pick]--;
        if (left[pick] == 0) begin
          active.delete(pick);
          left.delete(pick);
        end
      end
    endfunction

    // Neighbours with random habits
    task shuffle_neighbours(int hazard);
      depth.transit_target = random.chance(30) ? random.range(100, 900) : random.range(0, 40);
      depth.stamp_per_cycle = random.range(1, 4);
      depth.single_percent = random.range(0, 30);
      depth.empty_percent = random.range(0, 8);
      depth.retire_delay_min = random.range(1, 10);
      depth.retire_delay_max = depth.retire_delay_min + random.range(0, 60);
      depth.process_delay_min = random.range(1, 4);
      depth.process_delay_max = depth.process_delay_min + random.range(0, 20);
      depth.result_delay_min = random.range(0, 3);
      depth.result_delay_max = depth.result_delay_min + random.range(0, 20);
      depth.credit_mode = random.chance(70) ? CREDIT_AT_ONCE : CREDIT_ON_PROCESS;
      depth.repeat_percent = hazard ? random.range(0, 20) : 0;
      depth.corrupt_percent = hazard ? random.range(0, 20) : 0;
      bubble_percent = random.range(0, 20);
      warp_ready_percent = random.chance(50) ? 100 : random.range(40, 95);
      warp_ready_follows = random.chance(30);
    endtask

    function stream_profile hazard_profile(int span);
      stream_profile profile;
      profile = new();
      profile.tiles = 1000;
      profile.small_min = 1;
      profile.small_max = 12;
      profile.large_percent = 25;
      profile.large_min = 20;
      profile.large_max = 90;
      profile.late_percent = random.range(10, 35);
      profile.late_apart = 0;
      profile.early_positions = span;
      profile.position_base = random.below(256);
      profile.distinct_small = 0;
      profile.interleave_percent = random.range(0, 80);
      profile.fail_percent = random.range(10, 40);
      profile.zero_coverage_percent = 3;
      return profile;
    endfunction

    // Random hazard traffic of about the given number of quads
    task hazard_traffic(int quads, int span, int hazard);
      stream_profile profile;
      phase("hazard traffic");
      shuffle_neighbours(hazard);
      profile = hazard_profile(span);
      profile.quad_budget = quads;
      stream(profile);
      `WAIT_UNTIL(depth.stream_empty() && !offering, 20 * quads + 4000, "the hazard stream to be taken")
    endtask

    // --------------------------------------------------------------------------
    // Figures
    // --------------------------------------------------------------------------

    // Direct stream: three-quad tiles, then small and large tiles, 10% late quads apart
    task measure_direct(int window);
      stream_profile profile;
      longint        base;
      longint        offered_base;
      longint        start;
      real           figure;
      phase("direct stream");
      calm();
      wait_cycles(4);
      depth.single_percent = 0;
      depth.empty_percent = 0;
      depth.transit_target = random.range(8, 300);
      depth.stamp_per_cycle = 4;
      depth.retire_delay_min = 4;
      depth.retire_delay_max = 40;
      model.prediction.start();
      profile = new();
      profile.tiles = window / 6;
      profile.three_tiles = profile.tiles;
      stream(profile);
      profile = new();
      profile.tiles = 100000;
      profile.quad_budget = 2 * window - (window / 6) * 3 + 200;
      stream(profile);
      base = quads_accepted;
      `WAIT_UNTIL(quads_accepted != base, 400, "the first beat of the direct stream")
      start = cycle;
      offered_base = offered_cycles - 1;
      wait_cycles(window - 1);
      figure = real'(quads_accepted - base) / real'(window);
      if (offered_cycles - offered_base != window) model.fail("bench offered no beat in some cycle of the direct window");
      if (figure < 2.0) model.fail($sformatf("direct stream took %0.4f quads a cycle, at least 2.0 required", figure));
      if (!direct_measured || figure < direct_figure) direct_figure = figure;
      direct_measured = 1;
      $display("direct stream: %0d quads in %0d cycles from cycle %0d", quads_accepted - base, window, start);
      `WAIT_UNTIL(depth.stream_empty() && !offering, 2000, "the end of the direct stream")
      model.prediction.stop();
      drain();
      if (model.prediction.order.size() != 0) model.fail($sformatf("%0d predicted warps never left", model.prediction.order.size()));
    endtask

    // Replay burst: late quads at every position, rounds of early quads held behind them,
    // retires released in order, and further rounds written while the burst runs
    task measure_replay(int positions, int prefill, int rounds, int window, int single_percent = 0);
      tile_record tiles[2];
      quad_plan   late[2][$];
      quad_plan   early[2][$];
      quad_plan   plan;
      longint     base;
      longint     start;
      real        figure;
      int         delay;
      longint     delay_sum;
      int         delay_count;
      int         delay_max;
      phase("replay burst");
      calm();
      depth.retire_manual = 1;
      depth.process_delay_min = 1;
      depth.process_delay_max = 3;
      depth.result_delay_min = 0;
      depth.result_delay_max = 3;
      depth.transit_target = 16;
      depth.stamp_per_cycle = 2;
      depth.single_percent = 0;
      depth.empty_percent = 0;
      tiles[0] = new_tile();
      tiles[1] = new_tile();
      for (int position = 0; position < positions; position++) begin
        for (int side = 0; side < 2; side++) late[side].push_back(send(tiles[side], position, 1, DEPTH_FAIL));
      end
      `WAIT_UNTIL(late[0][positions - 1].left() && late[1][positions - 1].left(),
                  4000, "the late quads of the replay burst to leave")
      for (int round = 0; round < rounds; round++) begin
        for (int position = 0; position < positions; position++) begin
          for (int side = 0; side < 2; side++)
            early[side].push_back(send(tiles[side], position, 0, random.chance(75) ? DEPTH_PASS : DEPTH_MIXED));
        end
      end
      for (int side = 0; side < 2; side++) void'(send(tiles[side], 255, 0, DEPTH_PASS, 1));
      plan = early[1][prefill * positions - 1];
      wait_accepted(plan, 8000);
      wait_cycles(8);

      // rounds still to come land in either lane, so that a full FIFO meets both
      depth.single_percent = single_percent;

      // clear the positions in order, two retires a cycle
      base = requests_issued;
      fork
        begin
          for (int position = 0; position < positions; position++) begin
            void'(depth.release_retires(tiles[0].slot, position));
            void'(depth.release_retires(tiles[1].slot, position));
            @(step_done);
          end
        end
      join_none
      `WAIT_UNTIL(requests_issued != base, 100, "the first request of the replay burst")
      start = cycle;
      base = requests_issued - 1;
      wait_cycles(window - 1);
      figure = real'(requests_issued - base) / real'(window);
      if (figure < 1.0) model.fail($sformatf("replay issued %0.4f re-tests a cycle, at least 1.0 required", figure));
      if (!replay_measured || figure < replay_figure) replay_figure = figure;
      replay_measured = 1;
      $display("replay burst: %0d re-tests in %0d cycles from cycle %0d", requests_issued - base, window, start);

      // queueing behind other eligible heads
      `WAIT_UNTIL(depth.stream_empty() && !offering, 8000, "the end of the replay stream")
      drain();
      delay_sum = 0;
      delay_count = 0;
      delay_max = 0;
      for (int side = 0; side < 2; side++) begin
        for (int position = 0; position < positions; position++) begin
          if (early[side][position].requested() && late[side][position].record.retired) begin
            delay = int'(early[side][position].record.request_cycle - late[side][position].record.retire_cycle);
            delay_sum += delay;
            delay_count++;
            if (delay > delay_max) delay_max = delay;
          end
        end
      end
      if (delay_max > queue_figure) queue_figure = delay_max;
      if (delay_count != 0)
        $display("replay queueing: %0d first-round heads, mean %0d and longest %0d cycles from retire to request",
                 delay_count, delay_sum / delay_count, delay_max);
    endtask

    // Isolated clears: one held head, its position cleared by one retire
    task measure_latency(int clears);
      tile_record tile;
      quad_plan   late;
      quad_plan   early;
      int         position;
      int         latency;
      phase("isolated clears");
      calm();
      depth.retire_manual = 1;
      depth.transit_target = 0;
      for (int clear = 0; clear < clears; clear++) begin
        tile = new_tile();
        position = random.below(200);
        late = send(tile, position, 1, DEPTH_FAIL);
        for (int k = 1; k < 8; k++) void'(send(tile, position + k, 0, DEPTH_PASS));
        wait_left(late);
        early = send(tile, position, 0, DEPTH_PASS);
        wait_accepted(early);
        wait_cycles(random.range(16, 30));
        if (model.credits != RETEST_CREDITS || model.outstanding.size() != 0 || early.record.requested)
          model.fail("isolated clear is not isolated");
        void'(depth.release_retires(tile.slot, position));
        `WAIT_UNTIL(early.requested(), 200, "the re-test of an isolated clear")
        if (early.record.requested) begin
          latency = int'(early.record.request_cycle - late.record.retire_cycle);
          if (latency > 5) model.fail($sformatf("replay latency of %0d cycles, at most 5 allowed", latency));
          if (!latency_measured || latency > latency_figure) latency_figure = latency;
          latency_measured = 1;
        end
        void'(send(tile, position + 9, 0, DEPTH_PASS, 1));
        `WAIT_UNTIL(model.waiting_quads() == 0, 400, "an isolated clear to finish")
      end
      $display("isolated clears: %0d, longest latency %0d cycles", clears, latency_figure);
      drain();
    endtask

    task print_figures();
      if (direct_measured) $display("FIGURE direct_quads_per_cycle %0.4f", direct_figure);
      if (replay_measured) $display("FIGURE replay_quads_per_cycle %0.4f", replay_figure);
      if (latency_measured) $display("FIGURE replay_latency_cycles %0d", latency_figure);
      if (replay_measured) $display("FIGURE replay_queue_cycles %0d", queue_figure);
    endtask

    // --------------------------------------------------------------------------
    // Directed sequences
    // --------------------------------------------------------------------------

    // A late quad sent directly and out of the block, its retire still held
    task late_out(tile_record tile, int position, output quad_plan late);
      late = send(tile, position, 1, DEPTH_FAIL);
      for (int k = 1; k < 8; k++) void'(send(tile, (position + 16 * k) % 256, 0, DEPTH_PASS));
      wait_left(late);
    endtask

    // Late, early, late and early quads at one position, the first re-test passing or failing
    task late_early_late(bit first_passes, bit slow_retire);
      tile_record tile;
      quad_plan   late;
      quad_plan   quads[$];
      int         position;
      phase("late, early and late quads at one position");
      calm();
      depth.retire_manual = 1;
      tile = new_tile();
      position = random.below(256);
      late_out(tile, position, late);
      quads.push_back(send(tile, position, 0, first_passes ? DEPTH_PASS : DEPTH_FAIL));
      quads.push_back(send(tile, position, 1, DEPTH_MIXED));
      quads.push_back(send(tile, position, 0, DEPTH_PASS));
      quads.push_back(send(tile, position, 1, DEPTH_MIXED));
      quads.push_back(send(tile, position, 0, DEPTH_MIXED, 1));
      wait_accepted(quads[4]);
      wait_cycles(10);
      depth.retire_manual = 0;
      if (slow_retire) begin
        depth.retire_delay_min = 20;
        depth.retire_delay_max = 60;
      end
      void'(depth.release_retires(0, -1));
      `WAIT_UNTIL(model.waiting_quads() == 0 && depth.idle(), 3000, "late, early and late quads at one position")
      drain();
    endtask

    // Quads early-tested before a retire's depth write, taken after the retire
    // Transit quads spread over spread positions, the first of them behind late quads
    task retire_overtakes_transit(int transit, int positions, int spread);
      tile_record tile;
      quad_plan   late[$];
      quad_plan   last;
      phase("retire overtaking quads in transit");
      calm();
      depth.retire_manual = 1;
      tile = new_tile();
      for (int position = 0; position < positions; position++) begin
        quad_plan plan;
        plan = send(tile, position * 7, 1, DEPTH_PASS);
        late.push_back(plan);
      end
      for (int position = positions; position < 8; position++) void'(send(tile, 200 + position, 0, DEPTH_PASS));
      wait_left(late[positions - 1]);
      present_enable = 0;
      depth.transit_target = transit;
      depth.stamp_per_cycle = 8;
      for (int k = 0; k < transit; k++)
        last = send(tile, (k % spread) * 7, 0, random.chance(70) ? DEPTH_PASS : DEPTH_MIXED, k == transit - 1);
      `WAIT_UNTIL(depth.plans.size() == 0, 2000, "quads to be early-tested")
      void'(depth.release_retires(0, -1));
      wait_cycles(6);
      present_enable = 1;
      wait_accepted(last, 8000);
      drain();
    endtask

    // A passing re-test writes depth while a later quad at its position is in transit
    task result_overtakes_transit(bit behind_retire, int offset);
      tile_record tile;
      quad_plan   late;
      quad_plan   held;
      quad_plan   later;
      int         position;
      phase("result overtaking a quad in transit");
      calm();
      depth.retire_manual = 1;
      depth.process_delay_min = 6;
      depth.process_delay_max = 6;
      depth.result_delay_min = 0;
      depth.result_delay_max = 2;
      tile = new_tile();
      position = random.below(256);
      late_out(tile, position, late);
      held = send(tile, position, 0, DEPTH_PASS);
      wait_accepted(held);
      wait_cycles(6);
      present_enable = 0;
      depth.transit_target = 64;
      if (!behind_retire) later = send(tile, position, 0, DEPTH_EQUAL);
      void'(depth.release_retires(tile.slot, position));
      @(step_done);
      if (behind_retire) later = send(tile, position, 0, DEPTH_EQUAL);
      for (int k = 0; k < 6; k++) void'(send(tile, (position + 1 + k) % 256, 0, DEPTH_PASS));
      void'(send(tile, position, 0, DEPTH_MIXED, 1));
      `WAIT_UNTIL(later.stamped(), 100, "the later quad to be early-tested")
      wait_requested(held, 200);
      `WAIT_UNTIL(held.resulted(), 200, "the passing result")
      wait_cycles(offset);
      present_enable = 1;
      drain();
    endtask

    // Sixteen late quads at one position behind a held early quad, retires held back
    task sixteen_late();
      tile_record tile;
      quad_plan   late;
      quad_plan   held;
      quad_plan   last;
      int         position;
      phase("sixteen late quads behind a held quad");
      calm();
      depth.retire_manual = 1;
      tile = new_tile();
      position = random.below(256);
      late_out(tile, position, late);
      held = send(tile, position, 0, DEPTH_PASS);
      for (int k = 0; k < 16; k++) void'(send(tile, position, 1, DEPTH_FAIL));
      void'(send(tile, position, 0, DEPTH_PASS));
      last = send(tile, (position + 1) % 256, 0, DEPTH_PASS, 1);
      wait_cycles(40);
      void'(depth.release_retires(tile.slot, position));
      wait_cycles(300);
      depth.retire_manual = 0;
      void'(depth.release_retires(0, -1));
      wait_accepted(last, 3000);
      drain();
    endtask

    // Sixteen late quads sent directly at one position: the sixteenth waits
    task direct_late_limit();
      tile_record tile;
      quad_plan   last;
      int         position;
      phase("late count at its limit");
      calm();
      depth.retire_manual = 1;
      tile = new_tile();
      position = random.below(256);
      for (int k = 0; k < 17; k++) void'(send(tile, position, 1, DEPTH_MIXED));
      void'(send(tile, position, 0, DEPTH_PASS));
      last = send(tile, (position + 3) % 256, 0, DEPTH_PASS, 1);
      wait_cycles(200);
      if (last.accepted()) model.fail("a quad passed a late quad waiting for L below 15");
      depth.retire_manual = 0;
      void'(depth.release_retires(0, -1));
      wait_accepted(last, 3000);
      drain();
    endtask

    // A survivor placed, and a new quad held, at one position in one cycle
    task placement_meets_hold(int offset, bit passes);
      tile_record tile;
      quad_plan   late;
      quad_plan   held;
      quad_plan   later;
      int         position;
      phase("placement and hold at one position");
      calm();
      depth.retire_manual = 1;
      depth.process_delay_min = 2;
      depth.process_delay_max = 2;
      depth.result_delay_min = 0;
      depth.result_delay_max = 0;
      tile = new_tile();
      position = random.below(256);
      late_out(tile, position, late);
      held = send(tile, position, 0, passes ? DEPTH_PASS : DEPTH_FAIL);
      wait_accepted(held);
      wait_cycles(6);
      present_enable = 0;
      depth.transit_target = 8;
      later = send(tile, position, 0, DEPTH_EQUAL);
      void'(send(tile, position, 0, DEPTH_MIXED, 1));
      `WAIT_UNTIL(later.stamped(), 100, "the later quad to be early-tested")
      void'(depth.release_retires(tile.slot, position));
      `WAIT_UNTIL(held.resulted(), 200, "the result before the placement")
      wait_cycles(offset);
      present_enable = 1;
      drain();
    endtask

    // Two retires at one position in one cycle
    task two_retires_one_position();
      tile_record tile;
      quad_plan   late[2];
      quad_plan   held;
      int         position;
      phase("two retires at one position");
      calm();
      depth.retire_manual = 1;
      tile = new_tile();
      position = random.below(256);
      late[0] = send(tile, position, 1, DEPTH_PASS);
      late[1] = send(tile, position, 1, DEPTH_PASS);
      for (int k = 1; k < 8; k++) void'(send(tile, (position + k) % 256, 0, DEPTH_PASS));
      wait_left(late[1]);
      present_enable = 0;
      depth.transit_target = 16;
      held = send(tile, position, 0, DEPTH_PASS);
      void'(send(tile, position, 0, DEPTH_PASS, 1));
      `WAIT_UNTIL(held.stamped(), 100, "a quad to be early-tested")
      if (depth.release_retires(tile.slot, position) != 2) model.fail("bench lost a held retire");
      @(step_done);
      if (!(depth.retire_valid[0] && depth.retire_valid[1])) model.fail("bench sent the two retires apart");
      present_enable = 1;
      drain();
    endtask

    // Out-of-order results for quads held at one position
    task results_out_of_order();
      tile_record tile;
      quad_plan   late;
      quad_plan   last;
      int         position;
      phase("results out of order");
      calm();
      depth.retire_manual = 1;
      depth.process_delay_min = 1;
      depth.process_delay_max = 30;
      depth.result_delay_min = 0;
      depth.result_delay_max = 30;
      tile = new_tile();
      position = random.below(256);
      late_out(tile, position, late);
      for (int k = 0; k < 6; k++) void'(send(tile, position, 0, DEPTH_MIXED));
      for (int k = 0; k < 6; k++) void'(send(tile, (position + 1 + k) % 256, 0, DEPTH_MIXED));
      for (int k = 0; k < 6; k++) void'(send(tile, (position + 1 + k) % 256, 0, DEPTH_MIXED));
      last = send(tile, position, 0, DEPTH_PASS, 1);
      wait_accepted(last);
      void'(depth.release_retires(0, -1));
      drain();
    endtask

    // Late A, early C, late D and early E at one position: E waits for D's retire
    task release_ahead();
      tile_record tile;
      quad_plan   late;
      quad_plan   quads[$];
      int         position;
      phase("early re-test ahead of a release");
      calm();
      depth.retire_manual = 1;
      depth.process_delay_min = 1;
      depth.process_delay_max = 1;
      depth.result_delay_min = 0;
      depth.result_delay_max = 1;
      tile = new_tile();
      position = random.below(256);
      late_out(tile, position, late);
      quads.push_back(send(tile, position, 0, random.chance(50) ? DEPTH_PASS : DEPTH_FAIL));
      quads.push_back(send(tile, position, 1, DEPTH_MIXED));
      quads.push_back(send(tile, position, 0, DEPTH_PASS));
      quads.push_back(send(tile, (position + 1) % 256, 0, DEPTH_PASS, 1));
      wait_accepted(quads[3]);
      wait_cycles(8);
      void'(depth.release_retires(tile.slot, position));
      `WAIT_UNTIL(quads[1].left(), 400, "the released late quad to leave")
      wait_cycles(60);
      if (quads[2].requested()) model.fail("early quad re-tested before the late quad released ahead of it retired");
      drain();
    endtask

    // Flush interval 0 stands for 256 cycles: a late quad's open warp still closes
    task flush_zero_case();
      tile_record tile;
      quad_plan   late;
      quad_plan   held[$];
      int         position;
      phase("flush interval 0 with a late quad in an open warp");
      calm();
      set_flush(0);
      tile = new_tile();
      position = random.below(256);
      late = send(tile, position, 1, DEPTH_FAIL);
      held.push_back(send(tile, position, 0, DEPTH_PASS, 1));
      wait_accepted(held[0]);
      wait_left(held[0], 256 + 200);
      tile = new_tile();
      late = send(tile, position, 1, DEPTH_FAIL);
      for (int k = 0; k < 8; k++) held.push_back(send(tile, position, 0, DEPTH_PASS));
      held.push_back(send(tile, (position + 1) % 256, 0, DEPTH_PASS, 1));
      wait_left(held[$], 3 * 256 + 400);
      drain();
      set_flush(FLUSH_RESET);
    endtask

    // Both quads of a beat held at one position, so that the pending count rises by two,
    // then the next tile of that slot, which waits for every pending count to reach zero
    task pair_held();
      tile_record tile;
      tile_record other;
      quad_plan   late;
      quad_plan   pair[2];
      quad_plan   next;
      int         position;
      phase("two held quads of one beat at one position");
      calm();
      depth.retire_manual = 1;
      tile = new_tile();
      position = random.below(256);
      late_out(tile, position, late);
      for (int k = 0; k < 3; k++) send_pair(tile, position, 0, 0, pair);
      send_pair(tile, position, 0, 1, pair);
      pair[1].last = 1;
      wait_accepted(pair[1]);
      wait_cycles(10);
      depth.retire_manual = 0;
      void'(depth.release_retires(0, -1));
      other = new_tile();
      void'(send(other, position, 0, DEPTH_PASS, 1));
      next = send(new_tile(), position, 0, DEPTH_PASS, 1);
      wait_accepted(next, 1000);
      drain();
    endtask

    // Late quad 0 and early quad 1 of one beat at one position: quad 1 sees quad 0's count
    task beat_forwarding();
      tile_record tile;
      quad_plan   pair[2];
      int         position;
      phase("late and early quads of one beat at one position");
      calm();
      tile = new_tile();
      for (int k = 0; k < 4; k++) begin
        position = random.below(256);
        send_pair(tile, position, 1, 0, pair);
        send_pair(tile, (position + 7) % 256, 0, 1, pair);
        send_pair(tile, (position + 13) % 256, 1, 1, pair);
      end
      void'(send(tile, 0, 0, DEPTH_PASS, 1));
      drain();
    endtask

    // Every position of both slots, in halves: a late quad sent directly, then an early quad,
    // a late quad and an early quad held behind it, so that each position's late and pending
    // counts are read in both lanes and each position's release is counted
    task every_position_release();
      tile_record tiles[2];
      quad_plan   late[$];
      quad_plan   last[2];
      phase("every position: held and released quads");
      calm();
      depth.single_percent = 0;
      depth.empty_percent = 0;
      depth.transit_target = 16;
      depth.stamp_per_cycle = 4;
      for (int side = 0; side < 2; side++) tiles[side] = new_tile();
      for (int half = 0; half < 2; half++) begin
        depth.retire_manual = 1;
        late.delete();
        for (int side = 0; side < 2; side++) begin
          for (int position = 128 * half; position < 128 * half + 128; position++)
            late.push_back(send(tiles[side], position, 1, DEPTH_FAIL));
        end
        `WAIT_UNTIL(late[late.size() - 1].left() && late[127].left(), 2000, "the late quads of every position to leave")
        // each kind in one run per slot, so that no head waits behind another position's retire;
        // one quad of the other half between the runs moves every position to the other lane
        for (int side = 0; side < 2; side++) begin
          for (int kind = 0; kind < 3; kind++) begin
            for (int position = 128 * half; position < 128 * half + 128; position++) begin
              if (kind == 0) void'(send(tiles[side], position, 0, random.chance(70) ? DEPTH_PASS : DEPTH_FAIL));
              if (kind == 1) void'(send(tiles[side], position, 1, DEPTH_MIXED));
              if (kind == 2) last[side] = send(tiles[side], position, 0, DEPTH_PASS, half == 1 && position == 255);
            end
            if (kind < 2) void'(send(tiles[side], 128 * (1 - half) + random.below(128), 0, DEPTH_PASS));
          end
        end
        wait_accepted(last[1], 3000);
        depth.retire_manual = 0;
        void'(depth.release_retires(0, -1));
        drain(8000);
      end
    endtask

    // Positions [base, base + count) of both slots with four quads held and the late count at zero:
    // a new early quad at each, in lane 0, must still be held by the pending count alone
    task every_position_pending(int base, int count);
      tile_record tiles[2];
      quad_plan   late[$];
      quad_plan   last[2];
      quad_plan   pair[2];
      int         outside;
      phase($sformatf("positions %0d to %0d: four held quads", base, base + count - 1));
      calm();
      depth.single_percent = 0;
      depth.empty_percent = 0;
      depth.transit_target = 16;
      depth.stamp_per_cycle = 4;
      depth.retire_manual = 1;
      for (int side = 0; side < 2; side++) tiles[side] = new_tile();
      for (int side = 0; side < 2; side++) begin
        for (int position = base; position < base + count; position++) late.push_back(send(tiles[side], position, 1, DEPTH_FAIL));
      end
      `WAIT_UNTIL(late[late.size() - 1].left() && late[count - 1].left(), 2000, "the late quads of the chunk to leave")

      // an early quad and three late quads held behind each late quad, their re-tests kept out
      depth.process_delay_min = 5000;
      depth.process_delay_max = 5000;
      for (int side = 0; side < 2; side++) begin
        for (int position = base; position < base + count; position++) begin
          void'(send(tiles[side], position, 0, DEPTH_PASS));
          for (int k = 0; k < 3; k++) last[side] = send(tiles[side], position, 1, DEPTH_FAIL);
        end
      end
      wait_accepted(last[1], 3000);
      void'(depth.release_retires(0, -1));
      `WAIT_UNTIL(depth.held_retires() == 0 && depth.retires.size() == 0, 1000, "the retires of the chunk")

      // quads elsewhere carry the stream past the rounded stale bound
      outside = (256 - count);
      for (int k = 0; k < 256; k++) void'(send(tiles[k % 2], (base + count + k % outside) % 256, 0, DEPTH_PASS));
      for (int side = 0; side < 2; side++) begin
        for (int position = base; position < base + count; position++) begin
          pair[0] = send(tiles[side], position, 0, DEPTH_PASS);
          pair[1] = send(tiles[side], (base + count + random.below(outside)) % 256, 0, DEPTH_PASS);
          pair[0].starts_beat = 1;
        end
      end
      for (int side = 0; side < 2; side++) last[side] = send(tiles[side], (base + count) % 256, 0, DEPTH_PASS, 1);
      wait_accepted(last[1], 3000);
      wait_cycles(20);
      depth.process_delay_min = 1;
      depth.process_delay_max = 4;
      depth.hurry();
      depth.retire_manual = 0;
      drain(8000);
    endtask

    // Positions [base, base + count) of both slots behind a late quad whose retire is held back:
    // one held quad, then two beats of two held quads at each position, so that the pending
    // count rises by one and by two to 1, 3 and 5, and every quad must still be taken
    task every_position_pairs(int base, int count);
      tile_record tiles[2];
      quad_plan   late[$];
      quad_plan   pair[2];
      quad_plan   last[2];
      phase($sformatf("positions %0d to %0d: two held quads of one beat", base, base + count - 1));
      calm();
      depth.single_percent = 0;
      depth.empty_percent = 0;
      depth.transit_target = 16;
      depth.stamp_per_cycle = 4;
      depth.retire_manual = 1;
      for (int side = 0; side < 2; side++) tiles[side] = new_tile();
      for (int side = 0; side < 2; side++) begin
        for (int position = base; position < base + count; position++) late.push_back(send(tiles[side], position, 1, DEPTH_FAIL));
      end
      `WAIT_UNTIL(late[late.size() - 1].left() && late[count - 1].left(), 2000, "the late quads of the chunk to leave")

      // neighbouring positions share a beat, then both quads of a beat at one position
      for (int side = 0; side < 2; side++) begin
        for (int position = base; position < base + count; position++)
          void'(send(tiles[side], position, 0, random.chance(70) ? DEPTH_PASS : DEPTH_MIXED));
        for (int round = 0; round < 2; round++) begin
          for (int position = base; position < base + count; position++) send_pair(tiles[side], position, 0, 0, pair);
        end
        pair[1].last = 1;
        last[side] = pair[1];
      end
      `WAIT_UNTIL(last[0].accepted() && last[1].accepted(), 3000, "held pairs of one beat at pending counts up to 5")

      wait_cycles(20);
      depth.retire_manual = 0;
      void'(depth.release_retires(0, -1));
      drain(8000);
    endtask

    // Every position of both slots with late quads out: an early quad behind them is held
    // by the late count alone, at the given count
    task every_position_late(int count);
      tile_record tiles[2];
      quad_plan   late[$];
      quad_plan   last;
      phase($sformatf("every position: %0d late quads out", count));
      calm();
      depth.single_percent = 0;
      depth.empty_percent = 0;
      depth.transit_target = 16;
      depth.stamp_per_cycle = 4;
      depth.retire_manual = 1;
      for (int side = 0; side < 2; side++) tiles[side] = new_tile();
      for (int round = 0; round < count; round++) begin
        for (int side = 0; side < 2; side++) begin
          for (int position = 0; position < 256; position++) late.push_back(send(tiles[side], position, 1, DEPTH_FAIL));
        end
      end
      `WAIT_UNTIL(late[late.size() - 1].left(), 6000, "the late quads of every position to leave")
      for (int side = 0; side < 2; side++) begin
        for (int position = 0; position < 256; position++) last = send(tiles[side], position, 0, DEPTH_PASS, position == 255);
      end
      wait_accepted(last, 2000);
      depth.retire_manual = 0;
      void'(depth.release_retires(0, -1));
      drain(12000);
    endtask

    // Half of the positions of both slots: a passing re-test writes depth while a later quad at
    // its position is in transit, after the retire's rounded bound has passed
    task every_position_result(int half);
      tile_record tiles[2];
      quad_plan   late[$];
      quad_plan   held[$];
      quad_plan   last;
      int         base;
      int         other;
      phase($sformatf("positions %0d to %0d: results overtaking quads in transit", 128 * half, 128 * half + 127));
      calm();
      base = 128 * half;
      other = 128 * (1 - half);
      depth.single_percent = 0;
      depth.empty_percent = 0;
      depth.transit_target = 16;
      depth.stamp_per_cycle = 8;
      depth.retire_manual = 1;
      for (int side = 0; side < 2; side++) tiles[side] = new_tile();
      for (int side = 0; side < 2; side++) begin
        for (int position = base; position < base + 128; position++) late.push_back(send(tiles[side], position, 1, DEPTH_FAIL));
      end
      `WAIT_UNTIL(late[255].left() && late[127].left(), 3000, "the late quads of the half to leave")
      for (int side = 0; side < 2; side++) begin
        for (int position = base; position < base + 128; position++) held.push_back(send(tiles[side], position, 0, DEPTH_PASS));
      end
      wait_accepted(held[255], 2000);

      // re-tests wait in the depth unit until the later quads are early-tested
      depth.process_delay_min = 5000;
      depth.process_delay_max = 5000;
      void'(depth.release_retires(0, -1));
      `WAIT_UNTIL(depth.held_retires() == 0 && depth.retires.size() == 0, 1000, "the retires of the half")
      present_enable = 0;
      depth.transit_target = 900;
      for (int k = 0; k < 256; k++) void'(send(tiles[k % 2], other + k / 2, 0, DEPTH_PASS));
      // the later quads pass at the held quads' own depths, so that those re-tests pass and write
      for (int side = 0; side < 2; side++) begin
        for (int position = base; position < base + 128; position++)
          last = send(tiles[side], position, 0, DEPTH_EQUAL, position == base + 127);
      end
      `WAIT_UNTIL(depth.plans.size() == 0, 500, "the half to be early-tested again")
      depth.process_delay_min = 1;
      depth.process_delay_max = 2;
      depth.hurry();
      `WAIT_UNTIL(depth.requests.size() == 0 && depth.results.size() == 0 && model.outstanding.size() == 0,
                  4000, "the results of the half")
      wait_cycles(8);
      present_enable = 1;
      wait_accepted(last, 3000);
      drain(8000);
    endtask

    // Every position of both slots: a retire overtakes a quad that was early-tested before it
    task every_position_bound();
      tile_record tiles[2];
      quad_plan   late[$];
      quad_plan   last;
      phase("every position: retires overtaking quads in transit");
      calm();
      depth.single_percent = 0;
      depth.empty_percent = 0;
      depth.retire_manual = 1;
      depth.transit_target = 16;
      depth.stamp_per_cycle = 8;
      for (int side = 0; side < 2; side++) tiles[side] = new_tile();
      for (int side = 0; side < 2; side++) begin
        for (int position = 0; position < 256; position++) late.push_back(send(tiles[side], position, 1, DEPTH_FAIL));
      end
      `WAIT_UNTIL(late[511].left() && late[255].left(), 3000, "the late quads of every position to leave")
      present_enable = 0;
      depth.transit_target = 600;
      for (int side = 0; side < 2; side++) begin
        for (int position = 0; position < 256; position++)
          last = send(tiles[side], position, 0, DEPTH_PASS, position == 255);
      end
      `WAIT_UNTIL(depth.plans.size() == 0, 500, "every position to be early-tested")
      void'(depth.release_retires(0, -1));
      `WAIT_UNTIL(depth.held_retires() == 0 && depth.retires.size() == 0, 1000, "the retires of every position")
      wait_cycles(4);
      present_enable = 1;
      wait_accepted(last, 3000);
      drain(8000);
    endtask

    // --------------------------------------------------------------------------
    // Warp closing
    // --------------------------------------------------------------------------

    // A lone quad of an open tile leaves after the flush interval
    task flush_check(int interval);
      tile_record tile;
      quad_plan   quad;
      longint     stay;
      phase("flush interval");
      calm();
      set_flush(interval);
      tile = new_tile();
      quad = send(tile, fresh_position(tile), 0, DEPTH_PASS);
      wait_accepted(quad);
      wait_left(quad, flush_cycles(interval) + 100);
      // a quad held by a bound that is still live joins its warp after its result
      stay = quad.record.left_cycle - (quad.record.resulted ? quad.record.result_cycle : quad.record.accept_cycle);
      $display("flush interval %0d: a lone quad left %0d cycles after it reached the block", interval, stay);
      if (stay < flush_cycles(interval) || stay > flush_cycles(interval) + 16)
        model.fail($sformatf("a lone quad left %0d cycles after it reached the block, flush interval %0d", stay, interval));
      quad = send(tile, random.below(256), 0, DEPTH_PASS, 1);
      wait_accepted(quad);
      `WAIT_UNTIL(model.waiting_quads() == 0, SETTLE_CYCLES, "an ended tile to leave")
      drain();
    endtask

    // A younger warp that flushes closes the older open warp of its tile, which is still joined
    task flush_closes_older();
      tile_record tile;
      quad_plan   first;
      quad_plan   second;
      quad_plan   joins[$];
      bit [255:0] taken;
      int         position;
      longint     stay;
      phase("a flushed warp closes the older one");
      calm();
      set_flush(24);
      tile = new_tile();
      position = fresh_position(tile);
      taken = '0;
      taken[position] = 1;
      first = send(tile, position, 0, DEPTH_PASS);
      second = send(tile, position, 0, DEPTH_EQUAL);
      wait_accepted(second);

      // a join held for a re-test would let the older warp flush first
      for (int k = 1; k <= 7; k++) begin
        wait_cycles(10);
        position = fresh_position_apart(tile, taken);
        taken[position] = 1;
        joins.push_back(send(tile, position, 0, DEPTH_PASS));
      end
      wait_left(second, 300);
      if (first.requested() || second.requested()) $display("a flushed warp closes the older one: quads re-tested, timing not judged");
      else begin
        stay = second.record.left_cycle - second.record.accept_cycle;
        if (stay > 24 + 16) model.fail($sformatf("a flushed warp left %0d cycles after its quad, flush interval 24", stay));
        if (first.record.left_cycle > second.record.left_cycle) model.fail("a younger warp left before the older one");
      end
      void'(send(tile, (position + 1) % 256, 0, DEPTH_PASS, 1));
      drain();
    endtask

    // A younger warp that flushes also closes the older open warp of the other tile
    task flush_closes_other_tile();
      tile_record joined;
      tile_record flushed;
      quad_plan   first;
      quad_plan   second;
      bit [255:0] taken;
      int         position;
      longint     stay;
      phase("a flushed warp closes the older one of the other tile");
      calm();
      set_flush(24);
      joined = new_tile();
      flushed = new_tile();
      position = fresh_position(joined);
      taken = '0;
      taken[position] = 1;
      first = send(joined, position, 0, DEPTH_PASS);
      second = send(flushed, fresh_position(flushed), 0, DEPTH_PASS);
      wait_accepted(second);

      // joins keep the older warp from flushing, and six leave it short of full
      for (int k = 1; k <= 6; k++) begin
        wait_cycles(10);
        position = fresh_position_apart(joined, taken);
        taken[position] = 1;
        void'(send(joined, position, 0, DEPTH_PASS));
      end
      wait_left(second, 300);
      if (first.requested() || second.requested()) $display("a flushed warp closes the older one of the other tile: quads re-tested, timing not judged");
      else begin
        stay = second.record.left_cycle - second.record.accept_cycle;
        if (stay > 24 + 16) model.fail($sformatf("a flushed warp left %0d cycles after its quad behind an open warp of the other tile, flush interval 24", stay));
        if (!first.left() || first.record.left_cycle > second.record.left_cycle)
          model.fail("a flushed warp left before the older warp of the other tile");
      end
      void'(send(joined, fresh_position_apart(joined, taken), 0, DEPTH_PASS, 1));
      void'(send(flushed, fresh_position(flushed), 0, DEPTH_PASS, 1));
      drain();
    endtask

    // With a long flush interval, an ended tile leaves at once, and a fourth warp closes the oldest
    task close_checks();
      tile_record tile;
      quad_plan   quads[$];
      int         position;
      phase("warp closing");
      calm();
      set_flush(255);
      tile = new_tile();
      for (int k = 0; k < 5; k++) begin
        position = fresh_position(tile);
        quads.push_back(send(tile, position, 0, DEPTH_PASS, k == 4));
      end
      wait_accepted(quads[4]);
      `WAIT_UNTIL(model.waiting_quads() == 0, SETTLE_CYCLES, "an ended tile to leave")

      // quads at one position open a warp each; equal depths keep every re-test passing
      quads.delete();
      tile = new_tile();
      position = fresh_position(tile);
      for (int k = 0; k < OPEN_WARPS; k++) quads.push_back(send(tile, position, 0, k == 0 ? DEPTH_PASS : DEPTH_EQUAL));
      wait_accepted(quads[OPEN_WARPS - 1]);
      wait_cycles(120);
      if (quads[0].left()) model.fail("an open warp closed before the flush interval");
      quads.push_back(send(tile, position, 0, DEPTH_EQUAL));
      wait_left(quads[0], 40);
      if (quads[1].left()) model.fail("a new warp at the open limit closed more than the oldest");
      void'(send(tile, (position + 1) % 256, 0, DEPTH_PASS, 1));
      drain();
      set_flush(FLUSH_RESET);
    endtask

    // A pending FIFO filled to its 512 entries, with the quads of another tile in the other lane
    task fill_fifo(bit held_first);
      tile_record held_tile;
      tile_record other_tile;
      quad_plan   late[$];
      quad_plan   pair[2];
      quad_plan   last;
      phase("a full pending FIFO");
      calm();
      depth.single_percent = 0;
      depth.empty_percent = 0;
      depth.transit_target = 16;
      depth.retire_manual = 1;
      if (held_first) begin
        held_tile = new_tile();
        other_tile = new_tile();
      end
      else begin
        other_tile = new_tile();
        held_tile = new_tile();
      end
      for (int position = 0; position < 80; position++) late.push_back(send(held_tile, position, 1, DEPTH_FAIL));
      wait_left(late[79]);
      for (int round = 0; round < 7; round++) begin
        for (int position = 0; position < 80; position++) begin
          if (round % 2 == 0) begin
            pair[0] = send(other_tile, 100 + (round * 80 + position) % 150, 0, DEPTH_PASS);
            pair[1] = send(held_tile, position, 0, random.chance(70) ? DEPTH_PASS : DEPTH_MIXED);
          end
          else begin
            pair[0] = send(held_tile, position, 0, random.chance(70) ? DEPTH_PASS : DEPTH_MIXED);
            pair[1] = send(other_tile, 100 + (round * 80 + position) % 150, 0, DEPTH_PASS);
          end
          pair[0].starts_beat = 1;
        end
      end
      void'(send(other_tile, 99, 0, DEPTH_PASS, 1));
      last = send(held_tile, 99, 0, DEPTH_PASS, 1);
      wait_cycles(700);
      if (last.accepted()) model.fail("the intake took more than 512 held quads of one slot");
      depth.retire_manual = 0;
      void'(depth.release_retires(0, -1));
      drain(8000);
    endtask

    // --------------------------------------------------------------------------
    // Credits and the in-flight table
    // --------------------------------------------------------------------------

    // Held heads at distinct positions, their late quads out and retires held
    task held_heads(int count, ref quad_plan heads[$], output tile_record tile);
      quad_plan lates[$];
      tile = new_tile();
      for (int k = 0; k < count; k++) lates.push_back(send(tile, k, 1, DEPTH_FAIL));
      for (int k = count; k % 8 != 0; k++) void'(send(tile, 128 + k, 0, DEPTH_PASS));
      wait_left(lates[count - 1]);
      for (int k = 0; k < count; k++) heads.push_back(send(tile, k, 0, DEPTH_PASS));
      wait_accepted(heads[count - 1]);
      wait_cycles(8);
    endtask

    // Extra credits are ignored: with credits withheld only eight requests go out
    task credit_limit(int extra);
      tile_record tile;
      quad_plan   heads[$];
      longint     base;
      phase("credit limit");
      calm();
      depth.retire_manual = 1;
      held_heads(12, heads, tile);
      depth.extra_credits = extra;
      wait_cycles(extra + 2);
      depth.credit_mode = CREDIT_WITHHELD;
      base = requests_issued;
      void'(depth.release_retires(0, -1));
      wait_cycles(120);
      if (requests_issued - base != RETEST_CREDITS)
        model.fail($sformatf("%0d re-tests issued on %0d credits", requests_issued - base, RETEST_CREDITS));
      depth.credit_mode = CREDIT_AT_ONCE;
      void'(send(tile, 200, 0, DEPTH_PASS, 1));
      drain();
    endtask

    // Results held back: the table stops at 32 requests
    task table_limit();
      tile_record tile;
      quad_plan   heads[$];
      longint     base;
      phase("in-flight table limit");
      calm();
      depth.retire_manual = 1;
      held_heads(40, heads, tile);
      depth.process_delay_min = 150;
      depth.process_delay_max = 150;
      base = requests_issued;
      void'(depth.release_retires(0, -1));
      wait_cycles(120);
      if (requests_issued - base != TABLE_ENTRIES)
        model.fail($sformatf("%0d re-tests out without a result, expected %0d", requests_issued - base, TABLE_ENTRIES));
      void'(send(tile, 200, 0, DEPTH_PASS, 1));
      drain();
    endtask

    // --------------------------------------------------------------------------
    // Stall counters
    // --------------------------------------------------------------------------

    // Warps held back until the intake stalls too, with direct quads alone so
    // that no other counter moves while both ports stay stalled
    task stall_both(int quads);
      tile_record tile;
      calm();
      warp_ready_percent = 0;
      warp_ready_follows = 0;
      depth.single_percent = 0;
      depth.empty_percent = 0;
      depth.transit_target = 32;
      depth.stamp_per_cycle = 2;
      tile = new_tile();
      for (int k = 0; k < quads; k++) void'(send(tile, fresh_position(tile), 0, DEPTH_PASS, k == quads - 1));
      `WAIT_UNTIL(model.stall_streak >= 64, 4000, "both ports to stall")
    endtask

    // A clear meets stall cycles on both ports. Both counters lose the same
    // cycles to it, so their difference afterwards is exact.
    task stall_clear();
      longint    low[2];
      longint    high[2];
      longint    counts[COUNTERS];
      longint    start;
      bit [15:0] intake;
      bit [15:0] warp;
      longint    difference;
      phase("clear during a stall");
      settle();
      check_counters();
      stall_both(160);
      start = cycle;
      low = model.stall_before;
      foreach (counts[i]) counts[i] = model.count[i];
      ring_write(ADDRESS_CLEAR, 16'h0001);
      ring_wait(20);
      high = model.stall_seen;
      if (model.stall_streak < cycle - start + 1) model.fail("bench lost the stall on a port while the clear crossed");
      foreach (counts[i]) begin
        if (model.count[i] != counts[i]) model.fail($sformatf("bench saw event %0d while both ports were stalled", i));
      end
      model.clear_counts();
      model.clear_stalls_between(low, high);

      // snapshots while both counters still count
      check_stall_counter(COUNT_INTAKE_STALLS, intake);
      check_stall_counter(COUNT_WARP_STALLS, warp);
      $display("clear during a stall: stall counters read %0d and %0d while counting", intake, warp);
      wait_cycles(100);

      // the warp bus frees first, the intake some cycles later
      drain();
      read_counter(COUNT_INTAKE_STALLS, intake);
      model.check_counter(COUNT_INTAKE_STALLS, intake);
      read_counter(COUNT_WARP_STALLS, warp);
      model.check_counter(COUNT_WARP_STALLS, warp);
      difference = (model.stall_seen[1] - low[1]) - (model.stall_seen[0] - low[0]);
      if (longint'(warp) - longint'(intake) != difference)
        model.fail($sformatf("stall counters read %0d and %0d after a clear during a stall, %0d apart, expected %0d apart",
                             intake, warp, longint'(warp) - longint'(intake), difference));
      $display("clear during a stall: stall counters read %0d and %0d once free", intake, warp);
      clear_counters();
      check_counters();
    endtask

    // Stall cycles counted on each port since the last clear, the smaller of the two
    function longint stalls_since_clear();
      longint intake;
      longint warp;
      intake = model.stall_seen[0] - model.stall_base_low[0];
      warp = model.stall_seen[1] - model.stall_base_low[1];
      return (intake < warp) ? intake : warp;
    endfunction

    // Both stall counters run to their limit and stay there
    task stall_limit();
      bit [15:0] value;
      phase("stall counters to their limit");
      clear_counters();
      stall_both(160);
      `WAIT_UNTIL(stalls_since_clear() >= COUNT_LIMIT / 2, COUNT_LIMIT, "half the counter range")
      check_stall_counter(COUNT_INTAKE_STALLS, value);
      $display("stall counters at half range: intake reads %0d", value);
      check_stall_counter(COUNT_WARP_STALLS, value);
      $display("stall counters at half range: warp bus reads %0d", value);
      `WAIT_UNTIL(stalls_since_clear() >= COUNT_LIMIT + 40, COUNT_LIMIT, "the counter limit")
      for (int round = 0; round < 2; round++) begin
        check_stall_counter(COUNT_INTAKE_STALLS, value);
        check_stall_counter(COUNT_WARP_STALLS, value);
        wait_cycles(300);
      end
      drain();
      for (int index = COUNT_LAST + 1; index < 16; index++) begin
        read_counter(index, value);
        model.check_counter(index, value);
      end
    endtask

    // --------------------------------------------------------------------------
    // Neighbours changing habits while traffic runs
    // --------------------------------------------------------------------------

    task chaos();
      int hold;
      while (chaos_running) begin
        hold = random.range(20, 200);
        case (random.below(7))
          0: begin
            warp_ready_percent = 0;
            repeat (hold) if (chaos_running) @(step_done);
            warp_ready_percent = 100;
          end
          1: begin
            warp_ready_percent = random.range(30, 95);
            warp_ready_follows = random.chance(50);
          end
          2: begin
            depth.credit_mode = CREDIT_WITHHELD;
            repeat (hold) if (chaos_running) @(step_done);
            depth.credit_mode = CREDIT_AT_ONCE;
          end
          3: depth.credit_mode = random.chance(50) ? CREDIT_ON_PROCESS : CREDIT_AT_ONCE;
          4: bubble_percent = random.range(0, 60);
          5: depth.transit_target = random.chance(50) ? random.range(0, 20) : random.range(100, 1000);
          default: begin
            depth.result_delay_max = random.range(0, 60);
            depth.process_delay_max = random.range(1, 40);
            if (depth.extra_credits == 0) begin
              if (random.chance(30)) depth.extra_credits = random.range(1, 3);
            end
          end
        endcase
        repeat (random.range(20, 200)) if (chaos_running) @(step_done);
      end
      warp_ready_percent = 100;
      depth.credit_mode = CREDIT_AT_ONCE;
    endtask

    task traffic_with_chaos(int quads, int span, int hazard);
      chaos_running = 1;
      fork
        chaos();
      join_none
      hazard_traffic(quads, span, hazard);
      chaos_running = 0;
      wait_cycles(2);
    endtask

    // --------------------------------------------------------------------------
    // Runs
    // --------------------------------------------------------------------------

    task test_workload();
      set_flush(200);
      measure_direct(2000);
      set_flush(FLUSH_RESET);
      measure_replay(64, 4, 9, 1000);
      measure_latency(8);
      shuffle_neighbours(0);
      warp_ready_percent = 95;
      bubble_percent = 5;
      hazard_traffic(1000, 64, 0);
      drain();
    endtask

    task test_replay();
      measure_replay(80, 6, 10, 1000, 30);
      fill_fifo(1);
      fill_fifo(0);
      measure_latency(6);
      results_out_of_order();
      traffic_with_chaos(600, 12, 1);
      drain();
    endtask

    task test_hazards();
      late_early_late(1, 0);
      late_early_late(0, 0);
      late_early_late(0, 1);
      late_early_late(1, 1);
      // after a reset the stream may start at any number: start near the wrap, so that
      // the long transit below crosses it
      core_reset(2);
      depth.next_sequence += (4096 - 300 - depth.next_sequence % 4096 + 4096) % 4096;
      retire_overtakes_transit(900, 4, 30);
      retire_overtakes_transit(60, 1, 1);
      for (int offset = 0; offset < 3; offset++) result_overtakes_transit(offset == 1, offset);
      result_overtakes_transit(1, 0);
      for (int offset = 0; offset < 8; offset++) placement_meets_hold(offset, 1);
      for (int offset = 0; offset < 4; offset++) placement_meets_hold(offset, 0);
      sixteen_late();
      direct_late_limit();
      two_retires_one_position();
      two_retires_one_position();
      beat_forwarding();
      release_ahead();
      every_position_release();
      every_position_bound();
      every_position_pending(0, 100);
      every_position_pending(100, 100);
      every_position_pending(200, 56);
      every_position_pairs(0, 102);
      every_position_pairs(102, 102);
      every_position_pairs(204, 52);
      every_position_late(2);
      every_position_late(4);
      every_position_late(8);
      every_position_result(0);
      every_position_result(1);
      pair_held();
      pair_held();
      hazard_traffic(250, 4, 0);
      drain();
    endtask

    task test_results();
      results_out_of_order();
      credit_limit(3);
      table_limit();
      for (int k = 0; k < 6; k++) begin
        tag_t tag;
        tag = random.below(65536);
        depth.stray_result(tag, random.below(16));
      end
      traffic_with_chaos(800, 8, 1);
      drain();
      results_out_of_order();
    endtask

    // Tiles 7, 8 and 9 in slots 0, 1 and 0, a quad of tile 7 re-tested while tile 9 is early-tested
    task tiles_seven_eight_nine();
      tile_record tiles[3];
      quad_plan   late;
      quad_plan   held;
      int         position;
      phase("tiles 7, 8 and 9");
      calm();
      depth.retire_manual = 1;
      if (slot_next) void'(send(new_tile(), 0, 0, DEPTH_PASS, 1));
      drain();
      depth.retire_manual = 1;
      tile_index_next = 7;
      for (int k = 0; k < 3; k++) tiles[k] = new_tile();
      if (tiles[0].index != 7 || tiles[2].index != 9 || tiles[0].slot != 0 || tiles[2].slot != 0)
        model.fail("bench could not open tiles 7, 8 and 9 in slots 0, 1 and 0");
      position = random.below(256);
      late_out(tiles[0], position, late);
      for (int k = 0; k < 90; k++) void'(send(tiles[0], random.below(256), 0, DEPTH_MIXED));
      held = send(tiles[0], position, 0, DEPTH_PASS, 1);
      for (int k = 0; k < 100; k++) void'(send(tiles[1], random.below(256), random.chance(10), DEPTH_MIXED, k == 99));
      for (int k = 0; k < 100; k++) void'(send(tiles[2], k == 0 ? position : random.below(256), random.chance(10), DEPTH_MIXED, k == 99));
      depth.transit_target = 400;
      depth.stamp_per_cycle = 4;
      `WAIT_UNTIL(depth.plans.size() == 0, 1000, "tile 9 to be early-tested")
      wait_cycles(60);
      void'(depth.release_retires(tiles[0].slot, position));
      wait_requested(held);
      drain();
    endtask

    task test_tiles();
      stream_profile profile;
      tiles_seven_eight_nine();
      shuffle_neighbours(0);
      profile = hazard_profile(16);
      profile.small_min = 1;
      profile.small_max = 6;
      profile.large_percent = 5;
      profile.late_percent = 30;
      profile.quad_budget = 600;
      stream(profile);
      `WAIT_UNTIL(depth.stream_empty() && !offering, 20000, "the small tiles to be taken")
      drain();
      flush_check(21);
      flush_check(170);
      flush_closes_older();
      flush_closes_other_tile();
      set_flush(FLUSH_RESET);
      close_checks();
      tile_index_next = 12'hFF8;
      hazard_traffic(300, 32, 0);
      drain();
    endtask

    // Traffic that a core reset cuts at a random point
    task cut_traffic(int hold);
      stream_profile profile;
      phase("traffic cut by a core reset");
      shuffle_neighbours(1);
      profile = hazard_profile(random.range(4, 64));
      profile.quad_budget = 800;
      stream(profile);
      wait_cycles(random.range(30, 400));
      bubble_percent = 0;
      present_enable = 1;
      core_reset(hold);
      calm();
    endtask

    task test_core_reset();
      tile_record tile;
      quad_plan   first[2];
      bit [15:0]  status;
      bit [15:0]  value;
      int         polls;
      set_flush(100);
      for (int k = 0; k < 4; k++) cut_traffic(random.range(0, 12));
      hazard_traffic(300, 16, 0);
      settle();
      check_counters();

      // a beat, retire, result and credit in the first cycle, and a snapshot across the reset
      cut_traffic(60);
      core_assert_request = 1;
      @(step_done);
      ring_write(ADDRESS_SELECT, COUNT_WARPS);
      wait_cycles(20);
      calm();
      tile = new_tile();
      first[0] = send(tile, 10, 0, DEPTH_PASS);
      first[1] = send(tile, 11, 1, DEPTH_PASS);
      depth.single_percent = 0;
      depth.empty_percent = 0;
      depth.stray_retire(random.chance(50), random.below(256));
      begin
        tag_t tag;
        tag = random.below(65536);
        depth.stray_result(tag, random.below(16));
      end
      depth.extra_credits = 1;
      core_release_request = 1;
      `WAIT_UNTIL(!core_in_reset, 20, "the end of the core reset")
      @(step_done);
      if (!first[1].accepted()) model.fail("the beat offered in the first cycle after the core reset was not taken");
      else if (first[1].record.accept_cycle != core_first_cycle)
        model.fail("the beat offered in the first cycle after the core reset was not taken");
      polls = 0;
      do begin
        ring_read(ADDRESS_STATUS, status);
        polls++;
      end while (status != 16'h0001 && polls < 20);
      ring_read(ADDRESS_SNAPSHOT, value);
      if (status != 16'h0001 || value != 0) model.fail($sformatf("snapshot across the core reset: status %h value %h", status, value));
      void'(send(tile, 12, 0, DEPTH_PASS, 1));
      settle();
      check_counters();
      credit_limit(0);

      // the core copy of the flush interval comes back from the ring
      flush_check(100);
      settle();
      check_counters();
    endtask

    task test_ring_reset();
      bit [15:0] value;
      ring_transaction first;
      set_flush(100);
      chaos_running = 1;
      fork
        chaos();
      join_none
      shuffle_neighbours(0);
      begin
        stream_profile profile;
        profile = hazard_profile(32);
        profile.quad_budget = 900;
        stream(profile);
      end
      for (int k = 0; k < 3; k++) begin
        fork
          begin
            bit [15:0] ignored;
            ring_read(ADDRESS_FLUSH, ignored);
          end
        join_none
        ring_wait(random.range(0, 3));
        ring_assert_request = 1;
        @(ring_step_done);
        ring_wait(random.range(1, 6));
        first = new();
        first.command = {1'b1, 1'b0, 1'b0, 5'd0, ADDRESS_IDENT};
        first.data = 16'hFFFF;
        ring_queue.push_front(first);
        ring_release_request = 1;
        while (ring_in_reset) @(ring_step_done);
        ring_flush = FLUSH_RESET;
        while (!first.complete && !first.aborted) @(ring_step_done);
        if (first.response !== IDENT_VALUE) model.fail($sformatf("first ring access after the ring reset read %h", first.response));
        ring_expect(ADDRESS_FLUSH, 16'h0020);
        ring_expect(ADDRESS_STATUS, 16'h0000);
        ring_expect(ADDRESS_SELECT, 16'h0000);
        ring_expect(ADDRESS_SNAPSHOT, 16'h0000);
        set_flush(100);
        ring_write(ADDRESS_SELECT, COUNT_ACCEPTED);
        ring_wait(random.range(0, 4));
        ring_reset(random.range(1, 4));
        ring_wait(40);
      end
      `WAIT_UNTIL(depth.stream_empty() && !offering, 40000, "the traffic around ring resets")
      chaos_running = 0;
      settle();
      check_counters();
      ring_reset(2);
      ring_wait(20);
      model.flush_interval = FLUSH_RESET;
      flush_check(FLUSH_RESET);
      settle();
      check_counters();
    endtask

    task test_ring();
      bit [15:0] value;
      bit [15:0] saved;
      int        unused[$];
      ring_expect(ADDRESS_IDENT, IDENT_VALUE);
      ring_expect(ADDRESS_FLUSH, 16'h0020);
      ring_expect(ADDRESS_STATUS, 16'h0000);
      ring_expect(ADDRESS_SELECT, 16'h0000);
      ring_expect(ADDRESS_SNAPSHOT, 16'h0000);
      unused = '{6, 7, 8, 15, 16, 60, 128, 255};
      foreach (unused[i]) begin
        ring_expect(unused[i], 16'h0000);
        ring_write(unused[i], random.below(65536));
      end
      for (int k = 0; k < 4; k++) begin
        saved = random.below(256);
        ring_write(ADDRESS_FLUSH, saved);
        ring_expect(ADDRESS_FLUSH, saved);
      end
      foreach (unused[i]) ring_expect(unused[i], 16'h0000);
      ring_expect(ADDRESS_IDENT, IDENT_VALUE);
      ring_expect(ADDRESS_FLUSH, saved);

      // commands for other nodes and commands already served pass unchanged
      ring_access(1'b1, ADDRESS_FLUSH, 16'h0011, value, 2, 0);
      ring_access(1'b1, ADDRESS_FLUSH, 16'h0012, value, 0, 1);
      ring_access(1'b0, ADDRESS_IDENT, 16'h1234, value, 1, 0);
      if (value != 16'h1234) model.fail("a read for another node came back changed");
      ring_expect(ADDRESS_FLUSH, saved);
      set_flush(FLUSH_RESET);
      ring_idle_command_percent = 20;

      // counts of a short traffic, then a burst of dropped results and retires
      hazard_traffic(300, 32, 0);
      settle();
      check_counters();
      clear_counters();
      check_counters();
      for (int k = 0; k < 8; k++) begin
        tag_t tag;
        tag = random.below(65536);
        depth.stray_result(tag, random.below(16));
      end
      for (int k = 0; k < 8; k++) depth.stray_retire(random.chance(50), random.below(256));
      wait_cycles(20);
      check_counters();

      // a snapshot request while one is busy is ignored
      hazard_traffic(150, 32, 0);
      drain();
      fork
        ring_write(ADDRESS_SELECT, COUNT_ACCEPTED);
        begin
          @(ring_step_done);
          ring_write(ADDRESS_SELECT, COUNT_WARPS);
        end
      join
      ring_expect(ADDRESS_SELECT, COUNT_ACCEPTED);
      ring_wait(20);
      ring_expect(ADDRESS_STATUS, 16'h0001);
      ring_read(ADDRESS_SNAPSHOT, value);
      model.check_counter(COUNT_ACCEPTED, value);
      clear_counters();
      check_counters();
      flush_check(54);
      flush_check(0);
      set_flush(FLUSH_RESET);
    endtask

    // Sequences from the protocol models
    task test_model_cases();
      tile_record tile;
      quad_plan   late;
      quad_plan   held;
      quad_plan   plans[$];
      int         position;

      // an early head behind a released late quad that has not passed the replay-side stage
      release_ahead();
      release_ahead();
      late_early_late(0, 0);

      // a late quad in an open warp and held quads behind it, with the flush register at 0
      flush_zero_case();

      // quad 1 of a beat reads the counts after quad 0
      beat_forwarding();
      pair_held();

      // retires overtaking quads in transit at one position in each slot
      retire_overtakes_transit(40, 1, 1);
      retire_overtakes_transit(40, 1, 1);

      // results returned out of order for quads at one position
      results_out_of_order();

      // every intake wait: pending count, late count, slot reuse, full FIFO and bank conflicts
      calm();
      depth.retire_manual = 1;
      tile = new_tile();
      position = random.below(256);
      late_out(tile, position, late);
      for (int k = 0; k < 10; k++) plans.push_back(send(tile, position, k % 3 == 1, DEPTH_MIXED));
      void'(send(tile, (position + 1) % 256, 0, DEPTH_PASS, 1));
      tile = new_tile();
      void'(send(tile, position, 0, DEPTH_PASS, 1));
      tile = new_tile();
      void'(send(tile, position, 0, DEPTH_PASS, 1));
      wait_cycles(100);
      void'(depth.release_retires(0, -1));
      depth.retire_manual = 0;
      drain();
      direct_late_limit();
      two_retires_one_position();
      hazard_traffic(500, 2, 1);
      drain();
    endtask

    task direct_phase(stream_profile profile);
      phase("direct phase");
      calm();
      depth.transit_target = random.range(0, 200);
      depth.stamp_per_cycle = 4;
      model.prediction.start();
      stream(profile);
      `WAIT_UNTIL(depth.stream_empty() && !offering, 20000, "a direct stream to be taken")
      model.prediction.stop();
      drain();
      if (model.prediction.order.size() != 0) model.fail($sformatf("%0d predicted warps never left", model.prediction.order.size()));
    endtask

    task test_stream();
      stream_profile profile;
      set_flush(200);

      // two-quad tiles in full beats
      depth.single_percent = 0;
      depth.empty_percent = 0;
      profile = new();
      profile.tiles = 200;
      profile.large_percent = 0;
      profile.small_min = 2;
      profile.small_max = 2;
      direct_phase(profile);

      // beats with one or no valid quad
      depth.single_percent = 40;
      depth.empty_percent = 10;
      profile = new();
      profile.tiles = 80;
      profile.small_min = 1;
      direct_phase(profile);

      // large tiles on few positions, so that one tile fills several warps at once
      depth.single_percent = 5;
      depth.empty_percent = 0;
      profile = new();
      profile.tiles = 8;
      profile.large_percent = 100;
      profile.large_min = 60;
      profile.large_max = 200;
      profile.early_positions = random.range(9, 30);
      profile.distinct_small = 0;
      direct_phase(profile);

      // interleaved tiles of both slots
      depth.single_percent = 10;
      profile = new();
      profile.tiles = 120;
      profile.interleave_percent = 90;
      profile.small_max = 10;
      profile.late_percent = 20;
      calm();
      stream(profile);
      `WAIT_UNTIL(depth.stream_empty() && !offering, 20000, "interleaved tiles to be taken")
      drain();
      set_flush(FLUSH_RESET);
      hazard_traffic(1000, 256, 0);
      drain();
    endtask

    task test_backpressure();
      traffic_with_chaos(700, 32, 0);
      drain();
      warp_ready_percent = 0;
      hazard_traffic(200, 8, 0);
      wait_cycles(200);
      drain();
      traffic_with_chaos(400, 8, 1);
      drain();
      stall_clear();
      stall_limit();
    endtask

    task test_random();
      int spans[$];
      spans = '{2, 8, 64, 256};
      foreach (spans[i]) begin
        traffic_with_chaos(random.range(200, 350), spans[i], random.chance(50));
        if (random.chance(30)) begin
          wait_cycles(random.range(0, 100));
          cut_traffic(random.range(0, 6));
        end
      end
      drain();
    endtask

    // --------------------------------------------------------------------------
    // Run by name
    // --------------------------------------------------------------------------

    task run(string name);
      case (name)
        "workload":     test_workload();
        "replay":       test_replay();
        "hazards":      test_hazards();
        "results":      test_results();
        "tiles":        test_tiles();
        "core_reset":   test_core_reset();
        "ring_reset":   test_ring_reset();
        "ring":         test_ring();
        "model_cases":  test_model_cases();
        "stream":       test_stream();
        "backpressure": test_backpressure();
        "random":       test_random();
        default:        model.fail($sformatf("no test named %s", name));
      endcase
      settle();
      check_counters();
    endtask

  endclass

endpackage
