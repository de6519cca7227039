// ============================================================================
// ppf_tb_l2.sv  AXI4 L2 model and read-channel checks
// ============================================================================

`timescale 1ns/1ps

module ppf_tb_l2
  import ppf_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         strobe,

  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [5:0]   axi_arid,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [5:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  // ==========================================================================
  // Reads in flight, one per ID
  // ==========================================================================

  bit              read_valid      [ALL_IDS];
  bit              read_stale      [ALL_IDS];
  logic [39:0]     read_address    [ALL_IDS];
  int unsigned     read_length     [ALL_IDS];
  int unsigned     read_beat       [ALL_IDS];
  longint unsigned read_ready     [ALL_IDS];
  int unsigned     read_generation [ALL_IDS];

  bit              ar_ready_q     = 1'b0;
  bit              ar_waiting     = 1'b0;
  logic [58:0]     ar_payload     = '0;
  bit              presenting     = 1'b0;
  int unsigned     present_id     = 0;
  bit              was_quiet      = 1'b0;
  int unsigned     longest_wait   = 0;

  initial begin
    for (int id = 0; id < ALL_IDS; id++) begin
      read_valid[id]      = 1'b0;
      read_stale[id]      = 1'b0;
      read_address[id]    = '0;
      read_length[id]     = 0;
      read_beat[id]       = 0;
      read_ready[id]      = 0;
      read_generation[id] = 0;
    end
    axi_arready = 1'b0;
    axi_rvalid  = 1'b0;
    axi_rdata   = '0;
    axi_rid     = '0;
    axi_rresp   = '0;
    axi_rlast   = 1'b0;
  end

  function automatic int unsigned outstanding();
    int unsigned count;
    count = 0;
    for (int id = 0; id < ALL_IDS; id++) count += read_valid[id];
    return count;
  endfunction

  function automatic void forget_all();
    for (int id = 0; id < ALL_IDS; id++) read_valid[id] = 1'b0;
    presenting = 1'b0;
    ar_waiting = 1'b0;
  endfunction

  // ==========================================================================
  // Checks of one accepted read
  // ==========================================================================

  function automatic void check_list_burst(input logic [39:0] address, input int unsigned length);
    longint unsigned first_beat;
    longint unsigned last_beat;
    longint unsigned tile_first;
    longint unsigned tile_last;
    bit              covered;
    first_beat = 64'(address >> 5);
    last_beat  = first_beat + 64'(length);
    if (int'(address[11:0]) + 32 * (length + 1) > 4096) begin
      fail($sformatf("list burst at %h of %0d beats crosses a 4 KB boundary", address, length + 1));
    end
    covered = 1'b0;
    for (int position = accepted_tiles.size() - 1; position >= 0 && !covered; position--) begin
      tile_first = 64'(desc_list(accepted_tiles[position].desc));
      tile_last  = tile_first + 64'((desc_count(accepted_tiles[position].desc) + 3) / 4) - 1;
      if (desc_count(accepted_tiles[position].desc) > 0 && first_beat >= tile_first && last_beat <= tile_last) begin
        covered = 1'b1;
      end
    end
    if (!covered) begin
      fail($sformatf("list burst at %h of %0d beats is not covered the list of one accepted tile", address, length + 1));
    end
  endfunction

  function automatic void accept_read();
    int unsigned id;
    id = int'(axi_arid);
    if (axi_arsize !== 3'b101) fail($sformatf("axi_arsize %b, expected 101", axi_arsize));
    if (axi_arburst !== 2'b01) fail($sformatf("axi_arburst %b, expected 01", axi_arburst));
    if (axi_araddr[4:0] !== 5'b0) fail($sformatf("axi_araddr %h is not 32-byte aligned", axi_araddr));
    if (id >= ALL_IDS) begin
      fail($sformatf("axi_arid %0d is outside 0 to 35", id));
      return;
    end
    if (read_valid[id]) begin
      fail($sformatf("axi_arid %0d issued again while outstanding%s", id, read_stale[id] ? " (stale after a core reset)" : ""));
      return;
    end
    if (id < FETCH_IDS) begin
      if (axi_arlen !== 8'd0) fail($sformatf("fetch ID %0d with axi_arlen %0d", id, axi_arlen));
      if (!referenced.exists(64'(axi_araddr >> 5))) begin
        fail($sformatf("fetch of %h, which no accepted tile references", axi_araddr));
      end
      fetches_total++;
      fetches_since++;
    end else begin
      if (axi_arlen > 8'd7) fail($sformatf("list burst ID %0d with axi_arlen %0d", id, axi_arlen));
      check_list_burst(axi_araddr, int'(axi_arlen));
      list_bursts_total++;
    end
    read_valid[id]      = 1'b1;
    read_stale[id]      = 1'b0;
    read_address[id]    = axi_araddr;
    read_length[id]     = (id < FETCH_IDS) ? 0 : int'(axi_arlen);
    read_beat[id]       = 0;
    read_ready[id]      = cycle + 64'(random_range(l2_latency_min, l2_latency_max));
    read_generation[id] = memory_generation;
  endfunction

  // ==========================================================================
  // Sampling point
  // ==========================================================================

  always @(posedge strobe) begin
    if (block_resetting || !bench_live) begin
      forget_all();
    end else begin

      // Outstanding reads turn stale when a core reset acts
      if (core_quiet && !was_quiet) begin
        for (int id = 0; id < ALL_IDS; id++) begin
          if (read_valid[id]) read_stale[id] = 1'b1;
        end
      end

      // AR held until accepted, also across a core reset alone
      if (ar_waiting) begin
        if (axi_arvalid !== 1'b1) begin
          fail("axi_arvalid fell before axi_arready");
        end else if ({axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst} !== ar_payload) begin
          fail($sformatf("AR payload changed while waiting: %h, was %h",
                         {axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst}, ar_payload));
        end
      end else if (axi_arvalid === 1'b1 && core_quiet) begin
        fail("a new read was offered during a core reset");
      end

      if (axi_arvalid === 1'b1 && ar_ready_q) accept_read();
      ar_waiting = (axi_arvalid === 1'b1) && !ar_ready_q;
      ar_payload = {axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst};

      // R beat taken
      if (presenting && axi_rready === 1'b1) begin
        if (axi_rresp[1]) begin
          if (read_stale[present_id]) error_unknown = 1'b1;
          else if (present_id < FETCH_IDS) fetch_error_seen = 1'b1;
          else list_error_seen = 1'b1;
        end
        if (read_beat[present_id] == read_length[present_id]) begin
          read_valid[present_id] = 1'b0;
        end else begin
          read_beat[present_id]++;
        end
        presenting = 1'b0;
      end
    end
    was_quiet = core_quiet;
  end

  // ==========================================================================
  // Drive point
  // ==========================================================================

  always @(negedge core_clk) begin
    int unsigned     eligible;
    int unsigned     chosen;
    logic [39:0]     address;
    ar_ready_q = bench_live && !block_resetting && !l2_ar_hold && percent(l2_ar_ready_pct);

    if (!presenting && bench_live && !block_resetting) begin
      eligible = 0;
      chosen   = ALL_IDS;
      if (!l2_interleave) begin
        for (int id = 0; id < ALL_IDS; id++) begin
          if (read_valid[id] && read_beat[id] > 0) chosen = id;
        end
      end
      if (chosen == ALL_IDS) begin
        for (int id = 0; id < ALL_IDS; id++) begin
          if (read_valid[id] && read_ready[id] <= cycle) begin
            eligible++;
            if (random_below(eligible) == 0) chosen = id;
          end
        end
      end
      if (chosen != ALL_IDS && !percent(l2_r_gap_pct)) begin
        presenting = 1'b1;
        present_id = chosen;
      end
    end

    axi_arready = ar_ready_q;
    if (presenting) begin
      address    = read_address[present_id] + 40'(32 * read_beat[present_id]);
      axi_rvalid = 1'b1;
      axi_rid    = 6'(present_id);
      axi_rdata  = beat_data(address, read_generation[present_id]);
      axi_rresp  = error_beats.exists(64'(address >> 5)) ? {1'b1, address[5]} : RESP_OKAY;
      axi_rlast  = (read_beat[present_id] == read_length[present_id]);
    end else begin
      axi_rvalid = 1'b0;
      axi_rlast  = 1'b0;
    end
  end

endmodule
