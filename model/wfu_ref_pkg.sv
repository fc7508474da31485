// ==========================================================================
// wfu_ref_pkg.sv: reference model of the warp formation unit
// ==========================================================================

package wfu_ref_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------

  localparam int RETEST_CREDITS = 8;
  localparam int OPEN_WARPS     = 2;
  localparam int FLUSH_RESET    = 32;
  localparam int TABLE_ENTRIES  = 32;
  localparam int LATE_LIMIT     = 15;
  localparam int PENDING_LIMIT  = 7;
  localparam int FIFO_ENTRIES   = 512;
  localparam int WARP_LANES     = 8;
  localparam int SETTLE_CYCLES  = 64;
  localparam int COUNTERS       = 8;

  // ------------------------------------------------------------------------
  // Ring registers
  // ------------------------------------------------------------------------

  localparam bit [7:0]  ADDRESS_IDENT    = 8'h00;
  localparam bit [7:0]  ADDRESS_FLUSH    = 8'h01;
  localparam bit [7:0]  ADDRESS_STATUS   = 8'h02;
  localparam bit [7:0]  ADDRESS_SELECT   = 8'h03;
  localparam bit [7:0]  ADDRESS_SNAPSHOT = 8'h04;
  localparam bit [7:0]  ADDRESS_CLEAR    = 8'h05;
  localparam bit [15:0] IDENT_VALUE      = 16'h5746;

  // ------------------------------------------------------------------------
  // Event counter indices
  // ------------------------------------------------------------------------

  localparam int COUNT_ACCEPTED        = 0;
  localparam int COUNT_HELD            = 1;
  localparam int COUNT_REQUESTS        = 2;
  localparam int COUNT_RESULTS         = 3;
  localparam int COUNT_DROPPED         = 4;
  localparam int COUNT_WARPS           = 5;
  localparam int COUNT_RETIRES_DROPPED = 6;
  localparam int COUNT_RESULTS_DROPPED = 7;
  localparam int COUNT_FLAGS           = 8;
  localparam int COUNT_INTAKE_STALLS   = 9;
  localparam int COUNT_WARP_STALLS     = 10;
  localparam int COUNT_LAST            = 10;
  localparam int COUNT_LIMIT           = 65535;

  // ------------------------------------------------------------------------
  // Port fields
  // ------------------------------------------------------------------------

  typedef struct packed {
    logic [11:0] sequence_number;
    logic [11:0] tile;
    logic        tile_end;
    logic        slot;
    logic        quad_valid;
    logic        late;
    logic [3:0]  early_mask;
    logic [19:0] primitive_index;
    logic [7:0]  position;
    logic [3:0]  coverage;
    logic [95:0] depth;
  } quad_t;

  typedef struct packed {
    logic [9:0] number;
    logic [4:0] index;
    logic       slot;
  } tag_t;

  typedef struct packed {
    tag_t        tag;
    logic [11:0] tile;
    logic [7:0]  primitive_index;
    logic [7:0]  position;
    logic [3:0]  coverage;
    logic [95:0] depth;
  } request_t;

  typedef struct packed {
    logic [19:0] reserved;
    logic [11:0] tile;
    logic        slot;
    logic [19:0] primitive_index;
    logic [7:0]  position;
    logic [3:0]  pass_mask;
    logic [3:0]  coverage;
    logic        replayed;
    logic        late;
    logic        lane_valid;
  } lane_t;

  typedef struct packed {
    logic       command;
    logic       write;
    logic       done;
    logic [4:0] hops;
    logic [7:0] address;
  } ring_command_t;

  typedef enum int {
    QUAD_DECIDING,
    QUAD_REQUESTED,
    QUAD_RESULTED,
    QUAD_LEFT,
    QUAD_DROPPED
  } quad_state_t;

  // ------------------------------------------------------------------------
  // One quad from its early test to its warp lane
  // ------------------------------------------------------------------------

  class quad_record;
    longint      id;
    quad_t       fields;
    int          tile_serial;
    longint      accept_cycle;
    quad_state_t state;
    bit          accepted;
    bit          requested;
    tag_t        tag;
    longint      request_cycle;
    bit          resulted;
    bit [3:0]    result_mask;
    bit          result_wrote;
    longint      result_sequence;
    longint      result_cycle;
    longint      left_cycle;
    bit          retired;
    longint      retire_sequence;
    longint      retire_cycle;
    bit          counted;

    function new(longint id, quad_t fields, int tile_serial);
      this.id = id;
      this.fields = fields;
      this.tile_serial = tile_serial;
      state = QUAD_DECIDING;
      accept_cycle = 0;
      accepted = 0;
      requested = 0;
      tag = '0;
      request_cycle = 0;
      resulted = 0;
      result_mask = '0;
      result_wrote = 0;
      result_sequence = 0;
      result_cycle = 0;
      left_cycle = 0;
      retired = 0;
      retire_sequence = 0;
      retire_cycle = 0;
      counted = 0;
    endfunction

    // An early quad that the block may drop without a trace
    function bit silent_drop();
      return !fields.late && !requested && ((fields.early_mask & fields.coverage) == 4'b0000);
    endfunction

    function bit resolved();
      return state == QUAD_LEFT || state == QUAD_DROPPED;
    endfunction

    // Accepted and still owed to a warp lane
    function bit owed();
      if (!accepted || resolved()) return 0;
      if (state == QUAD_DECIDING && silent_drop()) return 0;
      return 1;
    endfunction

    function string name();
      return $sformatf("quad %0d (tile %03h slot %0d position %02h %s)", id, fields.tile, fields.slot,
                       fields.position, fields.late ? "late" : "early");
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // One tile and its quads by position
  // ------------------------------------------------------------------------

  class tile_record;
    int         serial;
    bit [11:0]  index;
    bit         slot;
    bit         ended;
    bit         has_late;
    longint     end_cycle;
    int         unresolved;
    int         owed;
    bit         stuck_reported;
    quad_record by_position[int][$];

    function new(int serial, bit [11:0] index, bit slot);
      this.serial = serial;
      this.index = index;
      this.slot = slot;
      ended = 0;
      has_late = 0;
      end_cycle = 0;
      unresolved = 0;
      owed = 0;
      stuck_reported = 0;
    endfunction

    // Quads accepted that must still leave in a warp
    function void waiting(ref quad_record found[$]);
      foreach (by_position[position]) begin
        foreach (by_position[position][k]) begin
          if (!by_position[position][k].accepted || by_position[position][k].resolved()) continue;
          if (by_position[position][k].state == QUAD_DECIDING && by_position[position][k].silent_drop()) continue;
          found.push_back(by_position[position][k]);
        end
      end
    endfunction

    // Early quads with no passing pixel that are still undecided at the ports
    function void silent(ref quad_record found[$]);
      foreach (by_position[position]) begin
        foreach (by_position[position][k]) begin
          if (!by_position[position][k].accepted) continue;
          if (by_position[position][k].state == QUAD_DECIDING && by_position[position][k].silent_drop())
            found.push_back(by_position[position][k]);
        end
      end
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Warp contents predicted for a stream of direct quads
  // ------------------------------------------------------------------------

  class predicted_warp;
    bit [11:0]  tile;
    bit         closed;
    longint     ids[$];
    bit [7:0]   positions[$];

    function new();
      tile = '0;
      closed = 0;
    endfunction

    function bit holds(bit [7:0] position);
      foreach (positions[i]) begin
        if (positions[i] == position) return 1;
      end
      return 0;
    endfunction
  endclass

  class packer_prediction;
    bit            active;
    predicted_warp order[$];
    predicted_warp open[$];

    function new();
      active = 0;
    endfunction

    function void start();
      active = 1;
      order.delete();
      open.delete();
    endfunction

    function void stop();
      active = 0;
    endfunction

    function void discard();
      active = 0;
      order.delete();
      open.delete();
    endfunction

    // Close a warp and every older open warp, of either tile
    function void close(int index);
      for (int i = index; i >= 0; i--) begin
        open[i].closed = 1;
        open.delete(i);
      end
    endfunction

    function void place(quad_record quad);
      predicted_warp warp;
      int holder;
      int target;
      holder = -1;
      target = -1;
      foreach (open[i]) begin
        if (open[i].tile == quad.fields.tile && open[i].holds(quad.fields.position)) holder = i;
      end
      for (int i = holder + 1; i < open.size(); i++) begin
        if (open[i].tile == quad.fields.tile) begin
          target = i;
          break;
        end
      end
      if (target < 0) begin
        if (open.size() == OPEN_WARPS) close(0);
        warp = new();
        warp.tile = quad.fields.tile;
        open.push_back(warp);
        order.push_back(warp);
        target = open.size() - 1;
      end
      open[target].ids.push_back(quad.id);
      open[target].positions.push_back(quad.fields.position);
      if (open[target].ids.size() == WARP_LANES) close(target);
    endfunction

    // An ended tile closes its warps and every older warp
    function void tile_end(bit [11:0] tile);
      for (int i = open.size() - 1; i >= 0; i--) begin
        if (open[i].tile == tile) begin
          close(i);
          break;
        end
      end
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Ordering, lane and counter checks at the ports
  // ------------------------------------------------------------------------

  class wfu_reference;
    longint           cycle;
    int               errors;
    int               error_limit;
    tile_record       tiles[int];
    quad_record       outstanding[int];
    int               credits;
    int               late_open[int];
    longint           written[int];
    packer_prediction prediction;

    // expected event counts since the last clear
    longint           count[COUNTERS];
    longint           late_accepted;
    bit               flag_retire;
    bit               flag_result;

    // stall cycles at the intake (0) and on the warp bus (1), never cleared,
    // and their totals at the last clear or core reset
    longint           stall_seen[2];
    longint           stall_before[2];
    longint           stall_base_low[2];
    longint           stall_base_high[2];
    int               stall_streak;

    // liveness
    longint           last_activity;
    int               flush_interval;
    longint           quads_accepted;
    longint           quads_left;
    longint           last_accepted_id;
    bit               any_accepted;
    int               owed_total;
    longint           settled_activity;

    function new();
      cycle = 0;
      errors = 0;
      error_limit = 20;
      flush_interval = FLUSH_RESET;
      quads_accepted = 0;
      quads_left = 0;
      last_accepted_id = 0;
      settled_activity = -1;
      foreach (stall_seen[i]) begin
        stall_seen[i] = 0;
        stall_before[i] = 0;
      end
      stall_streak = 0;
      prediction = new();
      reset();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) $display("BENCH FAIL cycle %0d: %s", cycle, message);
    endfunction

    // ----------------------------------------------------------------------
    // Core reset: every quad in flight is discarded
    // ----------------------------------------------------------------------

    function void reset();
      tiles.delete();
      outstanding.delete();
      late_open.delete();
      written.delete();
      owed_total = 0;
      credits = RETEST_CREDITS;
      prediction.discard();
      any_accepted = 0;
      last_activity = cycle;
      clear_counts();
    endfunction

    function void clear_counts();
      foreach (count[i]) count[i] = 0;
      late_accepted = 0;
      flag_retire = 0;
      flag_result = 0;
      foreach (stall_seen[i]) begin
        stall_base_low[i] = stall_seen[i];
        stall_base_high[i] = stall_seen[i];
      end
    endfunction

    // A clear that reached the core somewhere between two totals, with the
    // stall counts still running
    function void clear_stalls_between(longint low[2], longint high[2]);
      foreach (stall_seen[i]) begin
        stall_base_low[i] = low[i];
        stall_base_high[i] = high[i];
      end
    endfunction

    function bit tile_index_free(bit [11:0] index);
      return !tiles.exists(index);
    endfunction

    function void add_tile(tile_record tile);
      if (tiles.exists(tile.index)) fail($sformatf("bench reuses live tile index %03h", tile.index));
      tiles[tile.index] = tile;
    endfunction

    // ----------------------------------------------------------------------
    // Quads accepted on the intake, in stream order
    // ----------------------------------------------------------------------

    function void accept(quad_record quad);
      tile_record tile;
      int key;
      if (!tiles.exists(quad.fields.tile)) begin
        fail($sformatf("bench sent %s of an unknown tile", quad.name()));
        return;
      end
      if (any_accepted && quad.id != last_accepted_id + 1)
        fail($sformatf("bench skipped a sequence number before %s, last accepted %0d", quad.name(), last_accepted_id));
      any_accepted = 1;
      last_accepted_id = quad.id;
      tile = tiles[quad.fields.tile];
      quad.accepted = 1;
      quad.accept_cycle = cycle;
      tile.by_position[quad.fields.position].push_back(quad);
      tile.unresolved++;
      if (quad.fields.late) begin
        tile.has_late = 1;
        key = {quad.fields.slot, quad.fields.position};
        if (!late_open.exists(key)) late_open[key] = 0;
        late_open[key]++;
        late_accepted++;
      end
      if (quad.fields.tile_end) begin
        tile.ended = 1;
        tile.end_cycle = cycle;
      end
      recount(quad);
      count[COUNT_ACCEPTED]++;
      quads_accepted++;
      last_activity = cycle;
      if (prediction.active) begin
        prediction.place(quad);
        if (quad.fields.tile_end) prediction.tile_end(quad.fields.tile);
      end
    endfunction

    // ----------------------------------------------------------------------
    // Resolution of quads and tiles
    // ----------------------------------------------------------------------

    // Keep the counts of quads owed to warp lanes up to date
    function void recount(quad_record quad);
      bit owed;
      owed = quad.owed();
      if (owed == quad.counted) return;
      quad.counted = owed;
      owed_total += owed ? 1 : -1;
      if (tiles.exists(quad.fields.tile)) tiles[quad.fields.tile].owed += owed ? 1 : -1;
    endfunction

    function void resolve(quad_record quad, quad_state_t state);
      tile_record tile;
      quad.state = state;
      recount(quad);
      if (state == QUAD_DROPPED) count[COUNT_DROPPED]++;
      if (!tiles.exists(quad.fields.tile)) return;
      tile = tiles[quad.fields.tile];
      tile.unresolved--;
      if (tile.ended && tile.unresolved == 0) tiles.delete(quad.fields.tile);
    endfunction

    // Earlier quads at one tile and position must be done before a later one leaves
    function bit earlier_done(quad_record quad, string action);
      quad_record list[$];
      bit good;
      good = 1;
      list = tiles[quad.fields.tile].by_position[quad.fields.position];
      foreach (list[i]) begin
        if (list[i] == quad) break;
        if (list[i].resolved()) continue;
        if (list[i].state == QUAD_DECIDING && list[i].silent_drop()) begin
          resolve(list[i], QUAD_DROPPED);
          continue;
        end
        if (action == "request") continue;
        fail($sformatf("%s %s before earlier %s; %s", action, quad.name(), list[i].name(),
                       describe(quad.fields.tile, quad.fields.position)));
        good = 0;
      end
      return good;
    endfunction

    // The quads of one tile at one position, for a failure report
    function string describe(bit [11:0] tile_index, bit [7:0] position);
      string text;
      if (!tiles.exists(tile_index)) return $sformatf("tile %03h is not in flight", tile_index);
      if (!tiles[tile_index].by_position.exists(position)) return $sformatf("tile %03h has no quad at %02h", tile_index, position);
      text = $sformatf("tile %03h at %02h holds", tile_index, position);
      foreach (tiles[tile_index].by_position[position][i]) begin
        quad_record quad;
        quad = tiles[tile_index].by_position[position][i];
        text = {text, $sformatf(" %0d:%s:%05h:%s", quad.id, quad.fields.late ? "late" : "early", quad.fields.primitive_index,
                                quad.state.name())};
      end
      return text;
    endfunction

    function quad_record find(bit [11:0] tile_index, bit [7:0] position, bit [19:0] primitive_index, int bits);
      quad_record list[$];
      bit [19:0] mask;
      mask = (bits == 20) ? 20'hFFFFF : 20'h000FF;
      if (!tiles.exists(tile_index)) return null;
      if (!tiles[tile_index].by_position.exists(position)) return null;
      list = tiles[tile_index].by_position[position];
      foreach (list[i]) begin
        if ((list[i].fields.primitive_index & mask) == (primitive_index & mask)) return list[i];
      end
      return null;
    endfunction

    // ----------------------------------------------------------------------
    // Re-test request at the port
    // ----------------------------------------------------------------------

    // A request that matches no quad still takes a table entry in the block
    function void track_stray(request_t data);
      quad_record stray;
      quad_t fields;
      fields = '0;
      fields.tile = data.tile;
      fields.position = data.position;
      fields.coverage = 4'hF;
      stray = new(-1, fields, -1);
      stray.requested = 1;
      stray.state = QUAD_REQUESTED;
      stray.tag = data.tag;
      outstanding[data.tag.index] = stray;
    endfunction

    function quad_record request(request_t data);
      quad_record quad;
      quad_record list[$];
      last_activity = cycle;
      count[COUNT_REQUESTS]++;
      if (credits == 0) fail("re-test request issued with no credit");
      else credits--;
      if (outstanding.size() >= TABLE_ENTRIES) fail("more than 32 re-test requests without a result");
      if (outstanding.exists(data.tag.index))
        fail($sformatf("re-test tag index %0d reused while its request waits for a result", data.tag.index));
      quad = find(data.tile, data.position, {12'h000, data.primitive_index}, 8);
      if (quad == null) begin
        fail($sformatf("re-test request for no quad of the block: tile %03h position %02h primitive %02h; %s",
                       data.tile, data.position, data.primitive_index, describe(data.tile, data.position)));
        track_stray(data);
        return null;
      end
      if (quad.state != QUAD_DECIDING || quad.requested) begin
        fail($sformatf("second re-test request, or request after its end, for %s; %s", quad.name(),
                       describe(data.tile, data.position)));
        track_stray(data);
        return null;
      end
      if (quad.fields.late) fail($sformatf("re-test request for %s", quad.name()));
      if (data.depth != quad.fields.depth) fail($sformatf("re-test depth %h of %s, sent %h", data.depth, quad.name(), quad.fields.depth));
      if (data.coverage != quad.fields.coverage) fail($sformatf("re-test coverage of %s", quad.name()));
      if (data.tag.slot != quad.fields.slot) fail($sformatf("re-test tag slot of %s", quad.name()));

      // earlier quads at the position
      list = tiles[quad.fields.tile].by_position[quad.fields.position];
      foreach (list[i]) begin
        if (list[i] == quad) break;
        if (list[i].fields.late && !(list[i].retired && list[i].retire_cycle < cycle))
          fail($sformatf("re-test of %s before earlier %s retired", quad.name(), list[i].name()));
        if (list[i].requested && !(list[i].resulted && list[i].result_cycle < cycle))
          fail($sformatf("re-test of %s while earlier %s waits for its result", quad.name(), list[i].name()));
      end
      void'(earlier_done(quad, "request"));

      quad.requested = 1;
      quad.state = QUAD_REQUESTED;
      recount(quad);
      quad.tag = data.tag;
      quad.request_cycle = cycle;
      outstanding[data.tag.index] = quad;
      return quad;
    endfunction

    // ----------------------------------------------------------------------
    // Inputs from the depth unit
    // ----------------------------------------------------------------------

    function void credit();
      last_activity = cycle;
      if (credits < RETEST_CREDITS) credits++;
    endfunction

    // Returns 1 when the block must accept the result
    function bit result(tag_t tag, bit [3:0] mask, longint sequence_number, bit wrote);
      quad_record quad;
      last_activity = cycle;
      if (!outstanding.exists(tag.index) || outstanding[tag.index].tag != tag) begin
        count[COUNT_RESULTS_DROPPED]++;
        flag_result = 1;
        return 0;
      end
      quad = outstanding[tag.index];
      outstanding.delete(tag.index);
      count[COUNT_RESULTS]++;
      if (mask != 4'b0000) note_write({quad.fields.slot, quad.fields.position}, sequence_number);
      quad.resulted = 1;
      quad.result_mask = mask;
      quad.result_wrote = wrote;
      quad.result_sequence = sequence_number;
      quad.result_cycle = cycle;
      if ((mask & quad.fields.coverage) == 4'b0000) resolve(quad, QUAD_DROPPED);
      else begin
        quad.state = QUAD_RESULTED;
        recount(quad);
      end
      return 1;
    endfunction

    // A retire for a late quad that has left, or a stray one when quad is null
    function void retire(bit slot, bit [7:0] position, quad_record quad, longint sequence_number);
      int key;
      last_activity = cycle;
      key = {slot, position};
      if (quad == null) begin
        if (late_open.exists(key) && late_open[key] != 0) fail("bench sent a stray retire at a position with late quads");
        count[COUNT_RETIRES_DROPPED]++;
        flag_retire = 1;
        return;
      end
      late_open[key]--;
      note_write(key, sequence_number);
      quad.retired = 1;
      quad.retire_sequence = sequence_number;
      quad.retire_cycle = cycle;
    endfunction

    // Latest sequence number that a retire or result set as a stale bound at a position
    function void note_write(int key, longint sequence_number);
      if (!written.exists(key) || written[key] < sequence_number) written[key] = sequence_number;
    endfunction

    // No late quad out and no stale bound that a quad early-tested from now on could meet,
    // even after the bound's rounding up to a multiple of 256
    function bit fresh(bit slot, bit [7:0] position, longint next_sequence);
      int key;
      key = {slot, position};
      if (!late_free(slot, position)) return 0;
      return !written.exists(key) || next_sequence - written[key] > 600;
    endfunction

    function bit late_free(bit slot, bit [7:0] position);
      int key;
      key = {slot, position};
      return !late_open.exists(key) || late_open[key] == 0;
    endfunction

    // ----------------------------------------------------------------------
    // Warp at the port
    // ----------------------------------------------------------------------

    function void warp(logic [575:0] data, ref quad_record late_quads[$]);
      lane_t      lanes[WARP_LANES];
      quad_record quads[WARP_LANES];
      int         used;
      bit [11:0]  tile_index;
      longint     last_direct;
      quad_record list[$];
      quad_record quad;

      last_activity = cycle;
      count[COUNT_WARPS]++;
      used = 0;
      for (int i = 0; i < WARP_LANES; i++) lanes[i] = data[72 * i +: 72];
      for (int i = 0; i < WARP_LANES; i++) begin
        if (lanes[i].lane_valid && used != i) fail($sformatf("warp lane %0d valid after an empty lane", i));
        if (lanes[i].lane_valid) used = i + 1;
      end
      if (used == 0) begin
        fail("warp with no valid lane");
        return;
      end
      for (int i = used; i < WARP_LANES; i++) begin
        if (lanes[i] != '0) fail($sformatf("warp lane %0d above the last valid lane is not zero: %h", i, lanes[i]));
      end
      tile_index = lanes[0].tile;
      last_direct = -1;

      for (int i = 0; i < used; i++) begin
        quads[i] = null;
        if (lanes[i].reserved != 0) fail($sformatf("warp lane %0d reserved bits %h", i, lanes[i].reserved));
        if (lanes[i].tile != tile_index || lanes[i].slot != lanes[0].slot)
          fail($sformatf("warp mixes tiles %03h and %03h", tile_index, lanes[i].tile));
        for (int j = 0; j < i; j++) begin
          if (lanes[j].position == lanes[i].position)
            fail($sformatf("warp holds two quads at position %02h", lanes[i].position));
        end
        quad = find(lanes[i].tile, lanes[i].position, lanes[i].primitive_index, 20);
        if (quad != null) begin
          if (!quad.accepted || quad.resolved()) quad = null;
        end
        if (quad == null) begin
          fail($sformatf("warp lane %0d holds no waiting quad of the block: tile %03h position %02h primitive %05h; %s",
                         i, lanes[i].tile, lanes[i].position, lanes[i].primitive_index,
                         describe(lanes[i].tile, lanes[i].position)));
          continue;
        end
        quads[i] = quad;
        if (lanes[i].late != quad.fields.late) fail($sformatf("late flag of %s", quad.name()));
        if (lanes[i].coverage != quad.fields.coverage) fail($sformatf("coverage of %s", quad.name()));
        if (lanes[i].slot != quad.fields.slot) fail($sformatf("slot of %s", quad.name()));
        if (lanes[i].replayed) begin
          if (quad.state != QUAD_RESULTED) fail($sformatf("replayed flag on %s without an accepted result", quad.name()));
          else if (lanes[i].pass_mask != quad.result_mask)
            fail($sformatf("pass mask %h of replayed %s, result %h", lanes[i].pass_mask, quad.name(), quad.result_mask));
        end
        else begin
          if (quad.requested) fail($sformatf("re-tested %s left without the replayed flag", quad.name()));
          if (quad.fields.late && lanes[i].pass_mask != quad.fields.coverage)
            fail($sformatf("pass mask %h of %s, coverage %h", lanes[i].pass_mask, quad.name(), quad.fields.coverage));
          if (!quad.fields.late && lanes[i].pass_mask != quad.fields.early_mask)
            fail($sformatf("pass mask %h of %s, early mask %h", lanes[i].pass_mask, quad.name(), quad.fields.early_mask));
          if (!quad.fields.late && (quad.fields.early_mask & quad.fields.coverage) == 4'b0000)
            fail($sformatf("%s with no passing pixel left instead of being dropped", quad.name()));
          if (!quad.fields.late) begin
            if (quad.id < last_direct) fail($sformatf("direct %s placed after a later direct quad", quad.name()));
            last_direct = quad.id;
          end
        end

        // order and staleness at the position
        void'(earlier_done(quad, "left"));
        if (!lanes[i].replayed && !quad.fields.late) begin
          list = tiles[quad.fields.tile].by_position[quad.fields.position];
          foreach (list[k]) begin
            if (list[k] == quad) break;
            if (list[k].fields.late && !(list[k].retired && list[k].retire_sequence <= quad.id))
              fail($sformatf("stale %s left directly: earlier %s %s", quad.name(), list[k].name(),
                             list[k].retired ? $sformatf("retired at sequence %0d", list[k].retire_sequence) : "has not retired"));
            if (list[k].resulted && list[k].result_wrote && list[k].result_sequence > quad.id)
              fail($sformatf("stale %s left directly: earlier %s wrote depth at sequence %0d", quad.name(),
                             list[k].name(), list[k].result_sequence));
          end
        end
        quad.left_cycle = cycle;
        resolve(quad, QUAD_LEFT);
        quads_left++;
        if (quad.fields.late) late_quads.push_back(quad);
      end

      // predicted contents
      if (prediction.order.size() != 0) begin
        predicted_warp expected;
        string seen_text;
        string expected_text;
        bit differs;
        expected = prediction.order.pop_front();
        differs = !expected.closed || expected.ids.size() != used;
        seen_text = "";
        expected_text = "";
        for (int i = 0; i < used; i++) begin
          if (quads[i] == null) seen_text = {seen_text, " ?"};
          else seen_text = {seen_text, $sformatf(" %0d@%02h", quads[i].id, quads[i].fields.position)};
          if (i < expected.ids.size()) begin
            if (quads[i] == null) differs = 1;
            else if (quads[i].id != expected.ids[i]) differs = 1;
          end
        end
        foreach (expected.ids[i]) expected_text = {expected_text, $sformatf(" %0d@%02h", expected.ids[i], expected.positions[i])};
        if (differs)
          fail($sformatf("warp of tile %03h holds%s, predicted%s%s", tile_index, seen_text, expected_text,
                         expected.closed ? "" : " (still open)"));
      end
    endfunction

    // ----------------------------------------------------------------------
    // Liveness: ended tiles drain once nothing is pending outside the block
    // ----------------------------------------------------------------------

    function void settle(bit outside_idle);
      quad_record found[$];
      int indices[$];
      if (!outside_idle || flush_interval == 0) return;
      if (cycle - last_activity <= SETTLE_CYCLES + flush_interval) return;
      if (settled_activity == last_activity) return;
      settled_activity = last_activity;
      foreach (tiles[index]) indices.push_back(index);
      foreach (indices[n]) begin
        if (!tiles.exists(indices[n])) continue;
        if (!tiles[indices[n]].ended) continue;
        if (tiles[indices[n]].owed != 0) begin
          if (!tiles[indices[n]].stuck_reported) begin
            found.delete();
            tiles[indices[n]].waiting(found);
            tiles[indices[n]].stuck_reported = 1;
            fail($sformatf("%s and %0d more quads of its tile have not left %0d cycles after the last activity",
                           found[0].name(), found.size() - 1, cycle - last_activity));
          end
        end
        else conclude_tile(indices[n]);
      end
    endfunction

    function void conclude_tile(int index);
      quad_record found[$];
      tiles[index].silent(found);
      foreach (found[k]) resolve(found[k], QUAD_DROPPED);
    endfunction

    // Every early quad with no passing pixel that is still waiting was dropped
    function void conclude_drops();
      int indices[$];
      foreach (tiles[index]) indices.push_back(index);
      foreach (indices[n]) begin
        if (tiles.exists(indices[n])) conclude_tile(indices[n]);
      end
    endfunction

    // Quads accepted that must still leave, with requests still out
    function int waiting_quads();
      return owed_total + outstanding.size();
    endfunction

    function void report_waiting(int limit);
      quad_record found[$];
      foreach (tiles[index]) tiles[index].waiting(found);
      foreach (found[k]) begin
        if (k < limit) fail($sformatf("%s never left (state %s)", found[k].name(), found[k].state.name()));
      end
    endfunction

    // ----------------------------------------------------------------------
    // Event counters read back over the ring
    // ----------------------------------------------------------------------

    // One core cycle at the ports, out of reset
    function void stall(bit intake, bit warp);
      stall_before = stall_seen;
      if (intake) stall_seen[0]++;
      if (warp) stall_seen[1]++;
      if (intake && warp) stall_streak++;
      else stall_streak = 0;
    endfunction

    function longint limited(longint value);
      return (value > COUNT_LIMIT) ? COUNT_LIMIT : value;
    endfunction

    // A snapshot of a stall counter taken while the total moved from first to last.
    // The counter may lag its stall by one cycle, so the low end is the total
    // one cycle before the snapshot was asked for.
    function void check_stall_window(int index, longint value, longint first, longint last);
      int     side;
      longint low;
      longint high;
      side = index - COUNT_INTAKE_STALLS;
      low = limited(first - stall_base_high[side]);
      high = limited(last - stall_base_low[side]);
      if (value < low || value > high) begin
        if (low == high) fail($sformatf("event counter %0d reads %0d, expected %0d", index, value, low));
        else fail($sformatf("event counter %0d reads %0d, expected %0d to %0d", index, value, low, high));
      end
    endfunction

    function void check_counter(int index, longint value);
      longint expected;
      if (index == COUNT_INTAKE_STALLS || index == COUNT_WARP_STALLS) begin
        check_stall_window(index, value, stall_seen[index - COUNT_INTAKE_STALLS], stall_seen[index - COUNT_INTAKE_STALLS]);
        return;
      end
      if (index == COUNT_HELD) begin
        if (value < count[COUNT_REQUESTS] || value > count[COUNT_REQUESTS] + late_accepted)
          fail($sformatf("event counter 1 (held) reads %0d, expected %0d to %0d", value, count[COUNT_REQUESTS],
                         count[COUNT_REQUESTS] + late_accepted));
        return;
      end
      if (index == COUNT_FLAGS) expected = {flag_result, flag_retire};
      else if (index < COUNTERS) expected = (count[index] > 65535) ? 65535 : count[index];
      else expected = 0;
      if (value != expected) fail($sformatf("event counter %0d reads %0d, expected %0d", index, value, expected));
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Ring node: the word expected on ring_out for each word on ring_in
  // ------------------------------------------------------------------------

  class ring_reference;
    bit            data_next;
    bit            served;
    ring_command_t command;

    function new();
      data_next = 0;
      served = 0;
      command = '0;
    endfunction

    function void reset();
      data_next = 0;
      served = 0;
    endfunction

    // The data word of a served read carries the register and is not predicted here
    function bit [15:0] forward(bit [15:0] word, output bit served_read, output bit served_write,
                                output bit [7:0] address);
      ring_command_t incoming;
      served_read = 0;
      served_write = 0;
      address = command.address;
      if (data_next) begin
        data_next = 0;
        served_read = served && !command.write;
        served_write = served && command.write;
        return word;
      end
      incoming = word;
      if (!incoming.command) return word;
      data_next = 1;
      command = incoming;
      served = !incoming.done && incoming.hops == 0;
      address = incoming.address;
      if (incoming.done) return word;
      if (incoming.hops != 0) begin
        incoming.hops = incoming.hops - 1;
        return incoming;
      end
      incoming.done = 1;
      return incoming;
    endfunction
  endclass

endpackage
