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

# Hold at the macros' pins moved by up to 11 ps between this route and the
# next, which routes the clock nets behind the gates anew, so the repair
# keeps more in hand there than at the registers, on top of the
# constraints' 8 ps of hold uncertainty
if {$::env(REPAIR_MACRO_HOLD_MARGIN) > 0} {
    set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "lib_pin_name =~ *clk"]
    set_clock_uncertainty -hold [expr {8 + $::env(REPAIR_MACRO_HOLD_MARGIN)}] $macro_clock_pins
    puts "hold repair  [llength $macro_clock_pins] macro clock pins keep $::env(REPAIR_MACRO_HOLD_MARGIN) ps more hold"
}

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
source [file join [file dirname [info script]] markers.tcl]
lassign [route_markers $::env(REPAIR_FIRST_DRC)] marked_nets marker_boxes
foreach name $marked_nets {
    set wire [[marker_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "hold repair  net $name has a marker of the first route and is timed without its wires"
}

if {[llength $marked_nets] > 0} {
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

# Where the first route left a marker, the router asks for room: the cells
# within 1 um of each marker keep two free sites on either side in the
# legalization below, so the second route finds more tracks to their pins.
# An open on M1 at one cell of a high-fanout net came back in the second
# route without it (run hold_t3).
set padded [pad_near_markers $marker_boxes]
if {$padded > 0} {
    puts "hold repair  $padded cells near [llength $marker_boxes] markers of the first route keep two sites free on either side"
}

# The hold cells get the slew repair of the global-route hook after them,
# because a weak one at the end of a long wire broke the slew limit by 23%
# (run so_r6). The functional constraints hold scan_mode constant, so the
# timer gives its nets no slew and the earlier repairs may size their
# buffers down at no cost that they see: the global-route stage turned a
# BUFx12f that drives 18 clock-gate test enables over 84 um into a BUFx2,
# and sign-off, which judges slew on those nets as well, found them up to
# 0.36 ns against 0.32 ns (run so_r11). The slew and load repair therefore
# runs with scan_mode free.
set cells_before [llength [$block getInsts]]

# A level whose settings give ROUTE_SETUP_MARGIN repairs setup on the same
# wires first. At six banks the paths from the head to the bank slices
# lost 15 ps from global to detailed routing (run route_r10).
if {$::env(REPAIR_SETUP_MARGIN) ne ""} {
    repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -verbose
}
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -verbose
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_mode]

# An output port that a register or gate drives, on a net that also feeds
# logic, gets a port buffer again. The chains are stitched anew after the
# tree, so a chain end joins its port to a register output that drives
# logic, and the later repairs put a buffer there on every chain but one
# at six banks: scan_out[8] stayed on a register output beside an
# inverter's input, which sign-off fails (run route_r10).
set db [ord::get_db]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set net [$bterm getNet]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 || $driver eq "" || [regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
        continue
    }
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block [$db findMaster HB1xp67_ASAP7_75t_L] "port_buffer_$name"]
    set port_net [odb::dbNet_create $block "port_net_$name"]
    $bterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $bterm connect $port_net
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    global_connect
    puts "hold repair  port [$bterm getName] shared its net with $loads loads and gets [$buffer getName]"
}
detailed_placement
check_placement -verbose
puts "hold repair  [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# ----------------------------------------------------------------------------
# Global routes for the second routing
# ----------------------------------------------------------------------------

destroy_signal_wires
global_connect
source $::env(REPAIR_FASTROUTE_TCL)
global_route {*}$::env(REPAIR_GLOBAL_ROUTE_ARGS)
write_db $::env(REPAIR_GRT_DB)
