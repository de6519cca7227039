// ============================================================================
// ICGx2_ASAP7_75t_L.v  Simulation model of the integrated clock gate
// ============================================================================

module ICGx2_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  // The latch and the AND use blocking updates only, so the gated edge is
  // raised in the same active step as CLK, before any flop on CLK or GCLK
  // commits its nonblocking update.
  // verilator lint_off LATCH
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  // verilator lint_on LATCH

  assign GCLK = CLK & enable_latch;

endmodule
