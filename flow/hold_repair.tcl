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

extract_parasitics -ext_model_file $::env(REPAIR_RCX_RULES)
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
