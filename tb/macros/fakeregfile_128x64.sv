// ============================================================================
// fakeregfile_128x64.sv  Behavioural model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  // ==========================================================================
  // Fault injection
  // ==========================================================================

  // A faulty macro holds bit +macro_fault_bit (modulo the width) of word
  // +macro_fault_word stuck at 1 from +macro_fault_ns on, a time that is
  // moved later at more than three banks. Every instance of every model
  // takes the same fault, and without +macro_fault_ns none does.
  // A faulty register file also passes the written word to a read of the
  // same word on one edge, as a write-through macro does. BIST must then
  // still see the stuck bit, because it never reads and writes one word at
  // once.
  realtime fault_from;
  int      fault_word = 37;
  int      fault_bit  = 93;
  bit      fault_set  = 1'b0;

  initial begin
    longint fault_ns;
    if ($value$plusargs("macro_fault_ns=%d", fault_ns)) begin
      fault_set  = 1'b1;
      fault_from = ppf_tb_pkg::macro_fault_time(fault_ns);
    end
    void'($value$plusargs("macro_fault_word=%d", fault_word));
    void'($value$plusargs("macro_fault_bit=%d", fault_bit));
  end

  function automatic bit fault_on();
    return fault_set && $realtime >= fault_from;
  endfunction

  function automatic logic [63:0] stuck_mask(input logic [6:0] address);
    stuck_mask = '0;
    if (fault_on() && int'(address) == fault_word) stuck_mask[fault_bit % 64] = 1'b1;
  endfunction

  // Read port
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (fault_on() && wen_in === 1'b1 && waddr_in == raddr_in) begin
        rdata_out <= (mem[raddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end else begin
        rdata_out <= mem[raddr_in] | stuck_mask(raddr_in);
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

  // Write port, bits with a mask bit of 1 are written
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      mem[waddr_in] <= 'x;
    end
  end

  // ==========================================================================
  // Clock edges against requests
  // ==========================================================================

  int unsigned monitor_id;

  initial monitor_id = ppf_tb_pkg::macro_register($sformatf("%m"));

  always @(posedge rclk) ppf_tb_pkg::macro_clocked(monitor_id, "rclk", ren_in);
  always @(posedge wclk) ppf_tb_pkg::macro_clocked(monitor_id, "wclk", wen_in);

endmodule
