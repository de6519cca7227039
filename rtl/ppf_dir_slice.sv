// ============================================================================
// ppf_dir_slice.sv  Directory slice and data SRAM of one bank
// ============================================================================

module ppf_dir_slice #(
  parameter int BANK        = 0,
  parameter bit POWER_GATES = 1'b1
) (
  input  logic                  clk,
  input  logic                  free_clk,
  input  logic                  reset,
  input  logic                  sweep_run,
  input  logic                  scan_mode,

  input  logic                  init_request,
  input  logic [5:0]            init_request_set,

  input  logic                  lookup_valid,
  input  logic                  lookup_need,
  output logic                  lookup_ready,
  input  logic [5:0]            lookup_set,
  input  logic [13:0]           lookup_tag,
  input  logic [12:0]           lookup_pos,
  input  logic [1:0]            lookup_corner,
  input  logic [2:0]            lookup_entry,

  output logic                  result_valid,
  output logic [2:0]            result_entry,
  output logic [1:0]            result_corner,
  output logic                  result_fail,
  output logic [1:0]            result_way,
  output logic [12:0]           result_pos,
  output logic                  result_link,
  output logic [12:0]           result_link_pos,
  output logic [1:0]            result_link_corner,

  input  logic                  demand_valid,
  output logic                  demand_ready,
  input  logic [5:0]            demand_set,
  input  logic [13:0]           demand_tag,
  input  logic [1:0]            demand_corner,
  output logic                  demand_done,
  output logic                  demand_hit,
  output logic [1:0]            demand_way,
  output logic [1:0]            demand_done_corner,
  input  logic [2:0]            unlock,

  input  logic [5:0]            protect_valid,
  input  logic [5:0][2:0]       protect_bank,
  input  logic [5:0][5:0]       protect_set,
  input  logic [5:0][1:0]       protect_way,
  input  logic [12:0]           head_pos,

  input  logic                  evict_allow,
  output logic                  evict_valid,
  output logic [19:0]           evict_index,
  output logic [12:0]           evict_seen,

  output logic                  fetch_valid,
  input  logic                  fetch_ready,
  input  logic                  fetch_free,
  output logic [5:0]            fetch_set,
  output logic [1:0]            fetch_way,
  output logic [13:0]           fetch_tag,

  output logic                  read_busy,
  input  logic                  fill_valid,
  input  logic [5:0]            fill_set,
  input  logic [1:0]            fill_way,
  input  logic                  fill_error,
  input  logic [255:0]          fill_data,

  input  logic                  read_valid,
  input  logic [5:0]            read_set,
  input  logic [1:0]            read_way,
  output logic [255:0]          read_data,
  output logic                  read_error,

  input  logic [5:0]            check_set,
  input  logic [1:0]            check_way,
  output logic                  check_pending,

  output logic                  alloc_valid,
  output logic [5:0]            alloc_set,
  output logic [1:0]            alloc_way,

  input  logic                  next_valid,
  input  logic [5:0]            next_set,
  input  logic [1:0]            next_way,
  input  logic [15:0]           next_field,

  input  logic                  bist_active,
  input  logic                  bist_select,
  input  logic                  bist_read,
  input  logic                  bist_write,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_invert,
  input  logic                  bist_clear,
  output logic [3:0]            bist_fail,

  output logic                  busy,
  output logic                  clock_enable
);

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_DEMAND = 2'd1;
  localparam logic [1:0] OP_SCRUB  = 2'd2;
  localparam int FETCH_DEPTH = 8;
  localparam int FIRST_DEPTH = 8;
  localparam int FIRST_URGENT = 3;
  localparam int IN_USE_REACH = 64;

  // ==========================================================================
  // Directory initialization
  // ==========================================================================

  logic       init_active;
  logic [5:0] init_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b0;
    end else begin
      init_active <= init_request;
    end
  end

  always_ff @(posedge clk) begin
    if (init_request) begin
      init_set <= init_request_set;
    end
  end

  // ==========================================================================
  // Position helpers
  // ==========================================================================

  // a is strictly newer than b in the 13-bit position space
  function automatic logic newer(input logic [12:0] a, input logic [12:0] b);
    logic [12:0] difference;
    difference = a - b;
    return (difference != 13'd0) & ~difference[12];
  endfunction

  // ==========================================================================
  // Update registers
  // ==========================================================================

  // update_1 holds the update of the previous cycle's L2 stage and drives the
  // RF write ports; update_2 holds the one before, which the RF read of the
  // current L1a stage can still miss.
  logic        update_1_valid;
  logic [5:0]  update_1_set;
  logic [3:0]  update_1_touch;
  logic [3:0]  update_1_tag_write;
  logic [3:0]  update_1_seen_write;
  logic [3:0]  update_1_live_clear;
  logic [13:0] update_1_tag;
  logic [12:0] update_1_seen;
  logic [1:0]  update_1_corner;
  logic [12:0] update_1_distance;
  logic        update_1_first_use;
  logic        update_1_evict;

  logic        update_2_valid;
  logic [5:0]  update_2_set;
  logic [3:0]  update_2_tag_write;
  logic [3:0]  update_2_seen_write;
  logic [3:0]  update_2_live_clear;
  logic [13:0] update_2_tag;
  logic [12:0] update_2_seen;
  logic [1:0]  update_2_corner;

  // ==========================================================================
  // Queues
  // ==========================================================================

  logic [FETCH_DEPTH-1:0]       fetch_queue_valid;
  logic [FETCH_DEPTH-1:0][5:0]  fetch_queue_set;
  logic [FETCH_DEPTH-1:0][1:0]  fetch_queue_way;
  logic [FETCH_DEPTH-1:0][13:0] fetch_queue_tag;

  logic [FIRST_DEPTH-1:0]       first_queue_valid;
  logic [FIRST_DEPTH-1:0][5:0]  first_queue_set;
  logic [FIRST_DEPTH-1:0][1:0]  first_queue_way;
  logic [FIRST_DEPTH-1:0][12:0] first_queue_pos;

  logic        first_last_valid;
  logic [5:0]  first_last_set;
  logic [1:0]  first_last_way;
  logic [12:0] first_last_pos;

  // ==========================================================================
  // Pending, error and lock state
  // ==========================================================================

  logic [63:0][3:0] pending;
  logic [63:0][3:0] fetch_error;
  logic [2:0]       lock_valid;
  logic [2:0][5:0]  lock_set;
  logic [2:0][1:0]  lock_way;

  // ==========================================================================
  // L0: operation select
  // ==========================================================================

  logic        scrub_wanted;
  logic [5:0]  scrub_set;
  logic        scrub_ready;
  logic        scrub_force;
  logic        sweep_closing;
  logic        space_ok;
  logic        take_demand;
  logic        take_lookup;
  logic        take_scrub;

  logic        l0_valid;
  logic [1:0]  l0_kind;
  logic [5:0]  l0_set;
  logic [13:0] l0_tag;
  logic [12:0] l0_pos;
  logic [1:0]  l0_corner;
  logic [2:0]  l0_entry;

  // A lookup accepted now can still push into a queue from L0, L1a, L1b, L2
  // and itself, so five entries must be free.
  assign space_ok = (fetch_queue_valid[FETCH_DEPTH-5] == 1'b0) & (first_queue_valid[FIRST_DEPTH-5] == 1'b0);

  // scrub_set is registered from the covered flags of the previous cycle, so
  // it cannot yet exclude a scrub taken then, and no scrub follows a scrub.
  assign scrub_ready = sweep_run & scrub_wanted & ~(l0_valid & (l0_kind == OP_SCRUB));
  assign scrub_force = sweep_closing & scrub_ready;

  assign demand_ready = ~init_active;
  assign lookup_ready = ~init_active & ~demand_valid & ~scrub_force & space_ok;

  assign take_demand = demand_valid & ~init_active;
  assign take_lookup = lookup_valid & lookup_ready;
  assign take_scrub = ~init_active & ~take_demand & scrub_ready & (scrub_force | ~take_lookup);

  always_ff @(posedge clk) begin
    if (reset) begin
      l0_valid <= 1'b0;
    end else begin
      l0_valid <= take_demand | take_lookup | take_scrub;
    end
  end

  always_ff @(posedge clk) begin
    if (take_demand) begin
      l0_kind <= OP_DEMAND;
      l0_set <= demand_set;
      l0_tag <= demand_tag;
      l0_corner <= demand_corner;
    end else if (take_lookup) begin
      l0_kind <= OP_LOOKUP;
      l0_set <= lookup_set;
      l0_tag <= lookup_tag;
      l0_pos <= lookup_pos;
      l0_corner <= lookup_corner;
      l0_entry <= lookup_entry;
    end else if (take_scrub) begin
      l0_kind <= OP_SCRUB;
      l0_set <= scrub_set;
    end
  end

  // ==========================================================================
  // Scrub sweep
  // ==========================================================================

  // Every set is covered once per sweep of at least 2048 cycles, either by a
  // lookup, which reads RF 1 and clears its set's dead live bits in its own
  // update, or by a scrub. Scrubs take free cycles, and are forced over
  // lookups only in the last 256 cycles. A sweep with a set still uncovered
  // at its end is held open until that set is scrubbed.
  logic [10:0] sweep_count;
  logic [63:0] covered;
  logic [63:0] covered_view;
  logic [63:0] covered_next;
  logic        sweep_restart;
  logic        lowest_found;
  logic [5:0]  lowest_open;

  always_comb begin
    covered_view = covered;
    if (l0_valid && (l0_kind != OP_DEMAND)) begin
      covered_view[l0_set] = 1'b1;
    end
    sweep_restart = sweep_run & (sweep_count == 11'd2047) & (&covered_view);
    covered_next = sweep_restart ? 64'd0 : covered_view;

    lowest_found = 1'b0;
    lowest_open = '0;
    for (int s = 63; s >= 0; s--) begin
      if (!covered_next[s]) begin
        lowest_found = 1'b1;
        lowest_open = 6'(s);
      end
    end
  end

  assign sweep_closing = sweep_count[10:8] == 3'b111;

  // The sweep counts on the free-running clock in every cycle that is not
  // idle, so that it does not hold the root gate open while the bank waits.
  always_ff @(posedge free_clk) begin
    if (reset | init_active) begin
      sweep_count <= '0;
      scrub_wanted <= 1'b0;
    end else if (sweep_run) begin
      if (sweep_restart) begin
        sweep_count <= '0;
      end else if (sweep_count != 11'd2047) begin
        sweep_count <= sweep_count + 11'd1;
      end
      scrub_wanted <= lowest_found;
    end
  end

  // Covered flags, clocked only when one of them can change, because each
  // flag has an enable of its own and synthesis gates no single bit. A
  // lookup or scrub of a set that is covered already leaves the gate closed.
  logic covered_write;
  logic covered_change;
  logic covered_clk;

  assign covered_write = reset | init_active | (l0_valid & (l0_kind != OP_DEMAND)) | sweep_restart;
  assign covered_change = reset | init_active | (l0_valid & (l0_kind != OP_DEMAND) & ~covered[l0_set])
                        | sweep_restart;

  ppf_clock_gate u_covered_gate (
    .clk         (clk),
    .enable      (POWER_GATES ? covered_change : covered_write),
    .test_enable (scan_mode),
    .gated_clk   (covered_clk)
  );

  always_ff @(posedge covered_clk) begin
    if (reset | init_active) begin
      covered <= '0;
    end else begin
      covered <= covered_next;
    end
  end

  always_ff @(posedge clk) begin
    if (covered_write) begin
      scrub_set <= lowest_open;
    end
  end

  // ==========================================================================
  // Directory RFs
  // ==========================================================================

  logic        tag_read;
  logic        seen_read;
  logic        next_read;
  logic [63:0] tag_word;
  logic [63:0] seen_word;
  logic [63:0] next_word;

  logic        tag_write;
  logic [5:0]  tag_write_addr;
  logic [63:0] tag_write_mask;
  logic [63:0] tag_write_data;
  logic        seen_write;
  logic [5:0]  seen_write_addr;
  logic [63:0] seen_write_mask;
  logic [63:0] seen_write_data;
  logic        next_write;
  logic [5:0]  next_write_addr;
  logic [63:0] next_write_mask;
  logic [63:0] next_write_data;

  logic        head_next_valid;
  logic        head_next_write;
  logic [5:0]  head_next_set;
  logic [1:0]  head_next_way;
  logic [15:0] head_next_field;
  logic        first_pop;

  assign tag_read = l0_valid & (l0_kind != OP_SCRUB);
  assign seen_read = l0_valid & (l0_kind != OP_DEMAND);
  assign next_read = l0_valid & (l0_kind == OP_LOOKUP);

  // Tag and last-seen writes
  always_comb begin
    tag_write = update_1_valid & (|update_1_tag_write);
    tag_write_addr = update_1_set;
    tag_write_data = {4{1'b1, 1'b0, update_1_tag}};
    seen_write = update_1_valid & (|(update_1_seen_write | update_1_live_clear));
    seen_write_addr = update_1_set;
    for (int w = 0; w < 4; w++) begin
      tag_write_mask[16*w +: 16] = {16{update_1_tag_write[w]}};
      seen_write_mask[16*w +: 16] = {update_1_seen_write[w] | update_1_live_clear[w], {15{update_1_seen_write[w]}}};
      seen_write_data[16*w +: 16] = {update_1_seen_write[w], update_1_corner, update_1_seen};
    end

    if (init_active) begin
      tag_write = 1'b1;
      tag_write_addr = init_set;
      tag_write_mask = '1;
      tag_write_data = '0;
      seen_write = 1'b1;
      seen_write_addr = init_set;
      seen_write_mask = '1;
      seen_write_data = '0;
    end
  end

  // Next-use writes: the head first, first uses in the other cycles. Once
  // the first-use queue holds FIRST_URGENT entries, it has the port and the
  // head's write is dropped. At one lookup per cycle RF 2 takes one write per
  // reference, and the lookahead must not wait for it. A dropped next use
  // only leaves its way ranked as used at the head.
  always_ff @(posedge clk) begin
    if (reset | init_active) begin
      head_next_valid <= 1'b0;
    end else begin
      head_next_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (next_valid) begin
      head_next_set <= next_set;
      head_next_way <= next_way;
      head_next_field <= next_field;
    end
  end

  always_comb begin
    head_next_write = head_next_valid & ~first_queue_valid[FIRST_URGENT-1];
    first_pop = ~head_next_write & first_queue_valid[0];
    next_write = head_next_write | first_queue_valid[0];
    next_write_addr = head_next_write ? head_next_set : first_queue_set[0];
    next_write_data = head_next_write ? {4{head_next_field}} : {4{1'b1, 2'b00, first_queue_pos[0]}};
    for (int w = 0; w < 4; w++) begin
      next_write_mask[16*w +: 16] = {16{head_next_write ? (head_next_way == 2'(w)) : (first_queue_way[0] == 2'(w))}};
    end

    if (init_active) begin
      first_pop = 1'b0;
      next_write = 1'b1;
      next_write_addr = init_set;
      next_write_mask = '1;
      next_write_data = '0;
    end
  end

  ppf_rf_64x64 u_rf_tag (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .read        (tag_read),
    .read_addr   (l0_set),
    .read_data   (tag_word),
    .write       (tag_write),
    .write_addr  (tag_write_addr),
    .write_mask  (tag_write_mask),
    .write_data  (tag_write_data),
    .bist_active (bist_active),
    .bist_select (bist_select),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_invert (bist_invert),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  ppf_rf_64x64 u_rf_seen (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .read        (seen_read),
    .read_addr   (l0_set),
    .read_data   (seen_word),
    .write       (seen_write),
    .write_addr  (seen_write_addr),
    .write_mask  (seen_write_mask),
    .write_data  (seen_write_data),
    .bist_active (bist_active),
    .bist_select (bist_select),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_invert (bist_invert),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  ppf_rf_64x64 u_rf_next (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .read        (next_read),
    .read_addr   (l0_set),
    .read_data   (next_word),
    .write       (next_write),
    .write_addr  (next_write_addr),
    .write_mask  (next_write_mask),
    .write_data  (next_write_data),
    .bist_active (bist_active),
    .bist_select (bist_select),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_invert (bist_invert),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3])
  );

  // ==========================================================================
  // L1a: RF words and the two older updates
  // ==========================================================================

  logic        c_valid;
  logic [5:0]  c_set;
  logic        a_valid;
  logic [1:0]  a_kind;
  logic [5:0]  a_set;
  logic [13:0] a_tag;
  logic [12:0] a_pos;
  logic [1:0]  a_corner;
  logic [2:0]  a_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= l0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (l0_valid) begin
      a_kind <= l0_kind;
      a_set <= l0_set;
      a_tag <= l0_tag;
      a_pos <= l0_pos;
      a_corner <= l0_corner;
      a_entry <= l0_entry;
    end
  end

  logic [3:0]       view_valid;
  logic [3:0][13:0] view_tag;
  logic [3:0]       view_live;
  logic [3:0][1:0]  view_corner;
  logic [3:0][12:0] view_seen;
  logic [3:0]       view_next_valid;
  logic [3:0][12:0] view_next;

  logic             match_2;
  logic             match_1;
  logic [3:0]       queue_hit;
  logic [3:0][12:0] queue_pos;

  assign match_2 = update_2_valid & (update_2_set == a_set);
  assign match_1 = update_1_valid & (update_1_set == a_set);

  // Queued first uses of this set, the newest last
  always_comb begin
    queue_hit = '0;
    queue_pos = '0;
    for (int w = 0; w < 4; w++) begin
      if (first_last_valid & (first_last_set == a_set) & (first_last_way == 2'(w))) begin
        queue_hit[w] = 1'b1;
        queue_pos[w] = first_last_pos;
      end
      for (int e = 0; e < FIRST_DEPTH; e++) begin
        if (first_queue_valid[e] & (first_queue_set[e] == a_set) & (first_queue_way[e] == 2'(w))) begin
          queue_hit[w] = 1'b1;
          queue_pos[w] = first_queue_pos[e];
        end
      end
    end
  end

  // Bypass, the older update first so that the newer one wins
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      view_valid[w] = tag_word[16*w+15];
      view_tag[w] = tag_word[16*w +: 14];
      view_live[w] = seen_word[16*w+15];
      view_corner[w] = seen_word[16*w+13 +: 2];
      view_seen[w] = seen_word[16*w +: 13];
      view_next_valid[w] = next_word[16*w+15];
      view_next[w] = next_word[16*w +: 13];

      if (match_2 & update_2_tag_write[w]) begin
        view_valid[w] = 1'b1;
        view_tag[w] = update_2_tag;
      end
      if (match_2 & update_2_seen_write[w]) begin
        view_live[w] = 1'b1;
        view_corner[w] = update_2_corner;
        view_seen[w] = update_2_seen;
      end
      if (match_2 & update_2_live_clear[w]) begin
        view_live[w] = 1'b0;
      end

      if (match_1 & update_1_tag_write[w]) begin
        view_valid[w] = 1'b1;
        view_tag[w] = update_1_tag;
      end
      if (match_1 & update_1_seen_write[w]) begin
        view_live[w] = 1'b1;
        view_corner[w] = update_1_corner;
        view_seen[w] = update_1_seen;
      end
      if (match_1 & update_1_live_clear[w]) begin
        view_live[w] = 1'b0;
      end

      if (queue_hit[w]) begin
        view_next_valid[w] = 1'b1;
        view_next[w] = queue_pos[w];
      end
    end
  end

  // Distances from the head are taken here, one stage ahead of the ranking,
  // so that the key compare in L1b starts from registers.
  logic [3:0][12:0] view_seen_distance;
  logic [3:0][12:0] view_next_distance;
  logic [3:0]       view_newer;
  logic [3:0][9:0]  view_age_key;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      view_seen_distance[w] = view_seen[w] - head_pos;
      view_next_distance[w] = view_next[w] - head_pos;
      view_newer[w] = ~view_live[w] | newer(a_pos, view_seen[w]);

      // Age of a way that is not in use, larger for an older last use. A
      // way that is not live has not been seen for two sweeps and ranks
      // oldest.
      view_age_key[w] = ~view_seen_distance[w][12:3];
    end
  end

  // ==========================================================================
  // L1b: newest update, ranking keys and eligibility
  // ==========================================================================

  logic        b_valid;
  logic [1:0]  b_kind;
  logic [5:0]  b_set;
  logic [13:0] b_tag;
  logic [12:0] b_pos;
  logic [1:0]  b_corner;
  logic [2:0]  b_entry;

  logic [3:0]       b_way_valid;
  logic [3:0][13:0] b_way_tag;
  logic [3:0]       b_way_live;
  logic [3:0][1:0]  b_way_corner;
  logic [3:0][12:0] b_way_seen;
  logic [3:0]       b_way_next_valid;
  logic [3:0][12:0] b_seen_distance;
  logic [3:0][12:0] b_next_distance;
  logic [3:0]       b_way_newer;
  logic [3:0][9:0]  b_age_key;
  logic             b_match;
  logic             b_near_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_kind <= a_kind;
      b_set <= a_set;
      b_tag <= a_tag;
      b_pos <= a_pos;
      b_corner <= a_corner;
      b_entry <= a_entry;
      b_way_valid <= view_valid;
      b_way_tag <= view_tag;
      b_way_live <= view_live;
      b_way_corner <= view_corner;
      b_way_seen <= view_seen;
      b_way_next_valid <= view_next_valid;
      b_seen_distance <= view_seen_distance;
      b_next_distance <= view_next_distance;
      b_way_newer <= view_newer;
      b_age_key <= view_age_key;
      b_match <= c_valid & (c_set == a_set);
      b_near_head <= (a_pos - head_pos) < 13'(IN_USE_REACH);
    end
  end

  logic             update_1_newer;
  logic [3:0]       final_valid;
  logic [3:0][13:0] final_tag;
  logic [3:0]       final_live;
  logic [3:0][1:0]  final_corner;
  logic [3:0][12:0] final_seen;
  logic [3:0]       final_next_valid;
  logic [3:0][12:0] seen_distance;
  logic [3:0][12:0] next_distance;
  logic [3:0]       way_in_use;
  logic [3:0]       way_dead;
  logic [3:0]       way_newer;
  logic [3:0][11:0] rank_key;
  logic [3:0][3:0]  beats;
  logic [3:0]       hit_early;
  logic [3:0]       eligible_early;
  logic [3:0]       way_pending;
  logic [3:0]       way_locked;
  logic [3:0]       way_protected;

  // update_1 now holds the update of the L2 stage of the previous cycle,
  // which L1a could not see. b_match compared the two sets a cycle earlier.
  assign update_1_newer = newer(b_pos, update_1_seen);

  // The distances of update_1 were taken against the head one cycle
  // earlier. The head only moves forward, so they err towards in use.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      final_valid[w] = b_way_valid[w];
      final_tag[w] = b_way_tag[w];
      final_live[w] = b_way_live[w];
      final_corner[w] = b_way_corner[w];
      final_seen[w] = b_way_seen[w];
      final_next_valid[w] = b_way_next_valid[w];
      seen_distance[w] = b_seen_distance[w];
      next_distance[w] = b_next_distance[w];
      way_newer[w] = b_way_newer[w];
      if (b_match & update_1_tag_write[w]) begin
        final_valid[w] = 1'b1;
        final_tag[w] = update_1_tag;
      end
      if (b_match & update_1_seen_write[w]) begin
        final_live[w] = 1'b1;
        final_corner[w] = update_1_corner;
        final_seen[w] = update_1_seen;
        seen_distance[w] = update_1_distance;
        way_newer[w] = update_1_newer;
        if (update_1_first_use) begin
          final_next_valid[w] = 1'b1;
          next_distance[w] = update_1_distance;
        end
      end
      if (b_match & update_1_live_clear[w]) begin
        final_live[w] = 1'b0;
        way_newer[w] = 1'b1;
      end
    end
  end

  // A way is in use while its last-seen position lies less than 1024 slots
  // ahead of the head. Positions run at most 512 ahead, so a dead way looks
  // in use again only once the head is 7168 slots past its last-seen
  // position, and the scrub clears its live bit long before that.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_in_use[w] = final_valid[w] & final_live[w] & (seen_distance[w][12:10] == 3'd0);
      way_dead[w] = final_live[w] & (seen_distance[w][12:10] != 3'd0);
      hit_early[w] = final_valid[w] & (final_tag[w] == b_tag);

      // Invalid ways rank first, then ways not in use by the age of their
      // last use, then in-use ways by the distance of their trusted next
      // use. An untrusted next use counts as used at the head. A way seen by
      // update_1 is in use, so its age key is not bypassed, and one whose
      // live bit it clears ranks oldest.
      rank_key[w][11] = ~final_valid[w];
      rank_key[w][10] = final_valid[w] & ~way_in_use[w];
      if (way_in_use[w] & final_next_valid[w] & (next_distance[w] <= seen_distance[w])) begin
        rank_key[w][9:0] = next_distance[w][9:0];
      end else if (!way_in_use[w]) begin
        rank_key[w][9:0] = b_age_key[w];
      end else begin
        rank_key[w][9:0] = 10'd0;
      end
    end

    // Pairwise order, ties to the lower way
    for (int w = 0; w < 4; w++) begin
      for (int v = 0; v < 4; v++) begin
        if (w < v) begin
          beats[w][v] = rank_key[w] >= rank_key[v];
        end else if (w > v) begin
          beats[w][v] = rank_key[w] > rank_key[v];
        end else begin
          beats[w][v] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_pending[w] = pending[b_set][w];
      way_locked[w] = 1'b0;
      for (int c = 0; c < 3; c++) begin
        way_locked[w] = way_locked[w] | (lock_valid[c] & (lock_set[c] == b_set) & (lock_way[c] == 2'(w)));
      end
      way_protected[w] = 1'b0;
      for (int p = 0; p < 6; p++) begin
        way_protected[w] = way_protected[w] | (protect_valid[p] & (protect_bank[p] == 3'(BANK)) & (protect_set[p] == b_set) & (protect_way[p] == 2'(w)));
      end
      eligible_early[w] = ~way_pending[w] & ~way_locked[w] & ~way_protected[w];
    end
  end

  // ==========================================================================
  // L2: the one-cycle loop
  // ==========================================================================

  logic [1:0]  c_kind;
  logic        c_near_head;
  logic [13:0] c_tag;
  logic [12:0] c_pos;
  logic [1:0]  c_corner;
  logic [2:0]  c_entry;

  logic             c_same_set;
  logic             c_same_tag;
  logic             c_fb_newer;
  logic [3:0]       c_hit;
  logic [3:0]       c_eligible;
  logic [3:0]       c_in_use;
  logic [3:0]       c_dead;
  logic [3:0]       c_newer;
  logic [3:0][3:0]  c_beats;
  logic [3:0][13:0] c_way_tag;
  logic [3:0][12:0] c_way_seen;
  logic [3:0][1:0]  c_way_corner;

  always_ff @(posedge clk) begin
    if (reset) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  // The same-set and same-tag flags compare this operation with the one in
  // L2 now, whose update is the loop feedback of the next cycle.
  // A reference to a way not in use is newer than its last-seen position,
  // which lies behind the head. The raw compare would call it older once the
  // two are 4096 slots apart, and the hit would then record nothing.
  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_kind <= b_kind;
      c_set <= b_set;
      c_tag <= b_tag;
      c_pos <= b_pos;
      c_corner <= b_corner;
      c_entry <= b_entry;
      c_same_set <= c_valid & (c_set == b_set);
      c_near_head <= b_near_head;
      c_same_tag <= c_tag == b_tag;
      c_fb_newer <= newer(b_pos, c_pos);
      c_hit <= hit_early;
      c_eligible <= eligible_early;
      c_in_use <= way_in_use;
      c_dead <= way_dead;
      c_newer <= way_newer | ~way_in_use;
      c_beats <= beats;
      c_way_tag <= final_tag;
      c_way_seen <= final_seen;
      c_way_corner <= final_corner;
    end
  end

  logic [3:0]  touched;
  logic [3:0]  written;
  logic [3:0]  hit;
  logic        any_hit;
  logic        allow_in_use;
  logic [3:0]  eligible;
  logic [3:0]  winner;
  logic        any_winner;
  logic        is_lookup;
  logic        is_demand;
  logic        is_scrub;
  logic        allocate;
  logic        fail;
  logic [3:0]  chosen;
  logic [12:0] previous_seen;
  logic [1:0]  previous_corner;
  logic        previous_in_use;
  logic        reference_newer;
  logic        victim_in_use;
  logic [13:0] victim_tag;
  logic [12:0] victim_seen;
  logic [3:0]  next_touch;
  logic [3:0]  next_tag_write;
  logic [3:0]  next_seen_write;
  logic [3:0]  next_live_clear;
  logic        next_first_use;
  logic        next_link;
  logic        next_evict;

  assign is_lookup = c_valid & (c_kind == OP_LOOKUP);
  assign is_demand = c_valid & (c_kind == OP_DEMAND);
  assign is_scrub = c_valid & (c_kind == OP_SCRUB);

  // The previous update of this set is bypassed through update_1_touch.
  // The slice's own in-use eviction of the previous cycle has already used
  // its table reservation, so a second one waits. A lookup farther than
  // IN_USE_REACH from the head waits for a way rather than evict one in use,
  // because each reference left to an evicted block costs an L2 round trip
  // at the head, while a wait far ahead of the head costs nothing.
  assign allow_in_use = evict_allow & ~(update_1_valid & update_1_evict) & c_near_head;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      touched[w] = c_same_set & update_1_valid & update_1_touch[w];
      written[w] = touched[w] & update_1_seen_write[w];
      hit[w] = touched[w] ? c_same_tag : c_hit[w];
      eligible[w] = c_eligible[w] & ~touched[w] & (~c_in_use[w] | allow_in_use);
    end
    any_hit = |hit;

    for (int w = 0; w < 4; w++) begin
      winner[w] = eligible[w];
      for (int v = 0; v < 4; v++) begin
        if (v != w) begin
          winner[w] = winner[w] & (~eligible[v] | c_beats[w][v]);
        end
      end
    end
    any_winner = |winner;

    allocate = is_lookup & ~any_hit & any_winner;
    fail = is_lookup & ~any_hit & ~any_winner;
    chosen = any_hit ? hit : winner;

    previous_seen = '0;
    previous_corner = '0;
    previous_in_use = 1'b0;
    reference_newer = 1'b0;
    victim_in_use = 1'b0;
    victim_tag = '0;
    victim_seen = '0;
    for (int w = 0; w < 4; w++) begin
      if (hit[w]) begin
        previous_seen = previous_seen | (written[w] ? update_1_seen : c_way_seen[w]);
        previous_corner = previous_corner | (written[w] ? update_1_corner : c_way_corner[w]);
        previous_in_use = previous_in_use | written[w] | c_in_use[w];
        reference_newer = reference_newer | (written[w] ? c_fb_newer : c_newer[w]);
      end
      if (winner[w]) begin
        victim_in_use = victim_in_use | c_in_use[w];
        victim_tag = victim_tag | c_way_tag[w];
        victim_seen = victim_seen | c_way_seen[w];
      end
    end

    next_touch = ((is_lookup & (any_hit | any_winner)) | (is_demand & any_hit)) ? chosen : 4'd0;
    next_tag_write = allocate ? winner : 4'd0;
    next_seen_write = (allocate ? winner : 4'd0) | ((is_lookup & any_hit & reference_newer) ? hit : 4'd0);
    next_live_clear = (is_scrub | is_lookup) ? (c_dead & ~touched & ~next_seen_write) : 4'd0;
    next_first_use = allocate | (is_lookup & any_hit & reference_newer & ~previous_in_use);
    next_link = is_lookup & any_hit & reference_newer & previous_in_use;
    next_evict = allocate & victim_in_use;
  end

  always_ff @(posedge clk) begin
    if (reset | init_active) begin
      update_1_valid <= 1'b0;
      update_2_valid <= 1'b0;
      update_1_touch <= '0;
      update_1_evict <= 1'b0;
    end else begin
      update_1_valid <= c_valid;
      update_1_touch <= next_touch;
      update_1_evict <= next_evict;
      update_2_valid <= update_1_valid;
    end
  end

  // The update fields are read only while their valid bit is set
  always_ff @(posedge clk) begin
    if (c_valid) begin
      update_1_set <= c_set;
      update_1_tag_write <= next_tag_write;
      update_1_seen_write <= next_seen_write;
      update_1_live_clear <= next_live_clear;
      update_1_tag <= c_tag;
      update_1_seen <= c_pos;
      update_1_distance <= c_pos - head_pos;
      update_1_corner <= c_corner;
      update_1_first_use <= next_first_use;
    end
    if (update_1_valid) begin
      update_2_set <= update_1_set;
      update_2_tag_write <= update_1_tag_write;
      update_2_seen_write <= update_1_seen_write;
      update_2_live_clear <= update_1_live_clear;
      update_2_tag <= update_1_tag;
      update_2_seen <= update_1_seen;
      update_2_corner <= update_1_corner;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  logic [1:0] chosen_way;

  always_comb begin
    chosen_way = 2'd0;
    for (int w = 0; w < 4; w++) begin
      if (chosen[w]) begin
        chosen_way = chosen_way | 2'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | init_active) begin
      result_valid <= 1'b0;
      demand_done <= 1'b0;
      evict_valid <= 1'b0;
      alloc_valid <= 1'b0;
    end else begin
      result_valid <= is_lookup;
      demand_done <= is_demand;
      evict_valid <= next_evict;
      alloc_valid <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      result_entry <= c_entry;
      result_corner <= c_corner;
      result_fail <= fail;
      result_way <= chosen_way;
      result_pos <= c_pos;
      result_link <= next_link;
      result_link_pos <= previous_seen;
      result_link_corner <= previous_corner;
      demand_hit <= any_hit;
      demand_way <= chosen_way;
      demand_done_corner <= c_corner;
      evict_index <= {victim_tag, c_set};
      evict_seen <= victim_seen;
      alloc_set <= c_set;
      alloc_way <= chosen_way;
    end
  end

  // ==========================================================================
  // Pending, error and locks
  // ==========================================================================

  logic        read_request;
  logic [5:0]  read_request_set;
  logic [1:0]  read_request_way;

  // The fetch unit drives fill_valid only in cycles without a head read
  assign read_busy = read_request;

  // Pending and error flags. Each group of eight sets is clocked only for
  // an allocation or a fill in one of its sets, because each flag has an
  // enable of its own and synthesis gates no single bit. Every group's block
  // writes its own part of the next state, so that the registers keep their
  // names and a flag outside the written group holds as before. The
  // derivative keeps one gate for all flags (POWER_GATES in the top module).
  if (POWER_GATES) begin : gen_flag_groups
    localparam int FLAG_GROUPS = 8;

    logic [63:0][3:0]       pending_next;
    logic [63:0][3:0]       fetch_error_next;
    logic [FLAG_GROUPS-1:0] flag_write;
    logic [FLAG_GROUPS-1:0] flag_clk;

    always_comb begin
      pending_next = pending;
      fetch_error_next = fetch_error;
      if (fill_valid) begin
        pending_next[fill_set][fill_way] = 1'b0;
        fetch_error_next[fill_set][fill_way] = fill_error;
      end
      if (allocate) begin
        pending_next[c_set][chosen_way] = 1'b1;
        fetch_error_next[c_set][chosen_way] = 1'b0;
      end
    end

    always_comb begin
      for (int g = 0; g < FLAG_GROUPS; g++) begin
        flag_write[g] = reset | init_active | (fill_valid & (fill_set[5:3] == 3'(g)))
                      | (allocate & (c_set[5:3] == 3'(g)));
      end
    end

    for (genvar g = 0; g < FLAG_GROUPS; g++) begin : gen_flags
      ppf_clock_gate u_flag_gate (
        .clk         (clk),
        .enable      (flag_write[g]),
        .test_enable (scan_mode),
        .gated_clk   (flag_clk[g])
      );

      always_ff @(posedge flag_clk[g]) begin
        if (reset | init_active) begin
          pending[8*g +: 8] <= '0;
          fetch_error[8*g +: 8] <= '0;
        end else begin
          pending[8*g +: 8] <= pending_next[8*g +: 8];
          fetch_error[8*g +: 8] <= fetch_error_next[8*g +: 8];
        end
      end
    end
  end else begin : gen_flag_single
    logic flag_write;
    logic flag_clk;

    assign flag_write = reset | init_active | fill_valid | allocate;

    ppf_clock_gate u_flag_gate (
      .clk         (clk),
      .enable      (flag_write),
      .test_enable (scan_mode),
      .gated_clk   (flag_clk)
    );

    always_ff @(posedge flag_clk) begin
      if (reset | init_active) begin
        pending <= '0;
        fetch_error <= '0;
      end else begin
        if (fill_valid) begin
          pending[fill_set][fill_way] <= 1'b0;
          fetch_error[fill_set][fill_way] <= fill_error;
        end
        if (allocate) begin
          pending[c_set][chosen_way] <= 1'b1;
          fetch_error[c_set][chosen_way] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | init_active) begin
      lock_valid <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (is_demand & any_hit & (c_corner == 2'(c))) begin
          lock_valid[c] <= 1'b1;
          lock_set[c] <= c_set;
          lock_way[c] <= chosen_way;
        end else if (unlock[c]) begin
          lock_valid[c] <= 1'b0;
        end
      end
    end
  end

  assign check_pending = pending[check_set][check_way];

  // ==========================================================================
  // Fetch and first-use queues
  // ==========================================================================

  logic fetch_pop;
  logic fetch_push;
  logic first_push;
  int   fetch_slot;
  int   first_slot;

  assign fetch_pop = fetch_valid & fetch_ready;
  assign fetch_push = allocate;
  assign first_push = next_first_use;

  assign fetch_valid = fetch_queue_valid[0];
  assign fetch_set = fetch_queue_set[0];
  assign fetch_way = fetch_queue_way[0];
  assign fetch_tag = fetch_queue_tag[0];

  // Shift queues, entry 0 is the oldest
  always_comb begin
    fetch_slot = 0;
    first_slot = 0;
    for (int e = 0; e < FETCH_DEPTH; e++) begin
      if (fetch_queue_valid[e]) begin
        fetch_slot = e + 1;
      end
    end
    for (int e = 0; e < FIRST_DEPTH; e++) begin
      if (first_queue_valid[e]) begin
        first_slot = e + 1;
      end
    end
    if (fetch_pop) begin
      fetch_slot = fetch_slot - 1;
    end
    if (first_pop) begin
      first_slot = first_slot - 1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | init_active) begin
      fetch_queue_valid <= '0;
    end else begin
      if (fetch_pop) begin
        fetch_queue_valid <= {1'b0, fetch_queue_valid[FETCH_DEPTH-1:1]};
      end
      if (fetch_push) begin
        fetch_queue_valid[fetch_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pop) begin
      for (int e = 0; e < FETCH_DEPTH - 1; e++) begin
        fetch_queue_set[e] <= fetch_queue_set[e+1];
        fetch_queue_way[e] <= fetch_queue_way[e+1];
        fetch_queue_tag[e] <= fetch_queue_tag[e+1];
      end
    end
    if (fetch_push) begin
      fetch_queue_set[fetch_slot] <= c_set;
      fetch_queue_way[fetch_slot] <= chosen_way;
      fetch_queue_tag[fetch_slot] <= c_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | init_active) begin
      first_queue_valid <= '0;
      first_last_valid <= 1'b0;
    end else begin
      if (first_pop) begin
        first_queue_valid <= {1'b0, first_queue_valid[FIRST_DEPTH-1:1]};
      end
      if (first_push) begin
        first_queue_valid[first_slot] <= 1'b1;
      end
      first_last_valid <= first_pop;
    end
  end

  // The entry written last stays visible to L1a for one more cycle, because
  // an RF read on the write edge still returns the old word.
  always_ff @(posedge clk) begin
    if (first_pop) begin
      first_last_set <= first_queue_set[0];
      first_last_way <= first_queue_way[0];
      first_last_pos <= first_queue_pos[0];
      for (int e = 0; e < FIRST_DEPTH - 1; e++) begin
        first_queue_set[e] <= first_queue_set[e+1];
        first_queue_way[e] <= first_queue_way[e+1];
        first_queue_pos[e] <= first_queue_pos[e+1];
      end
    end
    if (first_push) begin
      first_queue_set[first_slot] <= c_set;
      first_queue_way[first_slot] <= chosen_way;
      first_queue_pos[first_slot] <= c_pos;
    end
  end

  // ==========================================================================
  // Data SRAM: head reads and fills
  // ==========================================================================

  logic read_error_stage;

  // The head's read request is taken on the free-running clock, so that
  // the root gate enable holds only the registered request.
  always_ff @(posedge free_clk) begin
    if (reset) begin
      read_request <= 1'b0;
    end else begin
      read_request <= read_valid;
    end
  end

  always_ff @(posedge free_clk) begin
    if (read_valid) begin
      read_request_set <= read_set;
      read_request_way <= read_way;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_error_stage <= fetch_error[read_request_set][read_request_way];
    end
  end

  assign read_error = read_error_stage;

  ppf_sram_256x256 #(
    .WRITE_DATA_GATE (POWER_GATES)
  ) u_data (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .read        (read_request),
    .write       (fill_valid),
    .addr        (read_request ? {read_request_set, read_request_way} : {fill_set, fill_way}),
    .write_data  (fill_data),
    .read_data   (read_data),
    .bist_active (bist_active),
    .bist_select (bist_select),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_invert (bist_invert),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  // ==========================================================================
  // Busy
  // ==========================================================================

  assign busy = l0_valid | a_valid | b_valid | c_valid | update_1_valid | update_2_valid
              | fetch_queue_valid[0] | first_queue_valid[0] | first_last_valid | head_next_valid
              | read_request | result_valid | demand_done | evict_valid | alloc_valid
              | (|lock_valid);

  // Root gate enable, high when a register or RF can change at the next
  // edge. It is formed from registers and short handshakes, because the
  // root gate takes it early in the tree, so a few terms are wider than the
  // change they stand for. Fetches that wait for an ID leave it low.
  assign clock_enable = reset | init_request | init_active | take_demand | lookup_need | scrub_ready
                      | l0_valid | a_valid | b_valid | c_valid | update_1_valid | update_2_valid
                      | next_valid | head_next_valid | first_queue_valid[0] | first_last_valid
                      | (fetch_valid & fetch_free) | (|lock_valid) | fill_valid | read_request
                      | result_valid | demand_done | evict_valid | alloc_valid | bist_active
                      | (sweep_run & (sweep_count == 11'd2047));

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Checks wait until the core reset is known and low, because a four-state
  // run starts with every register unknown until the synchronizer fills.

  // A block is held in at most one way of its set. A scrub reads no tags.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(is_lookup | is_demand) || ((hit & (hit - 4'd1)) == 4'd0));

  // A fill never meets a head read
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(fill_valid && read_request));

  // An allocation never takes a pending way
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !allocate || !pending[c_set][chosen_way]);

endmodule
