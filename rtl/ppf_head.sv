// ============================================================================
// ppf_head.sv  Window head: staging checks, data reads, next use, credits
// ============================================================================

module ppf_head #(
  parameter int NUM_BANKS = 6
) (
  input  logic                       clk,
  input  logic                       free_clk,
  input  logic                       reset,
  input  logic                       staging_reset,

  input  logic                       tri_credit,
  output logic                       tri_credit_ready,

  input  logic [12:0]                commit_pos,
  output logic [12:0]                head_pos,

  output logic                       window_read,
  input  logic                       window_grant,
  output logic [12:0]                window_read_pos,
  input  logic [127:0]               window_data,

  output logic                       link_read,
  output logic [12:0]                link_read_pos,
  input  logic [29:0]                link_read_data,
  input  logic [2:0]                 link_read_flags,

  output logic [2:0][19:0]           table_index,
  input  logic [2:0]                 table_match,

  output logic [5:0]                 check_set    [NUM_BANKS],
  output logic [1:0]                 check_way    [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]       check_pending,

  input  logic [NUM_BANKS-1:0]       alloc_valid,
  input  logic [5:0]                 alloc_set    [NUM_BANKS],
  input  logic [1:0]                 alloc_way    [NUM_BANKS],

  output logic [NUM_BANKS-1:0]       demand_valid,
  input  logic [NUM_BANKS-1:0]       demand_ready,
  output logic [5:0]                 demand_set   [NUM_BANKS],
  output logic [13:0]                demand_tag   [NUM_BANKS],
  output logic [1:0]                 demand_corner[NUM_BANKS],
  input  logic [NUM_BANKS-1:0]       demand_done,
  input  logic [NUM_BANKS-1:0]       demand_hit,
  input  logic [1:0]                 demand_way        [NUM_BANKS],
  input  logic [1:0]                 demand_done_corner[NUM_BANKS],
  output logic [2:0]                 unlock,

  output logic [NUM_BANKS-1:0]       data_read,
  output logic [5:0]                 data_read_set[NUM_BANKS],
  output logic [1:0]                 data_read_way[NUM_BANKS],

  output logic [NUM_BANKS-1:0]       next_valid,
  output logic [5:0]                 next_set     [NUM_BANKS],
  output logic [1:0]                 next_way     [NUM_BANKS],
  output logic [15:0]                next_field   [NUM_BANKS],

  output logic [5:0]                 protect_valid,
  output logic [5:0][2:0]            protect_bank,
  output logic [5:0][5:0]            protect_set,
  output logic [5:0][1:0]            protect_way,

  output logic [2:0]                 through_valid,
  input  logic [2:0]                 through_ready,
  output logic [2:0][19:0]           through_index,
  input  logic [2:0]                 buffer_write,

  output logic                       lane_valid,
  output logic [2:0]                 lane_capture,
  output logic [2:0][3:0]            lane_source,
  output logic                       lane_last,
  output logic [34:0]                lane_header,

  output logic                       busy,
  output logic                       clock_enable
);

  localparam logic [2:0] MODE_NORMAL       = 3'd0;
  localparam logic [2:0] MODE_DEMAND       = 3'd1;
  localparam logic [2:0] MODE_DEMAND_WAIT  = 3'd2;
  localparam logic [2:0] MODE_DEMAND_HIT   = 3'd3;
  localparam logic [2:0] MODE_THROUGH      = 3'd4;
  localparam logic [2:0] MODE_THROUGH_WAIT = 3'd5;
  localparam logic [2:0] MODE_BUFFERED     = 3'd6;

  // ==========================================================================
  // Credits, on the free-running clock
  // ==========================================================================

  // The credit register and counter keep counting while the root gates are
  // closed. spend comes from the gated head and is low whenever it is idle.
  logic       credit_pulse;
  logic [7:0] credit_count;
  logic       spend;

  always_ff @(posedge free_clk) begin
    if (reset) begin
      tri_credit_ready <= 1'b0;
      credit_pulse <= 1'b0;
      credit_count <= '0;
    end else begin
      tri_credit_ready <= 1'b1;
      credit_pulse <= tri_credit & tri_credit_ready;
      credit_count <= credit_count + 8'(credit_pulse) - 8'(spend);
    end
  end

  // ==========================================================================
  // Window read-ahead queue
  // ==========================================================================

  logic [12:0]       read_pos;
  logic              read_returning;
  logic [2:0]        queue_valid;
  logic [2:0][127:0] queue_word;
  logic              queue_pop;
  logic [1:0]        queue_count;
  logic [1:0]        queue_slot;

  always_comb begin
    queue_count = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(queue_valid[2]);
  end

  assign window_read = (read_pos != commit_pos) & ((3'(queue_count) + 3'(read_returning)) < 3'd3);
  assign window_read_pos = read_pos;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pos <= '0;
      read_returning <= 1'b0;
    end else begin
      read_returning <= window_read & window_grant;
      if (window_read & window_grant) begin
        read_pos <= read_pos + 13'd1;
      end
    end
  end

  always_comb begin
    queue_slot = queue_count - 2'(queue_pop);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
    end else begin
      if (queue_pop) begin
        queue_valid <= {1'b0, queue_valid[2:1]};
      end
      if (read_returning) begin
        queue_valid[queue_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_word[0] <= queue_word[1];
      queue_word[1] <= queue_word[2];
    end
    if (read_returning) begin
      queue_word[queue_slot] <= window_data;
    end
  end

  // ==========================================================================
  // Window word fields
  // ==========================================================================

  function automatic logic [19:0] word_index(input logic [127:0] word, input int c);
    return word[20*c +: 20];
  endfunction

  function automatic logic [2:0] word_bank(input logic [127:0] word, input int c);
    return word[101 + 3*c +: 3];
  endfunction

  function automatic logic [1:0] word_way(input logic [127:0] word, input int c);
    return word[95 + 2*c +: 2];
  endfunction

  // Corner 1 may repeat corner 0, corner 2 may repeat corner 0 or 1
  function automatic logic word_primary(input logic [127:0] word, input int c);
    if (c == 1) begin
      return ~word[110];
    end else if (c == 2) begin
      return ~word[111] & ~word[112];
    end
    return 1'b1;
  endfunction

  function automatic logic [1:0] word_source(input logic [127:0] word, input int c);
    if ((c == 1) && word[110]) begin
      return 2'd0;
    end else if ((c == 2) && word[111]) begin
      return 2'd0;
    end else if ((c == 2) && word[112]) begin
      return 2'd1;
    end
    return 2'(c);
  endfunction

  // ==========================================================================
  // Stage registers
  // ==========================================================================

  logic         p_valid;
  logic [127:0] p_word;
  logic [2:0]   p_staged;

  logic         i_valid;
  logic [127:0] i_word;
  logic [2:0]   i_staged;
  logic [2:0][2:0] i_mode;
  logic [2:0][1:0] i_way;
  logic [2:0]   i_issued;
  logic         i_started;

  logic         p_to_i;
  logic         i_leave;

  // ==========================================================================
  // Staging checks
  // ==========================================================================

  logic [2:0]      i_primary;
  logic [2:0]      p_primary;
  logic [2:0][2:0] i_bank;
  logic [2:0][2:0] p_bank;
  logic [2:0][5:0] i_set;
  logic [2:0][5:0] p_set;
  logic [2:0][19:0] i_index;
  logic [2:0][19:0] p_index;
  logic [2:0]      i_event;
  logic [2:0]      p_event;
  logic [2:0]      i_needs_check;
  logic [2:0]      p_needs_check;
  logic [2:0]      i_checked;
  logic [2:0]      p_checked;
  logic [2:0]      i_check_clear;
  logic [2:0]      p_check_clear;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      i_primary[c] = word_primary(i_word, c);
      p_primary[c] = word_primary(p_word, c);
      i_bank[c] = word_bank(i_word, c);
      p_bank[c] = word_bank(p_word, c);
      i_index[c] = word_index(i_word, c);
      p_index[c] = word_index(p_word, c);
      i_set[c] = i_index[c][5:0];
      p_set[c] = p_index[c][5:0];
      table_index[c] = i_index[c];

      // An allocation of the way since the last check undoes it
      i_event[c] = 1'b0;
      p_event[c] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (i_bank[c] == 3'(b)) begin
          i_event[c] = alloc_valid[b] & (alloc_set[b] == i_set[c]) & (alloc_way[b] == i_way[c]);
        end
        if (p_bank[c] == 3'(b)) begin
          p_event[c] = alloc_valid[b] & (alloc_set[b] == p_set[c]) & (alloc_way[b] == word_way(p_word, c));
        end
      end

      i_needs_check[c] = i_valid & ~i_started & i_primary[c] & ~i_staged[c]
                       & ((i_mode[c] == MODE_NORMAL) | (i_mode[c] == MODE_DEMAND_HIT));
      p_needs_check[c] = p_valid & p_primary[c] & ~p_staged[c] & ~p_word[113 + c];
    end

    // One check per bank and cycle, the head triangle first
    i_checked = '0;
    p_checked = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic taken;
      taken = 1'b0;
      check_set[b] = '0;
      check_way[b] = '0;
      for (int c = 0; c < 3; c++) begin
        if (!taken && i_needs_check[c] && (i_bank[c] == 3'(b))) begin
          taken = 1'b1;
          i_checked[c] = 1'b1;
          check_set[b] = i_set[c];
          check_way[b] = i_way[c];
        end
      end
      for (int c = 0; c < 3; c++) begin
        if (!taken && p_needs_check[c] && (p_bank[c] == 3'(b))) begin
          taken = 1'b1;
          p_checked[c] = 1'b1;
          check_set[b] = p_set[c];
          check_way[b] = word_way(p_word, c);
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      i_check_clear[c] = 1'b0;
      p_check_clear[c] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (i_bank[c] == 3'(b)) begin
          i_check_clear[c] = ~check_pending[b];
        end
        if (p_bank[c] == 3'(b)) begin
          p_check_clear[c] = ~check_pending[b];
        end
      end
    end
  end

  // ==========================================================================
  // Readiness of the head triangle
  // ==========================================================================

  logic [2:0] corner_ready;
  logic       all_ready;
  logic       credit_held;
  logic       go;
  logic       nu_accept;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      unique case (i_mode[c])
        MODE_NORMAL:     corner_ready[c] = i_staged[c] & ~i_event[c] & ~table_match[c];
        MODE_DEMAND_HIT: corner_ready[c] = i_staged[c] & ~i_event[c];
        MODE_BUFFERED:   corner_ready[c] = 1'b1;
        default:         corner_ready[c] = 1'b0;
      endcase
      if (!i_primary[c]) begin
        corner_ready[c] = 1'b1;
      end
    end
    all_ready = &corner_ready;
  end

  assign credit_held = credit_count != 8'd0;
  assign go = i_valid & ~i_started & all_ready & credit_held & nu_accept;
  assign spend = go;

  // ==========================================================================
  // Blocks held at the port
  // ==========================================================================

  // Lane d of the port register still holds the block that the last
  // triangle took for its corner d. A corner of the head triangle with the
  // same block index takes it from there and reads no SRAM. The data of an
  // index changes only with the parameter buffer base, so a directory
  // initialization forgets the held blocks.
  logic [2:0]       held_valid;
  logic [2:0][19:0] held_index;
  logic [2:0]       reuse;
  logic [2:0][1:0]  reuse_lane;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      reuse[c] = 1'b0;
      reuse_lane[c] = '0;
      for (int d = 2; d >= 0; d--) begin
        if (held_valid[d] && (held_index[d] == i_index[c])) begin
          reuse[c] = 1'b1;
          reuse_lane[c] = 2'(d);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | staging_reset) begin
      held_valid <= '0;
    end else if (i_leave) begin
      held_valid <= 3'b111;
    end
  end

  always_ff @(posedge clk) begin
    if (i_leave) begin
      for (int c = 0; c < 3; c++) begin
        held_index[c] <= i_index[word_source(i_word, c)];
      end
    end
  end

  // ==========================================================================
  // Data reads, one group of distinct banks per cycle
  // ==========================================================================

  logic [2:0] reading;
  logic [2:0] remaining;
  logic [2:0] group;
  logic       issue;
  logic       last_group;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      reading[c] = i_primary[c] & ((i_mode[c] == MODE_NORMAL) | (i_mode[c] == MODE_DEMAND_HIT));
    end
    remaining = reading & ~reuse & ~i_issued;
    for (int c = 0; c < 3; c++) begin
      group[c] = remaining[c];
      for (int d = 0; d < c; d++) begin
        if (remaining[d] && (i_bank[d] == i_bank[c])) begin
          group[c] = 1'b0;
        end
      end
    end

    issue = go | (i_valid & i_started);
    last_group = (remaining & ~group) == 3'd0;

    data_read = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      data_read_set[b] = '0;
      data_read_way[b] = '0;
      for (int c = 0; c < 3; c++) begin
        if (issue && group[c] && (i_bank[c] == 3'(b))) begin
          data_read[b] = 1'b1;
          data_read_set[b] = i_set[c];
          data_read_way[b] = i_way[c];
        end
      end
    end

    for (int c = 0; c < 3; c++) begin
      unlock[c] = ((issue & group[c]) | (go & reuse[c])) & (i_mode[c] == MODE_DEMAND_HIT);
    end
  end

  assign i_leave = issue & last_group;

  // ==========================================================================
  // Lane descriptor
  // ==========================================================================

  always_comb begin
    lane_valid = issue;
    lane_last = last_group;
    for (int c = 0; c < 3; c++) begin
      logic [1:0] source;
      source = word_source(i_word, c);
      if (i_mode[source] == MODE_BUFFERED) begin
        lane_source[c] = {2'b10, source};
        lane_capture[c] = go;
      end else if (reuse[source]) begin
        lane_source[c] = {2'b11, reuse_lane[source]};
        lane_capture[c] = go;
      end else begin
        lane_source[c] = {1'b0, i_bank[source]};
        lane_capture[c] = issue & group[source];
      end
    end
    lane_header = {i_word[94], i_word[93], i_word[92], i_word[63:60], i_word[91:86], i_word[85:80], i_word[79:64]};
  end

  // ==========================================================================
  // Stage movement
  // ==========================================================================

  assign p_to_i = p_valid & (~i_valid | i_leave);
  assign queue_pop = queue_valid[0] & (~p_valid | p_to_i);

  always_ff @(posedge clk) begin
    if (reset) begin
      p_valid <= 1'b0;
      i_valid <= 1'b0;
      head_pos <= '0;
    end else begin
      if (queue_pop) begin
        p_valid <= 1'b1;
      end else if (p_to_i) begin
        p_valid <= 1'b0;
      end
      if (p_to_i) begin
        i_valid <= 1'b1;
      end else if (i_leave) begin
        i_valid <= 1'b0;
      end
      if (i_leave) begin
        head_pos <= head_pos + 13'd1;
      end
    end
  end

  logic [2:0] p_staged_update;
  logic [2:0] i_staged_update;

  assign p_staged_update = (p_staged | (p_checked & p_check_clear)) & ~p_event;
  assign i_staged_update = (i_staged | (i_checked & i_check_clear)) & ~i_event;

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      p_word <= queue_word[0];
      p_staged <= '0;
    end else begin
      p_staged <= p_staged_update;
    end
  end

  // ==========================================================================
  // Head triangle state
  // ==========================================================================

  logic [2:0]      corner_demand_taken;
  logic [2:0]      corner_demand_done;
  logic [2:0]      corner_demand_hit;
  logic [2:0][1:0] corner_demand_way;

  always_comb begin
    demand_valid = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      demand_set[b] = '0;
      demand_tag[b] = '0;
      demand_corner[b] = '0;
      for (int c = 2; c >= 0; c--) begin
        if (i_valid && (i_mode[c] == MODE_DEMAND) && (i_bank[c] == 3'(b))) begin
          demand_valid[b] = 1'b1;
          demand_set[b] = i_set[c];
          demand_tag[b] = i_index[c][19:6];
          demand_corner[b] = 2'(c);
        end
      end
    end

    for (int c = 0; c < 3; c++) begin
      corner_demand_taken[c] = 1'b0;
      corner_demand_done[c] = 1'b0;
      corner_demand_hit[c] = 1'b0;
      corner_demand_way[c] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (i_bank[c] == 3'(b)) begin
          corner_demand_taken[c] = demand_valid[b] & demand_ready[b] & (demand_corner[b] == 2'(c));
          corner_demand_done[c] = demand_done[b] & (demand_done_corner[b] == 2'(c));
          corner_demand_hit[c] = demand_hit[b];
          corner_demand_way[c] = demand_way[b];
        end
      end
    end

    for (int c = 0; c < 3; c++) begin
      through_valid[c] = i_valid & (i_mode[c] == MODE_THROUGH);
      through_index[c] = i_index[c];
    end
  end

  always_ff @(posedge clk) begin
    if (p_to_i) begin
      i_word <= p_word;
      i_staged <= p_staged_update;
      i_issued <= '0;
      i_started <= 1'b0;
      for (int c = 0; c < 3; c++) begin
        i_mode[c] <= p_word[113 + c] ? MODE_THROUGH : MODE_NORMAL;
        i_way[c] <= word_way(p_word, c);
      end
    end else begin
      i_staged <= i_staged_update;
      if (issue) begin
        i_issued <= i_issued | group;
        i_started <= 1'b1;
      end
      for (int c = 0; c < 3; c++) begin
        unique case (i_mode[c])
          MODE_NORMAL: begin
            if (i_valid & ~i_started & i_primary[c] & table_match[c]) begin
              i_mode[c] <= MODE_DEMAND;
            end
          end
          MODE_DEMAND: begin
            if (corner_demand_taken[c]) begin
              i_mode[c] <= MODE_DEMAND_WAIT;
            end
          end
          MODE_DEMAND_WAIT: begin
            if (corner_demand_done[c]) begin
              if (corner_demand_hit[c]) begin
                i_mode[c] <= MODE_DEMAND_HIT;
                i_way[c] <= corner_demand_way[c];
                i_staged[c] <= 1'b0;
              end else begin
                i_mode[c] <= MODE_THROUGH;
              end
            end
          end
          MODE_THROUGH: begin
            if (through_ready[c]) begin
              i_mode[c] <= MODE_THROUGH_WAIT;
            end
          end
          MODE_THROUGH_WAIT: begin
            if (buffer_write[c]) begin
              i_mode[c] <= MODE_BUFFERED;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Protection of the head ways
  // ==========================================================================

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      protect_valid[c] = i_valid & i_primary[c] & ((i_mode[c] == MODE_NORMAL) | (i_mode[c] == MODE_DEMAND_HIT));
      protect_bank[c] = i_bank[c];
      protect_set[c] = i_set[c];
      protect_way[c] = i_way[c];
      protect_valid[3+c] = p_valid & p_primary[c] & ~p_word[113 + c];
      protect_bank[3+c] = p_bank[c];
      protect_set[3+c] = p_set[c];
      protect_way[3+c] = word_way(p_word, c);
    end
  end

  // ==========================================================================
  // Next-use writes
  // ==========================================================================

  // The link of each consumed corner is read in the cycle after the
  // triangle goes (stage 1), returns in stage 2, and the next-use field of
  // its way is written from it in stage 3, one group of banks per cycle.
  // A corner without a link writes nothing: the old next use lies at or
  // behind the consumed slot, so it is no longer trusted, and RF 2's write
  // port is left to the first-use queue, which would otherwise fill at peak
  // rate and hold up the lookahead.
  logic            nu_1_valid;
  logic            nu_2_valid;
  logic            nu_2_held;
  logic            nu_3_valid;
  logic [12:0]     nu_1_pos;
  logic [12:0]     nu_2_pos;
  logic [12:0]     nu_3_pos;
  logic [2:0]      nu_1_write;
  logic [2:0]      nu_2_write;
  logic [2:0]      nu_3_write;
  logic [2:0][2:0] nu_1_bank;
  logic [2:0][2:0] nu_2_bank;
  logic [2:0][2:0] nu_3_bank;
  logic [2:0][5:0] nu_1_set;
  logic [2:0][5:0] nu_2_set;
  logic [2:0][5:0] nu_3_set;
  logic [2:0][1:0] nu_1_way;
  logic [2:0][1:0] nu_2_way;
  logic [2:0][1:0] nu_3_way;
  logic [29:0]     nu_2_link;
  logic [2:0]      nu_2_flags;
  logic [29:0]     nu_3_link;
  logic [2:0]      nu_3_group;
  logic            nu_3_done;
  logic            nu_2_move;
  logic            nu_1_move;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      nu_3_group[c] = nu_3_write[c];
      for (int d = 0; d < c; d++) begin
        if (nu_3_write[d] && (nu_3_bank[d] == nu_3_bank[c])) begin
          nu_3_group[c] = 1'b0;
        end
      end
    end
    nu_3_done = nu_3_valid & ((nu_3_write & ~nu_3_group) == 3'd0);
  end

  assign nu_2_move = nu_2_valid & (~nu_3_valid | nu_3_done);
  assign nu_1_move = nu_1_valid & (~nu_2_valid | nu_2_move);
  assign nu_accept = ~nu_1_valid | nu_1_move;
  assign link_read = nu_1_move;
  assign link_read_pos = nu_1_pos;

  always_ff @(posedge clk) begin
    if (reset) begin
      nu_1_valid <= 1'b0;
      nu_2_valid <= 1'b0;
      nu_2_held <= 1'b0;
      nu_3_valid <= 1'b0;
    end else begin
      if (go) begin
        nu_1_valid <= 1'b1;
      end else if (nu_1_move) begin
        nu_1_valid <= 1'b0;
      end
      if (nu_1_move) begin
        nu_2_valid <= 1'b1;
        nu_2_held <= 1'b0;
      end else if (nu_2_move) begin
        nu_2_valid <= 1'b0;
      end else if (nu_2_valid) begin
        nu_2_held <= 1'b1;
      end
      if (nu_2_move) begin
        nu_3_valid <= 1'b1;
      end else if (nu_3_done) begin
        nu_3_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      nu_1_pos <= head_pos;
      for (int c = 0; c < 3; c++) begin
        nu_1_write[c] <= reading[c];
        nu_1_bank[c] <= i_bank[c];
        nu_1_set[c] <= i_set[c];
        nu_1_way[c] <= i_way[c];
      end
    end
    if (nu_1_move) begin
      nu_2_pos <= nu_1_pos;
      nu_2_write <= nu_1_write;
      nu_2_bank <= nu_1_bank;
      nu_2_set <= nu_1_set;
      nu_2_way <= nu_1_way;
    end
    if (nu_2_valid & ~nu_2_held) begin
      nu_2_link <= link_read_data;
      nu_2_flags <= link_read_flags;
    end
    if (nu_2_move) begin
      nu_3_pos <= nu_2_pos;
      nu_3_write <= nu_2_write & (nu_2_held ? nu_2_flags : link_read_flags);
      nu_3_bank <= nu_2_bank;
      nu_3_set <= nu_2_set;
      nu_3_way <= nu_2_way;
      nu_3_link <= nu_2_held ? nu_2_link : link_read_data;
    end else if (nu_3_valid) begin
      nu_3_write <= nu_3_write & ~nu_3_group;
    end
  end

  always_comb begin
    next_valid = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      next_set[b] = '0;
      next_way[b] = '0;
      next_field[b] = '0;
      for (int c = 0; c < 3; c++) begin
        if (nu_3_valid && nu_3_group[c] && (nu_3_bank[c] == 3'(b))) begin
          next_valid[b] = 1'b1;
          next_set[b] = nu_3_set[c];
          next_way[b] = nu_3_way[c];
          next_field[b] = {1'b1, 2'b00, nu_3_pos + {3'd0, nu_3_link[10*c +: 10]}};
        end
      end
    end
  end

  // Busy from the window write of a triangle, which the lookahead has then
  // handed over, until it leaves the head
  assign busy = (read_pos != commit_pos) | read_returning | (|queue_valid) | p_valid | i_valid | nu_1_valid | nu_2_valid | nu_3_valid;

  // Root gate enable, high when a register can change at the next edge. A
  // head triangle that waits for a credit, a fill or a demand result, with
  // its checks settled, leaves it low.
  logic [2:0] mode_change;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      unique case (i_mode[c])
        MODE_NORMAL:       mode_change[c] = i_valid & ~i_started & i_primary[c] & table_match[c];
        MODE_DEMAND:       mode_change[c] = corner_demand_taken[c];
        MODE_DEMAND_WAIT:  mode_change[c] = corner_demand_done[c];
        MODE_THROUGH:      mode_change[c] = through_ready[c];
        MODE_THROUGH_WAIT: mode_change[c] = buffer_write[c];
        default:           mode_change[c] = 1'b0;
      endcase
    end
  end

  assign clock_enable = reset | (staging_reset & (|held_valid)) | (window_read & window_grant) | read_returning
                      | queue_pop | p_to_i | (i_valid & (i_started | credit_held)) | (|i_needs_check) | (|p_needs_check)
                      | ((i_valid | p_valid) & (|alloc_valid)) | (|mode_change) | nu_1_move | nu_2_move
                      | nu_3_valid | (nu_2_valid & ~nu_2_held);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Checks wait until the core reset is known and low, because a four-state
  // run starts with every register unknown until the synchronizer fills.

  // A head triangle with every block staged and a credit held issues its
  // last data read within 5 cycles, and the lanes add 3 more to tri_valid.
  // Once staged it stays staged, so the bound is checked as a run of waiting
  // cycles.
  logic head_wait;

  assign head_wait = i_valid & (i_started | (all_ready & credit_held)) & ~i_leave;

  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(head_wait && $past(head_wait, 1) && $past(head_wait, 2) && $past(head_wait, 3) && $past(head_wait, 4)));

  // A credit is never spent that is not held
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !spend || credit_held);

endmodule
