# ============================================================================
# fastroute.tcl  Routing layers and global routing margins
# ============================================================================

# Signals run on M2 to M7, with M1 for pin access only. Clock nets keep to
# M5 and above, where the wires have a third of the resistance of M2.
set_routing_layers -signal M2-M7 -clock M5-M7

# The layers that reach the cell pins hold a quarter of their tracks back
# for the detailed router. M5 and M7 carry long runs with vias at their
# ends only and hold back less. With a quarter on every layer, global
# routing ended with single tracks over in a few dozen scattered gcells,
# where detailed routing then closed cleanly. M6 reaches no pin, and over
# the macros it is the only horizontal layer, so it holds nothing back.
# With a tenth, and with as little as 2%, one gcell edge at the west side
# of bank 1's register file column stayed one track over (runs so_r7 and
# route_r8).
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.15
