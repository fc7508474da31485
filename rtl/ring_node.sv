// ==========================================================================
// ring_node.sv: ring frame handling and configuration registers
// ==========================================================================

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_enable,
  input  logic [15:0] ring_in,
  output logic [15:0] ring_out,
  output logic [7:0]  cfg_flush_interval,
  output logic        cfg_clear_request,
  input  logic        cfg_clear_taken,
  output logic        snap_start,
  output logic [3:0]  snap_index,
  input  logic        snap_done,
  input  logic [15:0] snap_value
);

  // register map
  localparam logic [7:0]  AddressIdent  = 8'h00;
  localparam logic [7:0]  AddressFlush  = 8'h01;
  localparam logic [7:0]  AddressStatus = 8'h02;
  localparam logic [7:0]  AddressSelect = 8'h03;
  localparam logic [7:0]  AddressData   = 8'h04;
  localparam logic [7:0]  AddressClear  = 8'h05;
  localparam logic [15:0] Ident         = 16'h5746;
  localparam logic [7:0]  FlushReset    = 8'h20;

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------

  logic        data_expected;
  logic        data_served;
  logic        data_write;
  logic [7:0]  data_address;
  logic        command;
  logic        command_done;
  logic [4:0]  command_hops;
  logic        command_here;
  logic        write_strobe;
  logic [15:0] read_value;
  logic [15:0] next_word;
  logic [15:0] ring_word;

  // word after a command is always its data word
  assign command = ring_in[15] && !data_expected;

  assign command_done = ring_in[13];

  assign command_hops = ring_in[12:8];

  assign command_here = command && !command_done && (command_hops == 5'd0);

  // pending data word
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      data_expected <= 1'b0;
      data_served <= 1'b0;
      data_write <= 1'b0;
      data_address <= '0;
    end else begin
      data_expected <= command;
      data_served <= command_here;
      data_write <= ring_in[14];
      data_address <= ring_in[7:0];
    end
  end

  assign write_strobe = data_served && data_write;

  // outgoing word
  always_comb begin
    if (data_served && !data_write) begin
      next_word = read_value;
    end else if (command_here) begin
      next_word = {ring_in[15:14], 1'b1, ring_in[12:0]};
    end else if (command && !command_done) begin
      next_word = {ring_in[15:13], command_hops - 5'd1, ring_in[7:0]};
    end else begin
      next_word = ring_in;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_word <= '0;
    end else begin
      ring_word <= next_word;
    end
  end

  // The reset is asserted asynchronously, so the output is gated with it to
  // fall at once instead of at the next edge, as the core ports do.
  assign ring_out = ring_word & {16{ring_rst_n}};

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic        flush_write;
  logic        select_write;
  logic        clear_write;
  logic        flush_clock;
  logic [7:0]  flush_interval;
  logic [3:0]  snap_select;
  logic        snap_valid;
  logic        snap_busy;
  logic        data_clock;
  logic [15:0] snap_data;

  assign flush_write = write_strobe && (data_address == AddressFlush);

  assign select_write = write_strobe && (data_address == AddressSelect) && !snap_busy;

  assign clear_write = write_strobe && (data_address == AddressClear) && ring_in[0];

  // flush interval
  clock_gate flush_gate (
    .clk         (ring_clk),
    .enable      (flush_write),
    .test_enable (test_enable),
    .rst_n       (ring_rst_n),
    .gclk        (flush_clock)
  );

  always_ff @(posedge flush_clock) begin
    if (!ring_rst_n) begin
      flush_interval <= FlushReset;
    end else begin
      flush_interval <= ring_in[7:0];
    end
  end

  // snapshot select and status
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snap_select <= '0;
    end else if (select_write) begin
      snap_select <= ring_in[3:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snap_valid <= 1'b0;
      snap_busy <= 1'b0;
      snap_start <= 1'b0;
    end else begin
      snap_valid <= (snap_valid || snap_done) && !select_write;
      snap_busy <= (snap_busy || select_write) && !snap_done;
      snap_start <= select_write;
    end
  end

  // snapshot data
  clock_gate data_gate (
    .clk         (ring_clk),
    .enable      (snap_done),
    .test_enable (test_enable),
    .rst_n       (ring_rst_n),
    .gclk        (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (!ring_rst_n) begin
      snap_data <= '0;
    end else begin
      snap_data <= snap_value;
    end
  end

  // clear request, held until a transfer takes it
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      cfg_clear_request <= 1'b0;
    end else if (clear_write) begin
      cfg_clear_request <= 1'b1;
    end else if (cfg_clear_taken) begin
      cfg_clear_request <= 1'b0;
    end
  end

  // read select
  always_comb begin
    case (data_address)
      AddressIdent:  read_value = Ident;
      AddressFlush:  read_value = {8'd0, flush_interval};
      AddressStatus: read_value = {14'd0, snap_busy, snap_valid};
      AddressSelect: read_value = {12'd0, snap_select};
      AddressData:   read_value = snap_data;
      default:       read_value = '0;
    endcase
  end

  assign cfg_flush_interval = flush_interval;

  assign snap_index = snap_select;

endmodule
