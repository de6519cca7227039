// ============================================================================
// xcheck_tb.sv  Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Handshakes are judged at strobe, 1 ps ahead of the rising edge of
  // core_clk, and inputs change at its falling edge.
  real  period_ns = 0.952;
  logic core_clk  = 1'b0;
  logic reg_clk   = 1'b0;
  logic strobe    = 1'b0;
  logic reg_edge  = 1'b0;
  int   cycle     = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.952;
    forever begin
      #(period_ns / 2.0 - 0.001);
      cycle++;
      reg_edge = !reg_clk;
      strobe   = 1'b1;
      #(0.001);
      core_clk = 1'b1;
      reg_clk  = !reg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      strobe   = 1'b0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_rst_n = 1'b0;
  logic         reg_rst_n  = 1'b0;
  logic         tile_valid = 1'b0;
  logic         tile_ready;
  logic [63:0]  tile_desc  = '0;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [39:0]  axi_araddr;
  logic [5:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid  = 1'b0;
  logic         axi_rready;
  logic [255:0] axi_rdata   = '0;
  logic [5:0]   axi_rid     = '0;
  logic [1:0]   axi_rresp   = '0;
  logic         axi_rlast   = 1'b0;
  logic         tri_valid;
  logic [831:0] tri_data;
  logic         tri_credit  = 1'b0;
  logic         tri_credit_ready;
  logic         csr_awvalid = 1'b0;
  logic         csr_awready;
  logic [11:0]  csr_awaddr  = '0;
  logic         csr_wvalid  = 1'b0;
  logic         csr_wready;
  logic [31:0]  csr_wdata   = '0;
  logic [3:0]   csr_wstrb   = 4'hF;
  logic         csr_bvalid;
  logic         csr_bready  = 1'b1;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid = 1'b0;
  logic         csr_arready;
  logic [11:0]  csr_araddr  = '0;
  logic         csr_rvalid;
  logic         csr_rready  = 1'b1;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic [15:0]  scan_out;

  amrum_ppf dut (
    .core_clk         (core_clk),
    .reg_clk          (reg_clk),
    .core_rst_n       (core_rst_n),
    .reg_rst_n        (reg_rst_n),
    .tile_valid       (tile_valid),
    .tile_ready       (tile_ready),
    .tile_desc        (tile_desc),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arid         (axi_arid),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rid          (axi_rid),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .tri_valid        (tri_valid),
    .tri_data         (tri_data),
    .tri_credit       (tri_credit),
    .tri_credit_ready (tri_credit_ready),
    .csr_awvalid      (csr_awvalid),
    .csr_awready      (csr_awready),
    .csr_awaddr       (csr_awaddr),
    .csr_wvalid       (csr_wvalid),
    .csr_wready       (csr_wready),
    .csr_wdata        (csr_wdata),
    .csr_wstrb        (csr_wstrb),
    .csr_bvalid       (csr_bvalid),
    .csr_bready       (csr_bready),
    .csr_bresp        (csr_bresp),
    .csr_arvalid      (csr_arvalid),
    .csr_arready      (csr_arready),
    .csr_araddr       (csr_araddr),
    .csr_rvalid       (csr_rvalid),
    .csr_rready       (csr_rready),
    .csr_rdata        (csr_rdata),
    .csr_rresp        (csr_rresp),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'b0),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  // A reset acts after the third edge of its clock once the pin is low.
  localparam int CHECK_FROM = 6;

  int unsigned unknowns = 0;
  int unsigned triangles = 0;

  always @(negedge core_clk) begin
    if (cycle >= CHECK_FROM) begin
      if ($isunknown({tile_ready, axi_arvalid, axi_rready, tri_valid, tri_credit_ready,
                      csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("ERROR cycle %0d: unknown control output: tile_ready %b axi_arvalid %b axi_rready %b tri_valid %b tri_credit_ready %b csr_awready %b csr_wready %b csr_bvalid %b csr_arready %b csr_rvalid %b",
                   cycle, tile_ready, axi_arvalid, axi_rready, tri_valid, tri_credit_ready,
                   csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid);
        end
      end
    end
    if (tri_valid === 1'b1) triangles++;
  end

  // ==========================================================================
  // L2 responder: one read at a time, a fixed latency
  // ==========================================================================

  localparam logic [39:0] LIST_ADDRESS = 40'h01_0000_0000;
  localparam int          TRIANGLES    = 24;

  logic [63:0] list_words [TRIANGLES];
  bit          busy        = 1'b0;
  bit          presenting  = 1'b0;
  logic [39:0] address     = '0;
  logic [5:0]  id          = '0;
  int          beats_left  = 0;
  int          wait_cycles = 0;

  initial begin
    for (int number = 0; number < TRIANGLES; number++) begin
      list_words[number] = {4'h1, 20'(number + 2), 20'(number + 1), 20'(number)};
    end
  end

  function automatic logic [255:0] beat(input logic [39:0] at);
    logic [255:0] data;
    int           word;
    data = {8{at[31:0] ^ 32'h5A5A_0F0F}};
    if (at >= LIST_ADDRESS && at < LIST_ADDRESS + 8 * TRIANGLES) begin
      word = int'((at - LIST_ADDRESS) >> 3);
      for (int entry = 0; entry < 4; entry++) begin
        if (word + entry < TRIANGLES) data[64*entry +: 64] = list_words[word + entry];
      end
    end
    return data;
  endfunction

  always @(posedge strobe) begin
    if (presenting && axi_rready === 1'b1) begin
      presenting = 1'b0;
      if (beats_left == 0) busy = 1'b0;
      else beats_left--;
      address = address + 40'd32;
    end
    if (!busy && axi_arvalid === 1'b1 && axi_arready) begin
      busy        = 1'b1;
      address     = axi_araddr;
      id          = axi_arid;
      beats_left  = int'(axi_arlen);
      wait_cycles = 30;
    end
  end

  always @(negedge core_clk) begin
    if (busy && !presenting) begin
      if (wait_cycles > 0) begin
        wait_cycles--;
      end else begin
        presenting = 1'b1;
      end
    end
    axi_rvalid  = presenting;
    axi_rid     = id;
    axi_rdata   = beat(address);
    axi_rresp   = 2'b00;
    axi_rlast   = presenting && beats_left == 0;
    axi_arready = !busy && core_rst_n && reg_rst_n;
  end

  // ==========================================================================
  // Raster: credits while tri_credit_ready is high
  // ==========================================================================

  int  credits_held = 0;
  bit  credit_ready = 1'b0;

  always @(posedge strobe) begin
    if (!core_rst_n) credits_held = 0;
    if (tri_credit && tri_credit_ready === 1'b1) credits_held++;
    if (tri_valid === 1'b1 && credits_held > 0) credits_held--;
    credit_ready = tri_credit_ready === 1'b1;
  end

  always @(negedge core_clk) begin
    tri_credit = credit_ready && core_rst_n && credits_held < 8;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic register_write(input logic [11:0] at, input logic [31:0] data);
    @(negedge core_clk);
    csr_awaddr  = at;
    csr_wdata   = data;
    csr_awvalid = 1'b1;
    csr_wvalid  = 1'b1;
    for (int waited = 0; waited < 200 && (csr_awvalid || csr_wvalid); waited++) begin
      bit address_taken;
      bit data_taken;
      do @(posedge strobe); while (!reg_edge);
      address_taken = csr_awready === 1'b1;
      data_taken    = csr_wready === 1'b1;
      @(negedge core_clk);
      if (address_taken) csr_awvalid = 1'b0;
      if (data_taken) csr_wvalid = 1'b0;
    end
    csr_awvalid = 1'b0;
    csr_wvalid  = 1'b0;
    repeat (8) @(negedge core_clk);
  endtask

  task automatic offer_tile();
    bit taken;
    @(negedge core_clk);
    tile_desc  = {1'b0, 6'd1, 6'd2, 16'(TRIANGLES), LIST_ADDRESS[39:5]};
    tile_valid = 1'b1;
    taken      = 1'b0;
    for (int waited = 0; waited < 2000 && !taken; waited++) begin
      @(posedge strobe);
      taken = tile_ready === 1'b1;
      @(negedge core_clk);
    end
    tile_valid = 1'b0;
  endtask

  initial begin
    repeat (12) @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    repeat (100) @(negedge core_clk);
    register_write(12'h004, 32'h2000_0000);
    register_write(12'h000, 32'h1);
    offer_tile();
    repeat (1500) @(negedge core_clk);

    // Each reset alone, in mid-traffic
    offer_tile();
    repeat (60) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (6) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (300) @(negedge core_clk);
    offer_tile();
    repeat (40) @(negedge core_clk);
    reg_rst_n = 1'b0;
    repeat (10) @(negedge core_clk);
    reg_rst_n = 1'b1;
    repeat (300) @(negedge core_clk);
    register_write(12'h000, 32'h1);
    offer_tile();
    repeat (1500) @(negedge core_clk);

    $display("NOTE %0d triangles seen, %0d cycles with an unknown control output", triangles, unknowns);
    if (triangles == 0) $display("ERROR no triangle was sent, so the outputs were not exercised");
    if (unknowns == 0 && triangles > 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
