// ============================================================================
// ppf_unit_tb_csr.sv  Unit bench of the register slave
// ============================================================================

`timescale 1ns/1ps

module ppf_unit_tb_csr;
  logic core_clk = 0, reg_clk = 0;
  initial begin #0.5; forever begin core_clk = 1; #0.5; core_clk = 0; #0.5; end end
  initial begin #0.5; forever begin reg_clk = 1; #1.0; reg_clk = 0; #1.0; end end
  int errors = 0;

  logic reg_reset = 1, core_reset = 1;
  logic csr_awvalid = 0, csr_awready; logic [11:0] csr_awaddr = 0;
  logic csr_wvalid = 0, csr_wready; logic [31:0] csr_wdata = 0; logic [3:0] csr_wstrb = 0;
  logic csr_bvalid, csr_bready = 0; logic [1:0] csr_bresp;
  logic csr_arvalid = 0, csr_arready; logic [11:0] csr_araddr = 0;
  logic csr_rvalid, csr_rready = 0; logic [31:0] csr_rdata; logic [1:0] csr_rresp;
  logic ctrl_enable; logic [34:0] pb_base; logic [9:0] lookahead; logic bist_start;
  logic status_idle = 0, status_dir_init = 0, status_bist_busy = 0, status_bist_done = 0, status_bist_pass = 0;
  logic [27:0] bist_result = 0;
  logic list_error_toggle = 0, fetch_error_toggle = 0;
  logic tile_accepted = 0, fetch_issued = 0, triangle_sent = 0, demand_read = 0;

  ppf_csr u_csr (.*);

  // handshake outputs low while reg reset is active
  always @(posedge reg_clk) if (reg_reset && (csr_awready || csr_wready || csr_bvalid || csr_arready || csr_rvalid)) begin
    errors++; $display("%t ERROR handshake high in reg reset", $time);
  end

  task automatic reg_step(int n = 1); repeat (n) @(posedge reg_clk); #0.2; endtask
  task automatic core_step(int n = 1); repeat (n) @(posedge core_clk); #0.2; endtask

  // order: 0 together, 1 AW first, 2 W first
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, input int order, output logic [1:0] resp);
    int guard = 0;
    logic taken;
    if (order == 2) begin csr_wvalid = 1; csr_wdata = data; csr_wstrb = strb; do begin #0.01; taken = csr_wready; reg_step(); end while (!taken); csr_wvalid = 0; reg_step($urandom_range(0, 2)); end
    if (order == 1) begin csr_awvalid = 1; csr_awaddr = addr; do begin #0.01; taken = csr_awready; reg_step(); end while (!taken); csr_awvalid = 0; reg_step($urandom_range(0, 2)); end
    if (order != 2) begin csr_wvalid = 1; csr_wdata = data; csr_wstrb = strb; end
    if (order != 1) begin csr_awvalid = 1; csr_awaddr = addr; end
    while (csr_awvalid || csr_wvalid) begin
      logic aw_done, w_done;
      #0.01;
      aw_done = csr_awvalid && csr_awready;
      w_done = csr_wvalid && csr_wready;
      reg_step();
      if (aw_done) csr_awvalid = 0;
      if (w_done) csr_wvalid = 0;
    end
    reg_step($urandom_range(0, 2));
    csr_bready = 1;
    #0.01;
    while (!csr_bvalid && guard < 20) begin reg_step(); guard++; end
    if (guard >= 20) begin errors++; $display("%t ERROR no write response", $time); end
    resp = csr_bresp;
    reg_step(); csr_bready = 0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    logic taken;
    csr_arvalid = 1; csr_araddr = addr;
    do begin #0.01; taken = csr_arready; reg_step(); end while (!taken);
    csr_arvalid = 0;
    reg_step($urandom_range(0, 2));
    #0.01;
    while (!csr_rvalid) reg_step();
    data = csr_rdata; resp = csr_rresp;
    csr_rready = 1; reg_step(); csr_rready = 0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input logic [1:0] want_resp, input string what);
    logic [31:0] d; logic [1:0] r;
    axi_read(addr, d, r);
    if (d !== want || r !== want_resp) begin errors++; $display("%t ERROR %s: read %h resp %0d, want %h resp %0d", $time, what, d, r, want, want_resp); end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, input logic [1:0] want_resp, input string what);
    logic [1:0] r;
    axi_write(addr, data, strb, $urandom_range(0, 2), r);
    if (r !== want_resp) begin errors++; $display("%t ERROR %s: bresp %0d want %0d", $time, what, r, want_resp); end
  endtask

  task automatic pulse(ref logic sig, input int n);
    repeat (n) begin sig = 1; core_step(); sig = 0; core_step($urandom_range(0, 2)); end
  endtask

  initial begin
    logic [31:0] d; logic [1:0] r;
    reg_step(4); reg_reset = 0; core_reset = 0;
    // first cycle after reset: an access is taken at once
    csr_arvalid = 1; csr_araddr = 12'h00;
    #0.01;
    if (!csr_arready) begin errors++; $display("ERROR arready low in the first cycle after reset"); end
    reg_step(); csr_arvalid = 0; while (!csr_rvalid) reg_step(); csr_rready = 1; reg_step(); csr_rready = 0;
    // reset values
    expect_read(12'h00, 0, 0, "CTRL reset");
    expect_read(12'h04, 0, 0, "PB_BASE_LO reset");
    expect_read(12'h08, 0, 0, "PB_BASE_HI reset");
    expect_read(12'h0C, 512, 0, "LOOKAHEAD reset");
    expect_read(12'h14, 0, 0, "ERROR reset");
    expect_read(12'h18, 0, 0, "BIST_CTRL reset");
    expect_read(12'h1C, 0, 0, "BIST_RESULT reset");
    // read-write registers, reserved bits read 0
    expect_write(12'h00, 32'hFFFF_FFFF, 4'hF, 0, "CTRL write");
    expect_read(12'h00, 1, 0, "CTRL");
    if (!ctrl_enable) begin errors++; $display("ERROR ctrl_enable"); end
    expect_write(12'h04, 32'hDEAD_BEEF, 4'hF, 0, "PB_BASE_LO write");
    expect_read(12'h04, 32'hDEAD_BEE0, 0, "PB_BASE_LO");
    expect_write(12'h08, 32'h1234_56A5, 4'hF, 0, "PB_BASE_HI write");
    expect_read(12'h08, 32'h0000_00A5, 0, "PB_BASE_HI");
    if (pb_base !== {8'hA5, 27'(32'hDEAD_BEEF >> 5)}) begin errors++; $display("ERROR pb_base %h", pb_base); end
    // byte strobes
    expect_write(12'h04, 32'h1111_2222, 4'b0100, 0, "PB_BASE_LO byte 2");
    expect_read(12'h04, 32'hDE11_BEE0, 0, "PB_BASE_LO strobe");
    expect_write(12'h04, 32'h0000_003F, 4'b0001, 0, "PB_BASE_LO byte 0");
    expect_read(12'h04, 32'hDE11_BE20, 0, "PB_BASE_LO strobe low");
    expect_write(12'h00, 32'h0, 4'b0000, 0, "CTRL no strobe");
    expect_read(12'h00, 1, 0, "CTRL kept");
    // lookahead clamp
    expect_write(12'h0C, 5, 4'hF, 0, "LOOKAHEAD 5"); expect_read(12'h0C, 16, 0, "LOOKAHEAD low clamp");
    expect_write(12'h0C, 100, 4'hF, 0, "LOOKAHEAD 100"); expect_read(12'h0C, 100, 0, "LOOKAHEAD 100");
    expect_write(12'h0C, 513, 4'hF, 0, "LOOKAHEAD 513"); expect_read(12'h0C, 512, 0, "LOOKAHEAD high clamp");
    expect_write(12'h0C, 32'h0001_0000, 4'hF, 0, "LOOKAHEAD big"); expect_read(12'h0C, 512, 0, "LOOKAHEAD big clamp");
    expect_write(12'h0C, 32'h0000_0130, 4'b0001, 0, "LOOKAHEAD byte 0"); expect_read(12'h0C, 512, 0, "LOOKAHEAD strobe merged above 512");
    expect_write(12'h0C, 100, 4'hF, 0, "LOOKAHEAD 100 again");
    expect_write(12'h0C, 32'hFFFF_0100, 4'b0010, 0, "LOOKAHEAD byte 1"); expect_read(12'h0C, 32'h164, 0, "LOOKAHEAD strobe merged in range");
    expect_write(12'h0C, 16, 4'hF, 0, "LOOKAHEAD 16"); expect_read(12'h0C, 16, 0, "LOOKAHEAD 16");
    if (lookahead !== 16) begin errors++; $display("ERROR lookahead port"); end
    // illegal addresses
    expect_write(12'h30, 32'hFFFF_FFFF, 4'hF, 2, "write past map");
    expect_write(12'h02, 32'hFFFF_FFFF, 4'hF, 2, "write unaligned");
    expect_read(12'h00, 1, 0, "CTRL unchanged after bad writes");
    expect_read(12'h0C, 16, 0, "LOOKAHEAD unchanged after bad writes");
    expect_read(12'h30, 0, 2, "read past map");
    expect_read(12'hFFC, 0, 2, "read top of space");
    expect_read(12'h05, 0, 2, "read unaligned");
    // read-only registers ignore writes and answer OKAY
    expect_write(12'h1C, 32'hFFFF_FFFF, 4'hF, 0, "BIST_RESULT write");
    expect_write(12'h20, 32'hFFFF_FFFF, 4'hF, 0, "TRIANGLE_COUNT write");
    expect_read(12'h20, 0, 0, "TRIANGLE_COUNT unchanged");
    // status and result
    status_idle = 1; status_bist_done = 1; bist_result = 28'hA5A5A5A;
    expect_read(12'h10, 32'h09, 0, "STATUS idle done");
    status_idle = 0; status_dir_init = 1; status_bist_busy = 1; status_bist_pass = 1; status_bist_done = 0;
    expect_read(12'h10, 32'h16, 0, "STATUS init busy pass");
    expect_read(12'h1C, 32'h0A5A5A5A, 0, "BIST_RESULT");
    // BIST start
    expect_write(12'h18, 1, 4'hF, 0, "BIST start"); if (!bist_start) begin errors++; $display("ERROR bist_start"); end
    expect_read(12'h18, 1, 0, "BIST_CTRL");
    // counters, one event per core cycle at most
    pulse(triangle_sent, 37); pulse(tile_accepted, 5); pulse(fetch_issued, 9); pulse(demand_read, 2);
    triangle_sent = 1; core_step(10); triangle_sent = 0;
    expect_read(12'h20, 47, 0, "TRIANGLE_COUNT");
    expect_read(12'h24, 5, 0, "TILE_COUNT");
    expect_read(12'h28, 9, 0, "FETCH_COUNT");
    expect_read(12'h2C, 2, 0, "DEMAND_COUNT");
    // error toggles: one edge, two edges in two core cycles, W1C, set wins
    list_error_toggle = ~list_error_toggle; core_step(4);
    expect_read(12'h14, 1, 0, "ERROR.LIST");
    expect_write(12'h14, 1, 4'hF, 0, "ERROR clear");
    expect_read(12'h14, 0, 0, "ERROR cleared");
    fetch_error_toggle = ~fetch_error_toggle; core_step(1); fetch_error_toggle = ~fetch_error_toggle; core_step(4);
    expect_read(12'h14, 2, 0, "ERROR.FETCH from a double edge");
    // a single edge in either phase of reg_clk
    for (int phase = 0; phase < 4; phase++) begin
      expect_write(12'h14, 3, 4'hF, 0, "ERROR clear");
      reg_step(); core_step(phase);
      if (phase < 2) fetch_error_toggle = ~fetch_error_toggle; else list_error_toggle = ~list_error_toggle;
      core_step(4);
      expect_read(12'h14, phase < 2 ? 2 : 1, 0, "ERROR from one edge");
    end
    expect_write(12'h14, 3, 4'hF, 0, "ERROR clear");
    fetch_error_toggle = ~fetch_error_toggle; core_step(4);
    expect_write(12'h14, 2, 4'b0000, 0, "ERROR clear without strobe");
    expect_read(12'h14, 2, 0, "ERROR kept");
    // a clear in the same cycle as an event leaves the flag set
    begin
      logic [1:0] resp;
      fork
        axi_write(12'h14, 3, 4'hF, 0, resp);
        begin
          do begin @(posedge core_clk); #0.01; end while (!u_csr.write_now);
          #0.19 fetch_error_toggle = ~fetch_error_toggle;
          list_error_toggle = ~list_error_toggle;
        end
      join
      core_step(4);
      expect_read(12'h14, 3, 0, "ERROR set wins over clear");
      expect_write(12'h14, 3, 4'hF, 0, "ERROR clear all");
    end
    // toggle edges during a core reset are ignored; counters clear
    core_reset = 1; core_step(2); list_error_toggle = ~list_error_toggle; fetch_error_toggle = ~fetch_error_toggle; core_step(3); core_reset = 0; core_step(4);
    expect_read(12'h14, 0, 0, "ERROR unchanged by core reset");
    expect_read(12'h20, 0, 0, "TRIANGLE_COUNT cleared by core reset");
    expect_read(12'h00, 1, 0, "CTRL kept through core reset");
    // register reset alone: registers back, counters kept, mid-transfer
    pulse(tile_accepted, 3);
    list_error_toggle = 1; core_step(4);
    csr_awvalid = 1; csr_awaddr = 12'h00; csr_wvalid = 1; csr_wdata = 0; csr_wstrb = 4'hF;
    reg_step(); reg_reset = 1; csr_awvalid = 0; csr_wvalid = 0; reg_step(4); reg_reset = 0;
    expect_read(12'h00, 0, 0, "CTRL after reg reset");
    expect_read(12'h0C, 512, 0, "LOOKAHEAD after reg reset");
    expect_read(12'h14, 0, 0, "ERROR after reg reset");
    expect_read(12'h18, 0, 0, "BIST_CTRL after reg reset");
    expect_read(12'h24, 3, 0, "TILE_COUNT kept through reg reset");
    // read and write of one register accepted together: read sees the old value
    begin
      logic [1:0] resp;
      csr_araddr = 12'h04; csr_awaddr = 12'h04; csr_wdata = 32'h5555_5540; csr_wstrb = 4'hF;
      csr_arvalid = 1; csr_awvalid = 1; csr_wvalid = 1;
      reg_step(); csr_arvalid = 0; csr_awvalid = 0; csr_wvalid = 0;
      while (!csr_rvalid) reg_step();
      if (csr_rdata !== 0) begin errors++; $display("ERROR same-cycle read saw %h", csr_rdata); end
      csr_rready = 1; csr_bready = 1; reg_step(2); csr_rready = 0; csr_bready = 0;
      expect_read(12'h04, 32'h5555_5540, 0, "PB_BASE_LO after same-cycle write");
    end
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    if (errors != 0) $error("csr bench failed");
    $finish;
  end
endmodule
