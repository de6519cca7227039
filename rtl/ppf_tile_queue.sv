// ============================================================================
// ppf_tile_queue.sv  Tile descriptor queue and flush bookkeeping
// ============================================================================

module ppf_tile_queue (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        ctrl_enable,
  input  logic [34:0] pb_base,
  input  logic [9:0]  lookahead,

  input  logic        tile_valid,
  output logic        tile_ready,
  input  logic [63:0] tile_desc,

  input  logic        dir_init_busy,
  input  logic        bist_busy,
  input  logic        flush_done,

  output logic        tq_valid,
  input  logic        tq_ready,
  output logic [63:0] tq_desc,
  output logic [34:0] tq_base,
  output logic [9:0]  tq_lookahead,
  output logic        tq_flush_before,

  output logic        tile_accepted,
  output logic        flush_pending,
  output logic        tile_queue_busy
);

  localparam int DEPTH = 4;

  // ==========================================================================
  // Flush decision
  // ==========================================================================

  logic        accept;
  logic        previous_valid;
  logic        previous_last;
  logic [34:0] previous_base;
  logic        flush_before;
  logic [1:0]  flush_count;
  logic [1:0]  flush_count_next;

  assign accept = tile_valid & tile_ready;

  // A base change needs a flush only while the directory holds the previous
  // tile's blocks, which it does not after a last-tile flag, a core reset or
  // BIST.
  assign flush_before = previous_valid & ~previous_last & (pb_base != previous_base);

  always_ff @(posedge clk) begin
    if (core_reset | bist_busy) begin
      previous_valid <= 1'b0;
    end else if (accept) begin
      previous_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      previous_last <= tile_desc[63];
      previous_base <= pb_base;
    end
  end

  always_comb begin
    flush_count_next = flush_count;
    if (accept) begin
      flush_count_next = flush_count_next + {1'b0, tile_desc[63]} + {1'b0, flush_before};
    end
    if (flush_done) begin
      flush_count_next = flush_count_next - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      flush_count <= 2'd0;
    end else begin
      flush_count <= flush_count_next;
    end
  end

  // ==========================================================================
  // Queue storage
  // ==========================================================================

  logic [63:0] entry_desc [DEPTH];
  logic [34:0] entry_base [DEPTH];
  logic [9:0]  entry_lookahead [DEPTH];
  logic        entry_flush_before [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        pop;

  assign pop = tq_valid & tq_ready;
  assign count_next = count + {2'b0, accept} - {2'b0, pop};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, accept};
      read_pointer <= read_pointer + {1'b0, pop};
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_desc[write_pointer] <= tile_desc;
      entry_base[write_pointer] <= pb_base;
      entry_lookahead[write_pointer] <= lookahead;
      entry_flush_before[write_pointer] <= flush_before;
    end
  end

  assign tq_valid = count != 3'd0;
  assign tq_desc = entry_desc[read_pointer];
  assign tq_base = entry_base[read_pointer];
  assign tq_lookahead = entry_lookahead[read_pointer];
  assign tq_flush_before = entry_flush_before[read_pointer];

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Ready is registered for the port budget. The core reset term is applied
  // after the register as well, so that no tile is taken in the first cycle
  // of a reset.
  logic ready_reg;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= ctrl_enable & (count_next != 3'(DEPTH)) & (flush_count_next == 2'd0)
                   & ~dir_init_busy & ~bist_busy;
    end
  end

  assign tile_ready = ready_reg & ~core_reset;
  assign tile_accepted = accept;
  // A flush is pending from the acceptance of the tile that calls for it
  // until the lookahead reports its initialization done
  assign flush_pending = flush_count != 2'd0;
  assign tile_queue_busy = tq_valid | flush_pending;

endmodule
