// ==========================================================================
// wfu_bench_pkg.sv: rasterizer and depth-unit models of the testbench
// ==========================================================================

package wfu_bench_pkg;

  import wfu_ref_pkg::*;

  // ------------------------------------------------------------------------
  // Choices
  // ------------------------------------------------------------------------

  // DEPTH_EQUAL passes at the stored depth itself, so that its early write changes nothing
  typedef enum int {
    DEPTH_PASS,
    DEPTH_FAIL,
    DEPTH_MIXED,
    DEPTH_SOME,
    DEPTH_EQUAL
  } depth_mode_t;

  typedef enum int {
    CREDIT_AT_ONCE,
    CREDIT_ON_PROCESS,
    CREDIT_WITHHELD
  } credit_mode_t;

  localparam bit [23:0] DEPTH_CLEAR = 24'hFFF000;

  // ------------------------------------------------------------------------
  // Random numbers that every simulator repeats
  // ------------------------------------------------------------------------

  class random_source;
    bit [63:0] state;

    function new(longint seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0) state = 64'h1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1) return 0;
      value = next();
      return int'(value[62:0] % limit);
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [31:0] word();
      bit [63:0] value;
      value = next();
      return value[47:16];
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Depth buffer of every tile
  // ------------------------------------------------------------------------

  class depth_buffer;
    bit [95:0] stored[longint];

    function bit [95:0] read(int serial, bit [7:0] position);
      longint key;
      key = longint'(serial) * 256 + position;
      if (!stored.exists(key)) return {4{DEPTH_CLEAR}};
      return stored[key];
    endfunction

    // A pixel passes when it lies at or in front of the stored depth
    function bit [3:0] test(int serial, bit [7:0] position, bit [95:0] depth);
      bit [95:0] current;
      bit [3:0] pass;
      current = read(serial, position);
      for (int i = 0; i < 4; i++) pass[i] = depth[24 * i +: 24] <= current[24 * i +: 24];
      return pass;
    endfunction

    function void write(int serial, bit [7:0] position, bit [95:0] depth, bit [3:0] pixels);
      bit [95:0] current;
      current = read(serial, position);
      for (int i = 0; i < 4; i++) begin
        if (pixels[i]) current[24 * i +: 24] = depth[24 * i +: 24];
      end
      stored[longint'(serial) * 256 + position] = current;
    endfunction

    function void forget(int serial);
      longint keys[$];
      foreach (stored[key]) begin
        if (key / 256 == serial) keys.push_back(key);
      end
      foreach (keys[i]) stored.delete(keys[i]);
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // A quad that a scenario wants sent
  // ------------------------------------------------------------------------

  class quad_plan;
    tile_record  tile;
    bit [7:0]    position;
    bit          late;
    bit [3:0]    coverage;
    depth_mode_t depth_mode;
    bit [19:0]   primitive_index;
    bit          last;
    bit          alone;
    bit          starts_beat;
    quad_record  record;

    function new();
      tile = null;
      position = '0;
      late = 0;
      coverage = '0;
      depth_mode = DEPTH_PASS;
      primitive_index = '0;
      last = 0;
      alone = 0;
      starts_beat = 0;
      record = null;
    endfunction

    function bit stamped();
      return record != null;
    endfunction

    function bit accepted();
      if (record == null) return 0;
      return record.accepted;
    endfunction

    function bit left();
      if (record == null) return 0;
      return record.state == QUAD_LEFT;
    endfunction

    function bit requested();
      if (record == null) return 0;
      return record.requested;
    endfunction

    function bit resulted();
      if (record == null) return 0;
      return record.resulted;
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Shape of a random stream of tiles
  // ------------------------------------------------------------------------

  class stream_profile;
    int          tiles;
    int          small_min;
    int          small_max;
    int          large_percent;
    int          large_min;
    int          large_max;
    int          three_tiles;
    int          late_percent;
    bit          late_apart;
    int          position_base;
    int          early_positions;
    int          late_positions;
    bit          distinct_small;
    int          interleave_percent;
    int          fail_percent;
    int          zero_coverage_percent;
    int          quad_budget;
    depth_mode_t late_mode;

    function new();
      three_tiles = 0;
      position_base = 0;
      interleave_percent = 0;
      fail_percent = 0;
      zero_coverage_percent = 0;
      quad_budget = 0;
      tiles = 20;
      small_min = 2;
      small_max = 6;
      large_percent = 20;
      large_min = 40;
      large_max = 200;
      late_percent = 10;
      late_apart = 1;
      early_positions = 240;
      late_positions = 16;
      distinct_small = 1;
      late_mode = DEPTH_MIXED;
    endfunction
  endclass

  class beat_record;
    logic [319:0] data;
    quad_record   quads[$];

    function new();
      data = '0;
    endfunction
  endclass

  class retire_job;
    quad_record quad;
    bit         slot;
    bit [7:0]   position;
    longint     due;

    function new();
      quad = null;
      slot = 0;
      position = '0;
      due = 0;
    endfunction
  endclass

  class request_job;
    request_t   data;
    longint     due;
    bit         credit_on_process;

    function new();
      data = '0;
      due = 0;
      credit_on_process = 0;
    endfunction
  endclass

  class ring_transaction;
    bit [15:0]  command;
    bit [15:0]  data;
    bit [15:0]  response;
    bit         complete;
    bit         aborted;

    function new();
      command = '0;
      data = '0;
      response = '0;
      complete = 0;
      aborted = 0;
    endfunction
  endclass

  class result_job;
    tag_t       tag;
    bit [3:0]   mask;
    longint     sequence_number;
    bit         wrote;
    longint     due;
    bit         real_result;

    function new();
      tag = '0;
      mask = '0;
      sequence_number = 0;
      wrote = 0;
      due = 0;
      real_result = 0;
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Depth unit and rasterizer stream
  // ------------------------------------------------------------------------

  class depth_unit;
    random_source random;
    depth_buffer  buffer;
    longint       cycle;
    longint       next_sequence;
    int           serial_of_index[int];
    int           primitive_count[longint];

    // stream
    quad_plan     plans[$];
    beat_record   transit[$];
    int           transit_quads;
    int           transit_target;
    int           stamp_per_cycle;
    bit           stamp_enable;
    int           single_percent;
    int           empty_percent;

    // retires
    retire_job    retires[$];
    retire_job    held_jobs[$];
    retire_job    stray_retires[$];
    bit           retire_manual;
    int           retire_delay_min;
    int           retire_delay_max;

    // re-tests
    request_job   requests[$];
    result_job    results[$];
    result_job    stray_results[$];
    int           process_delay_min;
    int           process_delay_max;
    int           result_delay_min;
    int           result_delay_max;
    credit_mode_t credit_mode;
    int           credits_owed;
    int           extra_credits;
    int           repeat_percent;
    int           corrupt_percent;
    longint       last_result_cycle;
    longint       results_sent;
    longint       requests_processed;

    // outputs of the cycle
    bit           retire_valid[2];
    retire_job    retire_sent[2];
    longint       retire_sequence;
    bit           result_valid;
    result_job    result_sent;
    bit           credit_valid;

    function new(longint seed);
      random = new(seed);
      buffer = new();
      cycle = 0;
      next_sequence = random.below(4096);
      transit_quads = 0;
      single_percent = 0;
      empty_percent = 0;
      retire_manual = 0;
      credits_owed = 0;
      extra_credits = 0;
      repeat_percent = 0;
      corrupt_percent = 0;
      last_result_cycle = 0;
      results_sent = 0;
      requests_processed = 0;
      retire_valid = '{0, 0};
      retire_sequence = 0;
      result_valid = 0;
      credit_valid = 0;
      transit_target = 0;
      stamp_per_cycle = 2;
      stamp_enable = 1;
      retire_delay_min = 4;
      retire_delay_max = 40;
      process_delay_min = 1;
      process_delay_max = 6;
      result_delay_min = 0;
      result_delay_max = 6;
      credit_mode = CREDIT_AT_ONCE;
    endfunction

    // Partition reset: everything in flight outside the block goes too
    function void reset();
      plans.delete();
      transit.delete();
      transit_quads = 0;
      retires.delete();
      held_jobs.delete();
      requests.delete();
      results.delete();
      credits_owed = 0;
      next_sequence += random.below(3000);
    endfunction

    function void forget_injections();
      stray_retires.delete();
      stray_results.delete();
      extra_credits = 0;
    endfunction

    function bit idle();
      return retires.size() == 0 && held_jobs.size() == 0 && requests.size() == 0 && results.size() == 0
             && credits_owed == 0
             && stray_retires.size() == 0 && stray_results.size() == 0;
    endfunction

    function bit stream_empty();
      return plans.size() == 0 && transit.size() == 0;
    endfunction

    function void open_tile(tile_record tile);
      serial_of_index[tile.index] = tile.serial;
    endfunction

    // ----------------------------------------------------------------------
    // Scenario requests
    // ----------------------------------------------------------------------

    function quad_plan plan(tile_record tile, bit [7:0] position, bit late, bit [3:0] coverage,
                            depth_mode_t depth_mode, bit last);
      quad_plan quad;
      longint key;
      quad = new();
      quad.tile = tile;
      quad.position = position;
      quad.late = late;
      quad.coverage = coverage;
      quad.depth_mode = depth_mode;
      quad.last = last;
      key = longint'(tile.serial) * 256 + position;
      if (!primitive_count.exists(key)) primitive_count[key] = random.below(256);
      quad.primitive_index = {random.word() % 4096, 8'(primitive_count[key])};
      primitive_count[key]++;
      plans.push_back(quad);
      return quad;
    endfunction

    function void schedule_retire(quad_record quad);
      retire_job job;
      job = new();
      job.quad = quad;
      job.slot = quad.fields.slot;
      job.position = quad.fields.position;
      job.due = cycle + random.range(retire_delay_min, retire_delay_max);
      if (retire_manual) held_jobs.push_back(job);
      else retires.push_back(job);
    endfunction

    // Held retires at one slot and position, or all when position is negative, go out from now
    function int release_retires(int slot, int position);
      retire_job kept[$];
      int released;
      released = 0;
      foreach (held_jobs[i]) begin
        if (position >= 0 && (held_jobs[i].slot != slot || held_jobs[i].position != position)) begin
          kept.push_back(held_jobs[i]);
          continue;
        end
        held_jobs[i].due = cycle;
        retires.push_back(held_jobs[i]);
        released++;
      end
      held_jobs = kept;
      return released;
    endfunction

    function int held_retires();
      return held_jobs.size();
    endfunction

    // Re-tests waiting in the depth unit are processed from the next cycle
    function void hurry();
      foreach (requests[i]) begin
        if (requests[i].due > cycle) requests[i].due = cycle;
      end
    endfunction

    function void stray_retire(bit slot, bit [7:0] position);
      retire_job job;
      job = new();
      job.slot = slot;
      job.position = position;
      stray_retires.push_back(job);
    endfunction

    function void stray_result(tag_t tag, bit [3:0] mask);
      result_job job;
      job = new();
      job.tag = tag;
      job.mask = mask;
      job.sequence_number = next_sequence;
      stray_results.push_back(job);
    endfunction

    function void receive(request_t data);
      request_job job;
      job = new();
      job.data = data;
      job.due = cycle + random.range(process_delay_min, process_delay_max);
      requests.push_back(job);

      // the habit at receipt decides when this request's credit comes back
      job.credit_on_process = (credit_mode == CREDIT_ON_PROCESS);
      if (!job.credit_on_process) credits_owed++;
    endfunction

    // ----------------------------------------------------------------------
    // One cycle of the depth unit, before the block samples its inputs
    // ----------------------------------------------------------------------

    function void step();
      int picked;
      retire_valid[0] = 0;
      retire_valid[1] = 0;
      result_valid = 0;
      credit_valid = 0;
      retire_sequence = next_sequence;

      // retires, stray ones first, each after its depth write
      for (int port = 0; port < 2; port++) begin
        if (stray_retires.size() != 0) begin
          retire_sent[port] = stray_retires.pop_front();
          retire_valid[port] = 1;
          continue;
        end
        // any due retire among the first few, since the queue is kept roughly in due order
        picked = -1;
        for (int i = 0; i < retires.size() && i < 32; i++) begin
          if (retires[i].due <= cycle) begin
            if (picked < 0) picked = i;
            else if (random.chance(30)) picked = i;
          end
        end
        if (picked < 0) continue;
        retire_sent[port] = retires[picked];
        retires.delete(picked);
        retire_valid[port] = 1;
        late_write(retire_sent[port].quad);
      end

      // re-tests due, in any order
      for (int count = 0; count < 2; count++) begin
        picked = -1;
        foreach (requests[i]) begin
          if (requests[i].due <= cycle) begin
            if (picked < 0) picked = i;
            else if (random.chance(40)) picked = i;
          end
        end
        if (picked < 0) break;
        process(requests[picked]);
        requests.delete(picked);
      end

      // one result, stray ones first
      if (stray_results.size() != 0) begin
        result_sent = stray_results.pop_front();
        result_valid = 1;
      end
      else begin
        picked = -1;
        foreach (results[i]) begin
          if (results[i].due <= cycle) begin
            if (picked < 0) picked = i;
            else if (random.chance(40)) picked = i;
          end
        end
        if (picked >= 0) begin
          result_sent = results[picked];
          results.delete(picked);
          result_valid = 1;
          if (result_sent.real_result) begin
            last_result_cycle = cycle;
            results_sent++;
            if (random.chance(repeat_percent)) repeat_result(result_sent);
          end
        end
      end

      // one credit
      if (credit_mode != CREDIT_WITHHELD && credits_owed != 0) begin
        credits_owed--;
        credit_valid = 1;
      end
      else if (extra_credits != 0) begin
        extra_credits--;
        credit_valid = 1;
      end

      stamp_ahead();
    endfunction

    // Early tests ahead of the intake
    function void stamp_ahead();
      for (int count = 0; count < stamp_per_cycle; count++) begin
        if (!stamp_enable || plans.size() == 0) break;
        if (transit.size() >= 2 && transit_quads >= transit_target) break;
        stamp_beat();
      end
    endfunction

    function void late_write(quad_record quad);
      bit [3:0] pass;
      if (quad == null) return;
      pass = buffer.test(quad.tile_serial, quad.fields.position, quad.fields.depth);
      buffer.write(quad.tile_serial, quad.fields.position, quad.fields.depth, pass & quad.fields.coverage);
    endfunction

    function void process(request_job job);
      result_job result;
      result_job stray;
      int serial;
      bit [3:0] pass;
      requests_processed++;
      serial = serial_of_index.exists(job.data.tile) ? serial_of_index[job.data.tile] : -1;
      pass = buffer.test(serial, job.data.position, job.data.depth);
      buffer.write(serial, job.data.position, job.data.depth, pass & job.data.coverage);
      result = new();
      result.tag = job.data.tag;
      result.mask = pass;
      result.wrote = (pass & job.data.coverage) != 4'b0000;
      result.sequence_number = next_sequence;
      result.real_result = 1;
      result.due = cycle + random.range(result_delay_min, result_delay_max);
      results.push_back(result);
      if (job.credit_on_process) credits_owed++;

      // a corrupted copy of the tag goes out first
      if (random.chance(corrupt_percent)) begin
        stray = new();
        stray.tag = job.data.tag;
        case (random.below(3))
          0: stray.tag.number = stray.tag.number ^ (10'h1 << random.below(10));
          1: stray.tag.slot = !stray.tag.slot;
          default: stray.tag.number = stray.tag.number + 10'd512;
        endcase
        stray.mask = random.below(16);
        stray.sequence_number = next_sequence;
        stray.due = cycle;
        results.push_front(stray);
      end
    endfunction

    function void repeat_result(result_job original);
      result_job copy;
      copy = new();
      copy.tag = original.tag;
      copy.mask = original.mask;
      copy.sequence_number = original.sequence_number;
      copy.due = cycle + random.range(1, 30);
      results.push_back(copy);
    endfunction

    // ----------------------------------------------------------------------
    // Early test of one beat
    // ----------------------------------------------------------------------

    function void stamp_beat();
      beat_record beat;
      int lanes;
      int lane;
      beat = new();
      for (int i = 0; i < 2; i++) begin
        beat.data[160 * i +: 160] = {random.word(), random.word(), random.word(), random.word(), random.word()};
        beat.data[160 * i + 133] = 1'b0;
      end
      if (random.chance(empty_percent)) begin
        transit.push_back(beat);
        return;
      end
      lanes = 2;
      if (plans.size() < 2) lanes = 1;
      else if (plans[0].alone || plans[1].alone || plans[1].starts_beat) lanes = 1;
      else if (!plans[0].starts_beat && random.chance(single_percent)) lanes = 1;
      lane = 0;
      if (lanes == 1 && !plans[0].starts_beat) lane = random.below(2);
      for (int i = 0; i < lanes; i++) begin
        quad_record quad;
        quad = early_test(plans.pop_front());
        beat.data[160 * (lane + i) +: 160] = quad.fields;
        beat.quads.push_back(quad);
      end
      transit.push_back(beat);
      transit_quads += lanes;
    endfunction

    function bit [23:0] choose_depth(bit [23:0] stored, bit pass);
      int span;
      if (pass) begin
        span = (stored > 24'h000FFF) ? 4095 : int'(stored);
        return stored - 24'(random.range(0, span));
      end
      if (stored == 24'hFFFFFF) return stored;
      span = int'(24'hFFFFFF - stored);
      return stored + 24'(random.range(1, span));
    endfunction

    function quad_record early_test(quad_plan plan);
      quad_record quad;
      quad_t fields;
      bit [95:0] stored;
      bit [3:0] pass;
      int chosen;
      stored = buffer.read(plan.tile.serial, plan.position);
      chosen = random.below(4);
      for (int i = 0; i < 4; i++) begin
        case (plan.depth_mode)
          DEPTH_PASS: pass[i] = 1;
          DEPTH_EQUAL: pass[i] = 1;
          DEPTH_FAIL: pass[i] = 0;
          DEPTH_SOME: begin
            pass[i] = random.chance(50);
            if (plan.coverage[i] && i == chosen) pass[i] = 1;
          end
          default: pass[i] = random.chance(50);
        endcase
        fields.depth[24 * i +: 24] = choose_depth(stored[24 * i +: 24], pass[i]);
        if (plan.depth_mode == DEPTH_EQUAL) fields.depth[24 * i +: 24] = stored[24 * i +: 24];
      end
      if (plan.depth_mode == DEPTH_SOME && (plan.coverage & pass) == 0 && plan.coverage != 0) begin
        for (int i = 0; i < 4; i++) begin
          if (plan.coverage[i]) begin
            fields.depth[24 * i +: 24] = choose_depth(stored[24 * i +: 24], 1);
            break;
          end
        end
      end
      fields.coverage = plan.coverage;
      fields.position = plan.position;
      fields.primitive_index = plan.primitive_index;
      fields.early_mask = buffer.test(plan.tile.serial, plan.position, fields.depth);
      fields.late = plan.late;
      fields.quad_valid = 1;
      fields.slot = plan.tile.slot;
      fields.tile_end = plan.last;
      fields.tile = plan.tile.index;
      fields.sequence_number = next_sequence[11:0];
      quad = new(next_sequence, fields, plan.tile.serial);
      plan.record = quad;
      next_sequence++;
      if (!plan.late) buffer.write(plan.tile.serial, plan.position, fields.depth, fields.early_mask & fields.coverage);
      return quad;
    endfunction
  endclass

endpackage
