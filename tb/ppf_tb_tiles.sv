// ============================================================================
// ppf_tb_tiles.sv  Tile descriptor driver and tile_ready checks
// ============================================================================

`timescale 1ns/1ps

module ppf_tb_tiles
  import ppf_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        strobe,
  output logic        tile_valid,
  output logic [63:0] tile_desc,
  input  logic        tile_ready
);

  bit              offering   = 1'b0;
  longint unsigned ready_low  = 0;

  initial begin
    tile_valid = 1'b0;
    tile_desc  = '0;
  end

  // ==========================================================================
  // Sampling point
  // ==========================================================================

  always @(posedge strobe) begin
    if (!bench_live) begin
      offering = 1'b0;
    end else begin

      // Every case in which the specification holds tile_ready low
      if (tile_ready === 1'b1) begin
        if (core_quiet) fail("tile_ready high during a core reset");
        else if (cycle < init_until) fail("tile_ready high before the directory was initialized after a core reset");
        if (!enable_expected && cycle >= enable_low_from) fail("tile_ready high while CTRL.ENABLE is 0");
        if (bist_hold) fail("tile_ready high while BIST is requested or running");
        if (barrier_active) begin
          fail($sformatf("tile_ready high before the triangles ahead of a parameter-buffer change were sent (tile %0d)",
                         barrier_serial));
        end else if (cycle < barrier_release) begin
          fail($sformatf("tile_ready high %0d cycles after the last triangle before a directory initialization",
                         DIR_INIT_SEEN - (barrier_release - cycle)));
        end
        ready_low = 0;
      end else begin
        ready_low++;
      end

      // Transfer
      if (offering && tile_ready === 1'b1) begin
        accept_tile(offer_queue.pop_front());
        offering = 1'b0;
      end

      // Flush barrier passed once every triangle ahead of it has left
      if (barrier_active && (expect_queue.size() == 0 || expect_queue[0].serial > barrier_serial)) begin
        barrier_active  = 1'b0;
        barrier_release = cycle + DIR_INIT_SEEN;
      end
    end
  end

  // ==========================================================================
  // Drive point
  // ==========================================================================

  always @(negedge core_clk) begin
    if (bench_live && !offering && offer_queue.size() > 0 && !percent(tile_gap_pct)) begin
      offering = 1'b1;
    end
    tile_valid = offering;
    if (offering) tile_desc = offer_queue[0];
  end

endmodule
