# ============================================================================
# amrum_ppf_func.sdc  Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# reg_clk is divided from the core_clk source outside the block and rises
# with every second core_clk edge, so both clocks start at 0 and are timed
# together.
create_clock -name core_clk -period 952  -waveform {0 476} [get_ports core_clk]
create_clock -name reg_clk  -period 1904 -waveform {0 952} [get_ports reg_clk]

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

# Functional mode holds every clock gate's test enable low.
set_case_analysis 0 [get_ports scan_mode]

# The scan inputs are tied low in functional mode. With scan_en low they
# would reach only the unused input of each scan mux.
set_case_analysis 0 [get_ports scan_in[*]]

# scan_en is held low only in sign-off sessions. The flow leaves it free so
# that the shift paths into every scan flop also get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set_case_analysis 0 [get_ports scan_en]
}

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
set reg_outside  [at_mean_arrival reg_clk]

proc port_budget {outside budget inputs outputs} {
    set_input_delay  {*}$outside -max $budget [get_ports $inputs]
    set_input_delay  {*}$outside -min 0       [get_ports $inputs]
    set_output_delay {*}$outside -max $budget [get_ports $outputs]
    set_output_delay {*}$outside -min 0       [get_ports $outputs]
}

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------

# Tile descriptors (west edge)
port_budget $core_outside 430 {tile_valid tile_desc[*]} {tile_ready}

# AXI4 read master to the L2 (south edge)
port_budget $core_outside 520 \
    {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast} \
    {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}

# Triangle port and credit return (notch edges)
port_budget $core_outside 340 {tri_credit} {tri_valid tri_data[*] tri_credit_ready}

# ----------------------------------------------------------------------------
# reg_clk interfaces
# ----------------------------------------------------------------------------

# AXI4-Lite register port (west edge)
port_budget $reg_outside 860 \
    {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*] csr_bready csr_arvalid csr_araddr[*] csr_rready} \
    {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready csr_rvalid csr_rdata[*] csr_rresp[*]}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# core_rst_n and reg_rst_n are asynchronous and feed only two-flop
# synchronizers. Their wires are bounded to one core_clk period instead of a
# clocked budget, and they have no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# The chain ends drive the scan outputs, which carry no data in functional
# mode. Their delay is set and their paths are cut, because the shift mode
# times them.
set_output_delay -clock core_clk 0 [get_ports scan_out[*]]
set_false_path -to [get_ports scan_out[*]]
