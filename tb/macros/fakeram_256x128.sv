// ============================================================================
// fakeram_256x128.sv  Behavioural model of the 256x128 SRAM
// ============================================================================

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

  // ==========================================================================
  // Fault injection
  // ==========================================================================

  // A faulty macro holds bit +macro_fault_bit (modulo the width) of word
  // +macro_fault_word stuck at 1 from +macro_fault_ns on, a time that is
  // moved later at more than three banks. Every instance of every model
  // takes the same fault, and without +macro_fault_ns none does.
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

  function automatic logic [127:0] stuck_mask(input logic [7:0] address);
    stuck_mask = '0;
    if (fault_on() && int'(address) == fault_word) stuck_mask[fault_bit % 128] = 1'b1;
  endfunction

  // Unknown controls corrupt the output and the addressed word, so that a
  // four-state run shows them instead of skipping the access.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in] | stuck_mask(addr_in);
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      mem[addr_in] <= 'x;
    end
  end

  // ==========================================================================
  // Clock edges against requests
  // ==========================================================================

  int unsigned monitor_id;

  initial monitor_id = ppf_tb_pkg::macro_register($sformatf("%m"));

  always @(posedge clk) ppf_tb_pkg::macro_clocked(monitor_id, "clk", ce_in);

endmodule
