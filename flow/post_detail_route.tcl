# ============================================================================
# post_detail_route.tcl  Hold on extracted wires, reroute of marked nets
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Reroute of marked nets
# ----------------------------------------------------------------------------

# The router can end on a few markers that its last rounds brought back,
# after an earlier round had none (three opens on one scan-enable net in
# run pdn_r1). The marked nets lose their wires and are routed again on
# the same guides, with every other wire fixed, for at most two rounds.
# This runs before the extraction below, which refuses wires that touch
# another net's (three shorts in one trial of run power_r3), and again
# after the last routing.
proc reroute_marked_nets {} {
    set block [ord::get_db_block]
    set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
    for {set round 1} {$round <= 2} {incr round} {
        set names {}
        set channel [open $drc_report]
        while {[gets $channel line] >= 0} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                if {[lsearch -exact $names $name] < 0} {
                    lappend names $name
                }
            }
        }
        close $channel
        if {[llength $names] == 0} {
            return
        }
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} {
                utl::error FLW 930 "The router marked $name, which is no signal net of the block."
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts "reroute  round $round: [llength $names] marked nets, [join $names {, }]"
        detailed_route {*}$::all_args
    }
}

reroute_marked_nets

# ----------------------------------------------------------------------------
# Hold on extracted wires
# ----------------------------------------------------------------------------

# Hold repair on global routes leaves the long wires into the macros faster
# than extraction finds them: two SRAM data pins came out at -1.8 and
# -2.3 ps after routing, where the estimate had met 10 ps. Hold is repaired
# once more on the extracted wires of both corners. A reroute of only the
# changed nets left 370 markers on the port nets (run route_r5), so every
# signal net is routed again on its guides, which takes under a minute.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
file delete $spef

# A weak hold buffer at the end of a long wire put a slew 23% over the
# library's limit (run so_r6), so slew and load are repaired after hold,
# with the margin of the global-route hook.
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
set ::env(SLEW_MARGIN) $::env(ROUTE_SLEW_MARGIN)
repair_design_helper
detailed_placement
global_route -end_incremental
set cells_added [expr {[llength [$block getInsts]] - $cells_before}]
puts "hold eco  $cells_added cells added"

if {$cells_added > 0} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route {*}$::all_args
}

reroute_marked_nets
