// ============================================================================
// ppf_sram_256x256.sv  Data bank SRAM wrapper with BIST access
// ============================================================================

module ppf_sram_256x256 #(
  parameter bit WRITE_DATA_GATE = 1'b1
) (
  input  logic         clk,
  input  logic         scan_mode,

  input  logic         read,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,

  input  logic         bist_active,
  input  logic         bist_select,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_invert,
  input  logic         bist_clear,
  output logic         bist_fail
);

  localparam int WIDTH = 256;

  // ==========================================================================
  // Access select
  // ==========================================================================

  logic             bist_phase;
  logic [WIDTH-1:0] bist_pattern;
  logic             access;
  logic             macro_write;
  logic [7:0]       macro_addr;
  logic [WIDTH-1:0] macro_data;
  logic             macro_clk;

  assign bist_phase = bist_addr[0] ^ bist_invert;
  assign bist_pattern = {(WIDTH / 2){2'b01}} ^ {WIDTH{bist_phase}};

  assign access = bist_active ? (bist_select & (bist_read | bist_write)) : (read | write);
  assign macro_write = bist_active ? bist_write : write;
  assign macro_addr = bist_active ? bist_addr : addr;
  assign macro_data = bist_active ? bist_pattern : ((write | ~WRITE_DATA_GATE) ? write_data : '0);

  // ==========================================================================
  // Macro and its clock gate
  // ==========================================================================

  // The chip enable is held low in scan mode, where the gate is forced open
  // and the scan chain would otherwise drive random accesses.
  ppf_clock_gate u_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_mode),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (access & ~scan_mode),
    .we_in   (macro_write),
    .addr_in (macro_addr),
    .wd_in   (macro_data),
    .rd_out  (read_data)
  );

  // ==========================================================================
  // BIST compare
  // ==========================================================================

  logic check;
  logic expected_phase;
  logic mismatch;

  always_ff @(posedge clk) begin
    check <= bist_active & bist_select & bist_read;
    expected_phase <= bist_phase;
  end

  assign mismatch = |(read_data ^ {(WIDTH / 2){2'b01}} ^ {WIDTH{expected_phase}});

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
