# ============================================================================
# route_checks.tcl  Figures of the routed design for the flow check
# ============================================================================

define_corners slow fast
foreach lib $::env(CHECK_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(CHECK_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set report [open $::env(CHECK_REPORT) w]

proc figure {key value {detail ""}} {
    global report
    puts $report [string trimright "$key $value $detail"]
    puts [string trimright "figure  $key $value $detail"]
}

proc first_of {names} {
    if {[llength $names] == 0} {
        return ""
    }
    return "first [lindex $names 0]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The committed constraints are read as sign-off reads them in functional
# mode after the tree, with scan_en held low. The flow check counts the
# timer's warnings between the two markers.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
puts "constraints begin"
source $::env(CHECK_SDC)
puts "constraints end"

# ----------------------------------------------------------------------------
# Macros and cells
# ----------------------------------------------------------------------------

# A macro must be fixed, in R0 or MY, inside the L and clear of the others
source [file join [file dirname [info script]] .. flow outline.tcl]
lassign [outline_corners] die_w die_h notch_x notch_y
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set inside [expr {$x0 >= 0 && $y0 >= 0 && $x1 <= $die_w && $y1 <= $die_h && !($x1 > $notch_x && $y1 > $notch_y)}]
    set overlap 0
    foreach other $macros {
        set next [$other getBBox]
        if {$other ne $inst && [$next xMin] < [$box xMax] && [$box xMin] < [$next xMax]
            && [$next yMin] < [$box yMax] && [$box yMin] < [$next yMax]} {
            set overlap 1
        }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [$inst getOrient] ni {R0 MY}
        || !$inside || $overlap} {
        lappend illegal [$inst getName]
    }
}
figure illegal_macros [llength $illegal] [first_of $illegal]

# Standard cells on legal sites, without overlaps
set placement_ok [expr {![catch {check_placement -verbose} message]}]
figure illegal_cells [expr {$placement_ok ? 0 : 1}] [expr {$placement_ok ? "" : [lindex [split $message \n] 0]}]

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

# Every supply pin of every instance on VDD or VSS
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
figure unconnected_supply_pins [llength $loose] [first_of $loose]

# The grid joins every instance to the supply pins of the block. M8 and M9
# need a resistance for the analysis, as in the final report.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
    set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
    if {$grid_ok && $message ne "" && $message == 0} {
        set grid_ok 0
    }
    figure unconnected_grid_$net [expr {$grid_ok ? 0 : 1}] [expr {$grid_ok ? "" : [lindex [split $message \n] 0]}]
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# Signal and clock nets with two or more pins and no wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
figure unrouted_nets [llength $unrouted] [first_of $unrouted]

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
set spef [file rootname $::env(CHECK_REPORT)].spef
write_spef $spef
read_spef $spef

# Endpoints without a check, apart from those that sign-off leaves out as
# well: pins held constant, data pins of registers whose clock is held
# constant, inputs that drive nothing and ends that a set_max_delay bounds
proc constant_pin {pin} {
    return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

proc left_out {name} {
    # A port counts by the cell pins on its net: an input that reaches none,
    # or an output whose driver is held constant
    if {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            return 1
        }
        set pins [get_pins -quiet -of_objects $net]
        if {[llength $pins] == 0} {
            return 1
        }
        foreach pin $pins {
            if {[get_property $pin direction] eq "output" && [constant_pin $pin]} {
                return 1
            }
        }
        return 0
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return 0
    }
    if {[constant_pin $pin]} {
        return 1
    }
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"] {
        if {[constant_pin $clock_pin]} {
            return 1
        }
    }
    foreach path [find_timing_paths -to $pin -path_delay max -unconstrained] {
        set slack [get_property $path slack]
        if {$slack ne "" && abs($slack) < 1e6} {
            return 1
        }
    }
    return 0
}

set listing [file rootname $::env(CHECK_REPORT)].unconstrained
check_setup -verbose -unconstrained_endpoints > $listing
set channel [open $listing]
set open_ends {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s+(\S+)$} $line -> name] && ![left_out $name]} {
        lappend open_ends $name
    }
}
close $channel
figure unconstrained_endpoints [llength $open_ends] [first_of $open_ends]

figure setup_slack_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
figure setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
figure hold_slack_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
figure hold_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

# ----------------------------------------------------------------------------
# Root gate enables
# ----------------------------------------------------------------------------

# Each root gate samples its unit's enable at a clock pin early in the
# tree, so its setup slack at the slow corner is listed on its own
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]
        && [regexp {^(gen_\w+\\?\[\d+\\?\]\.)?u_\w+_gate\.u_icg$|^gen_bank\\?\[\d+\\?\]\.u_gate\.u_icg$} [$inst getName]]} {
        lappend gates [$inst getName]
    }
}
set worst_gate ""
set worst_gate_slack 1e9
foreach name [lsort $gates] {
    set path [lindex [find_timing_paths -to [get_pins $name/ENA] -path_delay max -corner slow] 0]
    if {$path eq ""} {
        utl::error FLW 960 "No setup path reaches the enable of root gate $name."
    }
    set slack [expr {[$path slack] * 1e12}]
    puts [format "root gate  %-30s enable slack %7.1f ps at the slow corner" $name $slack]
    if {$slack < $worst_gate_slack} {
        set worst_gate_slack $slack
        set worst_gate $name
    }
}
if {[llength $gates] == 0} {
    utl::error FLW 961 "No root clock gate found."
}
figure root_enable_slack_ps [format %.1f $worst_gate_slack] "[llength $gates] gates, worst $worst_gate"
report_checks -path_delay max -corner slow -digits 1 -fields {slew cap}
close $report
