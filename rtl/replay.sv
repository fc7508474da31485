// ==========================================================================
// replay.sv: head selection, re-test issue and result handling
// ==========================================================================

module replay
  import wfu_pkg::*;
#(
  parameter int RETEST_CREDITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // heads
  input  logic [1:0]   head_valid,
  input  logic [1:0]   head_late,
  input  entry_t       head0_entry,
  input  entry_t       head1_entry,
  output logic [1:0]   head_pop,
  input  logic [3:0]   head0_late_count,
  input  logic [3:0]   head1_late_count,
  input  logic [11:0]  slot0_tile,
  input  logic [11:0]  slot1_tile,

  // depth unit
  output logic         retest_valid,
  output logic [143:0] retest_data,
  input  logic         retest_credit,
  input  logic         result_valid,
  input  logic [15:0]  result_tag,
  input  logic [3:0]   result_mask,
  input  logic [11:0]  result_sequence,

  // scoreboard
  output logic         bound_valid,
  output logic [8:0]   bound_position,
  output logic [3:0]   bound_value,
  output logic         decrement_valid,
  output logic [8:0]   decrement_position,
  output logic         decrement_late,

  // packer
  output logic         survivor_valid,
  output lane_t        survivor_lane,
  input  logic         survivor_taken,

  // events
  output logic         issued,
  output logic         result_accepted,
  output logic         result_dropped,
  output logic         replay_dropped
);

  localparam int ENTRIES = TABLE_ENTRIES;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic        credit_q;
  logic        result_valid_q;
  logic [15:0] result_tag_q;
  logic [3:0]  result_mask_q;
  logic [11:0] result_sequence_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q          <= 1'b0;
      result_valid_q    <= 1'b0;
      result_tag_q      <= '0;
      result_mask_q     <= '0;
      result_sequence_q <= '0;
    end else begin
      credit_q          <= retest_credit;
      result_valid_q    <= result_valid;
      result_tag_q      <= result_tag;
      result_mask_q     <= result_mask;
      result_sequence_q <= result_sequence;
    end
  end

  // --------------------------------------------------------------------------
  // In-flight table
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        slot;
    logic [9:0]  request;
    logic [19:0] primitive_index;
    logic [7:0]  position;
    logic [3:0]  coverage;
  } flight_t;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_returned;
  logic [3:0]         entry_mask [ENTRIES];
  flight_t            entry_data [ENTRIES];

  logic               table_free;
  logic [4:0]         free_index;
  flight_t            issue_data;
  logic               issue;

  always_comb begin
    table_free = 1'b0;
    free_index = '0;
    for (int j = ENTRIES - 1; j >= 0; j--) begin
      if (!entry_valid[j]) begin
        table_free = 1'b1;
        free_index = 5'(j);
      end
    end
  end

  // the free entry is written every cycle, which needs only registered state
  for (genvar j = 0; j < ENTRIES; j++) begin : flight_entries
    logic    entry_clk;
    flight_t data_q;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (table_free && free_index == 5'(j)),
      .test_enable (test_enable),
      .rst_n       (rst_n),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= issue_data;
      end
    end

    assign entry_data[j] = data_q;
  end

  // --------------------------------------------------------------------------
  // Credits and request numbers
  // --------------------------------------------------------------------------

  logic [3:0] credit_count;
  logic [9:0] request_number;
  logic       credit_kept;

  assign credit_kept = credit_q && !(credit_count == 4'(RETEST_CREDITS) && !issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count   <= 4'(RETEST_CREDITS);
      request_number <= '0;
    end else begin
      credit_count <= credit_count - 4'(issue) + 4'(credit_kept);
      if (issue) begin
        request_number <= request_number + 10'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // In-order stage queue
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        slot;
    logic [11:0] tile;
    logic [19:0] primitive_index;
    logic [7:0]  position;
    logic [3:0]  pass_mask;
    logic [3:0]  coverage;
    logic        late;
    logic        drop;
  } order_t;

  logic [1:0] order_valid;
  order_t     order_entry [2];
  logic       order_read;
  logic       order_room;
  logic       order_push;
  order_t     order_new;
  logic       order_pop;

  // --------------------------------------------------------------------------
  // Head eligibility
  // --------------------------------------------------------------------------

  entry_t     head_entry [2];
  logic [3:0] head_late_count [2];
  logic [1:0] blocked;
  logic [1:0] early_ready;
  logic [1:0] late_ready;
  logic       last_slot;

  assign head_entry[0]      = head0_entry;
  assign head_entry[1]      = head1_entry;
  assign head_late_count[0] = head0_late_count;
  assign head_late_count[1] = head1_late_count;

  logic       decrement_slot;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [4:0] late_total;
      blocked[s] = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (entry_valid[j] && entry_data[j].slot == 1'(s) && entry_data[j].position == head_entry[s].position) begin
          blocked[s] = 1'b1;
        end
      end
      // releases still on their way count as late quads at their position
      late_total = 5'(head_late_count[s]);
      for (int k = 0; k < 2; k++) begin
        if (order_valid[k] && order_entry[k].late && order_entry[k].slot == 1'(s)
            && order_entry[k].position == head_entry[s].position) begin
          late_total = late_total + 5'd1;
        end
      end
      if (decrement_valid && decrement_late && decrement_slot == 1'(s)
          && decrement_position[7:0] == head_entry[s].position) begin
        late_total = late_total + 5'd1;
      end
      early_ready[s] = head_valid[s] && !head_late[s] && !blocked[s] && late_total == 5'd0
                     && credit_count != 4'd0 && table_free;
      late_ready[s]  = head_valid[s] && head_late[s] && !blocked[s] && late_total < 5'(LATE_LIMIT)
                     && order_room;
    end
  end

  // --------------------------------------------------------------------------
  // Head selection
  // --------------------------------------------------------------------------

  logic [1:0] candidate;
  logic       chosen;
  logic       act;
  logic       release_head;

  assign candidate = early_ready | late_ready;

  always_comb begin
    if (candidate == 2'b11) begin
      chosen = ~last_slot;
    end else begin
      chosen = candidate[1];
    end
  end

  assign act          = candidate != 2'b00;
  assign issue        = act & early_ready[chosen];
  assign release_head = act & late_ready[chosen];
  assign head_pop     = {act & chosen, act & ~chosen};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slot <= 1'b0;
    end else if (act) begin
      last_slot <= chosen;
    end
  end

  assign issue_data.slot            = chosen;
  assign issue_data.request         = request_number;
  assign issue_data.primitive_index = head_entry[chosen].primitive_index;
  assign issue_data.position        = head_entry[chosen].position;
  assign issue_data.coverage        = head_entry[chosen].coverage;

  // --------------------------------------------------------------------------
  // Re-test request
  // --------------------------------------------------------------------------

  logic [11:0] chosen_tile;

  assign chosen_tile = chosen ? slot1_tile : slot0_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retest_valid <= 1'b0;
      retest_data  <= '0;
    end else begin
      retest_valid <= issue;
      if (issue) begin
        retest_data <= {request_number, free_index, chosen,
                        chosen_tile,
                        head_entry[chosen].primitive_index[7:0],
                        head_entry[chosen].position,
                        head_entry[chosen].coverage,
                        head_entry[chosen].depth};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result check
  // --------------------------------------------------------------------------

  logic [4:0] result_index;
  logic       result_match;
  logic [3:0] result_bound;

  assign result_index = result_tag_q[5:1];
  assign result_match = result_valid_q
                      && entry_valid[result_index]
                      && !entry_returned[result_index]
                      && entry_data[result_index].slot == result_tag_q[0]
                      && entry_data[result_index].request == result_tag_q[15:6];
  // sequence rounded up to a multiple of 256
  assign result_bound = result_sequence_q[11:8] + 4'(|result_sequence_q[7:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_valid    <= 1'b0;
      bound_position <= '0;
      bound_value    <= '0;
    end else begin
      bound_valid    <= result_match && result_mask_q != 4'd0;
      bound_position <= {entry_data[result_index].slot, entry_data[result_index].position};
      bound_value    <= result_bound;
    end
  end

  // --------------------------------------------------------------------------
  // Returned entry pick
  // --------------------------------------------------------------------------

  logic       returned_any;
  logic [4:0] returned_index;
  logic       pick;

  always_comb begin
    returned_any   = 1'b0;
    returned_index = '0;
    for (int j = ENTRIES - 1; j >= 0; j--) begin
      if (entry_valid[j] && entry_returned[j]) begin
        returned_any   = 1'b1;
        returned_index = 5'(j);
      end
    end
  end

  // a release takes the stage first, and returned entries wait in the table
  assign pick = order_room & returned_any & ~release_head;

  always_comb begin
    if (release_head) begin
      order_new.slot            = chosen;
      order_new.tile            = chosen_tile;
      order_new.primitive_index = head_entry[chosen].primitive_index;
      order_new.position        = head_entry[chosen].position;
      order_new.pass_mask       = head_entry[chosen].coverage;
      order_new.coverage        = head_entry[chosen].coverage;
      order_new.late            = 1'b1;
      order_new.drop            = 1'b0;
    end else begin
      order_new.slot            = entry_data[returned_index].slot;
      order_new.tile            = entry_data[returned_index].slot ? slot1_tile : slot0_tile;
      order_new.primitive_index = entry_data[returned_index].primitive_index;
      order_new.position        = entry_data[returned_index].position;
      order_new.pass_mask       = entry_mask[returned_index];
      order_new.coverage        = entry_data[returned_index].coverage;
      order_new.late            = 1'b0;
      order_new.drop            = (entry_mask[returned_index] & entry_data[returned_index].coverage) == 4'd0;
    end
  end

  assign order_push = release_head | pick;

  // --------------------------------------------------------------------------
  // Table state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid    <= '0;
      entry_returned <= '0;
      for (int j = 0; j < ENTRIES; j++) begin
        entry_mask[j] <= '0;
      end
    end else begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (issue && free_index == 5'(j)) begin
          entry_valid[j]    <= 1'b1;
          entry_returned[j] <= 1'b0;
        end else if (pick && returned_index == 5'(j)) begin
          entry_valid[j]    <= 1'b0;
          entry_returned[j] <= 1'b0;
        end else if (result_match && result_index == 5'(j)) begin
          entry_returned[j] <= 1'b1;
          entry_mask[j]     <= result_mask_q;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // In-order stage
  // --------------------------------------------------------------------------

  // Two entries with a registered room flag; the head leaves when the packer
  // places it, or at once when it is a drop.
  order_t order_head;
  logic   order_write;

  assign order_head     = order_entry[order_read];
  assign order_write    = order_read ^ order_valid[order_read];
  assign survivor_valid = order_valid[order_read] & ~order_head.drop;
  assign order_pop      = order_valid[order_read] & (order_head.drop | survivor_taken);

  assign survivor_lane.tile            = order_head.tile;
  assign survivor_lane.slot            = order_head.slot;
  assign survivor_lane.primitive_index = order_head.primitive_index;
  assign survivor_lane.position        = order_head.position;
  assign survivor_lane.pass_mask       = order_head.pass_mask;
  assign survivor_lane.coverage        = order_head.coverage;
  assign survivor_lane.replayed        = ~order_head.late;
  assign survivor_lane.late            = order_head.late;
  assign survivor_lane.valid           = 1'b1;

  logic [1:0] order_valid_next;

  always_comb begin
    order_valid_next = order_valid;
    if (order_pop) begin
      order_valid_next[order_read] = 1'b0;
    end
    if (order_push) begin
      order_valid_next[order_write] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid    <= '0;
      order_read     <= 1'b0;
      order_room     <= 1'b1;
      order_entry[0] <= '0;
      order_entry[1] <= '0;
    end else begin
      order_valid <= order_valid_next;
      order_room  <= order_valid_next != 2'b11;
      if (order_pop) begin
        order_read <= ~order_read;
      end
      if (order_push) begin
        order_entry[order_write] <= order_new;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Count update after placement
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decrement_valid    <= 1'b0;
      decrement_position <= '0;
      decrement_late     <= 1'b0;
      replay_dropped     <= 1'b0;
    end else begin
      decrement_valid    <= order_pop;
      decrement_position <= {order_head.slot, order_head.position};
      decrement_late     <= order_head.late;
      replay_dropped     <= order_pop & order_head.drop;
    end
  end

  assign decrement_slot  = decrement_position[8];
  assign issued          = issue;
  assign result_accepted = result_match;
  assign result_dropped  = result_valid_q & ~result_match;

endmodule
