// ============================================================================
// ppf_tb_raster.sv  Raster setup model and credit checks
// ============================================================================

`timescale 1ns/1ps

module ppf_tb_raster
  import ppf_tb_pkg::*;
(
  input  logic core_clk,
  input  logic strobe,
  input  logic core_rst_n,
  input  logic tri_valid,
  input  logic tri_credit_ready,
  output logic tri_credit
);

  // ==========================================================================
  // State
  // ==========================================================================

  // Credits that the block holds, counted at the pins
  int unsigned     held           = 0;
  // Triangles in the raster's input buffer
  int unsigned     buffer         = 0;
  int unsigned     phase          = 0;
  int unsigned     interval_now   = 1;
  bit              pulse          = 1'b0;
  bit              ready_seen     = 1'b0;
  bit              was_quiet      = 1'b0;
  longint unsigned credit_cycle   = 0;
  longint unsigned ignored_pulses = 0;

  initial tri_credit = 1'b0;

  // ==========================================================================
  // Sampling point
  // ==========================================================================

  always @(posedge strobe) begin
    bit counted;
    counted = pulse && tri_credit_ready === 1'b1;

    if (!core_rst_n) buffer = 0;

    if (!bench_live) begin
      held = 0;
    end else if (core_quiet) begin
      if (tri_valid === 1'b1) fail("tri_valid during a core reset");
      held = 0;
      if (!was_quiet) ignored_pulses = 0;
      if (pulse && core_rst_n) ignored_pulses++;
    end else begin
      if (pulse && !counted) ignored_pulses++;

      // Credit use
      if (tri_valid === 1'b1) begin
        if (held == 0) begin
          fail("tri_valid without a credit held");
        end else begin
          held--;
        end
        if (core_rst_n) begin
          buffer++;
          if (buffer > raster_depth) fail($sformatf("raster buffer overflow (%0d entries)", raster_depth));
        end
      end

      // Credit return
      if (counted) begin
        held++;
        credit_cycle = cycle;
        if (held > 255) fail("more than 255 credits held");
      end

      // Consumption
      if (buffer > 0 && !raster_stall) begin
        phase++;
        if (phase >= interval_now) begin
          buffer--;
          phase = 0;
          interval_now = raster_interval + random_below(raster_jitter + 1);
        end
      end
    end

    ready_seen = (tri_credit_ready === 1'b1);
    was_quiet  = core_quiet;
  end

  // ==========================================================================
  // Drive point
  // ==========================================================================

  always @(negedge core_clk) begin
    int free;
    free  = int'(raster_depth) - int'(buffer) - int'(held);
    pulse = 1'b0;
    if (bench_live && core_rst_n && free > 0) begin
      if (raster_pulse_any) begin
        pulse = 1'b1;
      end else if (core_quiet) begin
        pulse = 1'b0;
      end else if (ready_seen && raster_single > 0) begin
        pulse = 1'b1;
        raster_single--;
      end else if (ready_seen && !raster_hold) begin
        pulse = 1'b1;
      end
    end
    tri_credit = pulse;
  end

endmodule
