# ============================================================================
# hold_repair.tcl  Hold repair on the wires of a first detailed route
# ============================================================================

# Hold repair on global routes leaves the long wires into the macros faster
# than extraction finds them, so one SRAM data pin missed hold by 1.8 ps
# after routing (run route_r5). This stage takes the first detailed route,
# repairs hold on its extracted wires at both corners, and writes the
# legalized netlist with new global routes and no detailed wires, for a
# second routing stage in a session of its own. A second routing in the
# same session left an open at a pin that the repair had moved (run
# route_r6).
define_corners slow fast
foreach lib $::env(REPAIR_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(REPAIR_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(REPAIR_ROUTED_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(REPAIR_SDC)
set_dont_use $::env(REPAIR_DONT_USE)

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

# Extraction refuses a net whose metal does not reach all its pins or
# touches another net's. The nets that the first route's markers name, as
# its report gives them, lose their wires here and are timed without wire
# parasitics, which makes their loads arrive early at the fast corner and
# errs toward more hold repair. A net without wires still counts as open,
# so the extraction accepts connection faults when the report names any
# net; its log then names every net with a fault. One open on M1 (run
# hold_t3) and one short (run hold_t4) stopped the extraction.
set marked_nets {}
set marker_boxes {}
if {[file exists $::env(REPAIR_FIRST_DRC)]} {
    set kind ""
    set report [open $::env(REPAIR_FIRST_DRC)]
    while {[gets $report line] >= 0} {
        if {[regexp {^violation type: (\S+)} $line -> kind]} {
            continue
        }
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
                dict set marked_nets $name 1
            }
        }
        if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
            lappend marker_boxes [list $x0 $y0 $x1 $y1]
        }
    }
    close $report
} else {
    utl::error FLW 970 "The first route's report $::env(REPAIR_FIRST_DRC) is missing."
}
foreach name [dict keys $marked_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        utl::error FLW 971 "The first route's report names net $name, which the database does not hold."
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "hold repair  net $name has a marker of the first route and is timed without its wires"
}

if {[dict size $marked_nets] > 0} {
    extract_parasitics -ext_model_file $::env(REPAIR_RCX_RULES) -allow_connection_faults
} else {
    extract_parasitics -ext_model_file $::env(REPAIR_RCX_RULES)
}
set spef [file rootname $::env(REPAIR_GRT_DB)].spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
file delete $spef

# New nets take the platform's wire estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The hold cells get the slew repair of the global-route hook after them,
# because a weak one at the end of a long wire broke the slew limit by 23%
# (run so_r6).
# Where the first route left a marker, the router asks for room: the cells
# within 1 um of each marker keep two free sites on either side in the
# legalization below, so the second route finds more tracks to their pins.
# An open on M1 at one cell of a high-fanout net came back in the second
# route without it (run hold_t3).
set dbu [$block getDbUnitsPerMicron]
set padded {}
foreach box $marker_boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set reach $dbu
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$inst isFixed]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] >= $x0 - $reach && [$cell xMin] <= $x1 + $reach &&
            [$cell yMax] >= $y0 - $reach && [$cell yMin] <= $y1 + $reach} {
            dict set padded [$inst getName] 1
        }
    }
}
if {[dict size $padded] > 0} {
    set_placement_padding -instances [get_cells [dict keys $padded]] -left 2 -right 2
    puts "hold repair  [dict size $padded] cells near [llength $marker_boxes] markers of the first route keep two sites free on either side"
}

set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -verbose
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -verbose
detailed_placement
check_placement -verbose
puts "hold repair  [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# ----------------------------------------------------------------------------
# Global routes for the second routing
# ----------------------------------------------------------------------------

foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_connect
source $::env(REPAIR_FASTROUTE_TCL)
global_route {*}$::env(REPAIR_GLOBAL_ROUTE_ARGS)
write_db $::env(REPAIR_GRT_DB)
