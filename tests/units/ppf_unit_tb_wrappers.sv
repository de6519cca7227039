// ============================================================================
// ppf_unit_tb_wrappers.sv  Unit bench of one SRAM and one RF wrapper
// ============================================================================

// The runner builds this bench for each wrapper pair, named by macros, and
// again with FAULT defined and macro models that can flip one read bit.

`timescale 1ns/1ps

module ppf_unit_tb_wrappers;

  localparam int WIDTH = `SRAM_WIDTH;
  localparam int DEPTH = `RF_DEPTH;
  localparam int ADDR_BITS = $clog2(DEPTH);

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int errors = 0;

  // ==========================================================================
  // Wrappers under test
  // ==========================================================================

  logic                 sram_read;
  logic                 sram_write;
  logic [7:0]           sram_addr;
  logic [WIDTH-1:0]     sram_write_data;
  logic [WIDTH-1:0]     sram_read_data;
  logic                 rf_read;
  logic                 rf_write;
  logic [ADDR_BITS-1:0] rf_read_addr;
  logic [ADDR_BITS-1:0] rf_write_addr;
  logic [63:0]          rf_mask;
  logic [63:0]          rf_write_data;
  logic [63:0]          rf_read_data;
  logic                 bist_active = 1'b0;
  logic                 bist_select = 1'b0;
  logic                 bist_read = 1'b0;
  logic                 bist_write = 1'b0;
  logic                 bist_invert = 1'b0;
  logic                 bist_clear = 1'b0;
  logic [7:0]           bist_addr = 8'd0;
  logic                 sram_fail;
  logic                 rf_fail;

  `SRAM u_sram (
    .clk         (clk),
    .scan_mode   (1'b0),
    .read        (sram_read),
    .write       (sram_write),
    .addr        (sram_addr),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data),
    .bist_active (bist_active),
    .bist_select (bist_select),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_invert (bist_invert),
    .bist_clear  (bist_clear),
    .bist_fail   (sram_fail)
  );

  `RF u_rf (
    .clk         (clk),
    .scan_mode   (1'b0),
    .read        (rf_read),
    .read_addr   (rf_read_addr),
    .read_data   (rf_read_data),
    .write       (rf_write),
    .write_addr  (rf_write_addr),
    .write_mask  (rf_mask),
    .write_data  (rf_write_data),
    .bist_active (bist_active),
    .bist_select (bist_select),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_invert (bist_invert),
    .bist_clear  (bist_clear),
    .bist_fail   (rf_fail)
  );

  // ==========================================================================
  // Enable monitors
  // ==========================================================================

  int sram_enables = 0;
  int sram_accesses = 0;
  int sram_edges = 0;
  int rf_read_enables = 0;
  int rf_read_edges = 0;
  int rf_write_enables = 0;
  int rf_write_edges = 0;

  always @(posedge clk) begin
    if (u_sram.u_macro.ce_in) sram_enables++;
    if (u_sram.access) sram_accesses++;
    if (u_rf.u_macro.ren_in) rf_read_enables++;
    if (u_rf.u_macro.wen_in) rf_write_enables++;
  end

  always @(posedge u_sram.macro_clk) sram_edges++;
  always @(posedge u_rf.read_clk) rf_read_edges++;
  always @(posedge u_rf.write_clk) rf_write_edges++;

  // ==========================================================================
  // Tasks
  // ==========================================================================

  // Inputs change just after the edge, because Verilator runs nonblocking
  // assignments of initial blocks as blocking ones.
  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $display("%t ERROR %s", $time, what);
    end
  endtask

  function automatic logic [WIDTH-1:0] sram_word(int a);
    return {(WIDTH / 32){32'(a) * 32'h9E37_79B1 ^ 32'hA5C3_0000}};
  endfunction

  function automatic logic [63:0] rf_word(int a);
    return {32'(a) * 32'h7F4A_7C15, 32'(a) * 32'h9E37_79B1};
  endfunction

  localparam logic [63:0] MASK = 64'h0000_FFFF_0000_FFFF;

  function automatic logic [63:0] rf_masked(int a);
    return (rf_word(a) & ~MASK) | (~rf_word(a) & MASK);
  endfunction

  // ==========================================================================
  // March pass by hand
  // ==========================================================================

  task automatic march(input string name, input logic expected, ref logic fail);
    bist_active = 1'b1;
    bist_select = 1'b1;
    bist_clear = 1'b1;
    tick();
    bist_clear = 1'b0;
    for (int a = 0; a < 256; a++) begin
      bist_write = 1'b1;
      bist_read = 1'b0;
      bist_invert = 1'b0;
      bist_addr = 8'(a);
      tick();
    end
    for (int a = 0; a < 256; a++) begin
      bist_write = 1'b0;
      bist_read = 1'b1;
      bist_invert = 1'b0;
      bist_addr = 8'(a);
      tick();
      bist_write = 1'b1;
      bist_read = 1'b0;
      bist_invert = 1'b1;
      tick();
    end
    for (int a = 255; a >= 0; a--) begin
      bist_write = 1'b0;
      bist_read = 1'b1;
      bist_invert = 1'b1;
      bist_addr = 8'(a);
      tick();
    end
    bist_read = 1'b0;
    bist_write = 1'b0;
    repeat (3) tick();
    check(fail === expected, $sformatf("%s: bist_fail %b, expected %b", name, fail, expected));
    bist_active = 1'b0;
    bist_select = 1'b0;
    tick();
  endtask

  // ==========================================================================
  // Functional access
  // ==========================================================================

  task automatic functional();
    // SRAM fill and read back
    for (int a = 0; a < 256; a++) begin
      sram_write = 1'b1;
      sram_addr = 8'(a);
      sram_write_data = sram_word(a);
      tick();
    end
    sram_write = 1'b0;
    tick();
    for (int a = 255; a >= 0; a--) begin
      sram_read = 1'b1;
      sram_addr = 8'(a);
      tick();
      sram_read = 1'b0;
      check(sram_read_data === sram_word(a), $sformatf("SRAM read %0d", a));
      sram_write = 1'b1;
      sram_addr = 8'((a + 1) % 256);
      sram_write_data = ~sram_word((a + 1) % 256);
      tick();
      check(sram_read_data === sram_word(a), $sformatf("SRAM hold over a write %0d", a));
      sram_write_data = sram_word((a + 1) % 256);
      tick();
      sram_write = 1'b0;
      tick();
      check(sram_read_data === sram_word(a), $sformatf("SRAM hold while idle %0d", a));
    end

    // RF fill, then read and masked write on one edge
    for (int a = 0; a < DEPTH; a++) begin
      rf_write = 1'b1;
      rf_write_addr = ADDR_BITS'(a);
      rf_write_data = rf_word(a);
      rf_mask = '1;
      tick();
    end
    rf_write = 1'b0;
    tick();
    for (int a = 0; a < DEPTH; a++) begin
      rf_read = 1'b1;
      rf_read_addr = ADDR_BITS'(a);
      rf_write = 1'b1;
      rf_write_addr = ADDR_BITS'(a);
      rf_write_data = ~rf_word(a);
      rf_mask = MASK;
      tick();
      rf_read = 1'b0;
      rf_write = 1'b0;
      check(rf_read_data === rf_word(a), $sformatf("RF old word on a same-edge write %0d", a));
      rf_read = 1'b1;
      tick();
      rf_read = 1'b0;
      check(rf_read_data === rf_masked(a), $sformatf("RF write mask %0d", a));
    end

    // RF read every cycle
    for (int a = 0; a < 8; a++) begin
      rf_read = 1'b1;
      rf_read_addr = ADDR_BITS'(a);
      tick();
      check(rf_read_data === rf_masked(a), $sformatf("RF read stream %0d", a));
    end
    rf_read = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    sram_read = 1'b0;
    sram_write = 1'b0;
    sram_addr = 8'd0;
    sram_write_data = '0;
    rf_read = 1'b0;
    rf_write = 1'b0;
    rf_read_addr = '0;
    rf_write_addr = '0;
    rf_mask = '1;
    rf_write_data = '0;
    repeat (3) tick();

`ifdef FAULT
    u_sram.u_macro.stuck_bit = WIDTH - 1;
    u_rf.u_macro.stuck_bit = 5;
`else
    functional();
`endif

    // BIST with functional accesses pending, which it must override
    sram_read = 1'b1;
    rf_write = 1'b1;
`ifdef FAULT
    march("SRAM March pass", 1'b1, sram_fail);
    march("RF March pass", 1'b1, rf_fail);
`else
    march("SRAM March pass", 1'b0, sram_fail);
    march("RF March pass", 1'b0, rf_fail);
`endif
    sram_read = 1'b0;
    rf_write = 1'b0;
    tick();

    // Gated edges against enables
    check(sram_enables == sram_accesses && sram_edges == sram_enables,
          $sformatf("SRAM enables %0d, accesses %0d, gated edges %0d", sram_enables, sram_accesses, sram_edges));
    check(rf_read_edges == rf_read_enables && rf_write_edges == rf_write_enables, "RF gated edges");
    $display("SRAM enabled %0d cycles, RF read %0d and write %0d", sram_enables, rf_read_enables, rf_write_enables);

    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    if (errors != 0) $error("wrapper bench failed");
    $finish;
  end

endmodule
