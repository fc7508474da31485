// ==========================================================================
// patch_logic.sv: stall counter logic added by the 1.2 ECO
// ==========================================================================

// The ECO stage places this logic into the 1.1 layout. Its inputs are nets
// that the 1.1 netlist already has: ports, register outputs, the test
// enable of the counter clock gates and the next values of the snapshot
// register. Registers are named as synthesis of the patched RTL names them.
module patch_logic (
  input  logic        event_clk,
  input  logic [1:0]  counter_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        test_enable,
  input  logic        reset_stage_one_n,
  input  logic        reset_stage_two_n,
  input  logic        clear_window_n,
  input  logic        captured_clear_n,
  input  logic [3:0]  read_index_n,
  input  logic        rast_valid,
  input  logic        rast_ready,
  input  logic        warp_valid,
  input  logic        warp_ready,
  input  logic [15:0] snapshot_next_old,
  output logic [15:0] snapshot_next
);

  logic        core_rst_n;
  logic        clear;
  logic [3:0]  read_index;
  logic [1:0]  stall_events;
  logic [15:0] stall_value;

  // core reset and counter clear as the 1.1 logic forms them
  assign core_rst_n = rst_n & (test_mode | (~reset_stage_one_n & ~reset_stage_two_n));
  assign clear      = ~clear_window_n & ~captured_clear_n;
  assign read_index = ~read_index_n;

  // stall events
  always_ff @(posedge event_clk) begin
    if (!core_rst_n) begin
      stall_events <= '0;
    end else begin
      stall_events[0] <= rast_valid & ~rast_ready;
      stall_events[1] <= warp_valid & ~warp_ready;
    end
  end

  patch_counters counters (
    .counter_clk  (counter_clk),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .clear        (clear),
    .stall_events (stall_events),
    .read_index   (read_index),
    .read_value   (stall_value)
  );

  // Indices 9 and 10 read zero in 1.1, so their values are ORed into the
  // snapshot register's next value, which holds the reset term already.
  // That value comes late through the 1.1 read select, so a fast kit gate
  // joins the two as the last stage, and synthesis cannot merge it.
  logic [15:0] stall_next;

  assign stall_next = {16{core_rst_n}} & stall_value;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : snapshot_join
    OR2x2_ASAP7_75t_SL gate (
      .A (snapshot_next_old[bit_index]),
      .B (stall_next[bit_index]),
      .Y (snapshot_next[bit_index])
    );
  end

endmodule

module patch_counters (
  input  logic [1:0]  counter_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,
  input  logic [1:0]  stall_events,
  input  logic [3:0]  read_index,
  output logic [15:0] read_value
);

  logic [1:0][15:0] stall_values;

  for (genvar index = 0; index < 2; index++) begin : stall_counter
    logic [16:0] sum;
    logic        update;
    logic        counter_clock;
    logic [15:0] value;

    assign sum = {1'b0, value} + {16'd0, stall_events[index]};

    assign update = clear | stall_events[index];

    clock_gate gate (
      .clk         (counter_clk[index]),
      .enable      (update),
      .test_enable (test_enable),
      .rst_n       (rst_n),
      .gclk        (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= '0;
      end else begin
        value <= sum[15:0] | {16{sum[16]}};
      end
    end

    assign stall_values[index] = value;
  end

  // index 9, then 10
  always_comb begin
    if (read_index == 4'd9) begin
      read_value = stall_values[0];
    end else if (read_index == 4'd10) begin
      read_value = stall_values[1];
    end else begin
      read_value = '0;
    end
  end

endmodule
