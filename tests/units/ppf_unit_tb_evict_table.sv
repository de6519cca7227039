// ============================================================================
// ppf_unit_tb_evict_table.sv  Unit bench of the evicted-in-use table
// ============================================================================

`timescale 1ns/1ps

`ifndef BANKS
`define BANKS 3
`endif

module ppf_unit_tb_evict_table;
  localparam int NUM_BANKS = `BANKS;
  localparam int ENTRIES   = 16;

  logic clk = 0;
  always #0.5 clk = ~clk;
  int    errors = 0;
  int    seed = 1;
  int    rounds = 40;
  string phase = "reset";

  logic                       reset = 1;
  logic                       clear = 0;
  logic                       clear_early = 0;
  logic [NUM_BANKS-1:0]       insert_valid = '0;
  logic [NUM_BANKS-1:0][19:0] insert_index = '0;
  logic [NUM_BANKS-1:0][12:0] insert_seen = '0;
  logic [NUM_BANKS-1:0]       allow;
  logic [12:0]                head_pos = 0;
  logic [2:0][19:0]           check_index = '0;
  logic [2:0]                 check_match;
  logic                       busy;
  logic                       clock_enable;

  ppf_evict_table #(.NUM_BANKS(NUM_BANKS)) u_table (.*);

  task automatic step(int n = 1); repeat (n) @(posedge clk); #0.2; endtask
  task automatic check(input logic condition, input string what, input string where = "");
    if (!condition) begin
      errors++;
      if (errors <= 40) $display("%t ERROR %s: %s", $time, where == "" ? phase : where, what);
    end
  endtask

  function automatic logic ahead(input logic [12:0] seen, input logic [12:0] head);
    logic [12:0] distance;
    distance = seen - head;
    return ~distance[12];
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // Entries and reservations as the module must hold them. A refill takes
  // the lowest bank without a reservation that does not insert, while an
  // entry is neither valid nor reserved.
  logic [19:0]          model_index [$];
  logic [12:0]          model_seen [$];
  logic [NUM_BANKS-1:0] model_reserved = '0;
  int                   gap_cycles [string];
  int                   exhausted_cycles = 0;

  function automatic int free_entries();
    return ENTRIES - model_index.size() - $countones(model_reserved);
  endfunction

  function automatic logic model_match(input logic [19:0] index);
    foreach (model_index[e]) begin
      if (model_index[e] == index && ahead(model_seen[e], head_pos)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void model_edge();
    int refill_bank;
    if (reset || clear) begin
      model_index.delete();
      model_seen.delete();
      model_reserved = '0;
      return;
    end

    refill_bank = -1;
    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (!model_reserved[b] && !insert_valid[b]) refill_bank = b;
    end
    if (refill_bank >= 0 && free_entries() > 0) model_reserved[refill_bank] = 1'b1;

    for (int e = model_index.size() - 1; e >= 0; e--) begin
      if (!ahead(model_seen[e], head_pos)) begin
        model_index.delete(e);
        model_seen.delete(e);
      end
    end

    for (int b = 0; b < NUM_BANKS; b++) begin
      if (insert_valid[b]) begin
        model_reserved[b] = 1'b0;
        model_index.push_back(insert_index[b]);
        model_seen.push_back(insert_seen[b]);
      end
    end
  endfunction

  // ==========================================================================
  // Checks at every edge
  // ==========================================================================

  // The table's own changes, the refill of a reservation and the retirement
  // of an entry, need the root gate open, and the block may count as idle
  // only when busy is low. So in every cycle without reset, clear or insert,
  // a gate enable or a change of the state registers at the edge needs busy
  // high. An insert comes from a slice, whose own busy covers it.
  logic [ENTRIES-1:0]            valid_before;
  logic [NUM_BANKS-1:0]          reserved_before;
  logic [NUM_BANKS-1:0][3:0]     slot_before;
  logic                          judged = 1'b0;
  logic                          busy_before;
  string                         phase_before;

  always @(posedge clk) begin
    judged = 1'b0;
    if (!reset) begin
      check(allow === model_reserved, $sformatf("allow %b, expected %b", allow, model_reserved));
      for (int c = 0; c < 3; c++) begin
        check(check_match[c] === model_match(check_index[c]),
              $sformatf("check %0d of index %h gives %b", c, check_index[c], check_match[c]));
      end

      if (!clear && !clear_early && insert_valid == '0) begin
        judged = 1'b1;
        busy_before = busy;
        phase_before = phase;
        valid_before = u_table.entry_valid;
        reserved_before = u_table.reservation_valid;
        slot_before = u_table.reservation_slot;
        check(busy === 1'b1 || clock_enable === 1'b0,
              $sformatf("clock_enable high with busy low, %0d entries, reservations %b", model_index.size(),
                        model_reserved));

        // Refill after the last entry retired
        if (model_index.size() == 0 && model_reserved != '1 && free_entries() > 0) begin
          gap_cycles[phase]++;
        end

        // Nothing left to do: the gate must close and the table count as idle
        if (model_index.size() == 0 && model_reserved == '1) begin
          check(busy === 1'b0 && clock_enable === 1'b0, $sformatf("busy %b, clock_enable %b with nothing to do",
                                                                  busy, clock_enable));
        end
      end
      if (model_index.size() > 0 && model_reserved == '0 && free_entries() == 0) exhausted_cycles++;
    end
    model_edge();
  end

  always @(negedge clk) begin
    if (judged && busy_before !== 1'b1) begin
      check(u_table.entry_valid === valid_before && u_table.reservation_valid === reserved_before &&
            u_table.reservation_slot === slot_before,
            $sformatf("state changed at an edge with busy low: entries %h to %h, reservations %b to %b",
                      valid_before, u_table.entry_valid, reserved_before, u_table.reservation_valid), phase_before);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // In the top a triangle's three corners can share a last-seen position,
  // and the head passes one position per cycle, so the bench inserts at
  // most three entries per position and steps head_pos by one.
  int          position_count [logic [12:0]];
  logic [19:0] next_index = 20'h00100;

  function automatic logic take_position(input logic [12:0] seen);
    if (!ahead(seen, head_pos)) return 1'b0;
    if (position_count.exists(seen) && position_count[seen] >= 3) return 1'b0;
    position_count[seen] = position_count.exists(seen) ? position_count[seen] + 1 : 1;
    return 1'b1;
  endfunction

  // Insert into every bank that holds a reservation, at seen positions from
  // first on
  task automatic insert_allowed(input logic [12:0] first);
    logic [12:0] seen;
    seen = first;
    insert_valid = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (allow[b]) begin
        while (!take_position(seen)) seen++;
        insert_valid[b] = 1'b1;
        insert_index[b] = next_index;
        insert_seen[b] = seen;
        next_index++;
      end
    end
  endtask

  task automatic advance(input int n);
    repeat (n) begin
      head_pos++;
      step();
    end
  endtask

  task automatic wait_settled(input string what);
    int waited;
    waited = 0;
    while ((busy !== 1'b0 || model_index.size() != 0 || allow != '1) && waited < 4 * ENTRIES) begin
      step();
      waited++;
    end
    check(busy === 1'b0 && model_index.size() == 0 && allow == '1, $sformatf("%s: busy %b, %0d entries, allow %b",
                                                                            what, busy, model_index.size(), allow));
  endtask

  // Random indices to look up: a live entry, a retired one, or any
  function automatic void pick_checks();
    for (int c = 0; c < 3; c++) begin
      if (model_index.size() > 0 && $urandom_range(0, 1)) begin
        check_index[c] = model_index[$urandom_range(0, model_index.size() - 1)];
      end else if ($urandom_range(0, 1)) begin
        check_index[c] = next_index - 20'($urandom_range(1, 40));
      end else begin
        check_index[c] = 20'($urandom);
      end
    end
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  // The slices never evict a block of the head's two triangles, so an entry
  // is inserted at the earliest one position ahead of the head.

  // Every bank inserts in one cycle, and the head passes the entries at
  // once. They retire before every bank has its reservation back.
  task automatic burst(input string what);
    int waited;
    waited = 0;
    insert_valid = '0;
    while (allow != '1 && waited < 300) begin
      head_pos++;
      step();
      waited++;
    end
    check(allow == '1, $sformatf("%s: reservations %b before the burst", what, allow));
    head_pos++;
    insert_allowed(head_pos + 13'd1);
    step();
    insert_valid = '0;
    while (model_index.size() != 0 && waited < 8200) begin
      head_pos++;
      step();
      waited++;
    end
  endtask

  task automatic case_burst();
    phase = "burst";
    position_count.delete();
    burst("burst");
    wait_settled("after the burst");
  endtask

  // Inserts in several banks at once until the entries hold the whole pool
  // and no bank has a reservation. The head then passes them while the
  // reservations come back one bank per cycle, and a burst in every bank
  // makes the last entries retire together.
  task automatic case_exhaust();
    logic [12:0] far;
    int          waited;
    phase = "exhaust";
    position_count.delete();
    far = head_pos + 13'd100;
    waited = 0;
    while (!(model_index.size() == ENTRIES && allow == '0) && waited < 200) begin
      pick_checks();
      insert_allowed(far);
      step();
      waited++;
    end
    insert_valid = '0;
    check(model_index.size() == ENTRIES, $sformatf("pool not exhausted, %0d entries", model_index.size()));
    step(4);
    check(allow == '0, $sformatf("reservation %b with every entry in use", allow));

    phase = "retire";
    while (head_pos != far) begin
      head_pos++;
      pick_checks();
      step();
    end
    burst("retire");
    wait_settled("after the exhausted pool");
  endtask

  // Random traffic: inserts near the head, a head that moves at a random
  // rate, rare clears and resets, and a burst at the end
  task automatic case_random(input int round);
    int length;
    int insert_pct;
    int head_pct;
    phase = "random";
    position_count.delete();
    length = $urandom_range(50, 300);
    insert_pct = $urandom_range(10, 100);
    head_pct = $urandom_range(20, 100);
    for (int n = 0; n < length; n++) begin
      if ($urandom_range(0, 99) < head_pct) head_pos++;
      pick_checks();
      insert_valid = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic [12:0] seen;
        seen = head_pos + 13'($urandom_range(0, 1) ? $urandom_range(1, 4) : $urandom_range(1, 64));
        if (allow[b] && $urandom_range(0, 99) < insert_pct && take_position(seen)) begin
          insert_valid[b] = 1'b1;
          insert_index[b] = next_index;
          insert_seen[b] = seen;
          next_index++;
        end
      end

      // A clear comes with its early enable, as the lookahead gives it
      if ($urandom_range(0, 999) < 3) begin
        clear_early = 1'b1;
        clear = 1'b1;
        insert_valid = '0;
      end else if ($urandom_range(0, 1999) == 0) begin
        insert_valid = '0;
        reset = 1'b1;
        step(2);
        reset = 1'b0;
        continue;
      end
      step();
      clear = 1'b0;
      clear_early = 1'b0;
    end
    if ($urandom_range(0, 1)) burst($sformatf("random round %0d", round));
    insert_valid = '0;
    advance(70);
    wait_settled($sformatf("after random round %0d", round));
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($urandom(seed));
    head_pos = 13'(8100 + $urandom_range(0, 80));
    step(4);
    reset = 0;
    step();
    wait_settled("after reset");

    case_burst();
    case_exhaust();
    for (int round = 0; round < rounds; round++) begin
      case_random(round);
    end

    foreach (gap_cycles[name]) $display("FIGURE gap_cycles_%s %0d", name, gap_cycles[name]);
    $display("FIGURE exhausted_cycles %0d", exhausted_cycles);
    phase = "end";
    check(gap_cycles.exists("burst") && gap_cycles.exists("retire") && gap_cycles.exists("random"),
          "a case ran no refill after the last entry retired");
    check(exhausted_cycles > 0, "the pool was never exhausted");
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    if (errors != 0) $error("evicted-in-use table bench failed");
    $finish;
  end
endmodule
