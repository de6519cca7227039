// ============================================================================
// ppf_lookahead.sv  Lookahead: bank hash, slice lookups, window tail
// ============================================================================

module ppf_lookahead #(
  parameter int NUM_BANKS = 6
) (
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       le_valid,
  output logic                       le_ready,
  input  logic                       le_flush,
  input  logic [63:0]                le_entry,
  input  logic [15:0]                le_number,
  input  logic [5:0]                 le_tile_x,
  input  logic [5:0]                 le_tile_y,
  input  logic                       le_first,
  input  logic                       le_last,
  input  logic                       le_frame_last,
  input  logic [34:0]                le_base,
  input  logic [9:0]                 le_lookahead,

  output logic                       flush_done,
  input  logic                       init_request,
  output logic                       dir_init_running,
  input  logic                       drain_busy,

  input  logic [12:0]                head_pos,
  output logic [12:0]                commit_pos,
  output logic [34:0]                pb_base,

  output logic [NUM_BANKS-1:0]       lookup_valid,
  output logic [NUM_BANKS-1:0]       lookup_need,
  input  logic [NUM_BANKS-1:0]       lookup_ready,
  output logic [5:0]                 lookup_set   [NUM_BANKS],
  output logic [13:0]                lookup_tag   [NUM_BANKS],
  output logic [12:0]                lookup_pos   [NUM_BANKS],
  output logic [1:0]                 lookup_corner[NUM_BANKS],
  output logic [2:0]                 lookup_entry [NUM_BANKS],

  input  logic [NUM_BANKS-1:0]       result_valid,
  input  logic [2:0]                 result_entry      [NUM_BANKS],
  input  logic [1:0]                 result_corner     [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]       result_fail,
  input  logic [1:0]                 result_way        [NUM_BANKS],
  input  logic [12:0]                result_pos        [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]       result_link,
  input  logic [12:0]                result_link_pos   [NUM_BANKS],
  input  logic [1:0]                 result_link_corner[NUM_BANKS],

  output logic                       init_active,
  output logic [5:0]                 init_set,
  output logic                       clear,
  output logic                       clear_early,

  output logic                       window_write,
  output logic [12:0]                window_pos,
  output logic [127:0]               window_data,

  output logic [2:0]                 link_valid,
  output logic [2:0][12:0]           link_pos,
  output logic [2:0][1:0]            link_corner,
  output logic [2:0][9:0]            link_distance,

  output logic                       busy,
  output logic                       clock_enable
);

  localparam int ENTRIES = 8;

  localparam logic [1:0] CORNER_NEED     = 2'd0;
  localparam logic [1:0] CORNER_INFLIGHT = 2'd1;
  localparam logic [1:0] CORNER_DONE     = 2'd2;
  localparam logic [1:0] CORNER_WAIT     = 2'd3;
  localparam int         IN_USE_REACH    = 64;

  // ==========================================================================
  // Directory initialization and flush
  // ==========================================================================

  // An initialization is pending after a core reset and after BIST. A flush
  // token from the list reader waits until every earlier triangle has left
  // the head and every fetch has been written, then runs the same sequence
  // and is consumed in the cycle that pulses flush_done.
  logic       init_pending;
  logic       init_running;
  logic [6:0] init_count;
  logic       flush_running;
  logic       pipeline_empty;
  logic       window_empty;
  logic       drained;
  logic       init_start;
  logic       init_finish;
  logic [12:0] alloc_pos;
  logic        request_seen;

  assign window_empty = (alloc_pos == head_pos);
  assign drained = pipeline_empty & window_empty & ~drain_busy;
  logic init_ready;

  assign init_ready = ~init_running & ~flush_done & (init_pending | (le_valid & le_flush & ~flush_running));
  assign init_start = init_ready & drained;
  assign init_finish = init_running & (init_count == 7'd64);

  always_ff @(posedge clk) begin
    if (reset) begin
      init_pending <= 1'b1;
      init_running <= 1'b0;
      flush_running <= 1'b0;
      init_count <= '0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      if (init_start) begin
        init_running <= 1'b1;
        init_count <= '0;
        flush_running <= ~init_pending;
        init_pending <= 1'b0;
      end else if (init_finish) begin
        init_running <= 1'b0;
        flush_running <= 1'b0;
        flush_done <= flush_running;
      end else if (init_running) begin
        init_count <= init_count + 7'd1;
      end
      if (init_request & ~request_seen) begin
        init_pending <= 1'b1;
      end
    end
  end

  // BIST holds its request until it sees the initialization pending
  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= init_request;
    end
  end

  // The slices register these, so sets 0 to 63 are written in the cycles
  // after init_count 0 to 63.
  assign init_active = init_running & ~init_count[6];
  assign init_set = init_count[5:0];
  assign clear = init_start;
  assign clear_early = init_ready;
  assign dir_init_running = init_pending | init_running;

  // ==========================================================================
  // Stage A: entry acceptance and pacing
  // ==========================================================================

  logic        a_valid;
  logic [63:0] a_entry;
  logic [15:0] a_number;
  logic [5:0]  a_tile_x;
  logic [5:0]  a_tile_y;
  logic        a_first;
  logic        a_last;
  logic        a_frame_last;
  logic [12:0] a_pos;
  logic        a_advance;
  logic        accept;
  logic [12:0] occupancy;
  logic        paced;

  logic        b_valid;
  logic        b_advance;

  // The window counts every position handed out and not yet sent
  assign occupancy = alloc_pos - head_pos;
  assign paced = occupancy < {3'b000, le_lookahead};
  assign accept = le_valid & ~le_flush & paced & ~init_running & ~init_pending & (~a_valid | a_advance);
  assign le_ready = accept | (flush_done & le_flush);

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      alloc_pos <= '0;
    end else begin
      if (accept) begin
        a_valid <= 1'b1;
        alloc_pos <= alloc_pos + 13'd1;
      end else if (a_advance) begin
        a_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      a_entry <= le_entry;
      a_number <= le_number;
      a_tile_x <= le_tile_x;
      a_tile_y <= le_tile_y;
      a_first <= le_first;
      a_last <= le_last;
      a_frame_last <= le_frame_last;
      a_pos <= alloc_pos;
      pb_base <= le_base;
    end
  end

  // ==========================================================================
  // Stage B: hash sums and repeated blocks
  // ==========================================================================

  logic [63:0]      b_entry;
  logic [15:0]      b_number;
  logic [5:0]       b_tile_x;
  logic [5:0]       b_tile_y;
  logic             b_first;
  logic             b_last;
  logic             b_frame_last;
  logic [12:0]      b_pos;
  logic [2:0][14:0] b_sum;
  logic [2:0]       b_repeat;

  assign a_advance = a_valid & (~b_valid | b_advance);

  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= 1'b0;
    end else if (a_advance) begin
      b_valid <= 1'b1;
    end else if (b_advance) begin
      b_valid <= 1'b0;
    end
  end

  // A corner that repeats an earlier corner's block is not looked up. It
  // takes that corner's way, so both carry the same block.
  always_ff @(posedge clk) begin
    if (a_advance) begin
      b_entry <= a_entry;
      b_number <= a_number;
      b_tile_x <= a_tile_x;
      b_tile_y <= a_tile_y;
      b_first <= a_first;
      b_last <= a_last;
      b_frame_last <= a_frame_last;
      b_pos <= a_pos;
      for (int c = 0; c < 3; c++) begin
        b_sum[c] <= {9'd0, a_entry[20*c +: 6]} + {1'b0, a_entry[20*c+6 +: 14]};
      end
      b_repeat[0] <= a_entry[39:20] == a_entry[19:0];
      b_repeat[1] <= a_entry[59:40] == a_entry[19:0];
      b_repeat[2] <= (a_entry[59:40] == a_entry[39:20]) & (a_entry[59:40] != a_entry[19:0]);
    end
  end

  // ==========================================================================
  // Reorder buffer
  // ==========================================================================

  // Triangles wait here from their first lookup until every corner is
  // placed, and leave in order into the window. A corner that finds no way
  // returns to the need state and is looked up again, which is idempotent.
  logic [ENTRIES-1:0]            entry_valid;
  logic [ENTRIES-1:0][63:0]      entry_list;
  logic [ENTRIES-1:0][15:0]      entry_number;
  logic [ENTRIES-1:0][5:0]       entry_tile_x;
  logic [ENTRIES-1:0][5:0]       entry_tile_y;
  logic [ENTRIES-1:0][2:0]       entry_flags;
  logic [ENTRIES-1:0][12:0]      entry_pos;
  logic [ENTRIES-1:0][2:0][2:0]  entry_bank;
  logic [ENTRIES-1:0][2:0]       entry_repeat;
  logic [ENTRIES-1:0][2:0][1:0]  entry_state;
  logic [ENTRIES-1:0][2:0][1:0]  entry_way;
  logic [ENTRIES-1:0][2:0]       entry_through;

  logic [2:0] rob_head;
  logic       oldest_waited;
  logic [2:0] rob_tail;
  logic [3:0] rob_count;
  logic       rob_insert;
  logic       rob_commit;

  logic [2:0][2:0] b_bank;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      b_bank[c] = 3'(b_sum[c] % 15'(NUM_BANKS));
    end
  end

  assign b_advance = b_valid & (rob_count != 4'(ENTRIES));
  assign rob_insert = b_advance;
  assign pipeline_empty = ~a_valid & ~b_valid & (rob_count == 4'd0);

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic                  issue_found;
  logic [2:0]            issue_entry;
  logic [2:0]            issue_corner;
  logic [2:0][2:0]       issue_bank;

  always_comb begin
    issue_found = 1'b0;
    issue_entry = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      logic [2:0] slot;
      slot = rob_head + 3'(i);
      if (entry_valid[slot] && ((entry_state[slot][0] == CORNER_NEED) || (entry_state[slot][1] == CORNER_NEED) || (entry_state[slot][2] == CORNER_NEED))) begin
        issue_found = 1'b1;
        issue_entry = slot;
      end
    end

    // The lowest waiting corner of each bank goes if its slice is ready
    issue_bank = entry_bank[issue_entry];
    for (int c = 0; c < 3; c++) begin
      issue_corner[c] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (issue_bank[c] == 3'(b)) begin
          issue_corner[c] = issue_found & (entry_state[issue_entry][c] == CORNER_NEED) & lookup_ready[b];
        end
      end
      for (int d = 0; d < c; d++) begin
        if ((entry_state[issue_entry][d] == CORNER_NEED) && (issue_bank[d] == issue_bank[c])) begin
          issue_corner[c] = 1'b0;
        end
      end
    end

    for (int b = 0; b < NUM_BANKS; b++) begin
      lookup_valid[b] = 1'b0;
      lookup_set[b] = '0;
      lookup_tag[b] = '0;
      lookup_corner[b] = '0;
      for (int c = 0; c < 3; c++) begin
        if (issue_corner[c] && (issue_bank[c] == 3'(b))) begin
          lookup_valid[b] = 1'b1;
          lookup_set[b] = entry_list[issue_entry][20*c +: 6];
          lookup_tag[b] = entry_list[issue_entry][20*c+6 +: 14];
          lookup_corner[b] = 2'(c);
        end
      end
      lookup_pos[b] = entry_pos[issue_entry];
      lookup_entry[b] = issue_entry;
    end
  end

  // ==========================================================================
  // Results and commit
  // ==========================================================================

  // A lookup that fails farther than IN_USE_REACH from the head found only
  // ways in use, which a slice evicts only near the head. The corner waits
  // until its triangle comes that near instead of looking up again in every
  // round, which would keep the slices busy without any work.
  logic [ENTRIES-1:0]      entry_near;
  logic [ENTRIES-1:0][2:0] entry_wake;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [12:0] distance;
      distance = entry_pos[e] - head_pos;
      entry_near[e] = distance < 13'(IN_USE_REACH);
      for (int c = 0; c < 3; c++) begin
        entry_wake[e][c] = entry_valid[e] & (entry_state[e][c] == CORNER_WAIT) & entry_near[e];
      end
    end
  end

  assign rob_commit = entry_valid[rob_head]
                    & (entry_state[rob_head][0] == CORNER_DONE)
                    & (entry_state[rob_head][1] == CORNER_DONE)
                    & (entry_state[rob_head][2] == CORNER_DONE);

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      entry_valid <= '0;
      rob_head <= '0;
      rob_tail <= '0;
      rob_count <= '0;
    end else begin
      if (rob_insert) begin
        entry_valid[rob_tail] <= 1'b1;
        rob_tail <= rob_tail + 3'd1;
      end
      if (rob_commit) begin
        entry_valid[rob_head] <= 1'b0;
        rob_head <= rob_head + 3'd1;
      end
      rob_count <= rob_count + 4'(rob_insert) - 4'(rob_commit);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int c = 0; c < 3; c++) begin
        if (entry_wake[e][c]) begin
          entry_state[e][c] <= CORNER_NEED;
        end
      end
    end

    if (rob_insert) begin
      entry_list[rob_tail] <= b_entry;
      entry_number[rob_tail] <= b_number;
      entry_tile_x[rob_tail] <= b_tile_x;
      entry_tile_y[rob_tail] <= b_tile_y;
      entry_flags[rob_tail] <= {b_frame_last, b_last, b_first};
      entry_pos[rob_tail] <= b_pos;
      entry_bank[rob_tail] <= b_bank;
      entry_repeat[rob_tail] <= b_repeat;
      entry_through[rob_tail] <= '0;
      entry_state[rob_tail][0] <= CORNER_NEED;
      entry_state[rob_tail][1] <= b_repeat[0] ? CORNER_DONE : CORNER_NEED;
      entry_state[rob_tail][2] <= (b_repeat[1] | b_repeat[2]) ? CORNER_DONE : CORNER_NEED;
    end

    for (int c = 0; c < 3; c++) begin
      if (issue_corner[c]) begin
        entry_state[issue_entry][c] <= CORNER_INFLIGHT;
      end
    end

    // The oldest triangle, once the head has sent every triangle before it,
    // takes a corner that finds no way as a read-through at the head. The
    // ways and table entries held by younger triangles could otherwise keep
    // it waiting for ever.
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (result_valid[b]) begin
        if (result_fail[b] & ~(oldest_waited & (result_entry[b] == rob_head))) begin
          entry_state[result_entry[b]][result_corner[b]] <= entry_near[result_entry[b]] ? CORNER_NEED : CORNER_WAIT;
        end else begin
          entry_state[result_entry[b]][result_corner[b]] <= CORNER_DONE;
        end
        entry_way[result_entry[b]][result_corner[b]] <= result_way[b];
        entry_through[result_entry[b]][result_corner[b]] <= result_fail[b];
      end
    end
  end

  assign oldest_waited = entry_pos[rob_head] == head_pos;

  // Repeated corners take the way of the corner they repeat
  logic [2:0][1:0] head_way;

  always_comb begin
    head_way = entry_way[rob_head];
    if (entry_repeat[rob_head][0]) begin
      head_way[1] = head_way[0];
    end
    if (entry_repeat[rob_head][1]) begin
      head_way[2] = head_way[0];
    end
    if (entry_repeat[rob_head][2]) begin
      head_way[2] = head_way[1];
    end
  end

  // Window word: list entry, tile fields, way, bank, repeat and
  // read-through flags. The head may read a slot from the cycle after its
  // write.
  always_ff @(posedge clk) begin
    if (reset) begin
      window_write <= 1'b0;
      commit_pos <= '0;
    end else begin
      window_write <= rob_commit;
      if (window_write) begin
        commit_pos <= window_pos + 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rob_commit) begin
      window_pos <= entry_pos[rob_head];
      window_data <= {12'd0,
                      entry_through[rob_head],
                      entry_repeat[rob_head],
                      entry_bank[rob_head],
                      head_way,
                      entry_flags[rob_head],
                      entry_tile_y[rob_head],
                      entry_tile_x[rob_head],
                      entry_number[rob_head],
                      entry_list[rob_head]};
    end
  end

  // ==========================================================================
  // Links
  // ==========================================================================

  // In one cycle the results come from one issue, so their corners differ
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      link_valid <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        link_valid[c] <= 1'b0;
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (result_valid[b] && result_link[b] && (result_corner[b] == 2'(c))) begin
            link_valid[c] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (result_valid[b] && result_link[b] && (result_corner[b] == 2'(c))) begin
          logic [12:0] distance;
          distance = result_pos[b] - result_link_pos[b];
          link_pos[c] <= result_link_pos[b];
          link_corner[c] <= result_link_corner[b];
          link_distance[c] <= distance[9:0];
        end
      end
    end
  end

  assign busy = ~pipeline_empty | init_pending | init_running | flush_done | window_write | (|link_valid)
              | (le_valid & le_flush);

  // A waiting corner of each bank, from registers only, for the slices'
  // root gate enables
  always_comb begin
    lookup_need = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int c = 0; c < 3; c++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (entry_valid[e] && (entry_state[e][c] == CORNER_NEED) && (entry_bank[e][c] == 3'(b))) begin
            lookup_need[b] = 1'b1;
          end
        end
      end
    end
  end

  // Root gate enable, high when a register can change at the next edge. A
  // full reorder buffer whose corners are all in flight or waiting, and an
  // entry held back by pacing, leave it low.
  assign clock_enable = reset | (init_request ^ request_seen) | init_ready | init_running | flush_done
                      | accept | a_advance | b_advance | (|lookup_valid) | (|result_valid) | rob_commit
                      | window_write | (|link_valid) | (|entry_wake);


  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Checks wait until the core reset is known and low, because a four-state
  // run starts with every register unknown until the synchronizer fills.

  // A slice returns a result only for a corner that is in flight
  logic [NUM_BANKS-1:0] result_stray;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      result_stray[b] = result_valid[b] & ~(entry_valid[result_entry[b]]
                        & (entry_state[result_entry[b]][result_corner[b]] == CORNER_INFLIGHT));
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0) result_stray == '0);

endmodule
