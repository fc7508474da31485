// ==========================================================================
// skid_buffer.sv: two-entry valid/ready buffer with registered ready
// ==========================================================================

module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             ready_q;
  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             skid_clk;

  logic in_fire;
  logic out_free;
  logic skid_valid_next;

  assign in_fire  = in_valid & ready_q;
  assign out_free = ~out_valid_q | out_ready;

  // skid register
  // Capture the input whenever the skid is empty, so the gate needs only the registered ready.
  clock_gate skid_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid_data_q <= '0;
    end else begin
      skid_data_q <= in_data;
    end
  end

  // occupancy
  always_comb begin
    if (out_free) begin
      skid_valid_next = 1'b0;
    end else begin
      skid_valid_next = skid_valid_q | in_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
      ready_q      <= 1'b1;
    end else begin
      skid_valid_q <= skid_valid_next;
      ready_q      <= ~skid_valid_next;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q  <= '0;
    end else if (out_free) begin
      out_valid_q <= skid_valid_q | in_fire;
      if (skid_valid_q) begin
        out_data_q <= skid_data_q;
      end else if (in_fire) begin
        out_data_q <= in_data;
      end
    end
  end

  assign in_ready  = ready_q;
  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;

endmodule
