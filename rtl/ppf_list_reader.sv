// ============================================================================
// ppf_list_reader.sv  Primitive list bursts, reorder ring and entry stream
// ============================================================================

module ppf_list_reader (
  input  logic         clk,
  input  logic         core_reset,

  input  logic         tq_valid,
  output logic         tq_ready,
  input  logic [63:0]  tq_desc,
  input  logic [34:0]  tq_base,
  input  logic [9:0]   tq_lookahead,
  input  logic         tq_flush_before,

  output logic         list_ar_valid,
  input  logic         list_ar_ready,
  output logic [39:0]  list_ar_addr,
  output logic [7:0]   list_ar_len,
  output logic [1:0]   list_ar_id,
  input  logic [3:0]   list_id_busy,

  input  logic         list_r_valid,
  output logic         list_r_ready,
  input  logic [1:0]   list_r_id,
  input  logic [255:0] list_r_data,
  input  logic         list_r_error,
  input  logic         list_r_last,

  output logic         le_valid,
  input  logic         le_ready,
  output logic         le_flush,
  output logic [63:0]  le_entry,
  output logic [15:0]  le_number,
  output logic [5:0]   le_tile_x,
  output logic [5:0]   le_tile_y,
  output logic         le_first,
  output logic         le_last,
  output logic         le_frame_last,
  output logic [34:0]  le_base,
  output logic [9:0]   le_lookahead,

  output logic         list_error_toggle,
  output logic         list_reader_busy,
  output logic         clock_enable
);

  // The ring holds every beat that the four list IDs can have in flight
  // (4 bursts of 8 beats). Space is reserved in list order when a burst is
  // requested, so beats of any ID can be written on arrival and R is never
  // held back by the list side.
  localparam int RING = 32;
  localparam int RING_BITS = 5;
  localparam int TILES = 4;

  // ==========================================================================
  // Tile FIFO between issue and drain
  // ==========================================================================

  logic [15:0] tile_last_index [TILES];
  logic        tile_empty [TILES];
  logic [5:0]  tile_x [TILES];
  logic [5:0]  tile_y [TILES];
  logic        tile_frame_last [TILES];
  logic [34:0] tile_base [TILES];
  logic [9:0]  tile_lookahead [TILES];
  logic        tile_flush_before [TILES];
  logic [1:0]  tile_write_pointer;
  logic [1:0]  tile_read_pointer;
  logic [2:0]  tile_count;
  logic        tile_push;
  logic        tile_pop;
  logic        issue_active;
  logic [15:0] tq_count;

  assign tq_count = tq_desc[50:35];
  assign tq_ready = ~core_reset & ~issue_active & (tile_count != 3'(TILES));
  assign tile_push = tq_valid & tq_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tile_write_pointer <= 2'd0;
      tile_read_pointer <= 2'd0;
      tile_count <= 3'd0;
    end else begin
      tile_write_pointer <= tile_write_pointer + {1'b0, tile_push};
      tile_read_pointer <= tile_read_pointer + {1'b0, tile_pop};
      tile_count <= tile_count + {2'b0, tile_push} - {2'b0, tile_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (tile_push) begin
      tile_last_index[tile_write_pointer] <= tq_count - 16'd1;
      tile_empty[tile_write_pointer] <= tq_count == 16'd0;
      tile_x[tile_write_pointer] <= tq_desc[56:51];
      tile_y[tile_write_pointer] <= tq_desc[62:57];
      tile_frame_last[tile_write_pointer] <= tq_desc[63];
      tile_base[tile_write_pointer] <= tq_base;
      tile_lookahead[tile_write_pointer] <= tq_lookahead;
      tile_flush_before[tile_write_pointer] <= tq_flush_before;
    end
  end

  // ==========================================================================
  // Burst issue
  // ==========================================================================

  logic [34:0]        issue_beat;
  logic [14:0]        issue_beats_left;
  logic [RING_BITS:0] reserve_pointer;
  logic [RING_BITS:0] drain_pointer;
  logic [RING_BITS:0] ring_used;
  logic [RING_BITS:0] ring_free;
  logic [7:0]         to_boundary;
  logic [3:0]         burst_beats;
  logic [3:0]         free_id;
  logic [1:0]         free_id_index;
  logic               issue;

  // Bursts are cut at 8 beats, at the tile's last beat and at the next
  // 4 KB line (128 beats).
  always_comb begin
    to_boundary = 8'd128 - {1'b0, issue_beat[6:0]};
    burst_beats = 4'd8;
    if (issue_beats_left < 15'(burst_beats)) begin
      burst_beats = issue_beats_left[3:0];
    end
    if (to_boundary < 8'(burst_beats)) begin
      burst_beats = to_boundary[3:0];
    end
  end

  assign ring_used = reserve_pointer - drain_pointer;
  assign ring_free = (RING_BITS + 1)'(RING) - ring_used;
  assign free_id = ~list_id_busy;

  always_comb begin
    free_id_index = 2'd0;
    for (int id = 3; id >= 0; id--) begin
      if (free_id[id]) begin
        free_id_index = 2'(id);
      end
    end
  end

  // A new burst is formed only while no request is pending, so the ID that
  // the read master took at the last handshake already shows as busy.
  assign issue = issue_active & ~list_ar_valid & (|free_id)
                 & (ring_free >= (RING_BITS + 1)'(burst_beats));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      issue_active <= 1'b0;
    end else if (tile_push) begin
      issue_active <= tq_count != 16'd0;
    end else if (issue & (issue_beats_left == 15'(burst_beats))) begin
      issue_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_push) begin
      issue_beat <= tq_desc[34:0];
      issue_beats_left <= 15'((17'(tq_count) + 17'd3) >> 2);
    end else if (issue) begin
      issue_beat <= issue_beat + 35'(burst_beats);
      issue_beats_left <= issue_beats_left - 15'(burst_beats);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      list_ar_valid <= 1'b0;
    end else if (issue) begin
      list_ar_valid <= 1'b1;
    end else if (list_ar_ready) begin
      list_ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      list_ar_addr <= {issue_beat, 5'b0};
      list_ar_len <= 8'(burst_beats - 4'd1);
      list_ar_id <= free_id_index;
    end
  end

  // ==========================================================================
  // Reorder ring
  // ==========================================================================

  logic [255:0]         ring_data [RING];
  logic [RING-1:0]      ring_arrived;
  logic [RING-1:0]      ring_error;
  logic [RING_BITS-1:0] burst_start [4];
  logic [2:0]           burst_beat [4];
  logic [RING_BITS-1:0] arrival_slot;
  logic                 beat_free;

  assign list_r_ready = 1'b1;
  assign arrival_slot = burst_start[list_r_id] + RING_BITS'(burst_beat[list_r_id]);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reserve_pointer <= '0;
    end else if (issue) begin
      reserve_pointer <= reserve_pointer + (RING_BITS + 1)'(burst_beats);
    end
  end

  always_ff @(posedge clk) begin
    for (int id = 0; id < 4; id++) begin
      if (issue && free_id_index == 2'(id)) begin
        burst_start[id] <= reserve_pointer[RING_BITS-1:0];
        burst_beat[id] <= 3'd0;
      end else if (list_r_valid && list_r_id == 2'(id)) begin
        burst_beat[id] <= burst_beat[id] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (list_r_valid) begin
      ring_data[arrival_slot] <= list_r_data;
      ring_error[arrival_slot] <= list_r_error;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < RING; slot++) begin
      if (core_reset) begin
        ring_arrived[slot] <= 1'b0;
      end else if (list_r_valid && arrival_slot == RING_BITS'(slot)) begin
        ring_arrived[slot] <= 1'b1;
      end else if (beat_free && drain_pointer[RING_BITS-1:0] == RING_BITS'(slot)) begin
        ring_arrived[slot] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  typedef enum logic [1:0] {
    PHASE_BEFORE  = 2'd0,
    PHASE_ENTRIES = 2'd1,
    PHASE_DISCARD = 2'd2,
    PHASE_AFTER   = 2'd3
  } phase_t;

  phase_t      phase;
  phase_t      step;
  logic [15:0] entry_number;
  logic        tile_valid;
  logic        head_empty;
  logic        head_flush_before;
  logic        head_frame_last;
  logic [15:0] head_last_index;
  logic        output_free;
  logic        beat_ready;
  logic        beat_error;
  logic        last_entry;
  logic        last_beat;
  logic        emit_flush;
  logic        emit_entry;
  logic        hit_error;
  logic        discard;

  assign tile_valid = tile_count != 3'd0;
  assign head_empty = tile_empty[tile_read_pointer];
  assign head_flush_before = tile_flush_before[tile_read_pointer];
  assign head_frame_last = tile_frame_last[tile_read_pointer];
  assign head_last_index = tile_last_index[tile_read_pointer];
  assign output_free = ~le_valid | le_ready;
  assign beat_ready = ring_arrived[drain_pointer[RING_BITS-1:0]];
  assign beat_error = ring_error[drain_pointer[RING_BITS-1:0]];
  assign last_entry = entry_number == head_last_index;
  assign last_beat = entry_number[15:2] == head_last_index[15:2];

  // Skip phases that have nothing to emit for this tile
  always_comb begin
    step = phase;
    if (step == PHASE_BEFORE && !head_flush_before) begin
      step = PHASE_ENTRIES;
    end
    if (step == PHASE_ENTRIES && head_empty) begin
      step = PHASE_AFTER;
    end
  end

  assign emit_flush = tile_valid & output_free
                      & ((step == PHASE_BEFORE) | ((step == PHASE_AFTER) & head_frame_last));
  assign emit_entry = tile_valid & output_free & (step == PHASE_ENTRIES) & beat_ready & ~beat_error;
  assign hit_error = tile_valid & (step == PHASE_ENTRIES) & beat_ready & beat_error;
  assign discard = tile_valid & (step == PHASE_DISCARD) & beat_ready;
  assign beat_free = (emit_entry & ((entry_number[1:0] == 2'd3) | last_entry)) | hit_error | discard;

  always_comb begin
    tile_pop = 1'b0;
    if (tile_valid && step == PHASE_AFTER && (!head_frame_last || output_free)) begin
      tile_pop = 1'b1;
    end
    if (emit_entry && last_entry && !head_frame_last) begin
      tile_pop = 1'b1;
    end
    if ((hit_error || discard) && last_beat && !head_frame_last) begin
      tile_pop = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase <= PHASE_BEFORE;
    end else if (tile_pop) begin
      phase <= PHASE_BEFORE;
    end else if (emit_flush) begin
      phase <= PHASE_ENTRIES;
    end else if ((emit_entry && last_entry) || ((hit_error || discard) && last_beat)) begin
      phase <= PHASE_AFTER;
    end else if (hit_error) begin
      phase <= PHASE_DISCARD;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset | tile_pop) begin
      entry_number <= 16'd0;
    end else if (emit_entry) begin
      entry_number <= entry_number + 16'd1;
    end else if (hit_error | discard) begin
      entry_number <= {entry_number[15:2] + 14'd1, 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      drain_pointer <= '0;
    end else if (beat_free) begin
      drain_pointer <= drain_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      list_error_toggle <= 1'b0;
    end else if (hit_error) begin
      list_error_toggle <= ~list_error_toggle;
    end
  end

  // ==========================================================================
  // Entry output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      le_valid <= 1'b0;
    end else if (output_free) begin
      le_valid <= emit_flush | emit_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_flush | emit_entry) begin
      le_flush <= emit_flush;
      le_entry <= ring_data[drain_pointer[RING_BITS-1:0]][64 * entry_number[1:0] +: 64];
      le_number <= entry_number;
      le_tile_x <= tile_x[tile_read_pointer];
      le_tile_y <= tile_y[tile_read_pointer];
      le_first <= entry_number == 16'd0;
      le_last <= last_entry;
      le_frame_last <= head_frame_last;
      le_base <= tile_base[tile_read_pointer];
      le_lookahead <= tile_lookahead[tile_read_pointer];
    end
  end

  assign list_reader_busy = issue_active | list_ar_valid | tile_valid | le_valid
                            | (reserve_pointer != drain_pointer);

  // Root gate enable, high when a register can change at the next edge. A
  // tile that waits for list IDs, ring space or the lookahead leaves it low.
  assign clock_enable = core_reset | tile_push | issue | (list_ar_valid & list_ar_ready) | list_r_valid
                      | tile_pop | emit_flush | emit_entry | hit_error | discard | (le_valid & le_ready);

endmodule
