// ==========================================================================
// pending_buffer.sv: per-slot FIFO of held quads over four banks
// ==========================================================================

module pending_buffer
  import wfu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  // intake
  input  logic       quad0_present,
  input  logic       quad0_slot,
  input  logic       quad1_present,
  input  logic       quad1_slot,
  input  logic       write0_valid,
  input  logic       write0_late,
  input  entry_t     write0_entry,
  input  logic       write1_valid,
  input  logic       write1_late,
  input  entry_t     write1_entry,
  output logic [1:0] room_one,
  output logic [1:0] room_two,
  output logic [1:0] tail_parity,
  output logic [3:0] bank_ready,

  // heads
  output logic [1:0] head_valid,
  output logic [1:0] head_late,
  output entry_t     head0_entry,
  output entry_t     head1_entry,
  input  logic [1:0] head_pop
);

  // Three prefetch entries cover the three cycles from a pop to the next
  // entry's arrival, so one slot alone can issue every cycle.
  localparam int PREFETCH = 3;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  logic [9:0]   tail      [2];
  logic [9:0]   read_next [2];
  logic [9:0]   occupancy [2];
  logic [1:0]   late_flag [2][256];

  for (genvar s = 0; s < 2; s++) begin : slot_pointers
    assign occupancy[s]   = tail[s] - read_next[s];
    assign room_one[s]    = ~occupancy[s][9];
    assign room_two[s]    = ~occupancy[s][9] & (occupancy[s] != 10'd511);
    assign tail_parity[s] = tail[s][0];
  end

  // --------------------------------------------------------------------------
  // Write buffers, one per bank
  // --------------------------------------------------------------------------

  // bank index is {slot, entry parity}
  logic [3:0]  buffer_valid;
  logic [8:0]  buffer_index [4];
  entry_t      buffer_entry [4];
  logic [3:0]  read_on_bank;
  logic [3:0]  buffer_writes;
  logic [8:0]  write0_index;
  logic [8:0]  write1_index;
  logic [3:0]  load_from0;
  logic [3:0]  load_from1;
  logic [3:0]  buffer_gate_enable;
  logic [3:0]  buffer_clk;

  logic [1:0]  request_valid;
  logic [8:0]  request_index [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 2; p++) begin
        read_on_bank[{1'(s), 1'(p)}] = request_valid[s] && request_index[s][0] == 1'(p);
      end
    end
  end

  // a buffer that loses to a read keeps its write for the next cycle
  assign buffer_writes = buffer_valid & ~read_on_bank;
  assign bank_ready    = ~buffer_valid | ~read_on_bank;

  assign write0_index = tail[quad0_slot][8:0];
  assign write1_index = tail[quad1_slot][8:0] + 9'(write0_valid && quad0_slot == quad1_slot);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 2; p++) begin
        logic [1:0] bank;
        bank = {1'(s), 1'(p)};
        load_from0[bank] = write0_valid && quad0_slot == 1'(s) && write0_index[0] == 1'(p);
        load_from1[bank] = write1_valid && quad1_slot == 1'(s) && write1_index[0] == 1'(p);
        buffer_gate_enable[bank] = bank_ready[bank]
                                 && ((quad0_present && quad0_slot == 1'(s) && tail_parity[s] == 1'(p))
                                  || (quad1_present && quad1_slot == 1'(s)));
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : write_buffers
    clock_gate buffer_gate (
      .clk         (clk),
      .enable      (buffer_gate_enable[b]),
      .test_enable (test_enable),
      .rst_n       (rst_n),
      .gclk        (buffer_clk[b])
    );

    entry_t entry_q;

    always_ff @(posedge buffer_clk[b]) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else if (load_from0[b]) begin
        entry_q <= write0_entry;
      end else begin
        entry_q <= write1_entry;
      end
    end

    assign buffer_entry[b] = entry_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid[b] <= 1'b0;
        buffer_index[b] <= '0;
      end else if (load_from0[b]) begin
        buffer_valid[b] <= 1'b1;
        buffer_index[b] <= write0_index;
      end else if (load_from1[b]) begin
        buffer_valid[b] <= 1'b1;
        buffer_index[b] <= write1_index;
      end else if (buffer_writes[b]) begin
        buffer_valid[b] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tails and late flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail[0] <= '0;
      tail[1] <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        tail[s] <= tail[s]
                 + 10'(write0_valid && quad0_slot == 1'(s))
                 + 10'(write1_valid && quad1_slot == 1'(s));
      end
    end
  end

  // flags sit in flops, since the entry fills all 128 bits of the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        for (int a = 0; a < 256; a++) begin
          late_flag[s][a] <= '0;
        end
      end
    end else begin
      if (write0_valid) begin
        late_flag[quad0_slot][write0_index[8:1]][write0_index[0]] <= write0_late;
      end
      if (write1_valid) begin
        late_flag[quad1_slot][write1_index[8:1]][write1_index[0]] <= write1_late;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [127:0] bank_rdata [4];

  for (genvar b = 0; b < 4; b++) begin : banks
    localparam logic [1:0] BANK = 2'(b);

    logic       bank_ce;
    logic       bank_we;
    logic [7:0] bank_addr;

    assign bank_ce   = read_on_bank[b] | buffer_valid[b];
    assign bank_we   = ~read_on_bank[b];
    assign bank_addr = read_on_bank[b] ? request_index[BANK[1]][8:1] : buffer_index[b][8:1];

    sram_256x64 low_half (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (buffer_entry[b][63:0]),
      .rdata (bank_rdata[b][63:0])
    );

    sram_256x64 high_half (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (buffer_entry[b][127:64]),
      .rdata (bank_rdata[b][127:64])
    );
  end

  // --------------------------------------------------------------------------
  // Prefetch reads
  // --------------------------------------------------------------------------

  logic [1:0]          landing_valid;
  logic [1:0]          landing_parity;
  logic [1:0]          landing_late;
  logic [1:0]          prefetch_count [2];
  logic [PREFETCH-1:0] prefetch_write [2];
  logic [PREFETCH-1:0] prefetch_read  [2];
  logic [1:0]          read_start;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [9:0] entry;
      logic [1:0] bank;
      logic       unwritten;
      logic [2:0] in_flight;
      entry     = read_next[s];
      bank      = {1'(s), entry[0]};
      unwritten = buffer_valid[bank] && buffer_index[bank] == entry[8:0] && read_on_bank[bank];
      in_flight = 3'(prefetch_count[s]) + 3'(landing_valid[s]) + 3'(request_valid[s]) - 3'(head_pop[s]);
      read_start[s] = entry != tail[s] && !unwritten && in_flight < 3'(PREFETCH);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        read_next[s]     <= '0;
        request_index[s] <= '0;
      end
      request_valid  <= '0;
      landing_valid  <= '0;
      landing_parity <= '0;
      landing_late   <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (read_start[s]) begin
          read_next[s]     <= read_next[s] + 10'd1;
          request_index[s] <= read_next[s][8:0];
        end
        landing_parity[s] <= request_index[s][0];
        landing_late[s]   <= late_flag[s][request_index[s][8:1]][request_index[s][0]];
      end
      request_valid <= read_start;
      landing_valid <= request_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Prefetch entries
  // --------------------------------------------------------------------------

  entry_t     prefetch_entry [2][PREFETCH];
  logic       prefetch_late  [2][PREFETCH];

  for (genvar s = 0; s < 2; s++) begin : prefetch_slots
    for (genvar e = 0; e < PREFETCH; e++) begin : entries
      logic   entry_clk;
      entry_t entry_q;
      logic   late_q;

      clock_gate entry_gate (
        .clk         (clk),
        .enable      (landing_valid[s] && prefetch_write[s][e]),
        .test_enable (test_enable),
        .rst_n       (rst_n),
        .gclk        (entry_clk)
      );

      // the entry is read only while counted, so its data needs no reset
      always_ff @(posedge entry_clk) begin
        entry_q <= bank_rdata[{1'(s), landing_parity[s]}];
      end

      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          late_q <= 1'b0;
        end else begin
          late_q <= landing_late[s];
        end
      end

      assign prefetch_entry[s][e] = entry_q;
      assign prefetch_late[s][e]  = late_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        prefetch_count[s] <= '0;
        prefetch_write[s] <= PREFETCH'(1);
        prefetch_read[s]  <= PREFETCH'(1);
      end else begin
        prefetch_count[s] <= prefetch_count[s] + 2'(landing_valid[s]) - 2'(head_pop[s]);
        if (landing_valid[s]) begin
          prefetch_write[s] <= {prefetch_write[s][PREFETCH-2:0], prefetch_write[s][PREFETCH-1]};
        end
        if (head_pop[s]) begin
          prefetch_read[s] <= {prefetch_read[s][PREFETCH-2:0], prefetch_read[s][PREFETCH-1]};
        end
      end
    end

    assign head_valid[s] = prefetch_count[s] != 2'd0;
  end

  // heads, selected by the one-hot read pointer
  entry_t head_entry [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head_entry[s] = '0;
      head_late[s]  = 1'b0;
      for (int e = 0; e < PREFETCH; e++) begin
        head_entry[s] = head_entry[s] | ({$bits(entry_t){prefetch_read[s][e]}} & prefetch_entry[s][e]);
        head_late[s]  = head_late[s] | (prefetch_read[s][e] & prefetch_late[s][e]);
      end
    end
  end

  assign head0_entry = head_entry[0];
  assign head1_entry = head_entry[1];

endmodule
