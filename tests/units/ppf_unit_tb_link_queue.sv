// ============================================================================
// ppf_unit_tb_link_queue.sv  Unit bench of the link write queue
// ============================================================================

`timescale 1ns/1ps

module ppf_unit_tb_link_queue;
  logic clk = 0;
  always #0.5 clk = ~clk;
  int errors = 0;
  int seed = 1;
  int cycles = 20000;

  logic                 reset = 1;
  logic                 clear = 0;
  logic [2:0]           in_valid = 0;
  logic [2:0][12:0]     in_pos = 0;
  logic [2:0][1:0]      in_corner = 0;
  logic [2:0][9:0]      in_distance = 0;
  logic [12:0]          link_head = 0;
  logic [1:0]           write_valid;
  logic [1:0][6:0]      write_addr;
  logic [1:0][63:0]     write_mask;
  logic [1:0][63:0]     write_data;
  logic                 busy;

  ppf_link_queue u_queue (.*);

  task automatic step(int n = 1); repeat (n) @(posedge clk); #0.2; endtask
  task automatic check(input logic cond, input string what);
    if (!cond) begin
      errors++;
      if (errors <= 20) $display("%t ERROR %s", $time, what);
    end
  endtask

  function automatic logic ahead(input logic [12:0] pos, input logic [12:0] head);
    logic [12:0] distance;
    distance = pos - head;
    return (distance != 13'd0) && (distance[12:10] == 3'd0);
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Links requested by valid inputs and not yet written, keyed by window
  // slot and corner, holding the position and distance. A request may be
  // dropped (queue full, or its slot no longer ahead of the head), but a
  // write must match a request exactly.
  logic [22:0] pending [logic [10:0]];
  int         writes = 0;
  int         requests = 0;

  always @(posedge clk) begin
    if (!reset && !clear) begin
      for (int r = 0; r < 2; r++) begin
        if (write_valid[r]) begin
          check(write_mask[r][31:30] == 2'b00 && write_mask[r][63:62] == 2'b00, "mask outside the link fields");
          for (int h = 0; h < 2; h++) begin
            for (int c = 0; c < 3; c++) begin
              logic [9:0]  field_mask;
              logic [8:0]  slot;
              logic [10:0] key;
              field_mask = write_mask[r][32*h + 10*c +: 10];
              slot = {write_addr[r], 1'(r), 1'(h)};
              key = {slot, 2'(c)};
              check(field_mask == 10'h000 || field_mask == 10'h3FF, "partial field mask");
              if (field_mask != 10'h000) begin
                writes++;
                if (pending.exists(key)) begin
                  check(ahead(pending[key][22:10], link_head),
                        $sformatf("link of position %0d written behind head %0d", pending[key][22:10], link_head));
                  check(write_data[r][32*h + 10*c +: 10] == pending[key][9:0],
                        $sformatf("slot %0d corner %0d: distance %0d, requested %0d", slot, c,
                                  write_data[r][32*h + 10*c +: 10], pending[key][9:0]));
                  pending.delete(key);
                end else begin
                  check(0, $sformatf("slot %0d corner %0d written, never requested", slot, c));
                end
              end
            end
          end
        end
      end
      for (int i = 0; i < 3; i++) begin
        if (in_valid[i] && ahead(in_pos[i], link_head)) begin
          pending[{in_pos[i][8:0], in_corner[i]}] = {in_pos[i], in_distance[i]};
          requests++;
        end
      end
    end
    if (reset || clear) pending.delete();
  end

  // Requests whose slot the head has reached can no longer be written
  task automatic prune();
    logic [10:0] key;
    if (pending.first(key)) begin
      do begin
        if (!ahead(pending[key][22:10], link_head)) pending.delete(key);
      end while (pending.next(key));
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Valid inputs take distinct slot and corner pairs near the head, so that
  // words are shared and merged. Invalid inputs carry any payload, often the
  // word of a valid input, which the queue must ignore.
  task automatic drive_random();
    logic [10:0] taken [3];
    in_valid = '0;
    for (int i = 0; i < 3; i++) begin
      logic [12:0] pos;
      logic [1:0]  corner;
      pos = link_head + 13'($urandom_range(1, 24));
      corner = 2'($urandom_range(0, 2));
      taken[i] = {pos[8:0], corner};
      if ($urandom_range(0, 99) < 55 && !pending.exists(taken[i])
          && (i < 1 || taken[0] != taken[i]) && (i < 2 || taken[1] != taken[i])) begin
        in_valid[i] = 1'b1;
      end
      in_pos[i] = pos;
      in_corner[i] = corner;
      in_distance[i] = 10'($urandom);
    end
    for (int i = 0; i < 3; i++) begin
      if (!in_valid[i]) begin
        int other;
        other = $urandom_range(0, 2);
        if (in_valid[other] && $urandom_range(0, 1)) begin
          in_pos[i] = in_pos[other] ^ 13'($urandom_range(0, 1));
        end else if ($urandom_range(0, 3) == 0) begin
          in_pos[i] = 13'($urandom);
        end
        in_corner[i] = 2'($urandom_range(0, 3));
        in_distance[i] = 10'($urandom);
      end
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    step(3);
    reset = 0;
    link_head = 13'd100;
    step();

    // Directed: an invalid input in the word of a valid one
    in_valid = 3'b001;
    in_pos[0] = 13'd120;
    in_corner[0] = 2'd1;
    in_distance[0] = 10'd7;
    in_pos[1] = 13'd121;
    in_corner[1] = 2'd0;
    in_distance[1] = 10'd300;
    in_pos[2] = 13'd121;
    in_corner[2] = 2'd2;
    in_distance[2] = 10'd500;
    step();
    in_valid = '0;
    step(4);
    check(pending.num() == 0, "directed link not written");
    check(!busy, "busy after the directed write");

    // Random traffic with moving head and rare clears
    for (int n = 0; n < cycles; n++) begin
      if ($urandom_range(0, 99) < 45) link_head = link_head + 13'd1;
      prune();
      drive_random();
      clear = $urandom_range(0, 999) == 0;
      step();
      clear = 0;
    end

    // Drain: every request still ahead is written or was dropped on overflow
    in_valid = '0;
    step(16);
    check(!busy, "busy after drain");
    $display("FIGURE link_requests %0d", requests);
    $display("FIGURE link_field_writes %0d", writes);
    check(writes > requests / 2, "fewer than half of the requests written");
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    if (errors != 0) $error("link queue bench failed");
    $finish;
  end
endmodule
