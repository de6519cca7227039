// ============================================================================
// ppf_evict_table.sv  Evicted-in-use table with per-bank reservations
// ============================================================================

module ppf_evict_table #(
  parameter int NUM_BANKS = 6
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       clear,
  input  logic                       clear_early,

  input  logic [NUM_BANKS-1:0]       insert_valid,
  input  logic [NUM_BANKS-1:0][19:0] insert_index,
  input  logic [NUM_BANKS-1:0][12:0] insert_seen,
  output logic [NUM_BANKS-1:0]       allow,

  input  logic [12:0]                head_pos,
  input  logic [2:0][19:0]           check_index,
  output logic [2:0]                 check_match,

  output logic                       busy,
  output logic                       clock_enable
);

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0][19:0] entry_index;
  logic [ENTRIES-1:0][12:0] entry_seen;
  logic [ENTRIES-1:0]       entry_reserved;
  logic [ENTRIES-1:0]       entry_ahead;

  logic [NUM_BANKS-1:0]       reservation_valid;
  logic [NUM_BANKS-1:0][3:0]  reservation_slot;

  // ==========================================================================
  // Entry state
  // ==========================================================================

  // An entry stays relevant while the head has not passed its last-seen
  // position.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [12:0] distance;
      distance = entry_seen[e] - head_pos;
      entry_ahead[e] = ~distance[12];
    end
  end

  always_comb begin
    entry_reserved = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (reservation_valid[b]) begin
        entry_reserved[reservation_slot[b]] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Reservations
  // ==========================================================================

  // Each bank holds one free entry in reserve, so that an in-use eviction in
  // any cycle finds its entry without a search across banks. At most one
  // bank is refilled per cycle.
  logic                 refill;
  logic [3:0]           refill_slot;
  logic [NUM_BANKS-1:0] refill_bank;
  logic [ENTRIES-1:0]   free;

  always_comb begin
    free = ~entry_valid & ~entry_reserved;
    refill = 1'b0;
    refill_slot = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free[e]) begin
        refill = 1'b1;
        refill_slot = 4'(e);
      end
    end
    refill_bank = '0;
    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (!reservation_valid[b] && !insert_valid[b]) begin
        refill_bank = '0;
        refill_bank[b] = refill;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      reservation_valid <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (insert_valid[b]) begin
          reservation_valid[b] <= 1'b0;
        end else if (refill_bank[b]) begin
          reservation_valid[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (refill_bank[b]) begin
        reservation_slot[b] <= refill_slot;
      end
    end
  end

  assign allow = reservation_valid;

  // ==========================================================================
  // Insert and retire
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_valid[e] & ~entry_ahead[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (insert_valid[b]) begin
          entry_valid[reservation_slot[b]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (insert_valid[b]) begin
        entry_index[reservation_slot[b]] <= insert_index[b];
        entry_seen[reservation_slot[b]] <= insert_seen[b];
      end
    end
  end

  // ==========================================================================
  // Head check
  // ==========================================================================

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      check_match[c] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        check_match[c] = check_match[c] | (entry_valid[e] & entry_ahead[e] & (entry_index[e] == check_index[c]));
      end
    end
  end

  // A bank without a reservation is refilled in a later cycle, after the
  // last entry may have retired
  assign busy = (|entry_valid) | ~(&reservation_valid);

  // Root gate enable share, high when an entry or reservation can change
  assign clock_enable = reset | clear_early | (|insert_valid) | (|refill_bank) | (|(entry_valid & ~entry_ahead));

  // Checks wait until the core reset is known and low, because a four-state
  // run starts with every register unknown until the synchronizer fills.

  // A bank inserts only into the entry it holds in reserve
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (insert_valid & ~reservation_valid) == '0);

endmodule
