# ============================================================================
# power.tcl  Power of one gate-level run at the typical corner
# ============================================================================

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp -line {^\s*unannotated\s+(\d+)\s*$} $annotation -> unannotated]} {
    error "no count of unannotated pins in the activity report"
}
set annotated 0
foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count] && $origin ne "unannotated"} {
        incr annotated $count
    }
}

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

# design_power gives internal, switching, leakage and total power, in W,
# for the design and then for each group.
set values [sta::design_power [sta::cmd_corner]]
if {[llength $values] != 24} {
    error "design_power gave [llength $values] values, 24 expected"
}
set report [open $::env(POWER_REPORT) w]
puts $report "saif          $::env(POWER_SAIF)"
puts $report "spef          $::env(POWER_SPEF)"
puts $report "annotated     $annotated"
puts $report "unannotated   $unannotated"
puts $report [format "%-13s %10s %10s %10s %10s" group internal switching leakage total]
set index 0
foreach group {total sequential combinational clock macro pad} {
    set row [lrange $values $index [expr {$index + 3}]]
    puts $report [format "%-13s %10.4f %10.4f %10.4f %10.4f" $group \
        {*}[lmap value $row {expr {$value * 1e3}}]]
    incr index 4
}
close $report
report_power
