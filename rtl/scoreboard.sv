// ==========================================================================
// scoreboard.sv: late and pending counts with stale bounds
// ==========================================================================

module scoreboard (
  input  logic        clk,
  input  logic        rst_n,

  // intake decision
  input  logic [8:0]  quad0_position,
  input  logic [8:0]  quad1_position,
  output logic [3:0]  quad0_late_count,
  output logic [2:0]  quad0_pending_count,
  output logic [2:0]  quad0_bound,
  output logic [3:0]  quad1_late_count,
  output logic [2:0]  quad1_pending_count,
  output logic [2:0]  quad1_bound,
  input  logic        quad0_late_increment,
  input  logic        quad0_pending_increment,
  input  logic        quad1_late_increment,
  input  logic        quad1_pending_increment,
  input  logic [3:0]  decided_epoch,
  output logic [3:0]  epoch,

  // retire port
  input  logic [1:0]  retire_valid,
  input  logic [1:0]  retire_slot,
  input  logic [15:0] retire_position,
  input  logic [23:0] retire_sequence,
  output logic [1:0]  retire_dropped,

  // replay side
  input  logic        decrement_valid,
  input  logic [8:0]  decrement_position,
  input  logic        decrement_late,
  input  logic        bound_valid,
  input  logic [8:0]  bound_position,
  input  logic [3:0]  bound_value,

  // head lookups
  input  logic [7:0]  head0_position,
  input  logic [7:0]  head1_position,
  output logic [3:0]  head0_late_count,
  output logic [3:0]  head1_late_count
);

  localparam int POSITIONS = wfu_pkg::POSITIONS;

  // --------------------------------------------------------------------------
  // Decoders
  // --------------------------------------------------------------------------

  // The enable is folded into the top predecoded group, so a late enable
  // drives eight gates and not every entry.
  function automatic logic [POSITIONS-1:0] decode(input logic [8:0] position, input logic enable);
    logic [7:0] high;
    logic [7:0] middle;
    logic [7:0] low;
    for (int i = 0; i < 8; i++) begin
      high[i]   = enable && (position[8:6] == 3'(i));
      middle[i] = (position[5:3] == 3'(i));
      low[i]    = (position[2:0] == 3'(i));
    end
    for (int h = 0; h < 8; h++) begin
      for (int m = 0; m < 8; m++) begin
        for (int l = 0; l < 8; l++) begin
          decode[{3'(h), 3'(m), 3'(l)}] = high[h] & middle[m] & low[l];
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // A stale bound is kept as its distance in epochs of 256 sequence numbers
  // ahead of the intake's epoch, and 0 once it has expired. A live bound lies
  // at most six epochs ahead, because at most 1,024 quads sit between the
  // early test and the intake.
  // Packed, so that no tool reads the tables as memories with a write port
  // for each position
  logic [POSITIONS-1:0][3:0] late_count;
  logic [POSITIONS-1:0][2:0] pending_count;
  logic [POSITIONS-1:0][2:0] bound;

  // --------------------------------------------------------------------------
  // Retire registers
  // --------------------------------------------------------------------------

  logic [1:0]  retire_valid_q;
  logic [8:0]  retire_position_q [2];
  logic [3:0]  retire_bound_q    [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid_q <= '0;
      for (int k = 0; k < 2; k++) begin
        retire_position_q[k] <= '0;
        retire_bound_q[k]    <= '0;
      end
    end else begin
      retire_valid_q <= retire_valid;
      for (int k = 0; k < 2; k++) begin
        retire_position_q[k] <= {retire_slot[k], retire_position[8*k +: 8]};
        // sequence rounded up to a multiple of 256
        retire_bound_q[k]    <= retire_sequence[12*k+8 +: 4] + 4'(|retire_sequence[12*k +: 8]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Epoch
  // --------------------------------------------------------------------------

  // Every distance falls by one as the epoch steps. The epoch jumps further
  // only at the first decision after reset, when no bound is live.
  logic epoch_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
    end else begin
      epoch <= decided_epoch;
    end
  end

  assign epoch_step = decided_epoch != epoch;

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------

  logic [POSITIONS-1:0] quad0_select;
  logic [POSITIONS-1:0] quad1_select;
  logic [255:0]         head0_select;
  logic [255:0]         head1_select;

  assign quad0_select = decode(quad0_position, 1'b1);
  assign quad1_select = decode(quad1_position, 1'b1);
  assign head0_select = decode({1'b0, head0_position}, 1'b1) [255:0];
  assign head1_select = decode({1'b0, head1_position}, 1'b1) [255:0];

  // one-hot and-or reads keep the tree shallow
  always_comb begin
    quad0_late_count    = '0;
    quad0_pending_count = '0;
    quad0_bound         = '0;
    quad1_late_count    = '0;
    quad1_pending_count = '0;
    quad1_bound         = '0;
    for (int i = 0; i < POSITIONS; i++) begin
      quad0_late_count    = quad0_late_count    | ({4{quad0_select[i]}} & late_count[i]);
      quad0_pending_count = quad0_pending_count | ({3{quad0_select[i]}} & pending_count[i]);
      quad0_bound         = quad0_bound         | ({3{quad0_select[i]}} & bound[i]);
      quad1_late_count    = quad1_late_count    | ({4{quad1_select[i]}} & late_count[i]);
      quad1_pending_count = quad1_pending_count | ({3{quad1_select[i]}} & pending_count[i]);
      quad1_bound         = quad1_bound         | ({3{quad1_select[i]}} & bound[i]);
    end
  end

  always_comb begin
    head0_late_count = '0;
    head1_late_count = '0;
    for (int i = 0; i < 256; i++) begin
      head0_late_count = head0_late_count | ({4{head0_select[i]}} & late_count[i]);
      head1_late_count = head1_late_count | ({4{head1_select[i]}} & late_count[256 + i]);
    end
  end

  // --------------------------------------------------------------------------
  // Write enables
  // --------------------------------------------------------------------------

  logic [POSITIONS-1:0] quad0_late_hit;
  logic [POSITIONS-1:0] quad0_pending_hit;
  logic [POSITIONS-1:0] quad1_late_hit;
  logic [POSITIONS-1:0] quad1_pending_hit;
  logic [POSITIONS-1:0] retire0_hit;
  logic [POSITIONS-1:0] retire1_hit;
  logic [POSITIONS-1:0] decrement_hit;
  logic [POSITIONS-1:0] release_hit;
  logic [POSITIONS-1:0] result_hit;

  assign quad0_late_hit    = decode(quad0_position, quad0_late_increment);
  assign quad0_pending_hit = decode(quad0_position, quad0_pending_increment);
  assign quad1_late_hit    = decode(quad1_position, quad1_late_increment);
  assign quad1_pending_hit = decode(quad1_position, quad1_pending_increment);
  assign retire0_hit       = decode(retire_position_q[0], retire_valid_q[0]);
  assign retire1_hit       = decode(retire_position_q[1], retire_valid_q[1]);
  assign decrement_hit     = decode(decrement_position, decrement_valid);
  assign release_hit       = decode(decrement_position, decrement_valid & decrement_late);
  assign result_hit        = decode(bound_position, bound_valid);

  // --------------------------------------------------------------------------
  // Stale bound writes
  // --------------------------------------------------------------------------

  // A bound is turned into its distance from the epoch, and one that the
  // intake has already passed is dropped.
  logic [3:0] write_bound [3];
  logic [2:0] write_distance [3];

  assign write_bound[0] = retire_bound_q[0];
  assign write_bound[1] = retire_bound_q[1];
  assign write_bound[2] = bound_value;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [3:0] ahead;
      ahead = write_bound[k] - epoch;
      write_distance[k] = ahead[3] ? 3'd0 : ahead[2:0];
    end
  end

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------

  logic [POSITIONS-1:0][3:0] late_next;
  logic [POSITIONS-1:0][2:0] pending_next;
  logic [POSITIONS-1:0][2:0] bound_next;
  logic [POSITIONS-1:0] retire0_drop;
  logic [POSITIONS-1:0] retire1_drop;

  always_comb begin
    for (int i = 0; i < POSITIONS; i++) begin
      logic [1:0] retired;
      logic [2:0] pending_base;
      logic [2:0] candidate;
      logic [2:0] kept;

      // retire 0 then retire 1, each only while the count is above zero
      retire0_drop[i] = retire0_hit[i] && late_count[i] == 4'd0;
      retire1_drop[i] = retire1_hit[i] && (late_count[i] == 4'd0 || (retire0_hit[i] && late_count[i] == 4'd1));
      retired         = 2'(retire0_hit[i] && !retire0_drop[i]) + 2'(retire1_hit[i] && !retire1_drop[i]);
      late_next[i]    = late_count[i] - 4'(retired) + 4'(release_hit[i])
                      + 4'(quad0_late_hit[i]) + 4'(quad1_late_hit[i]);

      pending_base = pending_count[i] - 3'(decrement_hit[i]);
      case ({quad0_pending_hit[i], quad1_pending_hit[i]})
        2'b00:   pending_next[i] = pending_base;
        2'b11:   pending_next[i] = pending_base + 3'd2;
        default: pending_next[i] = pending_base + 3'd1;
      endcase

      // The or of two distances is never below the larger one, so it keeps
      // the later bound at the cost of a little extra staleness.
      candidate = ({3{retire0_hit[i] && !retire0_drop[i]}} & write_distance[0])
                | ({3{retire1_hit[i] && !retire1_drop[i]}} & write_distance[1])
                | ({3{result_hit[i]}} & write_distance[2]);
      kept      = bound[i] | candidate;
      bound_next[i] = (epoch_step && kept != 3'd0) ? kept - 3'd1 : kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < POSITIONS; i++) begin
        late_count[i]    <= '0;
        pending_count[i] <= '0;
        bound[i]         <= '0;
      end
    end else begin
      for (int i = 0; i < POSITIONS; i++) begin
        late_count[i]    <= late_next[i];
        pending_count[i] <= pending_next[i];
        bound[i]         <= bound_next[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Dropped retires
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_dropped <= '0;
    end else begin
      retire_dropped <= {|retire1_drop, |retire0_drop};
    end
  end

endmodule
