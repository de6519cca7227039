# ============================================================================
# route_eco.tcl  Timing and marker ECO on the routed database
# ============================================================================

# Reads the last detailed route, repairs slew, setup and hold on its
# extracted wires with margins, moves only new and resized cells, and
# routes again only the nets whose pins changed or moved and the nets that
# the route's markers name. Every other wire stays as routed.

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_ROUTED_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_dont_use $::env(ECO_DONT_USE)
source [file join [file dirname [info script]] markers.tcl]

# ----------------------------------------------------------------------------
# Cells as routed
# ----------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

# Nets that the route left with markers are timed without their wires, and
# routed again below
source $::env(ECO_FASTROUTE_TCL)
global_route -start_incremental
set marked_nets [lindex [route_markers $::env(ECO_DRC)] 0]
foreach name $marked_nets {
    set wire [[marker_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
if {[llength $marked_nets] > 0} {
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES) -allow_connection_faults
} else {
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
}
set spef $::env(ECO_SPEF)
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
file delete $spef
source $::env(PLATFORM_DIR)/setRC.tcl
puts "route eco  [llength $marked_nets] nets with markers"
puts "route eco  before: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew margin in percent, setup and hold kept in hand in ps
set slew_margin 20
set setup_margin 10
set hold_margin 4

# Port nets get no repair, because the router left opens at their first
# cells' pins when it routed them again on their own
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        set_dont_touch [get_nets -of_objects [get_ports [$bterm getName]]]
    }
}
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $slew_margin -verbose
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
puts "route eco  after: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps (extracted wires of the changed nets are estimates)"

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set touched [$net getName] $net
    }
}
foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "route eco  [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
global_connect
global_route -end_incremental {*}$::env(ECO_GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $::env(ECO_DRC_OUT) -droute_end_iter 64 -verbose 1
write_db $::env(ECO_OUT_DB)
