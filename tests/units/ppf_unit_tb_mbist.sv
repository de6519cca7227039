// ============================================================================
// ppf_unit_tb_mbist.sv  BIST over all 28 wrappers with injected faults
// ============================================================================

`timescale 1ns/1ps

module ppf_unit_tb_mbist;
  logic clk = 0;
  always #0.5 clk = ~clk;
  int errors = 0;
  longint cycle = 0;
  always @(posedge clk) cycle++;
  logic core_reset = 1, scan_mode = 0;
  logic bist_start = 0, units_idle = 0, dir_init_busy = 0;
  logic bist_busy, bist_init_request, bist_done, bist_pass; logic [27:0] bist_result;
  logic bist_active, bist_read, bist_write, bist_invert, bist_clear; logic [6:0] bist_select; logic [7:0] bist_addr;
  logic [27:0] bist_fail;

  ppf_mbist #(.NUM_BANKS(6)) u_mbist (.clk, .core_reset, .bist_start, .units_idle, .dir_init_busy, .bist_busy, .bist_init_request,
    .bist_done, .bist_pass, .bist_result, .bist_active, .bist_select, .bist_read, .bist_write, .bist_addr, .bist_invert,
    .bist_clear, .bist_fail);

  // root gate as at the top: open while not idle
  logic root_clk;
  logic root_enable;
  assign root_enable = ~(units_idle & ~bist_busy) | core_reset;
  ppf_clock_gate u_root_gate (.clk, .enable(root_enable), .test_enable(scan_mode), .gated_clk(root_clk));

  // functional traffic that BIST must override
  logic fread, fwrite; logic [7:0] faddr; logic [255:0] fdata;
  always @(posedge clk) begin fread <= $urandom_range(0, 1); fwrite <= $urandom_range(0, 1) & ~fread; faddr <= 8'($urandom); fdata <= {8{$urandom}}; end

  logic [255:0] bank_data [6];
  logic [63:0] rf_data [6][3];
  genvar b, r;
  generate
    for (b = 0; b < 6; b++) begin : gen_bank
      ppf_sram_256x256 u_data (.clk(root_clk), .scan_mode, .read(fread), .write(fwrite), .addr(faddr), .write_data(fdata), .read_data(bank_data[b]),
        .bist_active, .bist_select(bist_select[b]), .bist_read, .bist_write, .bist_addr, .bist_invert, .bist_clear, .bist_fail(bist_fail[4*b]));
      for (r = 0; r < 3; r++) begin : gen_rf
        ppf_rf_64x64 u_rf (.clk(root_clk), .scan_mode, .read(fread), .read_addr(faddr[5:0]), .read_data(rf_data[b][r]), .write(fwrite),
          .write_addr(faddr[5:0]), .write_mask('1), .write_data(fdata[63:0]),
          .bist_active, .bist_select(bist_select[b]), .bist_read, .bist_write, .bist_addr, .bist_invert, .bist_clear, .bist_fail(bist_fail[4*b+1+r]));
      end
    end
  endgenerate
  logic [127:0] slot_data [2];
  logic [63:0] link_data [2];
  ppf_sram_256x128 u_slot_even (.clk(root_clk), .scan_mode, .read(fread), .write(fwrite), .addr(faddr), .write_data(fdata[127:0]), .read_data(slot_data[0]),
    .bist_active, .bist_select(bist_select[6]), .bist_read, .bist_write, .bist_addr, .bist_invert, .bist_clear, .bist_fail(bist_fail[24]));
  ppf_sram_256x128 u_slot_odd (.clk(root_clk), .scan_mode, .read(fread), .write(fwrite), .addr(faddr), .write_data(fdata[127:0]), .read_data(slot_data[1]),
    .bist_active, .bist_select(bist_select[6]), .bist_read, .bist_write, .bist_addr, .bist_invert, .bist_clear, .bist_fail(bist_fail[25]));
  ppf_rf_128x64 u_link_even (.clk(root_clk), .scan_mode, .read(fread), .read_addr(faddr[6:0]), .read_data(link_data[0]), .write(fwrite),
    .write_addr(faddr[6:0]), .write_mask('1), .write_data(fdata[63:0]),
    .bist_active, .bist_select(bist_select[6]), .bist_read, .bist_write, .bist_addr, .bist_invert, .bist_clear, .bist_fail(bist_fail[26]));
  ppf_rf_128x64 u_link_odd (.clk(root_clk), .scan_mode, .read(fread), .read_addr(faddr[6:0]), .read_data(link_data[1]), .write(fwrite),
    .write_addr(faddr[6:0]), .write_mask('1), .write_data(fdata[63:0]),
    .bist_active, .bist_select(bist_select[6]), .bist_read, .bist_write, .bist_addr, .bist_invert, .bist_clear, .bist_fail(bist_fail[27]));

  // enables: during BIST only the selected group, and each macro enable is one access
  logic [27:0] macro_enable;
  always_comb begin
    macro_enable[0] = gen_bank[0].u_data.u_macro.ce_in;
    macro_enable[4] = gen_bank[1].u_data.u_macro.ce_in;
    macro_enable[8] = gen_bank[2].u_data.u_macro.ce_in;
    macro_enable[12] = gen_bank[3].u_data.u_macro.ce_in;
    macro_enable[16] = gen_bank[4].u_data.u_macro.ce_in;
    macro_enable[20] = gen_bank[5].u_data.u_macro.ce_in;
    macro_enable[1] = gen_bank[0].gen_rf[0].u_rf.u_macro.ren_in | gen_bank[0].gen_rf[0].u_rf.u_macro.wen_in;
    macro_enable[2] = gen_bank[0].gen_rf[1].u_rf.u_macro.ren_in | gen_bank[0].gen_rf[1].u_rf.u_macro.wen_in;
    macro_enable[3] = gen_bank[0].gen_rf[2].u_rf.u_macro.ren_in | gen_bank[0].gen_rf[2].u_rf.u_macro.wen_in;
    macro_enable[5] = gen_bank[1].gen_rf[0].u_rf.u_macro.ren_in | gen_bank[1].gen_rf[0].u_rf.u_macro.wen_in;
    macro_enable[6] = gen_bank[1].gen_rf[1].u_rf.u_macro.ren_in | gen_bank[1].gen_rf[1].u_rf.u_macro.wen_in;
    macro_enable[7] = gen_bank[1].gen_rf[2].u_rf.u_macro.ren_in | gen_bank[1].gen_rf[2].u_rf.u_macro.wen_in;
    macro_enable[9] = gen_bank[2].gen_rf[0].u_rf.u_macro.ren_in | gen_bank[2].gen_rf[0].u_rf.u_macro.wen_in;
    macro_enable[10] = gen_bank[2].gen_rf[1].u_rf.u_macro.ren_in | gen_bank[2].gen_rf[1].u_rf.u_macro.wen_in;
    macro_enable[11] = gen_bank[2].gen_rf[2].u_rf.u_macro.ren_in | gen_bank[2].gen_rf[2].u_rf.u_macro.wen_in;
    macro_enable[13] = gen_bank[3].gen_rf[0].u_rf.u_macro.ren_in | gen_bank[3].gen_rf[0].u_rf.u_macro.wen_in;
    macro_enable[14] = gen_bank[3].gen_rf[1].u_rf.u_macro.ren_in | gen_bank[3].gen_rf[1].u_rf.u_macro.wen_in;
    macro_enable[15] = gen_bank[3].gen_rf[2].u_rf.u_macro.ren_in | gen_bank[3].gen_rf[2].u_rf.u_macro.wen_in;
    macro_enable[17] = gen_bank[4].gen_rf[0].u_rf.u_macro.ren_in | gen_bank[4].gen_rf[0].u_rf.u_macro.wen_in;
    macro_enable[18] = gen_bank[4].gen_rf[1].u_rf.u_macro.ren_in | gen_bank[4].gen_rf[1].u_rf.u_macro.wen_in;
    macro_enable[19] = gen_bank[4].gen_rf[2].u_rf.u_macro.ren_in | gen_bank[4].gen_rf[2].u_rf.u_macro.wen_in;
    macro_enable[21] = gen_bank[5].gen_rf[0].u_rf.u_macro.ren_in | gen_bank[5].gen_rf[0].u_rf.u_macro.wen_in;
    macro_enable[22] = gen_bank[5].gen_rf[1].u_rf.u_macro.ren_in | gen_bank[5].gen_rf[1].u_rf.u_macro.wen_in;
    macro_enable[23] = gen_bank[5].gen_rf[2].u_rf.u_macro.ren_in | gen_bank[5].gen_rf[2].u_rf.u_macro.wen_in;
    macro_enable[24] = u_slot_even.u_macro.ce_in;
    macro_enable[25] = u_slot_odd.u_macro.ce_in;
    macro_enable[26] = u_link_even.u_macro.ren_in | u_link_even.u_macro.wen_in;
    macro_enable[27] = u_link_odd.u_macro.ren_in | u_link_odd.u_macro.wen_in;
  end

  int group_of_macro [28];
  initial for (int i = 0; i < 28; i++) group_of_macro[i] = (i < 24) ? i / 4 : 6;
  longint enabled_cycles [28];
  always @(posedge clk) if (bist_active) for (int i = 0; i < 28; i++) if (macro_enable[i] === 1'b1) begin
    enabled_cycles[i]++;
    if (!bist_select[group_of_macro[i]]) begin errors++; $display("%t ERROR macro %0d enabled outside its group", $time, i); end
  end

  // directory init stub
  int init_left = 0;
  always @(posedge clk) begin
    if (core_reset) begin init_left = 0; dir_init_busy <= 0; end
    else if (init_left > 0) begin init_left--; if (init_left == 0) dir_init_busy <= 0; end
    else if (bist_init_request && !dir_init_busy) begin init_left = 64; dir_init_busy <= 1; end
  end

  task automatic step(int n = 1); repeat (n) @(posedge clk); #0.2; endtask

  task automatic run_bist(input logic [27:0] expected, input string name);
    longint start_cycle, cycles;
    bist_start = 0; step(3);
    bist_start = 1; step(1);
    if (!bist_busy) begin step(1); end
    if (!bist_busy) begin errors++; $display("ERROR %s: no request", name); end
    // the block drains first
    step(20);
    if (bist_active) begin errors++; $display("ERROR %s: started before idle", name); end
    units_idle = 1;
    start_cycle = cycle;
    while (!bist_done) step(1);
    cycles = cycle - start_cycle;
    if (bist_result !== expected || bist_pass !== (expected == 0)) begin
      errors++; $display("ERROR %s: result %h pass %b, expected %h", name, bist_result, bist_pass, expected);
    end else $display("ok   %s: result %h pass %b after %0d cycles", name, bist_result, bist_pass, cycles);
    while (bist_busy) step(1);
    $display("     %s: busy ended %0d cycles after idle", name, cycle - start_cycle);
    if (!dir_init_busy) begin errors++; $display("ERROR %s: busy fell without a directory init", name); end
    bist_start = 0; units_idle = 0;
    step(100);
  endtask

  initial begin
    step(5); core_reset = 0; step(3);
    // no faults
    run_bist(28'd0, "clean");
    for (int i = 0; i < 28; i++) if (enabled_cycles[i] == 0) begin errors++; $display("ERROR macro %0d never tested", i); end
    $display("enabled cycles: data %0d, tag rf %0d, window %0d, link %0d", enabled_cycles[0], enabled_cycles[1], enabled_cycles[24], enabled_cycles[26]);
    // one fault in each kind of macro, and in the highest bits
    gen_bank[2].u_data.u_macro.stuck_bit = 255;
    gen_bank[5].gen_rf[1].u_rf.u_macro.stuck_bit = 63;
    u_slot_odd.u_macro.stuck_bit = 127;
    u_link_even.u_macro.stuck_bit = 0;
    run_bist(28'h4000000 | 28'h2000000 | (28'd1 << 22) | (28'd1 << 8), "four faults");
    gen_bank[2].u_data.u_macro.stuck_bit = -1;
    gen_bank[5].gen_rf[1].u_rf.u_macro.stuck_bit = -1;
    u_slot_odd.u_macro.stuck_bit = -1;
    u_link_even.u_macro.stuck_bit = -1;
    gen_bank[0].gen_rf[2].u_rf.u_macro.stuck_bit = 31;
    u_link_odd.u_macro.stuck_bit = 40;
    run_bist((28'd1 << 3) | (28'd1 << 27), "two faults");
    gen_bank[0].gen_rf[2].u_rf.u_macro.stuck_bit = -1;
    u_link_odd.u_macro.stuck_bit = -1;
    // a core reset with START held does not start BIST
    bist_start = 1; step(5);
    while (!bist_active) begin units_idle = 1; step(1); end
    core_reset = 1; step(5); core_reset = 0; step(3);
    if (bist_busy || bist_done || bist_result != 0) begin errors++; $display("ERROR core reset did not clear BIST state"); end
    step(50);
    if (bist_busy) begin errors++; $display("ERROR BIST restarted after core reset"); end
    bist_start = 0; units_idle = 0; step(5);
    run_bist(28'd0, "clean after reset");
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    if (errors != 0) $error("mbist bench failed");
    $finish;
  end
endmodule
