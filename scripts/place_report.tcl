# ============================================================================
# place_report.tcl  Timing, cells and congestion of the placed design
# ============================================================================

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Timing at the slow corner, ideal clocks
# ----------------------------------------------------------------------------

# The timer keeps seconds
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set wns [expr {min(0.0, $worst)}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "timing  setup worst %.1f ps (WNS %.1f ps), TNS %.1f ps, hold worst %.1f ps" $worst $wns $tns $hold]
report_clock_min_period

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    > $report_dir/place_paths.rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end \
    > $report_dir/place_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/place_hold.rpt

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set cells 0
set physical 0
set flops 0
set buffers 0
set macros 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[string match SDF* $name]} {
        incr flops
    }
    if {[regexp {^(BUF|HB)} $name]} {
        incr buffers
    }
    if {[string match *_SL $name]} {
        incr slvt
    }
}
set instances [llength [$block getInsts]]
puts [format "cells  %d placed instances: %d standard cells (%d scan flops, %d buffers), %d taps, %d macros" \
    $instances $cells $flops $buffers $physical $macros]
puts [format "cells  standard cell area %.1f um2, SLVT %.1f %% of the cells" $area [expr {100.0 * $slvt / $cells}]]

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# Signal layers and capacity margins as the flow sets them
source [file join [file dirname [info script]] .. flow fastroute.tcl]
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt

# Overflow summed over the gcells whose usage exceeds their capacity, on
# the whole die and within the reach of the notch corner where the lanes
# meet the bank data. The report lists gcells that are only full as well.
source [file join [file dirname [info script]] .. flow outline.tcl]
lassign [outline_corners] die_w die_h notch_x notch_y
set reach $::env(REPORT_NOTCH_REACH)
set overflow 0
set crowded 0
set corner_overflow 0
set capacity -1
set congestion [open $report_dir/place_congestion.rpt]
while {[gets $congestion line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        continue
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
        if {$capacity < 0} {
            puts stderr "place_report: bounding box without capacity in the congestion report"
            exit 1
        }
        if {$usage > $capacity} {
            incr overflow [expr {$usage - $capacity}]
            incr crowded
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            if {abs($x - $notch_x) <= $reach && abs($y - $notch_y) <= $reach} {
                incr corner_overflow [expr {$usage - $capacity}]
            }
        }
        set capacity -1
    }
}
close $congestion
puts "congestion  $crowded crowded gcells, overflow $overflow tracks, $corner_overflow within $reach um of the notch corner"

puts [format "summary  wns_ps %.1f tns_ps %.1f hold_ps %.1f overflow %d corner_overflow %d cells %d instances %d std_cell_area_um2 %.1f" \
    $wns $tns $hold $overflow $corner_overflow $cells $instances $area]
