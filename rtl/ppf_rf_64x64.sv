// ============================================================================
// ppf_rf_64x64.sv  Directory register file wrapper with BIST access
// ============================================================================

module ppf_rf_64x64 (
  input  logic        clk,
  input  logic        scan_mode,

  input  logic        read,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_mask,
  input  logic [63:0] write_data,

  input  logic        bist_active,
  input  logic        bist_select,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int WIDTH = 64;
  localparam int ADDR_BITS = 6;

  // ==========================================================================
  // Access select
  // ==========================================================================

  logic                 bist_in_range;
  logic                 bist_phase;
  logic [WIDTH-1:0]     bist_pattern;
  logic                 read_access;
  logic                 write_access;
  logic [ADDR_BITS-1:0] macro_read_addr;
  logic [ADDR_BITS-1:0] macro_write_addr;
  logic [WIDTH-1:0]     macro_mask;
  logic [WIDTH-1:0]     macro_data;
  logic                 read_clk;
  logic                 write_clk;

  // BIST sweeps 256 addresses, so addresses beyond this depth are skipped
  // rather than aliased onto words that already hold the next pattern.
  assign bist_in_range = bist_select & (bist_addr[7:ADDR_BITS] == '0);
  assign bist_phase = bist_addr[0] ^ bist_invert;
  assign bist_pattern = {(WIDTH / 2){2'b01}} ^ {WIDTH{bist_phase}};

  assign read_access = bist_active ? (bist_in_range & bist_read) : read;
  assign write_access = bist_active ? (bist_in_range & bist_write) : write;
  assign macro_read_addr = bist_active ? bist_addr[ADDR_BITS-1:0] : read_addr;
  assign macro_write_addr = bist_active ? bist_addr[ADDR_BITS-1:0] : write_addr;
  assign macro_mask = bist_active ? {WIDTH{1'b1}} : write_mask;
  assign macro_data = bist_active ? bist_pattern : write_data;

  // ==========================================================================
  // Macro and its two clock gates
  // ==========================================================================

  // Both port enables are held low in scan mode, where the gates are forced
  // open and the scan chain would otherwise drive random accesses.
  ppf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_access),
    .test_enable (scan_mode),
    .gated_clk   (read_clk)
  );

  ppf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_access),
    .test_enable (scan_mode),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_access & ~scan_mode),
    .raddr_in  (macro_read_addr),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_access & ~scan_mode),
    .waddr_in  (macro_write_addr),
    .wdata_in  (macro_data),
    .wmask_in  (macro_mask)
  );

  // ==========================================================================
  // BIST compare
  // ==========================================================================

  logic check;
  logic expected_phase;
  logic mismatch;

  always_ff @(posedge clk) begin
    check <= bist_active & bist_in_range & bist_read;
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
