# ============================================================================
# pdn.tcl  Power grid and bump feed points
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M8 and M9 carry one VDD and one VSS strap every 10 um, centred 2.5 um and
# 7.5 um past each multiple of 10 from the lower left corner. The bumps sit
# at 25 + 50i, so every 16 um bump pad covers two straps of each net.
# M6 runs at a 5 um pitch in the gaps between the M8 straps, so that the
# stacked vias from M5 up to M8 never meet an M6 strap of the other net.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.0  -offset 4.300
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.400 -pitch 10.0 -offset 1.700
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 3.400 -pitch 10.0 -offset 1.700

# Cut pitches keep V6 and V8 arrays at the spacing of the DRC deck, which
# is wider than the LEF's.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The SRAM and RF supply pins run on M4 across each macro, and the core M5
# straps cross them. The macro grid's own M6 straps keep those of the core
# off the macros, and post_pdn.tcl then takes them out as well.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 20.0 -offset 10.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# Each bump whose centre lies over the L is a 16 um pad on M9, fed at every
# M9 strap of its net that runs under it. The list goes to the IR drop
# analysis.
lassign [outline_corners] die_w die_h notch_x notch_y
set feeds [open $::env(RESULTS_DIR)/bumps.tsv w]
puts $feeds "net\tlayer\tx_um\ty_um"
for {set i 0} {25 + 50 * $i <= $die_w} {incr i} {
    for {set j 0} {25 + 50 * $j <= $die_h} {incr j} {
        set bump_x [expr {25.0 + 50 * $i}]
        set bump_y [expr {25.0 + 50 * $j}]
        if {$bump_x > $notch_x && $bump_y > $notch_y} {
            continue
        }
        set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
        set centre [expr {$net eq "VDD" ? 2.5 : 7.5}]
        for {set x [expr {$centre + 10 * floor(($bump_x - 8 - $centre) / 10.0)}]} {$x <= $bump_x + 8} {set x [expr {$x + 10}]} {
            set in_notch [expr {$x + 0.8 > $notch_x && $bump_y > $notch_y}]
            if {$x >= $bump_x - 8 && $x > 0.8 && $x < $die_w - 0.8 && !$in_notch} {
                puts $feeds [format "%s\tM9\t%.3f\t%.3f" $net $x $bump_y]
            }
        }
    }
}
close $feeds
