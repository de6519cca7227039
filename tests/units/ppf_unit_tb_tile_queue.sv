// ============================================================================
// ppf_unit_tb_tile_queue.sv  Unit bench of the tile queue
// ============================================================================

`timescale 1ns/1ps

module ppf_unit_tb_tile_queue;
  logic clk = 0;
  always #0.5 clk = ~clk;
  int errors = 0;
  logic core_reset = 1, ctrl_enable = 0; logic [34:0] pb_base = 0; logic [9:0] lookahead = 512;
  logic tile_valid = 0, tile_ready; logic [63:0] tile_desc = 0;
  logic dir_init_busy = 0, bist_busy = 0, flush_done = 0;
  logic tq_valid, tq_ready = 0; logic [63:0] tq_desc; logic [34:0] tq_base; logic [9:0] tq_lookahead; logic tq_flush_before;
  logic tile_accepted, flush_pending, tile_queue_busy;
  ppf_tile_queue u_tq (.*);

  task automatic step(int n = 1); repeat (n) @(posedge clk); #0.2; endtask
  task automatic check(input logic cond, input string what); if (!cond) begin errors++; $display("%t ERROR %s", $time, what); end endtask

  // offer one tile, return 1 if taken within n cycles
  task automatic offer(input logic [63:0] desc, input int n, output logic taken);
    taken = 0; tile_valid = 1; tile_desc = desc;
    for (int i = 0; i < n && !taken; i++) begin #0.05; taken = tile_ready; step(); end
    tile_valid = 0;
  endtask
  task automatic pop(output logic [63:0] desc, output logic fb, output logic [34:0] base);
    check(tq_valid, "pop from empty queue");
    desc = tq_desc; fb = tq_flush_before; base = tq_base;
    tq_ready = 1; step(); tq_ready = 0;
  endtask

  initial begin
    logic t; logic [63:0] d; logic fb; logic [34:0] b;
    step(4); core_reset = 0; step(2);
    // disabled: no tile
    offer(64'h1, 5, t); check(!t, "tile taken while disabled");
    ctrl_enable = 1; step();
    // four tiles fill the queue
    for (int i = 0; i < 4; i++) begin offer(64'(i + 100), 5, t); check(t, "tile refused with room"); end
    offer(64'h5, 5, t); check(!t, "fifth tile taken");
    check(tile_queue_busy, "busy with tiles");
    for (int i = 0; i < 4; i++) begin pop(d, fb, b); check(d == 64'(i + 100), "order"); check(!fb, "no flush first tiles"); end
    check(!tile_queue_busy, "idle when empty");
    // base change: flush before, then ready waits for the flush
    pb_base = 35'h123; offer(64'h7, 5, t); check(t, "tile after base change");
    pop(d, fb, b); check(fb && b == 35'h123, "flush_before on base change");
    offer(64'h8, 5, t); check(!t, "tile taken during flush");
    check(tile_queue_busy, "busy while flush pending");
    flush_done = 1; step(); flush_done = 0;
    offer(64'h8, 5, t); check(t, "tile refused after flush");
    pop(d, fb, b); check(!fb, "no flush without change");
    // last tile: one flush after; next tile with another base needs none
    offer({1'b1, 63'h9}, 5, t); check(t, "last tile");
    pop(d, fb, b); check(!fb, "last tile flush_before");
    offer(64'hA, 5, t); check(!t, "tile taken before last-tile flush");
    flush_done = 1; step(); flush_done = 0;
    pb_base = 35'h456;
    offer(64'hA, 5, t); check(t, "tile after last-tile flush");
    pop(d, fb, b); check(!fb, "flush_before right after a last tile");
    // last tile with a base change counts two flushes
    pb_base = 35'h789; offer({1'b1, 63'hB}, 5, t); check(t, "last tile with base change");
    pop(d, fb, b); check(fb, "flush_before on last tile with change");
    flush_done = 1; step(); flush_done = 0;
    offer(64'hC, 3, t); check(!t, "tile taken with one flush left");
    flush_done = 1; step(); flush_done = 0;
    offer(64'hC, 5, t); check(t, "tile after both flushes");
    pop(d, fb, b);
    // directory init and BIST hold ready low
    dir_init_busy = 1; step(2); offer(64'hD, 5, t); check(!t, "tile taken during dir init"); dir_init_busy = 0; step(2);
    bist_busy = 1; step(2); offer(64'hD, 5, t); check(!t, "tile taken during BIST"); bist_busy = 0; step(2);
    // after BIST a base change needs no flush
    pb_base = 35'h999; offer(64'hD, 5, t); check(t, "tile after BIST");
    pop(d, fb, b); check(!fb, "flush_before after BIST");
    // after a core reset the first tile needs no flush, and ready is low in reset
    offer(64'hE, 5, t); pop(d, fb, b);
    tile_valid = 1; tile_desc = 64'hF;
    core_reset = 1; #0.05; check(!tile_ready, "ready in the first reset cycle"); step(4); core_reset = 0; tile_valid = 0;
    check(!tq_valid, "queue kept tiles over reset");
    pb_base = 35'h1; offer(64'h10, 5, t); check(t, "tile after reset");
    pop(d, fb, b); check(!fb, "flush_before after reset");
    // lookahead and base captured at acceptance
    lookahead = 77; pb_base = 35'h1; offer(64'h11, 5, t); lookahead = 99; pb_base = 35'h1;
    check(tq_lookahead == 77, "lookahead captured");
    pop(d, fb, b);
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    if (errors != 0) $error("tile queue bench failed");
    $finish;
  end
endmodule
