// ============================================================================
// ppf_tb_scoreboard.sv  Triangle stream checks
// ============================================================================

`timescale 1ns/1ps

module ppf_tb_scoreboard
  import ppf_tb_pkg::*;
(
  input  logic         strobe,
  input  logic         tri_valid,
  input  logic [831:0] tri_data
);

  longint unsigned previous_cycle = 0;
  int unsigned     longest_gap    = 0;
  bit              gap_watch      = 1'b0;
  int unsigned     mismatches     = 0;

  function automatic void report(input tile_t tile, input int unsigned number, input logic [831:0] expected);
    logic [63:0] entry;
    entry = list_entry(tile.desc, number);
    mismatches++;
    if (mismatches > 8) return;
    fail($sformatf("triangle %0d of tile %0d (x %0d, y %0d, list %h, base %h) differs",
                   number, tile.serial, tile.desc[56:51], tile.desc[62:57], {desc_list(tile.desc), 5'b0},
                   {tile.base, 5'b0}));
    $display("       header   expected %h seen %h", expected[63:0], tri_data[63:0]);
    for (int corner = 0; corner < 3; corner++) begin
      if (tri_data[64 + 256*corner +: 256] !== expected[64 + 256*corner +: 256]) begin
        $display("       corner %0d (block %h, address %h) expected %h", corner, entry[20*corner +: 20],
                 block_address(tile.base, entry[20*corner +: 20]), expected[64 + 256*corner +: 256]);
        $display("                                             seen     %h", tri_data[64 + 256*corner +: 256]);
      end
    end
  endfunction

  always @(posedge strobe) begin
    logic [831:0] expected;
    if (bench_live && tri_valid === 1'b1) begin
      if (expect_queue.size() == 0) begin
        fail($sformatf("triangle with none expected, header %h", tri_data[63:0]));
      end else begin
        expected = expected_triangle(expect_queue[0], expect_number);
        if (tri_data !== expected) report(expect_queue[0], expect_number, expected);
        expect_number++;
        if (expect_number == expect_queue[0].cut) begin
          void'(expect_queue.pop_front());
          expect_number = 0;
        end
      end
      if (gap_watch && previous_cycle != 0 && cycle - previous_cycle > 64'(longest_gap)) begin
        longest_gap = int'(cycle - previous_cycle);
      end
      previous_cycle = cycle;
      triangles_total++;
      triangles_since++;
      last_triangle_cycle = cycle;
    end
  end

endmodule
