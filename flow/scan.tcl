# ============================================================================
# scan.tcl  Scan flop swap and chain stitching
# ============================================================================

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

# Returns {scan_master output_inverter} for a flop master, or "" for any other
# cell. The scan flops have only QN, so a flop with a Q output gets an
# inverter behind its twin.
proc scan_twin {master} {
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
        return [list SDF${edge}x${size}_ASAP7_75t_$vt ""]
    }
    if {[regexp {^DFF([HL])Qx4_ASAP7_75t_(\w+)$} $master -> edge vt]} {
        return [list SDF${edge}x4_ASAP7_75t_$vt INVx2_ASAP7_75t_$vt]
    }
    return ""
}

# True of a clock gate whose functional enable is driven by a tie-low cell
proc stopped_gate {inst} {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[$inst findITerm ENA] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Swap, after the floorplan
# ----------------------------------------------------------------------------

# Each flop is rebuilt under its own name, with D, CLK and its output on the
# old nets and SE on scan_en. SI stays open until the chains are stitched.
proc scan_swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    set inverters 0
    set others {}

    # Flops behind a clock gate whose functional enable is tied low are never
    # clocked in functional mode, so a chain through one would hand the next
    # scan input a path with no clocked start. They stay plain flops.
    set stopped {}
    foreach inst [$block getInsts] {
        if {[stopped_gate $inst]} {
            foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    dict set stopped [[$iterm getInst] getName] 1
                }
            }
        }
    }

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[dict exists $stopped [$inst getName]]} {
            continue
        }
        set twin [scan_twin [$master getName]]
        if {$twin eq ""} {
            if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                lappend others [$inst getName]
            }
            continue
        }
        lassign $twin twin_name inverter_name

        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin_name] $name]

        [$scan findITerm D] connect [dict get $nets D]
        [$scan findITerm CLK] connect [dict get $nets CLK]
        [$scan findITerm SE] connect $scan_enable
        if {$inverter_name eq ""} {
            if {[dict exists $nets QN]} {
                [$scan findITerm QN] connect [dict get $nets QN]
            }
        } else {
            set inner [odb::dbNet_create $block ${name}_qn]
            [$scan findITerm QN] connect $inner
            set inverter [odb::dbInst_create $block [$db findMaster $inverter_name] ${name}_q]
            [$inverter findITerm A] connect $inner
            if {[dict exists $nets Q]} {
                [$inverter findITerm Y] connect [dict get $nets Q]
            }
            incr inverters
        }
        incr swapped
    }

    # The clock gates that synthesis added have their test enable tied low.
    # They take scan_mode like the wrappers' gates, or their registers
    # would shift only while the functional enable happens to be high.
    set test_mode [[$block findBTerm scan_mode] getNet]
    set gates 0
    set clock_gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend clock_gates $inst
        }
    }
    foreach inst $clock_gates {
        set enable [$inst findITerm SE]
        set tied [$enable getNet]
        if {$tied eq "NULL" || [llength [$tied getBTerms]] > 0} {
            continue
        }
        set driver ""
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]} {
            continue
        }
        $enable disconnect
        $enable connect $test_mode
        incr gates
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tied
        }
    }

    puts "scan  $swapped flops swapped, $inverters with an output inverter, $gates clock gates on scan_mode"
    puts "scan  [dict size $stopped] flops left plain behind clock gates whose enable is tied low"
    if {[llength $others] > 0} {
        utl::error FLW 930 "[llength $others] flops have no scan twin, first [lindex $others 0]."
    }
}

# ----------------------------------------------------------------------------
# Stitch, after global placement
# ----------------------------------------------------------------------------

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Position on a Hilbert curve over an n by n grid
proc hilbert_index {n x y} {
    set index 0
    for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$n - 1 - $x}]
                set y [expr {$n - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc scan_stitch {} {
    set block [ord::get_db_block]
    set bbox [$block getDieArea]
    set grid 4096

    # Scan flops by clock domain, in Hilbert order of their places
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        if {![$inst isPlaced]} {
            utl::error FLW 931 "Scan flop [$inst getName] is not placed."
        }
        set root [scan_clock_root [$inst findITerm CLK]]
        if {$root eq ""} {
            utl::error FLW 932 "No clock port found behind [$inst getName]."
        }
        lassign [$inst getLocation] x y
        set gx [expr {int(($grid - 1) * ($x - [$bbox xMin]) / double([$bbox dx]))}]
        set gy [expr {int(($grid - 1) * ($y - [$bbox yMin]) / double([$bbox dy]))}]
        dict lappend domains $root [list [hilbert_index $grid $gx $gy] $inst]
    }

    set ordered {}
    dict for {root flops} $domains {
        dict set ordered $root [lmap item [lsort -integer -index 0 $flops] {lindex $item 1}]
    }

    # Ports in index order from south to north take the chains by start
    set index 0
    foreach entry [scan_plan $ordered] {
        lassign $entry start_y root chain
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            utl::error FLW 935 "Port scan_in or scan_out \[$index\] is missing."
        }

        set previous [scan_input_cells $scan_in $index]
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                [$inst findITerm QN] connect $previous
            }
        }

        # The chain end replaces the tie that held the output low
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
            foreach iterm [$tied getITerms] {
                set inst [$iterm getInst]
                $iterm disconnect
                if {[string match TIE* [[$inst getMaster] getName]]} {
                    odb::dbInst_destroy $inst
                }
            }
            odb::dbNet_destroy $tied
        }

        puts [format "scan  chain %2d  %-9s %5d flops" $index $root [llength $chain]]
        incr index
    }

    # scan_en tree: leaf buffers drive runs of flops along the curve, and
    # each upper level drives runs of the level below, up to one root on the
    # port. The tree is kept from the repairs, which would chain it for slew.
    set order {}
    dict for {root flops} $domains {
        lappend order {*}$flops
    }
    set level [scan_enable_level [lsort -integer -index 0 $order] SE $::env(SCAN_ENABLE_LEAF_FANOUT) \
        BUFx4_ASAP7_75t_L scan_en_0]
    set tree $level
    set depth 1
    while {[llength $level] > 1} {
        set level [scan_enable_level $level A $::env(SCAN_ENABLE_BRANCH_FANOUT) BUFx8_ASAP7_75t_L scan_en_$depth]
        lappend tree {*}$level
        incr depth
    }
    set root [lindex $level 0 1]
    [$root findITerm A] connect [[$block findBTerm scan_en] getNet]
    foreach item $tree {
        set buffer [lindex $item 1]
        $buffer setDoNotTouch 1
        [[$buffer findITerm Y] getNet] setDoNotTouch 1
    }
    puts "scan  scan_en tree of [llength $tree] buffers in $depth levels"

    # The buffers that placement put on scan_en and on the scan ports now
    # drive nothing. The new buffers take their supply pins from the rules
    # of the power grid.
    eliminate_dead_logic
    global_connect
}

# Port buffer and hold delay between a scan input and its chain. The tester
# drives scan_in at the mean clock arrival with no minimum delay, and the
# functional constraints hold scan_in constant, so the flow's repairs never
# see these paths. Two HB4xp67 (about 29 ps each at FF and 52 ps at SS)
# cover the 36 to 50 ps of hold that the first flop of a chain missed in
# shift mode without them (run route_r2). Returns the net that the chain
# starts on.
proc scan_input_cells {scan_in index} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set box [[lindex [$scan_in getBPins] 0] getBBox]
    set previous [$scan_in getNet]
    foreach {name master} [list buffer BUFx4_ASAP7_75t_L delay_0 HB4xp67_ASAP7_75t_L delay_1 HB4xp67_ASAP7_75t_L] \
            step {0 1 2} {
        set cell [odb::dbInst_create $block [$db findMaster $master] scan_in_${name}_$index]
        set net [odb::dbNet_create $block scan_in_${index}_$step]
        [$cell findITerm A] connect $previous
        [$cell findITerm Y] connect $net
        $cell setLocation [expr {[$box xMax] + 1000 + 600 * $step}] [$box yMin]
        $cell setPlacementStatus PLACED
        $cell setDoNotTouch 1
        set previous $net
    }
    return $previous
}

# Driving buffer after the scan input cells of a chain whose first flop lies
# farther than SCAN_INPUT_REACH um from them. The last hold cell, an
# HB4xp67, is a weak driver: at six banks it drove 90 um of wire to the
# first repair buffer of chain 2, whose first flop stood 211 um away after
# the stitch along the tree, and both pins of that net ended over the slew
# limit at SS (run so6_r1). A BUFx4 beside the hold cells takes the long
# net, and the repairs may size it or buffer its net further. Without
# SCAN_INPUT_REACH no buffer is added.
proc scan_input_drive {index first} {
    if {![info exists ::env(SCAN_INPUT_REACH)] || $::env(SCAN_INPUT_REACH) eq ""} {
        return
    }
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set last [$block findInst scan_in_delay_1_$index]
    set net [$block findNet scan_in_${index}_2]
    if {$last eq "NULL" || $net eq "NULL"} {
        utl::error FLW 939 "Scan input cells of chain $index are missing."
    }
    lassign [$last getLocation] x y
    lassign [$first getLocation] fx fy
    set reach [expr {(abs($fx - $x) + abs($fy - $y)) / double($dbu)}]
    if {$reach <= $::env(SCAN_INPUT_REACH)} {
        return
    }
    set cell [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] scan_in_drive_$index]
    set drive [odb::dbNet_create $block scan_in_${index}_3]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $drive
    set si [$first findITerm SI]
    $si disconnect
    $si connect $drive
    $cell setLocation [expr {$x + 600}] $y
    $cell setPlacementStatus PLACED
    puts [format "scan  chain %2d  first flop %.0f um from its scan input cells: driving buffer added" \
              $index $reach]
}

# One level of the scan_en tree. Takes {curve_index inst} items in curve
# order, gives each run of fanout items a buffer placed at their centre, and
# returns the buffers as items of the next level.
proc scan_enable_level {items pin fanout master prefix} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set buffers {}
    for {set first 0} {$first < [llength $items]} {incr first $fanout} {
        set run [lrange $items $first [expr {$first + $fanout - 1}]]
        set count [llength $buffers]
        set net [odb::dbNet_create $block ${prefix}_$count]
        set buffer [odb::dbInst_create $block [$db findMaster $master] ${prefix}_buffer_$count]
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach item $run {
            set inst [lindex $item 1]
            set iterm [$inst findITerm $pin]
            $iterm disconnect
            $iterm connect $net
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
        $buffer setPlacementStatus PLACED
        lappend buffers [list [lindex $run 0 0] $buffer]
    }
    return $buffers
}

# ----------------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------------

# Takes a dict from each clock port to its scan flops in stitch order, and
# returns the chains as {start_y clock_port flops} in the order of the scan
# ports: each clock gets chains in proportion to its flops, at least one,
# and its order is cut into chains whose lengths differ by one flop at most.
proc scan_plan {ordered} {
    set chain_count $::env(SCAN_CHAINS)
    set first_stage $::env(SCAN_SYNC_FIRST_STAGE)

    set total 0
    dict for {root flops} $ordered {
        incr total [llength $flops]
    }
    set shares {}
    set remainders {}
    set assigned 0
    dict for {root flops} $ordered {
        set exact [expr {double($chain_count) * [llength $flops] / $total}]
        set count [expr {max(1, int($exact))}]
        dict set shares $root $count
        lappend remainders [list [expr {$exact - $count}] $root]
        incr assigned $count
    }
    foreach item [lsort -real -decreasing -index 0 $remainders] {
        if {$assigned >= $chain_count} {
            break
        }
        set root [lindex $item 1]
        dict incr shares $root
        incr assigned
    }
    if {$assigned != $chain_count} {
        utl::error FLW 933 "$assigned chains planned for $chain_count scan ports."
    }

    set chains {}
    dict for {root flops} $ordered {
        set count [dict get $shares $root]
        set size [llength $flops]
        for {set c 0} {$c < $count} {incr c} {
            set first [expr {$c * $size / $count}]
            set last [expr {($c + 1) * $size / $count - 1}]
            set chain [lrange $flops $first $last]

            # Start at the end nearer the west edge, where the ports are
            if {[lindex [[lindex $chain end] getLocation] 0] < [lindex [[lindex $chain 0] getLocation] 0]} {
                set chain [lreverse $chain]
            }

            # A synchronizer's first stage never drives a scan output
            set end [expr {[llength $chain] - 1}]
            for {set k $end} {$k >= 0} {incr k -1} {
                if {![string match $first_stage [[lindex $chain $k] getName]]} {
                    break
                }
            }
            if {$k < 0} {
                utl::error FLW 934 "A chain in $root holds only synchronizer first stages."
            }
            if {$k != $end} {
                set keeper [lindex $chain $k]
                set chain [concat [lreplace $chain $k $k] [list $keeper]]
            }

            set start_y [lindex [[lindex $chain 0] getLocation] 1]
            lappend chains [list $start_y $root $chain]
        }
    }
    return [lsort -integer -index 0 $chains]
}

# ----------------------------------------------------------------------------
# Reorder, once the clock tree is built
# ----------------------------------------------------------------------------

# A stitch launches on one flop's clock and is captured on the next flop's.
# The derates and the skew fall on the part of the two clock paths below
# their last common cell, so a stitch between flops on one leaf net has
# almost nothing uncommon, and one that crosses to another root gate has
# most of the tree. The chains are therefore taken along a walk of the
# built tree, so that consecutive flops share the longest clock path that
# the tree allows and a chain leaves a gated group only at its end. At each
# clock net the walk takes next whichever of the net's flops and subtrees
# lies nearest to where it stands (a subtree at the centre of its flops),
# which keeps the stitches short.

# Loads of a clock net: {kind object} with kind flop or net
proc scan_tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "CLK"} {
            lappend loads [list flop $inst]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            lappend loads [list net [[$inst findITerm GCLK] getNet]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
            lappend loads [list net [[$inst findITerm Y] getNet]]
        }
    }
    return $loads
}

proc scan_flop_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# {sum_x sum_y count} of the scan flops below a clock net, kept by net
proc scan_tree_centroid {net} {
    global scan_centroid
    set name [$net getName]
    if {[info exists scan_centroid($name)]} {
        return $scan_centroid($name)
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach load [scan_tree_loads $net] {
        lassign $load kind object
        if {$kind eq "flop"} {
            lassign [scan_flop_centre $object] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        } elseif {$object ne "NULL"} {
            lassign [scan_tree_centroid $object] x y n
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count $n
        }
    }
    set scan_centroid($name) [list $sum_x $sum_y $count]
    return $scan_centroid($name)
}

# Walk below a clock net from a point: returns {flops exit_x exit_y}
proc scan_tree_walk {net x y} {
    set items {}
    foreach load [scan_tree_loads $net] {
        lassign $load kind object
        if {$kind eq "flop"} {
            lappend items [concat [list flop $object] [scan_flop_centre $object]]
        } elseif {$object ne "NULL"} {
            lassign [scan_tree_centroid $object] sum_x sum_y n
            if {$n > 0} {
                lappend items [list net $object [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
            }
        }
    }
    set order {}
    while {[llength $items] > 0} {
        set best 0
        set best_distance ""
        set k 0
        foreach item $items {
            set distance [expr {abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $k
                set best_distance $distance
            }
            incr k
        }
        lassign [lindex $items $best] kind object item_x item_y
        set items [lreplace $items $best $best]
        if {$kind eq "flop"} {
            lappend order $object
            set x $item_x
            set y $item_y
        } else {
            lassign [scan_tree_walk $object $x $y] below x y
            lappend order {*}$below
        }
    }
    return [list $order $x $y]
}

# Sum of the stitch spans, in um of Manhattan distance between flops
proc scan_span {chains} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set span 0
    foreach entry $chains {
        set previous ""
        foreach inst [lindex $entry 2] {
            lassign [$inst getLocation] x y
            if {$previous ne ""} {
                lassign $previous px py
                incr span [expr {abs($x - $px) + abs($y - $py)}]
            }
            set previous [list $x $y]
        }
    }
    return [expr {$span / double($dbu)}]
}

# Scan flop whose scan input a net reaches, directly or through buffers
proc scan_next {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set next [scan_next [[$inst findITerm Y] getNet]]
            if {$next ne ""} {
                return $next
            }
        }
    }
    return ""
}

# The chains as the stitch left them, from each scan input's last cell
proc scan_current_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
        set net [$block findNet scan_in_${index}_2]
        set chain {}
        while {[set next [scan_next $net]] ne ""} {
            lappend chain $next
            set net [[$next findITerm QN] getNet]
        }
        lappend chains [list 0 "" $chain]
    }
    return $chains
}

proc scan_reorder {} {
    set block [ord::get_db_block]
    set bbox [$block getDieArea]

    set before [scan_current_chains]
    set flops 0
    set roots {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr flops
            dict set roots [scan_clock_root [$inst findITerm CLK]] 1
        }
    }
    set ordered {}
    set walked 0
    foreach root [lsort [dict keys $roots]] {
        if {$root eq ""} {
            utl::error FLW 936 "A scan flop has no clock port behind its tree."
        }
        set order [lindex [scan_tree_walk [[$block findBTerm $root] getNet] [$bbox xMin] [$bbox yMin]] 0]
        dict set ordered $root $order
        incr walked [llength $order]
    }
    if {$walked != $flops} {
        utl::error FLW 937 "The walk of the clock trees reached $walked of $flops scan flops."
    }

    # Each chain starts on the last cell behind its scan input and ends on
    # its scan output, as the stitch left them.
    set chains [scan_plan $ordered]
    set index 0
    foreach entry $chains {
        lassign $entry start_y root chain
        set previous [$block findNet scan_in_${index}_2]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if {$previous eq "NULL" || $scan_out eq "NULL"} {
            utl::error FLW 938 "Scan input cells or port scan_out \[$index\] are missing."
        }
        foreach inst $chain {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                [$inst findITerm QN] connect $previous
            }
        }
        $scan_out disconnect
        $scan_out connect $previous
        puts [format "scan  chain %2d  %-9s %5d flops" $index $root [llength $chain]]
        scan_input_drive $index [lindex $chain 0]
        incr index
    }

    # Buffers that the placement's repair put on the old stitches may now
    # drive nothing
    eliminate_dead_logic
    puts [format "scan  reordered along the clock trees: stitch spans %.0f um before, %.0f um after" \
              [scan_span $before] [scan_span $chains]]
}
