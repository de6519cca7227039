# ============================================================================
# marker_repair.tcl  Room around the markers of a detailed route, and new
#                    global routes for another one
# ============================================================================

# The router can leave a marker in a crowded spot whatever the first
# route's padding did: in run hold_t7 the second route left a dead end on a
# clock leaf net in the channel between bank 1's data SRAM and its register
# files, where the first route had none. This stage reads that route, pads
# the cells within 1 um of each marker by two sites on either side,
# legalizes, destroys the signal wires and routes the nets globally again,
# so that the next detailed route, in a session of its own, starts anew
# with room there. No cell is added, and timing is not repaired: the flow
# check times the last route. In run hold_t7 two rounds moved the markers
# elsewhere rather than removing them; the leaf nets' routing rule was
# their cause (post_cts.tcl), and these rounds stand for a marker that is
# left after it.
foreach lib $::env(REPAIR_SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(REPAIR_ROUTED_DB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] markers.tcl]

lassign [route_markers $::env(REPAIR_MARKERS)] nets boxes
if {[llength $boxes] == 0} {
    utl::error FLW 972 "The router's report $::env(REPAIR_MARKERS) holds no marker."
}
set padded [pad_near_markers $boxes]
puts "marker repair  $padded cells near [llength $boxes] markers keep two sites free on either side"
detailed_placement
check_placement -verbose

destroy_signal_wires
global_connect
source $::env(REPAIR_FASTROUTE_TCL)
global_route {*}$::env(REPAIR_GLOBAL_ROUTE_ARGS)
write_db $::env(REPAIR_GRT_DB)
