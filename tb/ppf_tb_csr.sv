// ============================================================================
// ppf_tb_csr.sv  AXI4-Lite register driver and checks
// ============================================================================

`timescale 1ns/1ps

module ppf_tb_csr
  import ppf_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        strobe,
  input  logic        reg_edge_next,

  output logic        csr_awvalid,
  input  logic        csr_awready,
  output logic [11:0] csr_awaddr,
  output logic        csr_wvalid,
  input  logic        csr_wready,
  output logic [31:0] csr_wdata,
  output logic [3:0]  csr_wstrb,
  input  logic        csr_bvalid,
  output logic        csr_bready,
  input  logic [1:0]  csr_bresp,
  output logic        csr_arvalid,
  input  logic        csr_arready,
  output logic [11:0] csr_araddr,
  input  logic        csr_rvalid,
  output logic        csr_rready,
  input  logic [31:0] csr_rdata,
  input  logic [1:0]  csr_rresp
);

  localparam int unsigned TIMEOUT = 4000;

  // Handshake edges of the last accesses, in core_clk cycles
  longint unsigned write_edge = 0;
  longint unsigned read_edge  = 0;

  initial begin
    csr_awvalid = 1'b0;
    csr_awaddr  = '0;
    csr_wvalid  = 1'b0;
    csr_wdata   = '0;
    csr_wstrb   = '0;
    csr_bready  = 1'b0;
    csr_arvalid = 1'b0;
    csr_araddr  = '0;
    csr_rready  = 1'b0;
  end

  task automatic reg_sample();
    do @(posedge strobe); while (!reg_edge_next);
  endtask

  // ==========================================================================
  // Write
  // ==========================================================================

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       output logic [1:0] response, input bit quick = 1'b0);
    int unsigned address_delay;
    int unsigned data_delay;
    int unsigned response_delay;
    bit          address_done;
    bit          data_done;
    bit          response_done;
    int unsigned waited;
    address_delay  = quick ? 0 : random_below(3);
    data_delay     = quick ? 0 : random_below(3);
    response_delay = quick ? 0 : random_below(3);
    address_done   = 1'b0;
    data_done      = 1'b0;
    response_done  = 1'b0;
    waited         = 0;
    response       = 2'bxx;
    write_edge     = 0;

    @(negedge core_clk);
    csr_awaddr = address;
    csr_wdata  = data;
    csr_wstrb  = strobes;
    while (!response_done) begin
      csr_awvalid = !address_done && address_delay == 0;
      csr_wvalid  = !data_done && data_delay == 0;
      csr_bready  = response_delay == 0;
      reg_sample();
      if (csr_awvalid && csr_awready === 1'b1) address_done = 1'b1;
      if (csr_wvalid && csr_wready === 1'b1) data_done = 1'b1;
      if (address_done && data_done && write_edge == 0) write_edge = cycle;
      if (csr_bready && csr_bvalid === 1'b1) begin
        response_done = 1'b1;
        response      = csr_bresp;
      end
      @(negedge core_clk);
      if (address_delay > 0) address_delay--;
      if (data_delay > 0) data_delay--;
      if (response_delay > 0 && csr_bvalid === 1'b1) response_delay--;
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("register write to %h timed out", address));
        break;
      end
    end
    csr_awvalid = 1'b0;
    csr_wvalid  = 1'b0;
    csr_bready  = 1'b0;
  endtask

  // ==========================================================================
  // Read
  // ==========================================================================

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      input bit quick = 1'b0);
    int unsigned response_delay;
    bit          address_done;
    bit          response_done;
    int unsigned waited;
    response_delay = quick ? 0 : random_below(3);
    address_done   = 1'b0;
    response_done  = 1'b0;
    waited         = 0;
    data           = 'x;
    response       = 2'bxx;

    @(negedge core_clk);
    csr_araddr = address;
    while (!response_done) begin
      csr_arvalid = !address_done;
      csr_rready  = response_delay == 0;
      reg_sample();
      if (csr_arvalid && csr_arready === 1'b1) begin
        address_done = 1'b1;
        read_edge    = cycle;
      end
      if (csr_rready && csr_rvalid === 1'b1) begin
        response_done = 1'b1;
        data          = csr_rdata;
        response      = csr_rresp;
      end
      @(negedge core_clk);
      if (response_delay > 0 && csr_rvalid === 1'b1) response_delay--;
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("register read of %h timed out", address));
        break;
      end
    end
    csr_arvalid = 1'b0;
    csr_rready  = 1'b0;
  endtask

  // ==========================================================================
  // Protocol checks at every reg_clk edge
  // ==========================================================================

  int unsigned writes_open   = 0;
  int unsigned addresses_in  = 0;
  int unsigned data_in       = 0;
  int unsigned reads_open    = 0;
  bit          b_waiting     = 1'b0;
  bit          r_waiting     = 1'b0;
  logic [1:0]  b_held        = '0;
  logic [33:0] r_held        = '0;

  always @(posedge strobe) begin
    if (reg_edge_next) begin
      if (!bench_live || reg_quiet) begin
        addresses_in = 0;
        data_in      = 0;
        reads_open   = 0;
        b_waiting    = 1'b0;
        r_waiting    = 1'b0;
      end else begin

        // Responses held until taken
        if (b_waiting && (csr_bvalid !== 1'b1 || csr_bresp !== b_held)) begin
          fail("csr_bvalid or csr_bresp changed before csr_bready");
        end
        if (r_waiting && (csr_rvalid !== 1'b1 || {csr_rresp, csr_rdata} !== r_held)) begin
          fail("csr_rvalid, csr_rdata or csr_rresp changed before csr_rready");
        end

        // A response only for an access accepted at an earlier edge
        if (csr_bvalid === 1'b1 && (addresses_in == 0 || data_in == 0)) begin
          fail("csr_bvalid without an accepted write");
        end
        if (csr_rvalid === 1'b1 && reads_open == 0) fail("csr_rvalid without an accepted read");
        if (csr_awvalid && csr_awready === 1'b1) addresses_in++;
        if (csr_wvalid && csr_wready === 1'b1) data_in++;
        if (csr_arvalid && csr_arready === 1'b1) reads_open++;
        if (csr_bvalid === 1'b1 && csr_bready) begin
          if (addresses_in > 0) addresses_in--;
          if (data_in > 0) data_in--;
        end
        if (csr_rvalid === 1'b1 && csr_rready && reads_open > 0) reads_open--;

        b_waiting = csr_bvalid === 1'b1 && !csr_bready;
        r_waiting = csr_rvalid === 1'b1 && !csr_rready;
        b_held    = csr_bresp;
        r_held    = {csr_rresp, csr_rdata};
      end
    end
  end

endmodule
