# ============================================================================
# vt_eco.tcl  Threshold swaps on the routed database
# ============================================================================

# The last misses of hold and slew after routing are mended by swapping
# cells between LVT and SLVT, whose footprints and pins are the same, so no
# cell moves and no wire changes. A hold path gets LVT cells, slower, where
# their setup slack allows; a slow slew gets an SLVT driver.

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_ROUTED_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(ECO_SDC)
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
set spef $::env(ECO_SPEF)
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
file delete $spef

proc worst {kind} {
    return [format %.1f [expr {[sta::worst_slack_cmd $kind] * 1e12}]]
}

# Same cell at the other threshold, or "" where the library has none
proc flavor {master from to} {
    if {![string match "*_ASAP7_75t_$from" $master]} {
        return ""
    }
    set other [regsub "_$from\$" $master "_$to"]
    if {[get_lib_cells -quiet */$other] eq ""} {
        return ""
    }
    return $other
}

# Hold aimed at, setup slack kept on a swapped cell, and the slew above
# which a driver is swapped, in ps. Sign-off read a scan input 0.9 ps over
# its 320 ps limit where the extracted wires here gave under 290 ps.
set hold_target 6.0
set setup_keep 30.0
set slew_limit 270.0

puts "vt eco  before: setup [worst max] ps, hold [worst min] ps"
set swaps 0

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# One swap a path a round, on the cell nearest the end whose setup slack
# stays above the kept margin
for {set round 1} {$round <= 20} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 500 \
                   -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        break
    }
    set changed 0
    foreach path $paths {
        set points [lreverse [get_property $path points]]
        foreach point $points {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            set master [get_property $inst ref_name]
            set slower [flavor $master SL L]
            if {$slower eq "" || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
                continue
            }
            set setup_slack [get_property $pin slack_max]
            if {$setup_slack eq "" || $setup_slack < $setup_keep} {
                continue
            }
            replace_cell $inst [lindex [get_lib_cells */$slower] 0]
            puts "vt eco  hold  [get_full_name $inst] $master -> $slower (setup slack was $setup_slack ps)"
            incr changed
            incr swaps
            break
        }
    }
    if {$changed == 0} {
        break
    }
}

# ----------------------------------------------------------------------------
# Hold by the clock
# ----------------------------------------------------------------------------

# A hold path whose cells are all LVT already can still gain at its clocks:
# an SLVT buffer on the capture register's own branch of the tree brings
# its clock earlier, and an LVT one on the launch register's own branch
# brings the launch later. At three banks a scan stitch between two ring
# registers missed hold by 2.5 ps at sign-off with 68 ps of skew between
# their leaves, on two LVT hold cells (run so_r18). A swap is kept only
# where the path gains, the hold shortfall below the target over all
# endpoints falls, and the worst setup slack stays where it was or above
# the kept margin.

# Buffers and inverters of the tree from a register's clock pin up to the
# clock gate or port that feeds them, nearest first
proc clock_branch {inst} {
    set branch {}
    set dbinst [[ord::get_db_block] findInst [get_full_name $inst]]
    set net ""
    foreach iterm [$dbinst getITerms] {
        set candidate [$iterm getNet]
        if {[$iterm isInputSignal] && $candidate ne "NULL" && [$candidate getSigType] eq "CLOCK"} {
            set net $candidate
            break
        }
    }
    while {$net ne "" && $net ne "NULL" && [llength $branch] < 32} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            break
        }
        lappend branch [$driver getName]
        set input [$driver findITerm A]
        set net [expr {$input eq "NULL" ? "" : [$input getNet]}]
    }
    return $branch
}

# Sum of the hold shortfall below the target over all endpoints, in ps
proc hold_shortfall {} {
    set total 0.0
    foreach path [find_timing_paths -path_delay min -slack_max $::hold_target -group_path_count 2000 \
                      -endpoint_path_count 1] {
        set total [expr {$total + $::hold_target - [get_property $path slack]}]
    }
    return $total
}

set setup_floor [expr {min([worst max], $setup_keep)}]
set clock_swaps 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 100 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_property $path endpoint]
    set capture [get_cells -of_objects [get_property $path endpoint]]
    set launch [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$launch eq ""} {
        continue
    }
    set capture_branch [clock_branch $capture]
    set launch_branch [clock_branch $launch]
    set candidates {}
    foreach name $capture_branch {
        if {$name ni $launch_branch} {
            lappend candidates $name L SL
        }
    }
    foreach name $launch_branch {
        if {$name ni $capture_branch} {
            lappend candidates $name SL L
        }
    }
    foreach {name from to} $candidates {
        set slack [get_property $endpoint slack_min]
        if {$slack >= $hold_target} {
            break
        }
        set inst [get_cells $name]
        set master [get_property $inst ref_name]
        set other [flavor $master $from $to]
        if {$other eq "" || [[[ord::get_db_block] findInst $name] isDoNotTouch]} {
            continue
        }
        set shortfall [hold_shortfall]
        replace_cell $inst [lindex [get_lib_cells */$other] 0]
        set gained [get_property $endpoint slack_min]
        set after [hold_shortfall]
        if {$gained > $slack && $after < $shortfall && [worst max] >= $setup_floor} {
            puts [format "vt eco  clock %s %s -> %s (hold at %s %.1f -> %.1f ps, shortfall %.1f -> %.1f ps)" \
                      $name $master $other [get_full_name $endpoint] $slack $gained $shortfall $after]
            incr swaps
            incr clock_swaps
        } else {
            replace_cell $inst [lindex [get_lib_cells */$master] 0]
        }
    }
}
puts "vt eco  hold by the clock: $clock_swaps tree cells swapped, setup [worst max] ps, hold [worst min] ps"

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# A faster driver shortens hold paths too, so a swap that takes the
# driver's hold slack under the target is taken back
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $slew_limit} {
            continue
        }
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver eq ""} {
            continue
        }
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        set faster [flavor $master L SL]
        if {$faster ne ""} {
            replace_cell $inst [lindex [get_lib_cells */$faster] 0]
            set hold_slack [get_property $driver slack_min]
            if {$hold_slack ne "" && $hold_slack < $hold_target} {
                replace_cell $inst [lindex [get_lib_cells */$master] 0]
                puts "vt eco  slew  [get_full_name $inst] kept at $master: hold slack would be $hold_slack ps"
            } else {
                puts "vt eco  slew  [get_full_name $inst] $master -> $faster ([format %.1f $slew] ps at [$iterm getName])"
                incr swaps
            }
        }
        break
    }
}

puts "vt eco  after: setup [worst max] ps, hold [worst min] ps, $swaps cells swapped"
write_db $::env(ECO_OUT_DB)
