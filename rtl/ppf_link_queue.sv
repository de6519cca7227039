// ============================================================================
// ppf_link_queue.sv  Merging write queue of the link RFs
// ============================================================================

module ppf_link_queue (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 clear,

  input  logic [2:0]           in_valid,
  input  logic [2:0][12:0]     in_pos,
  input  logic [2:0][1:0]      in_corner,
  input  logic [2:0][9:0]      in_distance,
  input  logic [12:0]          link_head,

  output logic [1:0]           write_valid,
  output logic [1:0][6:0]      write_addr,
  output logic [1:0][63:0]     write_mask,
  output logic [1:0][63:0]     write_data,

  output logic                 busy
);

  localparam int ENTRIES = 8;

  // An entry holds one RF word: pair number pos[12:1], so the RF is key[0]
  // and the word address key[7:1]. Field 3h+c is corner c of slot half h,
  // held in RF bits 32h+10c+9 to 32h+10c.
  logic [ENTRIES-1:0]           entry_valid;
  logic [ENTRIES-1:0][11:0]     entry_key;
  logic [ENTRIES-1:0][5:0]      entry_mask;
  logic [ENTRIES-1:0][5:0][9:0] entry_data;

  function automatic logic [63:0] expand_mask(input logic [5:0] mask);
    logic [63:0] bits;
    bits = '0;
    for (int h = 0; h < 2; h++) begin
      for (int c = 0; c < 3; c++) begin
        bits[32*h + 10*c +: 10] = {10{mask[3*h + c]}};
      end
    end
    return bits;
  endfunction

  function automatic logic [63:0] expand_data(input logic [5:0][9:0] data);
    logic [63:0] bits;
    bits = '0;
    for (int h = 0; h < 2; h++) begin
      for (int c = 0; c < 3; c++) begin
        bits[32*h + 10*c +: 10] = data[3*h + c];
      end
    end
    return bits;
  endfunction

  // ==========================================================================
  // Staleness
  // ==========================================================================

  // A link is written only while its slot lies strictly ahead of the head's
  // link read. The slot at the head itself may be read in this cycle, and a
  // late write would leave its has-next flag set for the slot's next use.
  function automatic logic ahead(input logic [12:0] pos, input logic [12:0] head);
    logic [12:0] distance;
    distance = pos - head;
    return (distance != 13'd0) & (distance[12:10] == 3'd0);
  endfunction

  logic [ENTRIES-1:0][5:0] live_mask;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      live_mask[e] = entry_mask[e];
      for (int h = 0; h < 2; h++) begin
        if (!ahead({entry_key[e], 1'(h)}, link_head)) begin
          live_mask[e][3*h +: 3] = 3'd0;
        end
      end
    end
  end

  // ==========================================================================
  // Issue, one write per RF
  // ==========================================================================

  logic [1:0][ENTRIES-1:0] issue_onehot;
  logic [ENTRIES-1:0]      issued;

  always_comb begin
    issued = '0;
    for (int r = 0; r < 2; r++) begin
      issue_onehot[r] = '0;
      write_valid[r] = 1'b0;
      write_addr[r] = '0;
      write_mask[r] = '0;
      write_data[r] = '0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (entry_valid[e] & (entry_key[e][0] == 1'(r)) & (|live_mask[e])) begin
          issue_onehot[r] = '0;
          issue_onehot[r][e] = 1'b1;
          write_valid[r] = 1'b1;
          write_addr[r] = entry_key[e][7:1];
          write_mask[r] = expand_mask(live_mask[e]);
          write_data[r] = expand_data(entry_data[e]);
        end
      end
      issued = issued | issue_onehot[r];
    end
  end

  // ==========================================================================
  // Enqueue with merge
  // ==========================================================================

  logic [2:0]                 in_live;
  logic [2:0][11:0]           in_key;
  logic [2:0][2:0]            in_field;
  logic [2:0][ENTRIES-1:0]    merge_entry;
  logic [2:0]                 merge_earlier;
  logic [2:0][1:0]            merge_target;
  logic [2:0]                 needs_slot;
  logic [ENTRIES-1:0]         free;
  logic [2:0][ENTRIES-1:0]    free_onehot;
  logic [2:0][ENTRIES-1:0]    slot_onehot;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      in_live[i] = in_valid[i] & ahead(in_pos[i], link_head);
      in_key[i] = in_pos[i][12:1];
      in_field[i] = 3'(3 * int'(in_pos[i][0]) + int'(in_corner[i]));
    end

    // Merge into a queued word that stays this cycle, else into an earlier
    // input of the same word, else take a free entry. A merge needs both
    // inputs live, because an invalid input holds a stale or never written
    // key.
    for (int i = 0; i < 3; i++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        merge_entry[i][e] = in_live[i] & entry_valid[e] & ~issued[e] & (entry_key[e] == in_key[i]);
      end
      merge_earlier[i] = 1'b0;
      merge_target[i] = '0;
      for (int j = i - 1; j >= 0; j--) begin
        if (in_live[i] & in_live[j] & (in_key[j] == in_key[i])) begin
          merge_earlier[i] = 1'b1;
          merge_target[i] = 2'(j);
        end
      end
      needs_slot[i] = in_live[i] & ~(|merge_entry[i]) & ~merge_earlier[i];
    end

    free = ~entry_valid;
    for (int k = 0; k < 3; k++) begin
      free_onehot[k] = free & ~(free - 1'b1);
      free = free & ~free_onehot[k];
    end

    for (int i = 0; i < 3; i++) begin
      int rank;
      rank = 0;
      for (int j = 0; j < i; j++) begin
        rank = rank + int'(needs_slot[j]);
      end
      slot_onehot[i] = needs_slot[i] ? free_onehot[rank] : '0;
    end
    for (int i = 0; i < 3; i++) begin
      if (merge_earlier[i]) begin
        slot_onehot[i] = slot_onehot[merge_target[i]];
      end
    end
  end

  // ==========================================================================
  // Entry update
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (issued[e] | (entry_valid[e] & ~(|live_mask[e]))) begin
          entry_valid[e] <= 1'b0;
        end
        for (int i = 0; i < 3; i++) begin
          if (slot_onehot[i][e]) begin
            entry_valid[e] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [5:0] mask;
      logic       fresh;
      fresh = 1'b0;
      mask = entry_mask[e];
      for (int i = 0; i < 3; i++) begin
        if (slot_onehot[i][e]) begin
          if (!fresh) begin
            mask = '0;
          end
          fresh = 1'b1;
          entry_key[e] <= in_key[i];
        end
        if (slot_onehot[i][e] | merge_entry[i][e]) begin
          mask[in_field[i]] = 1'b1;
          entry_data[e][in_field[i]] <= in_distance[i];
        end
      end
      entry_mask[e] <= mask;
    end
  end

  assign busy = |entry_valid;

endmodule
