// ==========================================================================
// event_counters.sv: saturating event counters and error flags
// ==========================================================================

module event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] event_counts,
  input  logic [1:0]  stall_events,
  input  logic        clear,
  input  logic [3:0]  read_index,
  output logic [15:0] read_value,
  input  logic        test_enable
);

  localparam int Counters = 8;
  localparam int StallCounters = 2;

  logic [Counters-1:0][15:0] counter_values;
  logic [StallCounters-1:0][15:0] stall_values;
  logic [1:0]                error_flags;

  // counters
  for (genvar index = 0; index < Counters; index++) begin : counter
    logic [1:0]  increment;
    logic [16:0] sum;
    logic        update;
    logic        counter_clock;
    logic [15:0] value;

    assign increment = event_counts[2*index+1:2*index];

    assign sum = {1'b0, value} + {15'd0, increment};

    assign update = clear | (increment != 2'd0);

    clock_gate gate (
      .clk         (clk),
      .enable      (update),
      .test_enable (test_enable),
      .rst_n       (rst_n),
      .gclk        (counter_clock)
    );

    // a carry out sets every bit, so the count stops at 0xFFFF
    always_ff @(posedge counter_clock) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= '0;
      end else begin
        value <= sum[15:0] | {16{sum[16]}};
      end
    end

    assign counter_values[index] = value;
  end

  // stall counters, read at indices 9 and 10
  for (genvar index = 0; index < StallCounters; index++) begin : stall_counter
    logic [16:0] sum;
    logic        update;
    logic        counter_clock;
    logic [15:0] value;

    assign sum = {1'b0, value} + {16'd0, stall_events[index]};

    assign update = clear | stall_events[index];

    clock_gate gate (
      .clk         (clk),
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

  // sticky error flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= '0;
    end else if (clear) begin
      error_flags <= '0;
    end else begin
      error_flags[0] <= error_flags[0] | (event_counts[13:12] != 2'd0);
      error_flags[1] <= error_flags[1] | (event_counts[15:14] != 2'd0);
    end
  end

  // read select
  always_comb begin
    if (!read_index[3]) begin
      read_value = counter_values[read_index[2:0]];
    end else if (read_index[2:0] == 3'd0) begin
      read_value = {14'd0, error_flags};
    end else if (read_index[2:0] == 3'd1) begin
      read_value = stall_values[0];
    end else if (read_index[2:0] == 3'd2) begin
      read_value = stall_values[1];
    end else begin
      read_value = '0;
    end
  end

endmodule
