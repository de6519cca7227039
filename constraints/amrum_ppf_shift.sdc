# ============================================================================
# amrum_ppf_shift.sdc  Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester runs both clock ports at 100 MHz in phase.
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name reg_clk  -period 10000 -waveform {0 5000} [get_ports reg_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk reg_clk}]

# Integration holds the two clock pins within 20 ps of each other. That skew
# is added to both uncertainties on paths between the clocks.
set_clock_uncertainty -setup 50 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_clock_uncertainty -setup 50 -from [get_clocks reg_clk]  -to [get_clocks core_clk]
set_clock_uncertainty -hold  28 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_clock_uncertainty -hold  28 -from [get_clocks reg_clk]  -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM and register file macros have a typical view only, so they take
# twice the cell derate.
set macro_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late  1.10 $macro_cells

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift mode opens every clock gate by its test enable and selects the scan
# input of every scan flop.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The block's timing models are written without the drivers, because the
# top's own cells drive the ports there.
set_load 5 [all_outputs]
if {![info exists ::VIEW_TIMING_MODEL]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Clock reference for port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set core_outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Both clocks share one waveform in this mode, so the chains of either clock
# are timed against core_clk.
set scan_inputs  [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]
set_input_delay  {*}$core_outside -max 860 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 860 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# The tester holds the functional inputs steady and does not strobe the
# functional outputs while it shifts. Each port keeps a delay on its own
# clock, so that none is left unconstrained, and its paths are cut.
set core_inputs  [get_ports {tile_valid tile_desc[*] axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast tri_credit}]
set core_outputs [get_ports {tile_ready axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready tri_valid tri_data[*] tri_credit_ready}]
set reg_inputs   [get_ports {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*] csr_bready csr_arvalid csr_araddr[*] csr_rready}]
set reg_outputs  [get_ports {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready csr_rvalid csr_rdata[*] csr_rresp[*]}]
set_input_delay  -clock core_clk 0 $core_inputs
set_output_delay -clock core_clk 0 $core_outputs
set_input_delay  -clock reg_clk  0 $reg_inputs
set_output_delay -clock reg_clk  0 $reg_outputs
set_false_path -from [concat $core_inputs $reg_inputs]
set_false_path -to   [concat $core_outputs $reg_outputs]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# core_rst_n and reg_rst_n are asynchronous and feed only two-flop
# synchronizers. Their wires are bounded to one core_clk period of the
# functional mode instead of a clocked budget, and they have no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
