// ============================================================================
// ppf_fetch.sv  Block fetches, fill buffers and head buffer writes
// ============================================================================

module ppf_fetch #(
  parameter int NUM_BANKS = 6
) (
  input  logic                       clk,
  input  logic                       reset,

  input  logic [34:0]                pb_base,

  input  logic [NUM_BANKS-1:0]       request_valid,
  output logic [NUM_BANKS-1:0]       request_ready,
  output logic                       request_free,
  input  logic [5:0]                 request_set [NUM_BANKS],
  input  logic [1:0]                 request_way [NUM_BANKS],
  input  logic [13:0]                request_tag [NUM_BANKS],

  input  logic [2:0]                 through_valid,
  output logic [2:0]                 through_ready,
  input  logic [2:0][19:0]           through_index,

  input  logic [31:0]                id_busy,

  output logic                       fetch_ar_valid,
  input  logic                       fetch_ar_ready,
  output logic [39:0]                fetch_ar_addr,
  output logic [4:0]                 fetch_ar_id,

  input  logic                       fetch_r_valid,
  output logic                       fetch_r_ready,
  input  logic [4:0]                 fetch_r_id,
  input  logic [255:0]               fetch_r_data,
  input  logic                       fetch_r_error,

  input  logic [NUM_BANKS-1:0]       read_busy,
  output logic [NUM_BANKS-1:0]       fill_valid,
  output logic [5:0]                 fill_set,
  output logic [1:0]                 fill_way,
  output logic                       fill_error,
  output logic [255:0]               fill_data,

  output logic [2:0]                 buffer_write,
  output logic [255:0]               buffer_data,
  output logic                       buffer_error,

  output logic                       through_issued,
  output logic                       error_toggle,

  output logic                       busy,
  output logic                       clock_enable
);

  // IDs 0 to 28 fetch into the banks. IDs 29 to 31 read a block through to
  // head buffer 0 to 2, so a demand miss never waits for a bank fetch.
  localparam int BANK_IDS = 29;
  localparam int THROUGH_ID = 29;

  // ==========================================================================
  // ID table
  // ==========================================================================

  logic [31:0]              id_used;
  logic [BANK_IDS-1:0][2:0] id_bank;
  logic [BANK_IDS-1:0][5:0] id_set;
  logic [BANK_IDS-1:0][1:0] id_way;
  logic [31:0]              id_old;
  logic [2:0]               through_used;

  // ==========================================================================
  // Request select
  // ==========================================================================

  // A request is chosen and given its ID in one cycle, and its address is
  // added in the next, so that the bank choice and the 40-bit sum do not
  // share a cycle.
  logic                 select_valid;
  logic [19:0]          select_index;
  logic [4:0]           select_id;
  logic                 select_load;
  logic                 ar_load;
  logic                 id_found;
  logic [4:0]           free_id;
  logic                 through_pick;
  logic [1:0]           through_corner;
  logic                 bank_pick;
  logic [2:0]           pick_bank;
  logic [NUM_BANKS-1:0] last_served;
  logic [NUM_BANKS-1:0] after_last;
  logic [5:0]           pick_set;
  logic [1:0]           pick_way;
  logic [13:0]          pick_tag;

  assign ar_load = ~fetch_ar_valid | fetch_ar_ready;
  assign select_load = ~select_valid | ar_load;

  // A bank request can be taken in this cycle, for the slices' root gate
  // enables
  assign request_free = select_load & (|(~id_used[BANK_IDS-1:0] & ~id_busy[BANK_IDS-1:0]));

  always_comb begin
    id_found = 1'b0;
    free_id = '0;
    for (int i = BANK_IDS - 1; i >= 0; i--) begin
      if (!id_used[i] && !id_busy[i]) begin
        id_found = 1'b1;
        free_id = 5'(i);
      end
    end

    through_pick = 1'b0;
    through_corner = '0;
    for (int c = 2; c >= 0; c--) begin
      if (through_valid[c] && !through_used[c] && !id_busy[THROUGH_ID + c]) begin
        through_pick = 1'b1;
        through_corner = 2'(c);
      end
    end

    // Round robin: the lowest bank above the last one served, else the
    // lowest bank
    after_last = '0;
    for (int b = 1; b < NUM_BANKS; b++) begin
      after_last[b] = after_last[b-1] | last_served[b-1];
    end
    bank_pick = 1'b0;
    pick_bank = '0;
    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (request_valid[b]) begin
        bank_pick = id_found;
        pick_bank = 3'(b);
      end
    end
    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (request_valid[b] && after_last[b]) begin
        pick_bank = 3'(b);
      end
    end

    pick_set = '0;
    pick_way = '0;
    pick_tag = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (pick_bank == 3'(b)) begin
        pick_set = request_set[b];
        pick_way = request_way[b];
        pick_tag = request_tag[b];
      end
    end

    through_ready = '0;
    request_ready = '0;
    if (select_load & through_pick) begin
      through_ready[through_corner] = 1'b1;
    end else if (select_load & bank_pick) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        request_ready[b] = pick_bank == 3'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      last_served <= '0;
    end else if (select_load) begin
      select_valid <= through_pick | bank_pick;
      if (!through_pick && bank_pick) begin
        last_served <= request_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_load & (through_pick | bank_pick)) begin
      select_index <= through_pick ? through_index[through_corner] : {pick_tag, pick_set};
      select_id <= through_pick ? 5'(THROUGH_ID + int'(through_corner)) : free_id;
    end
  end

  // ==========================================================================
  // AR register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_ar_valid <= 1'b0;
    end else if (ar_load) begin
      fetch_ar_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load & select_valid) begin
      fetch_ar_addr <= {pb_base + {15'd0, select_index}, 5'd0};
      fetch_ar_id <= select_id;
    end
  end

  // ==========================================================================
  // R beats
  // ==========================================================================

  // A fill is written at least five cycles after its way was allocated: the
  // slice queue and the ID table take two, a beat is taken only once its ID
  // has aged one more cycle, and the fill buffer adds the last. The head
  // relies on this to read a way checked just before its eviction.
  logic       beat_through;
  logic [1:0] beat_corner;
  logic       beat_to_bank;
  logic [4:0] beat_bank_id;
  logic [1:0] buffer_valid;
  logic [1:0] buffer_take;
  logic [1:0] buffer_drain;

  assign beat_through = fetch_r_id >= 5'(THROUGH_ID);
  assign beat_bank_id = beat_through ? '0 : fetch_r_id;
  assign beat_corner = 2'(fetch_r_id - 5'(THROUGH_ID));
  assign fetch_r_ready = beat_through | (~(&buffer_valid) & id_old[fetch_r_id]);
  assign beat_to_bank = fetch_r_valid & fetch_r_ready & ~beat_through;

  always_comb begin
    buffer_take = '0;
    if (beat_to_bank) begin
      buffer_take = buffer_valid[0] ? 2'b10 : 2'b01;
    end
  end

  assign buffer_data = fetch_r_data;
  assign buffer_error = fetch_r_error;

  always_comb begin
    buffer_write = '0;
    if (fetch_r_valid & beat_through) begin
      buffer_write[beat_corner] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      id_used <= '0;
      id_old <= '0;
      through_used <= '0;
    end else begin
      id_old <= id_used;
      if (select_load & ~through_pick & bank_pick) begin
        id_used[free_id] <= 1'b1;
        id_old[free_id] <= 1'b0;
      end
      if (beat_to_bank) begin
        id_used[fetch_r_id] <= 1'b0;
      end
      for (int c = 0; c < 3; c++) begin
        if (through_ready[c]) begin
          through_used[c] <= 1'b1;
        end else if (buffer_write[c]) begin
          through_used[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_load & ~through_pick & bank_pick) begin
      id_bank[free_id] <= pick_bank;
      id_set[free_id] <= pick_set;
      id_way[free_id] <= pick_way;
    end
  end

  // ==========================================================================
  // Fill buffers
  // ==========================================================================

  logic [1:0][2:0]   held_bank;
  logic [1:0][5:0]   held_set;
  logic [1:0][1:0]   held_way;
  logic [1:0]        held_error;
  logic [1:0][255:0] held_data;
  logic              older;
  logic [1:0]        can_drain;
  logic [1:0]        next_valid;
  logic              older_next;

  assign next_valid = buffer_take | (buffer_valid & ~buffer_drain);

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      can_drain[f] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (held_bank[f] == 3'(b)) begin
          can_drain[f] = buffer_valid[f] & ~read_busy[b];
        end
      end
    end
    buffer_drain = '0;
    if (can_drain[older]) begin
      buffer_drain[older] = 1'b1;
    end else if (can_drain[~older]) begin
      buffer_drain[~older] = 1'b1;
    end

    fill_valid = '0;
    fill_set = '0;
    fill_way = '0;
    fill_error = 1'b0;
    fill_data = held_data[buffer_drain[1]];
    for (int f = 0; f < 2; f++) begin
      if (buffer_drain[f]) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (held_bank[f] == 3'(b)) begin
            fill_valid[b] = 1'b1;
          end
        end
        fill_set = held_set[f];
        fill_way = held_way[f];
        fill_error = held_error[f];
      end
    end
  end

  always_comb begin
    if (next_valid == 2'b11) begin
      older_next = buffer_take[0] ? 1'b1 : (buffer_take[1] ? 1'b0 : older);
    end else begin
      older_next = next_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= '0;
      older <= 1'b0;
    end else begin
      for (int f = 0; f < 2; f++) begin
        if (buffer_take[f]) begin
          buffer_valid[f] <= 1'b1;
        end else if (buffer_drain[f]) begin
          buffer_valid[f] <= 1'b0;
        end
      end
      older <= older_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      if (buffer_take[f]) begin
        held_bank[f] <= id_bank[beat_bank_id];
        held_set[f] <= id_set[beat_bank_id];
        held_way[f] <= id_way[beat_bank_id];
        held_error[f] <= fetch_r_error;
        held_data[f] <= fetch_r_data;
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      through_issued <= 1'b0;
      error_toggle <= 1'b0;
    end else begin
      through_issued <= select_load & through_pick;
      if (fetch_r_valid & fetch_r_ready & fetch_r_error) begin
        error_toggle <= ~error_toggle;
      end
    end
  end

  assign busy = select_valid | fetch_ar_valid | through_issued | (|id_used) | (|through_used) | (|buffer_valid);

  // Root gate enable, high when a register can change at the next edge.
  // Outstanding IDs, an AR held by the read master and a fill that waits
  // for a head read leave it low.
  assign clock_enable = reset | (select_load & (select_valid | through_pick | bank_pick))
                      | (fetch_ar_valid & fetch_ar_ready) | (id_old != id_used) | fetch_r_valid
                      | (|buffer_drain) | (older_next != older) | through_issued;

endmodule
