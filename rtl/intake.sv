// ==========================================================================
// intake.sv: beat intake, quad decision and tile slot state
// ==========================================================================

module intake
  import wfu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // rasterizer
  input  logic         rast_valid,
  input  logic [319:0] rast_data,
  output logic         rast_ready,

  // scoreboard
  output logic [8:0]   quad0_position,
  output logic [8:0]   quad1_position,
  input  logic [3:0]   quad0_late_count,
  input  logic [2:0]   quad0_pending_count,
  input  logic [2:0]   quad0_bound,
  input  logic [3:0]   quad1_late_count,
  input  logic [2:0]   quad1_pending_count,
  input  logic [2:0]   quad1_bound,
  output logic         quad0_late_increment,
  output logic         quad0_pending_increment,
  output logic         quad1_late_increment,
  output logic         quad1_pending_increment,
  output logic [3:0]   decided_epoch,
  input  logic [3:0]   epoch,

  // pending buffer
  input  logic [1:0]   room_one,
  input  logic [1:0]   room_two,
  input  logic [1:0]   tail_parity,
  input  logic [3:0]   bank_ready,
  output logic         quad0_present,
  output logic         quad0_slot,
  output logic         quad1_present,
  output logic         quad1_slot,
  output logic         write0_valid,
  output logic         write0_late,
  output entry_t       write0_entry,
  output logic         write1_valid,
  output logic         write1_late,
  output entry_t       write1_entry,

  // replay side
  input  logic         decrement_valid,
  input  logic         decrement_slot,
  output logic [11:0]  slot0_tile,
  output logic [11:0]  slot1_tile,

  // packer
  input  logic         direct_room,
  output logic         direct0_valid,
  output lane_t        direct0_lane,
  output logic         direct1_valid,
  output lane_t        direct1_lane,
  output logic [1:0]   slot_finished,
  output logic [11:0]  finished0_tile,
  output logic [11:0]  finished1_tile,

  // events
  output logic [1:0]   accepted_count,
  output logic [1:0]   held_count,
  output logic [1:0]   dropped_count
);

  // --------------------------------------------------------------------------
  // Skid buffer and beat register
  // --------------------------------------------------------------------------

  logic         beat_valid;
  logic [319:0] beat_data;
  logic         beat_taken;
  quad_t        quad0;
  quad_t        quad1;

  skid_buffer #(
    .WIDTH (320)
  ) beat_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (rast_valid),
    .in_data     (rast_data),
    .in_ready    (rast_ready),
    .out_valid   (beat_valid),
    .out_data    (beat_data),
    .out_ready   (beat_taken)
  );

  assign quad0 = beat_data[159:0];
  assign quad1 = beat_data[319:160];

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  logic [1:0]  tile_open;
  logic [11:0] tile_index [2];
  logic [9:0]  slot_pending [2];
  logic [1:0]  slot_empty;
  logic        quad0_done;
  logic [3:0]  epoch_q;

  assign slot_empty[0] = (slot_pending[0] == 10'd0);
  assign slot_empty[1] = (slot_pending[1] == 10'd0);

  // --------------------------------------------------------------------------
  // Count rules
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic hold;
    logic direct;
    logic drop;
    logic wait_count;
  } verdict_t;

  function automatic verdict_t judge(
    input quad_t      quad,
    input logic [3:0] late_count,
    input logic [2:0] pending_count,
    input logic [2:0] bound,
    input logic [3:0] intake_epoch
  );
    logic [3:0] distance;
    logic       stale;
    verdict_t   verdict;
    // the bound lies ahead of the quad's epoch
    distance = 4'(bound) - (quad.early_sequence[11:8] - intake_epoch);
    stale    = late_count != 4'd0 || pending_count != 3'd0
             || (bound != 3'd0 && distance != 4'd0 && !distance[3]);
    verdict  = '0;
    if (quad.late) begin
      if (pending_count != 3'd0) begin
        verdict.hold       = 1'b1;
        verdict.wait_count = (pending_count == 3'(PENDING_LIMIT));
      end else begin
        verdict.direct     = 1'b1;
        verdict.wait_count = (late_count == 4'(LATE_LIMIT));
      end
    end else if (stale) begin
      verdict.hold       = 1'b1;
      verdict.wait_count = (pending_count == 3'(PENDING_LIMIT));
    end else if ((quad.early_mask & quad.coverage) == 4'd0) begin
      verdict.drop = 1'b1;
    end else begin
      verdict.direct = 1'b1;
    end
    return verdict;
  endfunction

  // --------------------------------------------------------------------------
  // Quad 0
  // --------------------------------------------------------------------------

  logic     quad0_active;
  verdict_t verdict0;
  logic     quad0_new_tile;
  logic     quad0_wait;
  logic     quad0_go;

  assign quad0_active   = beat_valid & ~quad0_done & quad0.quad_valid;
  assign quad0_position = {quad0.slot, quad0.position};
  assign verdict0       = judge(quad0, quad0_late_count, quad0_pending_count, quad0_bound, epoch);
  assign quad0_new_tile = ~tile_open[quad0.slot];

  assign quad0_wait = verdict0.wait_count
                    | (verdict0.hold & ~room_one[quad0.slot])
                    | (verdict0.hold & ~bank_ready[{quad0.slot, tail_parity[quad0.slot]}])
                    | (quad0_new_tile & ~slot_empty[quad0.slot]);

  assign quad0_go = quad0_active & direct_room & ~quad0_wait;

  // --------------------------------------------------------------------------
  // Quad 1
  // --------------------------------------------------------------------------

  // Quad 1 is judged against its raw counts and against both counts that
  // quad 0 can leave behind, so only a select follows quad 0's verdict.
  logic     quad1_active;
  logic     same_position;
  logic     same_slot;
  verdict_t verdict1_plain;
  verdict_t verdict1_late;
  verdict_t verdict1_pending;
  verdict_t verdict1;
  logic     quad1_new_tile;
  logic     quad1_parity;
  logic     quad1_room;
  logic     quad1_wait;
  logic     quad1_go;

  assign quad1_active   = beat_valid & quad1.quad_valid;
  assign quad1_position = {quad1.slot, quad1.position};
  assign same_position  = quad0_active && quad0_position == quad1_position;
  assign same_slot      = quad0_active && quad0.slot == quad1.slot;

  assign verdict1_plain   = judge(quad1, quad1_late_count, quad1_pending_count, quad1_bound, epoch);
  assign verdict1_late    = judge(quad1, quad1_late_count + 4'd1, quad1_pending_count, quad1_bound, epoch);
  assign verdict1_pending = judge(quad1, quad1_late_count, quad1_pending_count + 3'd1, quad1_bound, epoch);

  always_comb begin
    if (same_position && quad0_late_increment) begin
      verdict1 = verdict1_late;
    end else if (same_position && quad0_pending_increment) begin
      verdict1 = verdict1_pending;
    end else begin
      verdict1 = verdict1_plain;
    end
  end

  // a new tile behind quad 0 in its slot waits a cycle, so the old tile shows as finished
  assign quad1_new_tile = same_slot ? quad0.tile_end : ~tile_open[quad1.slot];
  assign quad1_parity   = tail_parity[quad1.slot] ^ (same_slot & verdict0.hold);
  assign quad1_room     = (same_slot & verdict0.hold) ? room_two[quad1.slot] : room_one[quad1.slot];

  assign quad1_wait = verdict1.wait_count
                    | (verdict1.hold & ~quad1_room)
                    | (verdict1.hold & ~bank_ready[{quad1.slot, quad1_parity}])
                    | (quad1_new_tile & (same_slot | ~slot_empty[quad1.slot]));

  assign quad1_go = quad1_active & direct_room & (~quad0_active | quad0_go) & ~quad1_wait;

  // --------------------------------------------------------------------------
  // Beat progress
  // --------------------------------------------------------------------------

  assign beat_taken = (~quad0_active | quad0_go) & (~quad1_active | quad1_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad0_done <= 1'b0;
    end else if (beat_valid) begin
      quad0_done <= ~beat_taken & (quad0_done | quad0_go);
    end
  end

  // --------------------------------------------------------------------------
  // Outcomes
  // --------------------------------------------------------------------------

  assign quad0_late_increment    = quad0_go & verdict0.direct & quad0.late;
  assign quad0_pending_increment = quad0_go & verdict0.hold;
  assign quad1_late_increment    = quad1_go & verdict1.direct & quad1.late;
  assign quad1_pending_increment = quad1_go & verdict1.hold;

  assign quad0_present = quad0_active;
  assign quad0_slot    = quad0.slot;
  assign quad1_present = quad1_active;
  assign quad1_slot    = quad1.slot;
  assign write0_valid  = quad0_pending_increment;
  assign write0_late   = quad0.late;
  assign write0_entry  = quad0[127:0];
  assign write1_valid  = quad1_pending_increment;
  assign write1_late   = quad1.late;
  assign write1_entry  = quad1[127:0];

  function automatic lane_t direct_lane(input quad_t quad);
    lane_t lane;
    lane.tile            = quad.tile;
    lane.slot            = quad.slot;
    lane.primitive_index = quad.primitive_index;
    lane.position        = quad.position;
    lane.pass_mask       = quad.late ? quad.coverage : quad.early_mask;
    lane.coverage        = quad.coverage;
    lane.replayed        = 1'b0;
    lane.late            = quad.late;
    lane.valid           = 1'b1;
    return lane;
  endfunction

  assign direct0_valid = quad0_go & verdict0.direct;
  assign direct0_lane  = direct_lane(quad0);
  assign direct1_valid = quad1_go & verdict1.direct;
  assign direct1_lane  = direct_lane(quad1);

  assign accepted_count = 2'(quad0_go) + 2'(quad1_go);
  assign held_count     = 2'(quad0_pending_increment) + 2'(quad1_pending_increment);
  assign dropped_count  = 2'(quad0_go & verdict0.drop) + 2'(quad1_go & verdict1.drop);

  // --------------------------------------------------------------------------
  // Slot state update
  // --------------------------------------------------------------------------

  logic [1:0]  tile_open_next;
  logic [11:0] tile_index_next [2];

  always_comb begin
    tile_open_next     = tile_open;
    tile_index_next[0] = tile_index[0];
    tile_index_next[1] = tile_index[1];
    if (quad0_go) begin
      if (!tile_open[quad0.slot]) begin
        tile_index_next[quad0.slot] = quad0.tile;
      end
      tile_open_next[quad0.slot] = ~quad0.tile_end;
    end
    if (quad1_go) begin
      if (!tile_open_next[quad1.slot]) begin
        tile_index_next[quad1.slot] = quad1.tile;
      end
      tile_open_next[quad1.slot] = ~quad1.tile_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_open     <= '0;
      tile_index[0] <= '0;
      tile_index[1] <= '0;
    end else begin
      tile_open     <= tile_open_next;
      tile_index[0] <= tile_index_next[0];
      tile_index[1] <= tile_index_next[1];
    end
  end

  // held, out for re-test or on the way to the packer, per slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pending[0] <= '0;
      slot_pending[1] <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        slot_pending[s] <= slot_pending[s]
                         + 10'(quad0_pending_increment && quad0.slot == 1'(s))
                         + 10'(quad1_pending_increment && quad1.slot == 1'(s))
                         - 10'(decrement_valid && decrement_slot == 1'(s));
      end
    end
  end

  // a slot's tile is finished once it has ended and nothing of it is held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_finished  <= '0;
      finished0_tile <= '0;
      finished1_tile <= '0;
    end else begin
      slot_finished  <= ~tile_open & slot_empty;
      finished0_tile <= tile_index[0];
      finished1_tile <= tile_index[1];
    end
  end

  assign slot0_tile = tile_index[0];
  assign slot1_tile = tile_index[1];

  // --------------------------------------------------------------------------
  // Epoch of the decided stream
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_q <= '0;
    end else if (quad1_go) begin
      epoch_q <= quad1.early_sequence[11:8];
    end else if (quad0_go) begin
      epoch_q <= quad0.early_sequence[11:8];
    end
  end

  assign decided_epoch = epoch_q;

endmodule
