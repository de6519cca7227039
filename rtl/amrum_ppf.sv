// ============================================================================
// amrum_ppf.sv  Primitive-list parameter prefetcher, top level
// ============================================================================

// The bank count may be 3 to 6. The released block takes 3, the count whose
// layout comes nearest to 88,000 placed instances, and the six-bank
// derivative sets 6 by the define PPF_NUM_BANKS in its design description.
`ifndef PPF_NUM_BANKS
`define PPF_NUM_BANKS 3
`endif

module amrum_ppf #(
  parameter int NUM_BANKS = `PPF_NUM_BANKS
) (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [63:0]  tile_desc,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [5:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [5:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  output logic         tri_valid,
  output logic [831:0] tri_data,
  input  logic         tri_credit,
  output logic         tri_credit_ready,

  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [11:0]  csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // The data gates for full-load power: the list reader's read data, the
  // data SRAMs' write data and the slices' flag groups. At six banks they
  // moved the lanes into the notch corner in placement, whose routing then
  // overflowed, so the derivative is built without them.
  localparam bit POWER_GATES = NUM_BANKS <= 3;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_sync;
  logic reg_sync;
  logic reg_core_sync;
  logic core_reset;
  logic reg_reset;
  logic reg_reset_core;
  logic block_reset;

  ppf_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_sync)
  );

  ppf_sync u_reg_reset_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_sync)
  );

  ppf_sync u_reg_reset_core_sync (
    .clk (core_clk),
    .d   (reg_rst_n),
    .q   (reg_core_sync)
  );

  assign core_reset = ~core_sync;
  assign reg_reset = ~reg_sync;
  assign reg_reset_core = ~reg_core_sync;
  assign block_reset = core_reset & reg_reset_core;

  // ==========================================================================
  // Idle and root clock gates
  // ==========================================================================

  logic                 tile_queue_busy;
  logic                 list_reader_busy;
  logic                 read_master_busy;
  logic                 lookahead_busy;
  logic [NUM_BANKS-1:0] slice_busy;
  logic                 fetch_busy;
  logic                 window_busy;
  logic                 head_busy;
  logic                 lanes_busy;
  logic                 table_busy;
  logic                 bist_busy;
  logic                 units_idle;
  logic                 idle;

  assign units_idle = ~tile_queue_busy & ~list_reader_busy & ~read_master_busy & ~lookahead_busy
                    & ~(|slice_busy) & ~fetch_busy & ~window_busy & ~head_busy & ~lanes_busy
                    & ~table_busy & ~core_reset;
  assign idle = units_idle & ~bist_busy;

  logic                 list_enable;
  logic                 lookahead_enable;
  logic [NUM_BANKS-1:0] bank_enable;
  logic                 fetch_enable;
  logic                 window_enable;
  logic                 head_enable;
  logic                 table_enable;
  logic                 lanes_enable;

  logic                 list_clk;
  logic                 lookahead_clk;
  logic [NUM_BANKS-1:0] bank_clk;
  logic                 fetch_clk;
  logic                 window_clk;
  logic                 head_clk;
  logic                 lanes_clk;

  ppf_clock_gate u_list_gate (
    .clk         (core_clk),
    .enable      (list_enable),
    .test_enable (scan_mode),
    .gated_clk   (list_clk)
  );

  ppf_clock_gate u_lookahead_gate (
    .clk         (core_clk),
    .enable      (lookahead_enable),
    .test_enable (scan_mode),
    .gated_clk   (lookahead_clk)
  );

  ppf_clock_gate u_fetch_gate (
    .clk         (core_clk),
    .enable      (fetch_enable),
    .test_enable (scan_mode),
    .gated_clk   (fetch_clk)
  );

  ppf_clock_gate u_window_gate (
    .clk         (core_clk),
    .enable      (window_enable),
    .test_enable (scan_mode),
    .gated_clk   (window_clk)
  );

  ppf_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_enable | table_enable),
    .test_enable (scan_mode),
    .gated_clk   (head_clk)
  );

  ppf_clock_gate u_lanes_gate (
    .clk         (core_clk),
    .enable      (lanes_enable),
    .test_enable (scan_mode),
    .gated_clk   (lanes_clk)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        ctrl_enable;
  logic [34:0] csr_pb_base;
  logic [9:0]  csr_lookahead;
  logic        bist_start;
  logic        bist_starting;
  logic        dir_init_running;
  logic        tq_flush_pending;
  logic        status_dir_init;
  logic        bist_done;
  logic        bist_pass;
  logic [27:0] bist_result;
  logic        list_error_toggle;
  logic        fetch_error_toggle;
  logic        tile_accepted;
  logic        fetch_issued;
  logic        through_issued;

  // STATUS.DIR_INIT: an initialization pending in the tile queue's flush
  // count or in the lookahead, or running
  assign status_dir_init = dir_init_running | tq_flush_pending;

  ppf_csr u_csr (
    .reg_clk            (reg_clk),
    .reg_reset          (reg_reset),
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .csr_awvalid        (csr_awvalid),
    .csr_awready        (csr_awready),
    .csr_awaddr         (csr_awaddr),
    .csr_wvalid         (csr_wvalid),
    .csr_wready         (csr_wready),
    .csr_wdata          (csr_wdata),
    .csr_wstrb          (csr_wstrb),
    .csr_bvalid         (csr_bvalid),
    .csr_bready         (csr_bready),
    .csr_bresp          (csr_bresp),
    .csr_arvalid        (csr_arvalid),
    .csr_arready        (csr_arready),
    .csr_araddr         (csr_araddr),
    .csr_rvalid         (csr_rvalid),
    .csr_rready         (csr_rready),
    .csr_rdata          (csr_rdata),
    .csr_rresp          (csr_rresp),
    .ctrl_enable        (ctrl_enable),
    .pb_base            (csr_pb_base),
    .lookahead          (csr_lookahead),
    .bist_start         (bist_start),
    .status_idle        (idle),
    .status_dir_init    (status_dir_init),
    .status_bist_busy   (bist_busy),
    .status_bist_done   (bist_done),
    .status_bist_pass   (bist_pass),
    .bist_result        (bist_result),
    .list_error_toggle  (list_error_toggle),
    .fetch_error_toggle (fetch_error_toggle),
    .tile_accepted      (tile_accepted),
    .fetch_issued       (fetch_issued),
    .triangle_sent      (tri_valid),
    .demand_read        (through_issued)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic        bist_init_request;
  logic        bist_active;
  logic [6:0]  bist_select;
  logic        bist_read;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic        bist_invert;
  logic        bist_clear;
  logic [27:0] bist_fail;

  ppf_mbist #(
    .NUM_BANKS (NUM_BANKS)
  ) u_mbist (
    .clk               (core_clk),
    .core_reset        (core_reset),
    .bist_start        (bist_start),
    .units_idle        (units_idle),
    .dir_init_busy     (dir_init_running),
    .bist_busy         (bist_busy),
    .bist_starting     (bist_starting),
    .bist_init_request (bist_init_request),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_result       (bist_result),
    .bist_active       (bist_active),
    .bist_select       (bist_select),
    .bist_read         (bist_read),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_invert       (bist_invert),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail)
  );

  // ==========================================================================
  // Tile queue, list reader and read master
  // ==========================================================================

  logic        flush_done;
  logic        tq_valid;
  logic        tq_ready;
  logic [63:0] tq_desc;
  logic [34:0] tq_base;
  logic [9:0]  tq_lookahead;
  logic        tq_flush_before;

  ppf_tile_queue u_tile_queue (
    .clk             (core_clk),
    .core_reset      (core_reset),
    .ctrl_enable     (ctrl_enable),
    .pb_base         (csr_pb_base),
    .lookahead       (csr_lookahead),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready),
    .tile_desc       (tile_desc),
    .dir_init_busy   (dir_init_running),
    .bist_busy       (bist_busy | bist_starting),
    .flush_done      (flush_done),
    .tq_valid        (tq_valid),
    .tq_ready        (tq_ready),
    .tq_desc         (tq_desc),
    .tq_base         (tq_base),
    .tq_lookahead    (tq_lookahead),
    .tq_flush_before (tq_flush_before),
    .tile_accepted   (tile_accepted),
    .flush_pending   (tq_flush_pending),
    .tile_queue_busy (tile_queue_busy)
  );

  logic         list_ar_valid;
  logic         list_ar_ready;
  logic [39:0]  list_ar_addr;
  logic [7:0]   list_ar_len;
  logic [1:0]   list_ar_id;
  logic         list_r_valid;
  logic         list_r_ready;
  logic [1:0]   list_r_id;
  logic [255:0] list_r_data;
  logic         list_r_error;
  logic         list_r_last;
  logic [35:0]  id_busy;

  logic         le_valid;
  logic         le_ready;
  logic         le_flush;
  logic [63:0]  le_entry;
  logic [15:0]  le_number;
  logic [5:0]   le_tile_x;
  logic [5:0]   le_tile_y;
  logic         le_first;
  logic         le_last;
  logic         le_frame_last;
  logic [34:0]  le_base;
  logic [9:0]   le_lookahead;

  ppf_list_reader u_list_reader (
    .clk               (list_clk),
    .core_reset        (core_reset),
    .tq_valid          (tq_valid),
    .tq_ready          (tq_ready),
    .tq_desc           (tq_desc),
    .tq_base           (tq_base),
    .tq_lookahead      (tq_lookahead),
    .tq_flush_before   (tq_flush_before),
    .list_ar_valid     (list_ar_valid),
    .list_ar_ready     (list_ar_ready),
    .list_ar_addr      (list_ar_addr),
    .list_ar_len       (list_ar_len),
    .list_ar_id        (list_ar_id),
    .list_id_busy      (id_busy[35:32]),
    .list_r_valid      (list_r_valid),
    .list_r_ready      (list_r_ready),
    .list_r_id         (list_r_id),
    .list_r_data       (list_r_data),
    .list_r_error      (list_r_error),
    .list_r_last       (list_r_last),
    .le_valid          (le_valid),
    .le_ready          (le_ready),
    .le_flush          (le_flush),
    .le_entry          (le_entry),
    .le_number         (le_number),
    .le_tile_x         (le_tile_x),
    .le_tile_y         (le_tile_y),
    .le_first          (le_first),
    .le_last           (le_last),
    .le_frame_last     (le_frame_last),
    .le_base           (le_base),
    .le_lookahead      (le_lookahead),
    .list_error_toggle (list_error_toggle),
    .list_reader_busy  (list_reader_busy),
    .clock_enable      (list_enable)
  );

  logic         fetch_ar_valid;
  logic         fetch_ar_ready;
  logic [39:0]  fetch_ar_addr;
  logic [4:0]   fetch_ar_id;
  logic         fetch_r_valid;
  logic         fetch_r_ready;
  logic [4:0]   fetch_r_id;
  logic [255:0] fetch_r_data;
  logic         fetch_r_error;

  ppf_read_master #(
    .LIST_DATA_GATE (POWER_GATES)
  ) u_read_master (
    .clk              (core_clk),
    .core_reset       (core_reset),
    .block_reset      (block_reset),
    .list_ar_valid    (list_ar_valid),
    .list_ar_ready    (list_ar_ready),
    .list_ar_addr     (list_ar_addr),
    .list_ar_len      (list_ar_len),
    .list_ar_id       (list_ar_id),
    .fetch_ar_valid   (fetch_ar_valid),
    .fetch_ar_ready   (fetch_ar_ready),
    .fetch_ar_addr    (fetch_ar_addr),
    .fetch_ar_id      (fetch_ar_id),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arid         (axi_arid),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rid          (axi_rid),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .list_r_valid     (list_r_valid),
    .list_r_ready     (list_r_ready),
    .list_r_id        (list_r_id),
    .list_r_data      (list_r_data),
    .list_r_error     (list_r_error),
    .list_r_last      (list_r_last),
    .fetch_r_valid    (fetch_r_valid),
    .fetch_r_ready    (fetch_r_ready),
    .fetch_r_id       (fetch_r_id),
    .fetch_r_data     (fetch_r_data),
    .fetch_r_error    (fetch_r_error),
    .id_busy          (id_busy),
    .fetch_issued     (fetch_issued),
    .read_master_busy (read_master_busy)
  );

  // ==========================================================================
  // Lookahead
  // ==========================================================================

  logic [12:0] head_pos;
  logic [12:0] commit_pos;
  logic [34:0] pb_base;
  logic        drain_busy;
  logic        init_active;
  logic [5:0]  init_set;
  logic        staging_clear;
  logic        staging_clear_early;

  logic [NUM_BANKS-1:0] lookup_valid;
  logic [NUM_BANKS-1:0] lookup_need;
  logic [NUM_BANKS-1:0] lookup_ready;
  logic [5:0]           lookup_set   [NUM_BANKS];
  logic [13:0]          lookup_tag   [NUM_BANKS];
  logic [12:0]          lookup_pos   [NUM_BANKS];
  logic [1:0]           lookup_corner[NUM_BANKS];
  logic [2:0]           lookup_entry [NUM_BANKS];

  logic [NUM_BANKS-1:0] result_valid;
  logic [2:0]           result_entry      [NUM_BANKS];
  logic [1:0]           result_corner     [NUM_BANKS];
  logic [NUM_BANKS-1:0] result_fail;
  logic [1:0]           result_way        [NUM_BANKS];
  logic [12:0]          result_pos        [NUM_BANKS];
  logic [NUM_BANKS-1:0] result_link;
  logic [12:0]          result_link_pos   [NUM_BANKS];
  logic [1:0]           result_link_corner[NUM_BANKS];

  logic         window_write;
  logic [12:0]  window_pos;
  logic [127:0] window_data;
  logic [2:0]       link_valid;
  logic [2:0][12:0] link_pos;
  logic [2:0][1:0]  link_corner;
  logic [2:0][9:0]  link_distance;

  assign drain_busy = (|slice_busy) | fetch_busy | window_busy | head_busy | lanes_busy;

  ppf_lookahead #(
    .NUM_BANKS (NUM_BANKS)
  ) u_lookahead (
    .clk                (lookahead_clk),
    .reset              (core_reset),
    .le_valid           (le_valid),
    .le_ready           (le_ready),
    .le_flush           (le_flush),
    .le_entry           (le_entry),
    .le_number          (le_number),
    .le_tile_x          (le_tile_x),
    .le_tile_y          (le_tile_y),
    .le_first           (le_first),
    .le_last            (le_last),
    .le_frame_last      (le_frame_last),
    .le_base            (le_base),
    .le_lookahead       (le_lookahead),
    .flush_done         (flush_done),
    .init_request       (bist_init_request),
    .dir_init_running   (dir_init_running),
    .drain_busy         (drain_busy),
    .head_pos           (head_pos),
    .commit_pos         (commit_pos),
    .pb_base            (pb_base),
    .lookup_valid       (lookup_valid),
    .lookup_need        (lookup_need),
    .lookup_ready       (lookup_ready),
    .lookup_set         (lookup_set),
    .lookup_tag         (lookup_tag),
    .lookup_pos         (lookup_pos),
    .lookup_corner      (lookup_corner),
    .lookup_entry       (lookup_entry),
    .result_valid       (result_valid),
    .result_entry       (result_entry),
    .result_corner      (result_corner),
    .result_fail        (result_fail),
    .result_way         (result_way),
    .result_pos         (result_pos),
    .result_link        (result_link),
    .result_link_pos    (result_link_pos),
    .result_link_corner (result_link_corner),
    .init_active        (init_active),
    .init_set           (init_set),
    .clear              (staging_clear),
    .clear_early        (staging_clear_early),
    .window_write       (window_write),
    .window_pos         (window_pos),
    .window_data        (window_data),
    .link_valid         (link_valid),
    .link_pos           (link_pos),
    .link_corner        (link_corner),
    .link_distance      (link_distance),
    .busy               (lookahead_busy),
    .clock_enable       (lookahead_enable)
  );

  // ==========================================================================
  // Directory slices
  // ==========================================================================

  logic [NUM_BANKS-1:0] demand_valid;
  logic [NUM_BANKS-1:0] demand_ready;
  logic [5:0]           demand_set   [NUM_BANKS];
  logic [13:0]          demand_tag   [NUM_BANKS];
  logic [1:0]           demand_corner[NUM_BANKS];
  logic [NUM_BANKS-1:0] demand_done;
  logic [NUM_BANKS-1:0] demand_hit;
  logic [1:0]           demand_way        [NUM_BANKS];
  logic [1:0]           demand_done_corner[NUM_BANKS];
  logic [2:0]           unlock;

  logic [5:0]           protect_valid;
  logic [5:0][2:0]      protect_bank;
  logic [5:0][5:0]      protect_set;
  logic [5:0][1:0]      protect_way;

  logic [NUM_BANKS-1:0]       evict_allow;
  logic [NUM_BANKS-1:0]       evict_valid;
  logic [NUM_BANKS-1:0][19:0] evict_index;
  logic [NUM_BANKS-1:0][12:0] evict_seen;

  logic [NUM_BANKS-1:0] request_valid;
  logic [NUM_BANKS-1:0] request_ready;
  logic                 request_free;
  logic [5:0]           request_set[NUM_BANKS];
  logic [1:0]           request_way[NUM_BANKS];
  logic [13:0]          request_tag[NUM_BANKS];

  logic [NUM_BANKS-1:0] read_busy;
  logic [NUM_BANKS-1:0] fill_valid;
  logic [5:0]           fill_set;
  logic [1:0]           fill_way;
  logic                 fill_error;
  logic [255:0]         fill_data;

  logic [NUM_BANKS-1:0] data_read;
  logic [5:0]           data_read_set[NUM_BANKS];
  logic [1:0]           data_read_way[NUM_BANKS];
  logic [255:0]         bank_data    [NUM_BANKS];
  logic [NUM_BANKS-1:0] bank_error;

  logic [5:0]           check_set    [NUM_BANKS];
  logic [1:0]           check_way    [NUM_BANKS];
  logic [NUM_BANKS-1:0] check_pending;

  logic [NUM_BANKS-1:0] alloc_valid;
  logic [5:0]           alloc_set[NUM_BANKS];
  logic [1:0]           alloc_way[NUM_BANKS];

  logic [NUM_BANKS-1:0] next_valid;
  logic [5:0]           next_set  [NUM_BANKS];
  logic [1:0]           next_way  [NUM_BANKS];
  logic [15:0]          next_field[NUM_BANKS];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank

    ppf_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (bank_enable[b]),
      .test_enable (scan_mode),
      .gated_clk   (bank_clk[b])
    );

    ppf_dir_slice #(
      .BANK        (b),
      .POWER_GATES (POWER_GATES)
    ) u_bank (
      .clk                (bank_clk[b]),
      .free_clk           (core_clk),
      .reset              (core_reset),
      .sweep_run          (~idle),
      .scan_mode          (scan_mode),
      .init_request       (init_active),
      .init_request_set   (init_set),
      .lookup_valid       (lookup_valid[b]),
      .lookup_need        (lookup_need[b]),
      .lookup_ready       (lookup_ready[b]),
      .lookup_set         (lookup_set[b]),
      .lookup_tag         (lookup_tag[b]),
      .lookup_pos         (lookup_pos[b]),
      .lookup_corner      (lookup_corner[b]),
      .lookup_entry       (lookup_entry[b]),
      .result_valid       (result_valid[b]),
      .result_entry       (result_entry[b]),
      .result_corner      (result_corner[b]),
      .result_fail        (result_fail[b]),
      .result_way         (result_way[b]),
      .result_pos         (result_pos[b]),
      .result_link        (result_link[b]),
      .result_link_pos    (result_link_pos[b]),
      .result_link_corner (result_link_corner[b]),
      .demand_valid       (demand_valid[b]),
      .demand_ready       (demand_ready[b]),
      .demand_set         (demand_set[b]),
      .demand_tag         (demand_tag[b]),
      .demand_corner      (demand_corner[b]),
      .demand_done        (demand_done[b]),
      .demand_hit         (demand_hit[b]),
      .demand_way         (demand_way[b]),
      .demand_done_corner (demand_done_corner[b]),
      .unlock             (unlock),
      .protect_valid      (protect_valid),
      .protect_bank       (protect_bank),
      .protect_set        (protect_set),
      .protect_way        (protect_way),
      .head_pos           (head_pos),
      .evict_allow        (evict_allow[b]),
      .evict_valid        (evict_valid[b]),
      .evict_index        (evict_index[b]),
      .evict_seen         (evict_seen[b]),
      .fetch_valid        (request_valid[b]),
      .fetch_ready        (request_ready[b]),
      .fetch_free         (request_free),
      .fetch_set          (request_set[b]),
      .fetch_way          (request_way[b]),
      .fetch_tag          (request_tag[b]),
      .read_busy          (read_busy[b]),
      .fill_valid         (fill_valid[b]),
      .fill_set           (fill_set),
      .fill_way           (fill_way),
      .fill_error         (fill_error),
      .fill_data          (fill_data),
      .read_valid         (data_read[b]),
      .read_set           (data_read_set[b]),
      .read_way           (data_read_way[b]),
      .read_data          (bank_data[b]),
      .read_error         (bank_error[b]),
      .check_set          (check_set[b]),
      .check_way          (check_way[b]),
      .check_pending      (check_pending[b]),
      .alloc_valid        (alloc_valid[b]),
      .alloc_set          (alloc_set[b]),
      .alloc_way          (alloc_way[b]),
      .next_valid         (next_valid[b]),
      .next_set           (next_set[b]),
      .next_way           (next_way[b]),
      .next_field         (next_field[b]),
      .bist_active        (bist_active),
      .bist_select        (bist_select[b]),
      .bist_read          (bist_read),
      .bist_write         (bist_write),
      .bist_addr          (bist_addr),
      .bist_invert        (bist_invert),
      .bist_clear         (bist_clear),
      .bist_fail          (bist_fail[4*b +: 4]),
      .busy               (slice_busy[b]),
      .clock_enable       (bank_enable[b])
    );

  end

  // Banks left out by a smaller NUM_BANKS report no BIST failure
  if (NUM_BANKS < 6) begin : gen_no_bank
    assign bist_fail[23:4*NUM_BANKS] = '0;
  end

  // ==========================================================================
  // Evicted-in-use table
  // ==========================================================================

  logic [2:0][19:0] table_index;
  logic [2:0]       table_match;

  ppf_evict_table #(
    .NUM_BANKS (NUM_BANKS)
  ) u_evict_table (
    .clk          (head_clk),
    .reset        (core_reset),
    .clear        (staging_clear),
    .clear_early  (staging_clear_early),
    .insert_valid (evict_valid),
    .insert_index (evict_index),
    .insert_seen  (evict_seen),
    .allow        (evict_allow),
    .head_pos     (head_pos),
    .check_index  (table_index),
    .check_match  (table_match),
    .busy         (table_busy),
    .clock_enable (table_enable)
  );

  // ==========================================================================
  // Fetch
  // ==========================================================================

  logic [2:0]       through_valid;
  logic [2:0]       through_ready;
  logic [2:0][19:0] through_index;
  logic [2:0]       buffer_write;
  logic [255:0]     buffer_data;
  logic             buffer_error;

  ppf_fetch #(
    .NUM_BANKS (NUM_BANKS)
  ) u_fetch (
    .clk            (fetch_clk),
    .reset          (core_reset),
    .pb_base        (pb_base),
    .request_valid  (request_valid),
    .request_ready  (request_ready),
    .request_free   (request_free),
    .request_set    (request_set),
    .request_way    (request_way),
    .request_tag    (request_tag),
    .through_valid  (through_valid),
    .through_ready  (through_ready),
    .through_index  (through_index),
    .id_busy        (id_busy[31:0]),
    .fetch_ar_valid (fetch_ar_valid),
    .fetch_ar_ready (fetch_ar_ready),
    .fetch_ar_addr  (fetch_ar_addr),
    .fetch_ar_id    (fetch_ar_id),
    .fetch_r_valid  (fetch_r_valid),
    .fetch_r_ready  (fetch_r_ready),
    .fetch_r_id     (fetch_r_id),
    .fetch_r_data   (fetch_r_data),
    .fetch_r_error  (fetch_r_error),
    .read_busy      (read_busy),
    .fill_valid     (fill_valid),
    .fill_set       (fill_set),
    .fill_way       (fill_way),
    .fill_error     (fill_error),
    .fill_data      (fill_data),
    .buffer_write   (buffer_write),
    .buffer_data    (buffer_data),
    .buffer_error   (buffer_error),
    .through_issued (through_issued),
    .error_toggle   (fetch_error_toggle),
    .busy           (fetch_busy),
    .clock_enable   (fetch_enable)
  );

  // ==========================================================================
  // Window
  // ==========================================================================

  logic         window_read;
  logic         window_grant;
  logic [12:0]  window_read_pos;
  logic [127:0] window_read_data;
  logic         link_read;
  logic [12:0]  link_read_pos;
  logic [29:0]  link_read_data;
  logic [2:0]   link_read_flags;

  ppf_window u_window (
    .clk             (window_clk),
    .reset           (core_reset),
    .scan_mode       (scan_mode),
    .clear           (staging_clear),
    .clear_early     (staging_clear_early),
    .write_valid     (window_write),
    .write_pos       (window_pos),
    .write_data      (window_data),
    .read_valid      (window_read),
    .read_grant      (window_grant),
    .read_pos        (window_read_pos),
    .read_data       (window_read_data),
    .link_valid      (link_valid),
    .link_pos        (link_pos),
    .link_corner     (link_corner),
    .link_distance   (link_distance),
    .link_head       (head_pos),
    .link_read       (link_read),
    .link_read_pos   (link_read_pos),
    .link_read_data  (link_read_data),
    .link_read_flags (link_read_flags),
    .bist_active     (bist_active),
    .bist_select     (bist_select[6]),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[27:24]),
    .busy            (window_busy),
    .clock_enable    (window_enable)
  );

  // ==========================================================================
  // Head and lanes
  // ==========================================================================

  logic            lane_valid;
  logic [2:0]      lane_capture;
  logic [2:0][3:0] lane_source;
  logic            lane_last;
  logic [34:0]     lane_header;

  ppf_head #(
    .NUM_BANKS (NUM_BANKS)
  ) u_head (
    .clk                (head_clk),
    .free_clk           (core_clk),
    .reset              (core_reset),
    .staging_reset      (dir_init_running),
    .tri_credit         (tri_credit),
    .tri_credit_ready   (tri_credit_ready),
    .commit_pos         (commit_pos),
    .head_pos           (head_pos),
    .window_read        (window_read),
    .window_grant       (window_grant),
    .window_read_pos    (window_read_pos),
    .window_data        (window_read_data),
    .link_read          (link_read),
    .link_read_pos      (link_read_pos),
    .link_read_data     (link_read_data),
    .link_read_flags    (link_read_flags),
    .table_index        (table_index),
    .table_match        (table_match),
    .check_set          (check_set),
    .check_way          (check_way),
    .check_pending      (check_pending),
    .alloc_valid        (alloc_valid),
    .alloc_set          (alloc_set),
    .alloc_way          (alloc_way),
    .demand_valid       (demand_valid),
    .demand_ready       (demand_ready),
    .demand_set         (demand_set),
    .demand_tag         (demand_tag),
    .demand_corner      (demand_corner),
    .demand_done        (demand_done),
    .demand_hit         (demand_hit),
    .demand_way         (demand_way),
    .demand_done_corner (demand_done_corner),
    .unlock             (unlock),
    .data_read          (data_read),
    .data_read_set      (data_read_set),
    .data_read_way      (data_read_way),
    .next_valid         (next_valid),
    .next_set           (next_set),
    .next_way           (next_way),
    .next_field         (next_field),
    .protect_valid      (protect_valid),
    .protect_bank       (protect_bank),
    .protect_set        (protect_set),
    .protect_way        (protect_way),
    .through_valid      (through_valid),
    .through_ready      (through_ready),
    .through_index      (through_index),
    .buffer_write       (buffer_write),
    .lane_valid         (lane_valid),
    .lane_capture       (lane_capture),
    .lane_source        (lane_source),
    .lane_last          (lane_last),
    .lane_header        (lane_header),
    .busy               (head_busy),
    .clock_enable       (head_enable)
  );

  ppf_lanes #(
    .NUM_BANKS (NUM_BANKS)
  ) u_lanes (
    .clk          (lanes_clk),
    .free_clk     (core_clk),
    .reset        (core_reset),
    .bank_data    (bank_data),
    .bank_error   (bank_error),
    .buffer_write (buffer_write),
    .buffer_data  (buffer_data),
    .buffer_error (buffer_error),
    .lane_valid   (lane_valid),
    .lane_capture (lane_capture),
    .lane_source  (lane_source),
    .lane_last    (lane_last),
    .lane_header  (lane_header),
    .tri_valid    (tri_valid),
    .tri_data     (tri_data),
    .busy         (lanes_busy),
    .clock_enable (lanes_enable)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Checks wait until the core reset is known and low, because a four-state
  // run starts with every register unknown until the synchronizer fills.

  // An idle block changes no register behind a root gate, so every root
  // gate stays closed while it is idle
  assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    !(idle & (list_enable | lookahead_enable | (|bank_enable) | fetch_enable | window_enable | head_enable
              | table_enable | lanes_enable)));

endmodule
