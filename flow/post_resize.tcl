# ============================================================================
# post_resize.tcl  Setup repair on estimated wires before legalization
# ============================================================================

# The stock placement only buffers for slew and load. Setup is repaired here
# on the placed wires, ahead of detailed placement, with ideal clocks.
estimate_parasitics -placement
repair_timing_helper -setup
