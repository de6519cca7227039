// ============================================================================
// ppf_unit_tb_front.sv  Front units against an out-of-order L2 model
// ============================================================================

`timescale 1ns/1ps

module ppf_unit_tb_front;
  logic clk = 0;
  always #0.5 clk = ~clk;

  // ==========================================================================
  // Configuration (plusargs)
  // ==========================================================================
  int seed = 1;
  int lat_min = 20, lat_max = 60;
  int le_ready_pct = 100, fetch_pct = 20, error_on = 1, resets = 4, tiles_total = 300;
  int rvalid_pct = 90, arready_pct = 80, max_count = 200, fetch_ready_pct = 90;
  int throughput_mode = 0;
  int stray_pct = 0;
  int strays = 0;
  int min_rate = 990;
  int errors = 0;
  int skid_resets = 0;

  // ==========================================================================
  // DUT signals
  // ==========================================================================
  logic core_reset = 1, block_reset = 1;
  logic ctrl_enable = 0; logic [34:0] pb_base = 0; logic [9:0] lookahead = 512;
  logic tile_valid = 0; logic tile_ready; logic [63:0] tile_desc = 0;
  logic dir_init_busy = 0, bist_busy = 0, flush_done = 0;
  logic tq_valid, tq_ready; logic [63:0] tq_desc; logic [34:0] tq_base; logic [9:0] tq_lookahead; logic tq_flush_before;
  logic tile_accepted, tile_queue_busy;
  logic list_ar_valid, list_ar_ready; logic [39:0] list_ar_addr; logic [7:0] list_ar_len; logic [1:0] list_ar_id;
  logic fetch_ar_valid = 0, fetch_ar_ready; logic [39:0] fetch_ar_addr = 0; logic [4:0] fetch_ar_id = 0;
  logic axi_arvalid, axi_arready = 0; logic [39:0] axi_araddr; logic [5:0] axi_arid; logic [7:0] axi_arlen; logic [2:0] axi_arsize; logic [1:0] axi_arburst;
  logic axi_rvalid = 0, axi_rready; logic [255:0] axi_rdata = 0; logic [5:0] axi_rid = 0; logic [1:0] axi_rresp = 0; logic axi_rlast = 0;
  logic list_r_valid, list_r_ready; logic [1:0] list_r_id; logic [255:0] list_r_data; logic list_r_error, list_r_last;
  logic fetch_r_valid, fetch_r_ready = 1; logic [4:0] fetch_r_id; logic [255:0] fetch_r_data; logic fetch_r_error;
  logic [35:0] id_busy; logic fetch_issued, read_master_busy;
  logic le_valid, le_ready = 1, le_flush; logic [63:0] le_entry; logic [15:0] le_number; logic [5:0] le_tile_x, le_tile_y;
  logic le_first, le_last, le_frame_last; logic [34:0] le_base; logic [9:0] le_lookahead;
  logic list_error_toggle, list_reader_busy;

  ppf_tile_queue u_tile_queue (.clk, .core_reset, .ctrl_enable, .pb_base, .lookahead, .tile_valid, .tile_ready, .tile_desc,
    .dir_init_busy, .bist_busy, .flush_done, .tq_valid, .tq_ready, .tq_desc, .tq_base, .tq_lookahead, .tq_flush_before,
    .tile_accepted, .tile_queue_busy);
  ppf_list_reader u_list_reader (.clk, .core_reset, .tq_valid, .tq_ready, .tq_desc, .tq_base, .tq_lookahead, .tq_flush_before,
    .list_ar_valid, .list_ar_ready, .list_ar_addr, .list_ar_len, .list_ar_id, .list_id_busy(id_busy[35:32]),
    .list_r_valid, .list_r_ready, .list_r_id, .list_r_data, .list_r_error, .list_r_last,
    .le_valid, .le_ready, .le_flush, .le_entry, .le_number, .le_tile_x, .le_tile_y, .le_first, .le_last, .le_frame_last,
    .le_base, .le_lookahead, .list_error_toggle, .list_reader_busy);
  ppf_read_master u_read_master (.clk, .core_reset, .block_reset,
    .list_ar_valid, .list_ar_ready, .list_ar_addr, .list_ar_len, .list_ar_id,
    .fetch_ar_valid, .fetch_ar_ready, .fetch_ar_addr, .fetch_ar_id,
    .axi_arvalid, .axi_arready, .axi_araddr, .axi_arid, .axi_arlen, .axi_arsize, .axi_arburst,
    .axi_rvalid, .axi_rready, .axi_rdata, .axi_rid, .axi_rresp, .axi_rlast,
    .list_r_valid, .list_r_ready, .list_r_id, .list_r_data, .list_r_error, .list_r_last,
    .fetch_r_valid, .fetch_r_ready, .fetch_r_id, .fetch_r_data, .fetch_r_error,
    .id_busy, .fetch_issued, .read_master_busy);

  // ==========================================================================
  // Memory image
  // ==========================================================================
  function automatic logic [63:0] word_at(logic [39:0] byte_addr);
    logic [63:0] x;
    x = {24'h5A5A5A, byte_addr} * 64'h9E3779B97F4A7C15;
    return x ^ (x >> 29);
  endfunction
  function automatic logic [255:0] beat_at(logic [39:0] addr);
    return {word_at(addr + 24), word_at(addr + 16), word_at(addr + 8), word_at(addr)};
  endfunction
  function automatic logic beat_error(logic [39:0] addr);
    logic [63:0] h;
    h = word_at(addr ^ 40'h77_0000_0000);
    return error_on != 0 && h[7:0] == 8'h00 && addr[39:36] == 4'h1;
  endfunction

  // ==========================================================================
  // Expected stream
  // ==========================================================================
  typedef struct packed { logic flush; logic [63:0] entry; logic [15:0] number; logic [5:0] x, y; logic first, last, frame_last; logic [34:0] base; logic [9:0] lookahead; } item_t;
  item_t expected[$];
  logic have_previous = 0, previous_last = 0; logic [34:0] previous_base = 0;
  longint tiles_accepted = 0, entries_out = 0, flushes_out = 0, list_errors_expected = 0;

  always @(posedge clk) begin
    if (core_reset) begin
      expected.delete();
      have_previous <= 0;
    end else if (tile_valid && tile_ready) begin
      automatic logic [34:0] list = tile_desc[34:0];
      automatic int count = tile_desc[50:35];
      automatic logic fb = have_previous && !previous_last && (pb_base != previous_base);
      automatic item_t it;
      tiles_accepted++;
      it = '0; it.x = tile_desc[56:51]; it.y = tile_desc[62:57]; it.frame_last = tile_desc[63]; it.base = pb_base; it.lookahead = lookahead;
      if (fb) begin it.flush = 1; expected.push_back(it); end
      it.flush = 0;
      for (int k = 0; k < count; k++) begin
        automatic logic [39:0] byte_addr = {list, 5'b0} + 40'(8 * k);
        if (beat_error({byte_addr[39:5], 5'b0})) begin list_errors_expected++; break; end
        it.entry = word_at(byte_addr); it.number = k; it.first = (k == 0); it.last = (k == count - 1);
        expected.push_back(it);
      end
      if (tile_desc[63]) begin it = '0; it.flush = 1; it.x = tile_desc[56:51]; it.y = tile_desc[62:57]; it.frame_last = 1; it.base = pb_base; it.lookahead = lookahead; expected.push_back(it); end
      have_previous <= 1; previous_last <= tile_desc[63]; previous_base <= pb_base;
    end
  end

  // ==========================================================================
  // Lookahead stub
  // ==========================================================================
  int init_left = 0;
  always @(posedge clk) begin
    flush_done <= 0;
    if (core_reset) begin
      init_left = 0; dir_init_busy <= 0;
    end else begin
      if (init_left > 0) begin
        init_left--;
        if (init_left == 0) begin flush_done <= 1; dir_init_busy <= 0; end
      end
      if (le_valid && le_ready) begin
        item_t got, want;
        got = '0; got.flush = le_flush; got.x = le_tile_x; got.y = le_tile_y; got.frame_last = le_frame_last; got.base = le_base; got.lookahead = le_lookahead;
        if (!le_flush) begin got.entry = le_entry; got.number = le_number; got.first = le_first; got.last = le_last; entries_out++; end
        else flushes_out++;
        if (expected.size() == 0) begin errors++; $display("%t ERROR unexpected item flush=%b number=%0d", $time, le_flush, le_number); end
        else begin
          want = expected.pop_front();
          if (got !== want) begin
            errors++;
            if (errors < 10) $display("%t ERROR item mismatch: got flush=%b n=%0d e=%h first=%b last=%b fl=%b; want flush=%b n=%0d e=%h first=%b last=%b fl=%b",
              $time, got.flush, got.number, got.entry, got.first, got.last, got.frame_last, want.flush, want.number, want.entry, want.first, want.last, want.frame_last);
          end
        end
        if (le_flush) begin init_left = 5 + $urandom_range(0, 40); dir_init_busy <= 1; end
      end
      le_ready <= ($urandom_range(0, 99) < le_ready_pct) && !(le_valid && le_ready && le_flush) && init_left <= 1;
    end
  end

  // ==========================================================================
  // Tile source
  // ==========================================================================
  int tiles_sent = 0;
  logic source_on = 0;
  always @(posedge clk) begin
    if (tile_valid && tile_ready) begin tile_valid <= 0; tiles_sent++; end
    if (source_on && tiles_sent < tiles_total && (!tile_valid || tile_ready) && $urandom_range(0, 3) != 0) begin
      automatic logic [15:0] count;
      automatic logic [34:0] list;
      automatic int r = $urandom_range(0, 99);
      if (throughput_mode) count = 16'(max_count);
      else if (r < 5) count = 0;
      else if (r < 30) count = 16'($urandom_range(1, 8));
      else count = 16'($urandom_range(1, max_count));
      list = {4'($urandom_range(0, 1)), 31'($urandom)};
      if ($urandom_range(0, 9) == 0) list[6:0] = 7'h7F - 7'($urandom_range(0, 3));
      tile_desc <= {1'($urandom_range(0, 15) == 0 && !throughput_mode), 6'($urandom), 6'($urandom), count, list};
      tile_valid <= 1;
      if ($urandom_range(0, 19) == 0 && !throughput_mode) pb_base <= {$urandom, 3'($urandom)};
    end
  end

  // tile port rule: no tile taken while the queue logic is in reset
  always @(posedge clk) if (core_reset && tile_valid && tile_ready) begin errors++; $display("%t ERROR tile taken in reset", $time); end

  // ==========================================================================
  // L2 model
  // ==========================================================================
  logic [35:0] l2_busy = 0;
  logic [39:0] l2_addr [36];
  int l2_len [36], l2_sent [36];
  longint l2_ready_at [36];
  longint now = 0;
  logic [35:0] l2_list_first_stale = 0;
  always @(posedge clk) now++;

  // AR acceptance and checks
  logic hold_arready = 0;
  always @(posedge clk) begin
    if (block_reset) begin l2_busy = 0; end
    if (axi_arvalid && axi_arready) begin
      automatic int id = axi_arid;
      if (l2_busy[id]) begin errors++; $display("%t ERROR ID %0d reissued while outstanding", $time, id); end
      if (axi_araddr[4:0] != 0) begin errors++; $display("%t ERROR unaligned araddr", $time); end
      if (axi_arsize != 3'b101 || axi_arburst != 2'b01) begin errors++; $display("%t ERROR size/burst", $time); end
      if (id >= 32) begin
        if (axi_arlen > 7) begin errors++; $display("%t ERROR arlen %0d", $time, axi_arlen); end
        if ((axi_araddr[11:5] + axi_arlen) > 127) begin errors++; $display("%t ERROR burst crosses 4 KB", $time); end
        if (id > 35) begin errors++; $display("%t ERROR bad list id", $time); end
      end else if (axi_arlen != 0) begin errors++; $display("%t ERROR fetch arlen", $time); end
      l2_busy[id] = 1; l2_addr[id] = axi_araddr; l2_len[id] = axi_arlen + 1; l2_sent[id] = 0;
      l2_ready_at[id] = now + $urandom_range(lat_min, lat_max);
    end
    axi_arready <= !hold_arready && ($urandom_range(0, 99) < arready_pct);
  end

  // AR held stable while waiting, also across a core reset
  logic held_valid = 0; logic [39:0] held_addr; logic [5:0] held_id; logic [7:0] held_len;
  always @(posedge clk) begin
    if (held_valid && !block_reset) begin
      if (!axi_arvalid || axi_araddr !== held_addr || axi_arid !== held_id || axi_arlen !== held_len) begin
        errors++; $display("%t ERROR AR changed while waiting", $time);
      end
    end
    held_valid <= axi_arvalid && !axi_arready;
    held_addr <= axi_araddr; held_id <= axi_arid; held_len <= axi_arlen;
  end

  // R beats, any order, interleaved
  always @(posedge clk) begin
    if (block_reset) begin axi_rvalid <= 0; end
    else begin
      if (axi_rvalid && axi_rready) begin
        automatic int id = axi_rid;
        if (id < 36) begin
          l2_sent[id]++;
          if (l2_sent[id] == l2_len[id]) l2_busy[id] = 0;
        end
        axi_rvalid <= 0;
      end
      if ((!axi_rvalid || axi_rready) && ($urandom_range(0, 99) < rvalid_pct)) begin
        automatic int candidates[$];
        for (int id = 0; id < 36; id++)
          if (l2_busy[id] && l2_ready_at[id] <= now) candidates.push_back(id);
        if (candidates.size() > 0) begin
          automatic int id = candidates[$urandom_range(0, candidates.size() - 1)];
          automatic int beat = l2_sent[id];
          automatic logic [39:0] a = l2_addr[id] + 40'(32 * beat);
          axi_rvalid <= 1; axi_rid <= 6'(id); axi_rdata <= beat_at(a);
          axi_rresp <= (id >= 32 && beat_error(a)) ? 2'b10 : 2'b00;
          axi_rlast <= (beat == l2_len[id] - 1);
        end else if (stray_pct > 0 && $urandom_range(0, 99) < stray_pct) begin
          // A beat of an ID that is never issued, which must be dropped
          axi_rvalid <= 1; axi_rid <= 6'($urandom_range(36, 63)); axi_rdata <= '1;
          axi_rresp <= 2'b00; axi_rlast <= 1'b1;
          strays++;
        end
      end
    end
  end

  // Routed beats are known in four-state runs, stray beats included
  always @(posedge clk) begin
    if (!block_reset && $isunknown({list_r_valid, fetch_r_valid})) begin
      errors++; $display("%t ERROR unknown beat valid, rid %0d", $time, u_read_master.beat_id);
    end
  end

  // axi_rready low during core reset (one cycle after the reset register)
  logic core_reset_q = 0;
  always @(posedge clk) begin
    core_reset_q <= core_reset;
    if (core_reset && axi_rready) begin errors++; $display("%t ERROR rready high in core reset", $time); end
  end

  // AR order and payload: every AXI request was handed over by a requester,
  // in order; a core reset keeps only the request already offered
  typedef struct packed { logic [39:0] addr; logic [5:0] id; logic [7:0] len; } ar_t;
  ar_t handed[$];
  always @(posedge clk) begin
    if (block_reset) handed.delete();
    else begin
      if (axi_arvalid && axi_arready) begin
        if (handed.size() == 0) begin errors++; $display("%t ERROR AR without a request", $time); end
        else begin
          automatic ar_t h = handed.pop_front();
          if (h.addr !== axi_araddr || h.id !== axi_arid || h.len !== axi_arlen) begin errors++; $display("%t ERROR AR payload or order", $time); end
        end
      end
      if (core_reset) begin
        while (handed.size() > (axi_arvalid && !axi_arready ? 1 : 0)) void'(handed.pop_back());
      end else begin
        if (list_ar_valid && list_ar_ready) handed.push_back({list_ar_addr, 4'b1000, list_ar_id, list_ar_len});
        if (fetch_ar_valid && fetch_ar_ready) handed.push_back({fetch_ar_addr, 1'b0, fetch_ar_id, 8'd0});
      end
    end
  end

  // ==========================================================================
  // Fetch agent
  // ==========================================================================
  logic [39:0] fetch_addr_of [32];
  longint fetches_done = 0;
  always @(posedge clk) begin
    if (core_reset) begin
      fetch_ar_valid <= 0;
    end else begin
      if (fetch_ar_valid && fetch_ar_ready) fetch_ar_valid <= 0;
      if ((!fetch_ar_valid || fetch_ar_ready) && source_on && $urandom_range(0, 99) < fetch_pct) begin
        automatic int candidates[$];
        for (int id = 0; id < 32; id++)
          if (!id_busy[id] && !(fetch_ar_valid && fetch_ar_id == id)) candidates.push_back(id);
        if (candidates.size() > 0) begin
          automatic int id = candidates[$urandom_range(0, candidates.size() - 1)];
          automatic logic [39:0] a = {$urandom, 8'($urandom)} & ~40'h1F;
          fetch_ar_valid <= 1; fetch_ar_id <= 5'(id); fetch_ar_addr <= a; fetch_addr_of[id] = a;
        end
      end
    end
    fetch_r_ready <= ($urandom_range(0, 99) < fetch_ready_pct);
  end

  always @(posedge clk) begin
    if (fetch_r_valid && fetch_r_ready && !core_reset) begin
      fetches_done++;
      if (fetch_r_data !== beat_at(fetch_addr_of[fetch_r_id])) begin errors++; $display("%t ERROR fetch data id %0d", $time, fetch_r_id); end
    end
  end

  // ==========================================================================
  // Throughput
  // ==========================================================================
  longint window_start = 0, window_entries = 0, window_cycles = 0;
  always @(posedge clk) if (throughput_mode && tiles_sent > 20 && tiles_sent < tiles_total - 20) begin
    window_cycles++;
    if (le_valid && le_ready && !le_flush) window_entries++;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic wait_cycles(int n); repeat (n) @(posedge clk); #0.2; endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lat_min=%d", lat_min));
    void'($value$plusargs("lat_max=%d", lat_max));
    void'($value$plusargs("le_ready_pct=%d", le_ready_pct));
    void'($value$plusargs("fetch_pct=%d", fetch_pct));
    void'($value$plusargs("error_on=%d", error_on));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("tiles=%d", tiles_total));
    void'($value$plusargs("rvalid_pct=%d", rvalid_pct));
    void'($value$plusargs("arready_pct=%d", arready_pct));
    void'($value$plusargs("max_count=%d", max_count));
    void'($value$plusargs("throughput=%d", throughput_mode));
    void'($value$plusargs("min_rate=%d", min_rate));
    void'($value$plusargs("stray_pct=%d", stray_pct));
    void'($urandom(seed));
    wait_cycles(6);
    block_reset = 0; core_reset = 0;
    wait_cycles(2);
    ctrl_enable = 1; source_on = 1;
    for (int r = 0; r < resets; r++) begin
      wait_cycles($urandom_range(300, 3000));
      if (r % 4 == 1) begin
        int guard = 0;
        while (!(tile_valid && tile_ready) && guard < 5000) begin wait_cycles(1); guard++; end
      end
      if (r % 4 == 2) begin
        int guard = 0;
        hold_arready = 1;
        while (!u_read_master.skid_valid && guard < 5000) begin wait_cycles(1); guard++; end
        if (guard < 5000) skid_resets++;
      end
      if (r % 4 == 3) begin
        int guard = 0;
        while (!(axi_arvalid && !axi_arready) && guard < 5000) begin wait_cycles(1); guard++; end
      end
      core_reset = 1;
      wait_cycles($urandom_range(4, 12));
      core_reset = 0;
      wait_cycles(3);
      hold_arready = 0;
    end
    fork
      begin wait (tiles_sent >= tiles_total); end
      begin wait_cycles(2000000); $display("ERROR timeout tiles_sent=%0d tile_valid=%b ready=%b fc=%0d cnt=%0d", tiles_sent, tile_valid, tile_ready, u_tile_queue.flush_count, u_tile_queue.count); errors++; end
    join_any
    source_on = 0;
    // drain
    begin
      int guard = 0;
      while ((expected.size() != 0 || list_reader_busy || tile_queue_busy || read_master_busy) && guard < 200000) begin wait_cycles(1); guard++; end
      if (guard >= 200000) begin errors++; $display("ERROR did not drain: expected=%0d lr=%b tq=%b rm=%b flush_count=%0d count=%0d init_left=%0d dib=%b", expected.size(), list_reader_busy, tile_queue_busy, read_master_busy, u_tile_queue.flush_count, u_tile_queue.count, init_left, dir_init_busy); end
    end
    $display("resets with a skid request: %0d", skid_resets);
    if (stray_pct > 0) $display("stray beats: %0d", strays);
    $display("tiles %0d accepted, entries %0d, flushes %0d, list errors %0d, fetches %0d", tiles_accepted, entries_out, flushes_out, list_errors_expected, fetches_done);
    if (throughput_mode) begin
      $display("FIGURE list_entries_per_kcycle %0d at latency %0d to %0d", (window_entries * 1000) / window_cycles, lat_min, lat_max);
      if ((window_entries * 1000) / window_cycles < min_rate) begin
        errors++;
        $display("ERROR %0d entries in %0d cycles, below %0d per 1,000", window_entries, window_cycles, min_rate);
      end
    end
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    if (errors != 0) $error("front bench failed");
    $finish;
  end
endmodule
