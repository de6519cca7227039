# ============================================================================
# pre_global_place.tcl  Density limit at the notch corner
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

# The lanes and the crossbar gather at the inner corner of the notch, where
# the read data of all six tiles meet the triangle port. A density limit
# there spreads them over the corridor and the notch column, to avoid
# crowding the horizontal tracks at the corner. It holds for global
# placement only: the taps under it would fail the legality check.
lassign [outline_corners] die_w die_h notch_x notch_y
set reach $::env(NOTCH_CORNER_REACH)
set density $::env(NOTCH_CORNER_DENSITY)
create_blockage -region [list [expr {$notch_x - $reach}] [expr {$notch_y - $reach}] \
                              [expr {min($die_w, $notch_x + $reach)}] $notch_y] -max_density $density
create_blockage -region [list [expr {$notch_x - $reach}] $notch_y \
                              $notch_x [expr {min($die_h, $notch_y + $reach)}]] -max_density $density
puts "place  cells at most $density % within $reach um of the notch corner"
