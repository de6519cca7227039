# ============================================================================
# post_detail_route.tcl  A detailed route's database, whatever it left
# ============================================================================

# The routing stage routes at least twice: a first detailed route whose
# extracted wires the hold repair reads, and a second one after the repair,
# which destroys every wire and routes the nets globally again. Where a
# route leaves markers, the marker repair pads the cells around them and
# the nets are routed anew (flow.mk). Each of these routes writes its
# database whatever it left, where the stock script would stop on an
# unrouted net; the last route must close, and the flow check reads its
# report. One open on M1 of a high-fanout net stopped the first route of
# run hold_t3, the first with the chains stitched along the tree.
if {[info exists ::env(KEEP_MARKED_ROUTE)] && $::env(KEEP_MARKED_ROUTE) == 1 && ![design_is_routed]} {
    puts "detailed route  leaves unrouted nets, which the next stage routes again or the flow check fails"
    orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
    exit
}
