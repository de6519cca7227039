# ============================================================================
# post_floorplan.tcl  Scan flop swap after the outline
# ============================================================================

source [file join [file dirname [info script]] scan.tcl]

scan_swap
