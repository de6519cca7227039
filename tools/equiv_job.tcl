# ============================================================================
# equiv_job.tcl  eqcheck job and netlist copy for amrum_ppf
# ============================================================================

# tclsh tools/equiv_job.tcl WORK NETLIST HINTS LIB...
set libs [lassign $argv work_dir netlist hints_dir]

# ----------------------------------------------------------------------------
# Netlist without the scan outputs
# ----------------------------------------------------------------------------

# The reference leaves scan_out out, so the copy of the netlist turns the
# port into an inner wire. The chain ends then stay unread.
set channel [open $netlist]
set text [read $channel]
close $channel

# The port may stand anywhere in the header: the synthesized netlist lists
# it last, the routed one among the outputs.
set header_count [regsub {(module\s+amrum_ppf\s*\([^;]*?)\mscan_out\s*,\s*} $text {\1} text]
if {$header_count == 0} {
    set header_count [regsub {(module\s+amrum_ppf\s*\([^;]*?),\s*scan_out\s*\)} $text {\1)} text]
}
set declaration_count [regsub {output\s*\[15:0\]\s*scan_out\s*;} $text {wire [15:0] scan_out;} text]
if {$header_count != 1 || $declaration_count != 1} {
    puts stderr "equiv_job: scan_out is not a port of amrum_ppf in $netlist"
    exit 1
}

file mkdir $work_dir/in
set channel [open $work_dir/in/netlist.v w]
puts -nonewline $channel $text
close $channel

file delete -force $work_dir/in/hints
file copy $hints_dir $work_dir/in/hints

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# Where the reference holds an x (a read past the end of a vector), the
# netlist may take any value there, so such a reference is read with
# golden_x dont_care. Both clocks are compared together, so the rule on
# pulses between clock domains is off. Scan is compared in functional mode.
set channel [open $work_dir/in/reference.findings]
set findings [read $channel]
close $channel
set golden_x free
if {[regexp -line {^(x|undriven|full_case|parallel_case) } $findings]} {
    set golden_x dont_care
}

set quoted [lmap lib $libs { format '%s' $lib }]
set channel [open $work_dir/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $channel "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $channel "verilog_design1_top: 'amrum_ppf'"
puts $channel "verilog_design2_top: 'amrum_ppf'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: \['core_clk', 'reg_clk'\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0, scan_mode: 0}"
puts $channel "ignored_cells: \['TAPCELL*', 'FILLER*', 'DECAP*'\]"
puts $channel "hints: \['in/hints'\]"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
puts $channel "budget_wall_s: 3600"
puts $channel "threads: 4"
close $channel
