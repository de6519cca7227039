// ============================================================================
// ppf_tb_resets.sv  Reset windows and quiet-port checks
// ============================================================================

`timescale 1ns/1ps

module ppf_tb_resets
  import ppf_tb_pkg::*;
(
  input  logic prestrobe,
  input  logic strobe,
  input  logic reg_edge_next,
  input  logic core_rst_n,
  input  logic reg_rst_n,
  input  logic tile_ready,
  input  logic axi_arvalid,
  input  logic axi_rready,
  input  logic tri_valid,
  input  logic tri_credit_ready,
  input  logic csr_awready,
  input  logic csr_wready,
  input  logic csr_bvalid,
  input  logic csr_arready,
  input  logic csr_rvalid
);

  int unsigned     core_low  = 0;
  int unsigned     reg_low   = 0;
  longint unsigned reg_cycle = 0;
  longint unsigned reg_fall  = 0;
  longint unsigned reg_rise  = 0;

  // ==========================================================================
  // Effects of each reset on the bench's expectations
  // ==========================================================================

  function automatic void core_reset_acts();
    expect_queue.delete();
    expect_number      = 0;
    barrier_active     = 1'b0;
    barrier_release    = 0;
    have_previous_base = 1'b0;
    triangles_since    = 0;
    tiles_since        = 0;
    fetches_since      = 0;
    core_resets++;
  endfunction

  function automatic void reg_reset_acts();
    enable_expected  = 1'b0;
    enable_low_from  = cycle + 2;
    pb_base_model    = '0;
    list_error_seen  = 1'b0;
    fetch_error_seen = 1'b0;
    error_unknown    = 1'b0;
    reg_resets++;
  endfunction

  // ==========================================================================
  // Windows, ahead of the sampling point
  // ==========================================================================

  always @(posedge prestrobe) begin
    if (!core_rst_n) begin
      if (core_low == 0) core_fall_cycle = cycle;
      core_low++;
      if (!core_quiet && cycle >= core_fall_cycle + RESET_TAKES) begin
        core_quiet = 1'b1;
        core_reset_acts();
      end
    end else begin
      if (core_low > 0) begin
        core_rise_cycle = cycle;
        init_until      = cycle + DIR_INIT_CYCLES;
        core_low        = 0;
      end
      if (core_quiet && cycle >= core_rise_cycle + RESET_ENDS) core_quiet = 1'b0;
    end
    core_in_reset   = !core_rst_n || core_quiet;
    block_resetting = (!core_rst_n && !reg_rst_n) || (block_resetting && core_quiet);

    if (reg_edge_next) begin
      reg_cycle++;
      if (!reg_rst_n) begin
        if (reg_low == 0) reg_fall = reg_cycle;
        reg_low++;
        if (!reg_quiet && reg_cycle >= reg_fall + RESET_TAKES) begin
          reg_quiet = 1'b1;
          reg_reset_acts();
        end
      end else begin
        if (reg_low > 0) begin
          reg_rise = reg_cycle;
          reg_low  = 0;
        end
        if (reg_quiet && reg_cycle >= reg_rise + RESET_ENDS) reg_quiet = 1'b0;
      end
    end

    if (!bench_live && core_quiet && reg_quiet) bench_live = 1'b1;
  end

  // ==========================================================================
  // Ports during and after each reset
  // ==========================================================================

  always @(posedge strobe) begin
    if (bench_live) begin
      if ($isunknown({tile_ready, axi_arvalid, axi_rready, tri_valid, tri_credit_ready})) begin
        fail($sformatf("control output unknown: tile_ready %b axi_arvalid %b axi_rready %b tri_valid %b tri_credit_ready %b",
                       tile_ready, axi_arvalid, axi_rready, tri_valid, tri_credit_ready));
      end
      if (core_quiet) begin
        if (axi_rready === 1'b1) fail("axi_rready high during a core reset");
        if (tri_credit_ready === 1'b1) fail("tri_credit_ready high during a core reset");
        if (block_resetting && axi_arvalid === 1'b1) fail("axi_arvalid high during a block reset");
      end else if (core_rst_n && cycle >= core_rise_cycle + RESET_ENDS + 3 && tri_credit_ready !== 1'b1) begin
        fail("tri_credit_ready low outside a core reset");
      end

      if (reg_edge_next) begin
        if ($isunknown({csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid})) begin
          fail($sformatf("register port control unknown: awready %b wready %b bvalid %b arready %b rvalid %b",
                         csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid));
        end
        if (reg_quiet && {csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid} !== 5'b0) begin
          fail("a csr_ handshake signal is high during a register reset");
        end
      end
    end
  end

endmodule
