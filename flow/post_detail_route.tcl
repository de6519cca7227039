# ============================================================================
# post_detail_route.tcl  Reroute of the nets the router left marked
# ============================================================================

# The router can end on a few markers that its last rounds brought back,
# after an earlier round had none (three opens on one scan-enable net in
# run pdn_r1). The marked nets lose their wires and are routed again on
# the same guides, with every other wire fixed, for at most two rounds.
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
        break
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
