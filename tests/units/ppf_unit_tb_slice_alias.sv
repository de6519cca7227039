// ============================================================================
// ppf_unit_tb_slice_alias.sv  Unit bench of late hits on dead ways
// ============================================================================

`timescale 1ns/1ps

module ppf_unit_tb_slice_alias;
  logic clk = 0;
  always #0.5 clk = ~clk;
  int errors = 0;
  int cases = 0;

  localparam logic [5:0]  SET      = 6'd63;
  localparam int          LAST_X   = 97;
  localparam logic [13:0] TAG_X    = 14'd1;
  localparam logic [13:0] TAG_Y    = 14'd5;

  logic         reset = 1;
  logic         init_request = 0;
  logic [5:0]   init_request_set = 0;
  logic         lookup_valid = 0;
  logic         lookup_ready;
  logic [5:0]   lookup_set = 0;
  logic [13:0]  lookup_tag = 0;
  logic [12:0]  lookup_pos = 0;
  logic         result_valid;
  logic [2:0]   result_entry;
  logic [1:0]   result_corner;
  logic         result_fail;
  logic [1:0]   result_way;
  logic [12:0]  result_pos;
  logic         result_link;
  logic [12:0]  result_link_pos;
  logic [1:0]   result_link_corner;
  logic         demand_ready;
  logic         demand_done;
  logic         demand_hit;
  logic [1:0]   demand_way;
  logic [1:0]   demand_done_corner;
  logic [12:0]  head_pos = 0;
  logic         evict_valid;
  logic [19:0]  evict_index;
  logic [12:0]  evict_seen;
  logic         fetch_valid;
  logic [5:0]   fetch_set;
  logic [1:0]   fetch_way;
  logic [13:0]  fetch_tag;
  logic         read_busy;
  logic         fill_valid = 0;
  logic [1:0]   fill_way = 0;
  logic [255:0] read_data;
  logic         read_error;
  logic         check_pending;
  logic         alloc_valid;
  logic [5:0]   alloc_set;
  logic [1:0]   alloc_way;
  logic [3:0]   bist_fail;
  logic         busy;
  logic         clock_enable;

  ppf_dir_slice #(.BANK(0)) u_slice (
    .clk                (clk),
    .free_clk           (clk),
    .reset              (reset),
    .sweep_run          (1'b1),
    .scan_mode          (1'b0),
    .init_request       (init_request),
    .init_request_set   (init_request_set),
    .lookup_valid       (lookup_valid),
    .lookup_need        (lookup_valid),
    .lookup_ready       (lookup_ready),
    .lookup_set         (lookup_set),
    .lookup_tag         (lookup_tag),
    .lookup_pos         (lookup_pos),
    .lookup_corner      (2'd0),
    .lookup_entry       (3'd0),
    .result_valid       (result_valid),
    .result_entry       (result_entry),
    .result_corner      (result_corner),
    .result_fail        (result_fail),
    .result_way         (result_way),
    .result_pos         (result_pos),
    .result_link        (result_link),
    .result_link_pos    (result_link_pos),
    .result_link_corner (result_link_corner),
    .demand_valid       (1'b0),
    .demand_ready       (demand_ready),
    .demand_set         (6'd0),
    .demand_tag         (14'd0),
    .demand_corner      (2'd0),
    .demand_done        (demand_done),
    .demand_hit         (demand_hit),
    .demand_way         (demand_way),
    .demand_done_corner (demand_done_corner),
    .unlock             (3'd0),
    .protect_valid      (6'd0),
    .protect_bank       ('0),
    .protect_set        ('0),
    .protect_way        ('0),
    .head_pos           (head_pos),
    .evict_allow        (1'b1),
    .evict_valid        (evict_valid),
    .evict_index        (evict_index),
    .evict_seen         (evict_seen),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (1'b1),
    .fetch_free         (1'b1),
    .fetch_set          (fetch_set),
    .fetch_way          (fetch_way),
    .fetch_tag          (fetch_tag),
    .read_busy          (read_busy),
    .fill_valid         (fill_valid),
    .fill_set           (SET),
    .fill_way           (fill_way),
    .fill_error         (1'b0),
    .fill_data          ('0),
    .read_valid         (1'b0),
    .read_set           (6'd0),
    .read_way           (2'd0),
    .read_data          (read_data),
    .read_error         (read_error),
    .check_set          (6'd0),
    .check_way          (2'd0),
    .check_pending      (check_pending),
    .alloc_valid        (alloc_valid),
    .alloc_set          (alloc_set),
    .alloc_way          (alloc_way),
    .next_valid         (1'b0),
    .next_set           (6'd0),
    .next_way           (2'd0),
    .next_field         (16'd0),
    .bist_active        (1'b0),
    .bist_select        (1'b0),
    .bist_read          (1'b0),
    .bist_write         (1'b0),
    .bist_addr          (8'd0),
    .bist_invert        (1'b0),
    .bist_clear         (1'b0),
    .bist_fail          (bist_fail),
    .busy               (busy),
    .clock_enable       (clock_enable)
  );

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      if (errors <= 40) $display("%t ERROR %s", $time, what);
    end
  endtask

  // ==========================================================================
  // Event capture
  // ==========================================================================

  // The first-use push and the scrub of the set are internal. They are
  // sampled by name, because no port shows them.
  int          results;
  logic        seen_fail;
  logic [1:0]  seen_way;
  logic        seen_link;
  logic [12:0] seen_link_pos;
  int          allocations;
  logic [1:0]  allocated_way;
  int          evictions;
  int          first_uses;
  int          set_scrubs;
  logic        init_was = 1'b0;
  int          inits_checked = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (result_valid) begin
        results++;
        seen_fail = result_fail;
        seen_way = result_way;
        seen_link = result_link;
        seen_link_pos = result_link_pos;
      end
      if (alloc_valid) begin
        allocations++;
        allocated_way = alloc_way;
      end
      if (evict_valid) begin
        evictions++;
      end
      if (u_slice.first_push) begin
        first_uses++;
      end
      if (u_slice.is_scrub && (u_slice.c_set == SET)) begin
        set_scrubs++;
      end

      // An initialization starts a new sweep, so it leaves no set covered
      if (init_was && !u_slice.init_active) begin
        inits_checked++;
        check(u_slice.covered == '0, $sformatf("covered flags %h left by an initialization", u_slice.covered));
      end
      init_was = u_slice.init_active;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic lookup(input logic [13:0] tag, input int position);
    results = 0;
    allocations = 0;
    evictions = 0;
    first_uses = 0;
    @(negedge clk);
    while (!lookup_ready) @(negedge clk);
    lookup_valid = 1;
    lookup_set = SET;
    lookup_tag = tag;
    lookup_pos = 13'(position);
    @(negedge clk);
    lookup_valid = 0;
    repeat (10) @(negedge clk);
  endtask

  task automatic fill(input logic [1:0] way);
    @(negedge clk);
    fill_valid = 1;
    fill_way = way;
    @(negedge clk);
    fill_valid = 0;
  endtask

  // X, A, B and C take ways 0 to 3 of the set at LAST_X to LAST_X + 3, and
  // the head passes them. X returns gap slots after LAST_X with the head lead
  // slots behind, then a new block Y and X again follow. With scrubbed set,
  // the head first waits 2,000 slots past LAST_X until the sweep has
  // scrubbed the set, and the gap may then exceed the margin.
  task automatic scenario(input int gap, input int lead, input logic scrubbed = 1'b0);
    int    position;
    string label;

    position = LAST_X + gap;
    label = $sformatf("gap %0d, lead %0d", gap, lead);
    if (scrubbed) label = {label, ", scrubbed"};
    cases++;

    @(negedge clk);
    for (int s = 0; s < 64; s++) begin
      init_request = 1;
      init_request_set = 6'(s);
      @(negedge clk);
    end
    init_request = 0;
    repeat (4) @(negedge clk);

    head_pos = 13'(LAST_X - 7);
    set_scrubs = 0;
    for (int w = 0; w < 4; w++) begin
      lookup(TAG_X + 14'(w), LAST_X + w);
      check(results == 1 && !seen_fail && allocations == 1 && allocated_way == 2'(w),
            $sformatf("%s: block %0d not allocated in way %0d", label, w, w));
    end
    for (int w = 0; w < 4; w++) begin
      fill(2'(w));
    end

    if (scrubbed) begin
      head_pos = 13'(LAST_X + 2000);
      repeat (2400) @(negedge clk);
      check(set_scrubs > 0, $sformatf("%s: set not scrubbed in 2,400 cycles", label));
    end

    head_pos = 13'(position - lead);
    repeat (4) @(negedge clk);

    // Late hit on the dead way
    lookup(TAG_X, position);
    check(results == 1 && !seen_fail && seen_way == 2'd0, $sformatf("%s: X missed way 0", label));
    check(allocations == 0 && evictions == 0, $sformatf("%s: X allocated or evicted", label));
    check(!seen_link, $sformatf("%s: X linked to a dead position", label));
    check(first_uses == 1, $sformatf("%s: X queued %0d first uses, not 1", label, first_uses));

    // New block in the same set
    lookup(TAG_Y, position + 1);
    check(results == 1 && !seen_fail && allocations == 1, $sformatf("%s: Y not allocated", label));
    check(allocated_way == 2'd1, $sformatf("%s: Y took way %0d, not the dead way 1", label, allocated_way));
    check(evictions == 0, $sformatf("%s: Y evicted a way in use", label));

    // X again, then a replayed older reference of X
    lookup(TAG_X, position + 2);
    check(results == 1 && seen_way == 2'd0 && seen_link && seen_link_pos == 13'(position),
          $sformatf("%s: X at +2 not linked from %0d", label, position));
    check(first_uses == 0, $sformatf("%s: X at +2 queued a first use", label));
    lookup(TAG_X, position + 1);
    check(results == 1 && seen_way == 2'd0 && !seen_link && first_uses == 0,
          $sformatf("%s: replayed X at +1 recorded an update", label));
    lookup(TAG_X, position + 3);
    check(results == 1 && seen_way == 2'd0 && seen_link && seen_link_pos == 13'(position + 2),
          $sformatf("%s: X at +3 not linked from %0d", label, position + 2));

    // Unless scrubbed on purpose, X's way must have stayed live and dead
    check(scrubbed || set_scrubs == 0, $sformatf("%s: set scrubbed %0d times during the case", label, set_scrubs));
    $display("case %s done, %0d errors so far", label, errors);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Two cases put the head exactly 7,168 slots past LAST_X, the margin, the
  // second with X near the largest lookahead of 512 slots. The last one
  // passes the margin after a scrub has cleared the dead ways.
  initial begin
    repeat (4) @(negedge clk);
    reset = 0;
    scenario(4095, 20);
    scenario(4096, 20);
    scenario(4097, 20);
    scenario(5000, 100);
    scenario(6143, 20);
    scenario(7000, 300);
    scenario(7188, 20);
    scenario(7668, 500);
    scenario(7400, 20, 1'b1);
    check(cases == 9, "not every case ran");
    check(inits_checked == 9, $sformatf("covered flags checked after %0d initializations, not 9", inits_checked));
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    if (errors != 0) $error("slice alias bench failed");
    $finish;
  end
endmodule
