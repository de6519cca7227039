# ============================================================================
# post_detail_route.tcl  The first detailed route serves extraction alone
# ============================================================================

# The routing stage routes twice: a first detailed route whose extracted
# wires the hold repair reads, and a second one after the repair, which
# destroys every wire and routes the nets globally again. A net that the
# first route leaves open is therefore extracted as far as it got and
# routed anew. The first route's database is written whatever it left, and
# the count is logged; the second route must close, and the flow check
# reads its report. One open on M1 of a high-fanout net stopped the first
# route of run hold_t3, the first with the chains stitched along the tree.
if {[info exists ::env(FIRST_DETAILED_ROUTE)] && $::env(FIRST_DETAILED_ROUTE) == 1 && ![design_is_routed]} {
    puts "first route  leaves unrouted nets, which the hold repair's stage routes again"
    orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
    exit
}
