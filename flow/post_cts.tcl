# ============================================================================
# post_cts.tcl  Tree balance, constraints on the tree, timing repair
# ============================================================================

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

# The chains are stitched again along the built tree, before any timing
# is read (flow/scan.tcl, scan_reorder).
source [file join [file dirname [info script]] scan.tcl]
scan_reorder

# ----------------------------------------------------------------------------
# Constraints on the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which
# the constraints read only once the tree is there.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# reg_clk balance
# ----------------------------------------------------------------------------

# Mean rising arrival, in ps, at the clock pins of the registers on either
# end of the worst path to each endpoint of one clock from the other
proc crossing_arrival {clock} {
    set other [expr {$clock eq "reg_clk" ? "core_clk" : "reg_clk"}]
    set pins {}
    foreach {from to} [list $clock $other $other $clock] {
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
                foreach pin [get_pins -of_objects [get_cells -of_objects $point] -filter "is_clock==1"] {
                    dict set pins [get_full_name $pin] $pin
                }
            }
        }
    }
    set sum 0.0
    set count 0
    foreach pin [dict values $pins] {
        if {[get_name [get_property $pin clocks]] eq $clock} {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 960 "No register of $clock crosses to the other clock."
    }
    return [expr {$sum / $count}]
}

# Buffers put in series at the root of a clock, placed beside its port,
# or behind those that an earlier call put there. Nets and buffers get
# different names, because a netlist reader takes a cell and a wire of one
# name as a clash.
proc root_delay {port_name count first} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    if {$first == 0} {
        set root [[$block findBTerm $port_name] getNet]
    } else {
        set root [$block findNet ${port_name}_delay_net_[expr {$first - 1}]]
    }
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set previous $root
    set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
    for {set k $first} {$k < $first + $count} {incr k} {
        set buffer [odb::dbInst_create $block $master ${port_name}_delay_$k]
        set net [odb::dbNet_create $block ${port_name}_delay_net_$k]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {[$box xMax] + 1000 + 600 * $k}] [$box yMin]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        set previous $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $previous
    }
}

# Last buffer of such a chain taken out again
proc root_trim {port_name last} {
    set block [ord::get_db_block]
    set buffer [$block findInst ${port_name}_delay_$last]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    $buffer setDoNotTouch 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# The reg_clk tree drives 139 registers and ends some 190 ps before the core
# tree, whose registers talk to it directly. A chain of buffers at its root
# delays it to the core tree's arrival at the registers that cross. A first
# chain of four gives the delay of one buffer, and the chain then ends
# within half a buffer of the core tree.
set target [crossing_arrival core_clk]
set before [crossing_arrival reg_clk]
set count 0
if {$target - $before > 10.0} {
    root_delay reg_clk 4 0
    estimate_parasitics -placement
    set step [expr {([crossing_arrival reg_clk] - $before) / 4}]
    set count [expr {max(4, round(($target - $before) / $step))}]
    if {$count > 4} {
        root_delay reg_clk [expr {$count - 4}] 4
        estimate_parasitics -placement
    }
    while {$count > 0 && [crossing_arrival reg_clk] - $target > $step / 2} {
        incr count -1
        root_trim reg_clk $count
        estimate_parasitics -placement
    }
}
global_connect
puts [format "cts  reg_clk at the registers that cross: %.1f ps before and %.1f ps after %d buffers, core_clk %.1f ps" \
    $before [crossing_arrival reg_clk] $count $target]

# The budgets of the ports follow the new arrivals
source $::env(CLOCK_TREE_SDC)

# ----------------------------------------------------------------------------
# Clock rule
# ----------------------------------------------------------------------------

# Clock wires keep twice the spacing on M5 to M7, which holds down the
# crosstalk on the tree where its nets run beside long data buses.
create_ndr -name clock_double_space -spacing {M5:M7 *2}

# The rule goes to the trunk nets alone, those that drive only buffers,
# inverters and clock gates of the tree. A leaf net reaches its registers'
# pins on the lower layers, where the router can keep the rule only as
# taper. With the rule on every clock net the router left dead ends on
# leaf nets (clknet_leaf_*) in four of eight detailed routes (runs hold_t5
# to hold_t7); with it on the trunk alone, both routes of run hold_t8 and
# both of run hold_t9, without any rule, closed.
set block [ord::get_db_block]
set todo {}
foreach port {core_clk reg_clk} {
    lappend todo [[$block findBTerm $port] getNet]
}
set seen {}
set trunk 0
while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    set below {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match ICG* $master] && $pin eq "CLK"} {
            lappend below [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
            lappend below [[$inst findITerm Y] getNet]
        } else {
            set leaf 1
        }
    }
    if {!$leaf && [llength [$net getBTerms]] == 0} {
        assign_ndr -ndr clock_double_space -net [$net getName]
        incr trunk
    }
    foreach next $below {
        if {$next ne "NULL"} {
            lappend todo $next
        }
    }
}
puts "cts  rule clock_double_space on $trunk trunk nets of [dict size $seen] clock nets"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup and hold at both corners on the propagated tree, then legal places.
# The tree before the repair is kept for the stitch report.
estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
repair_timing_helper
detailed_placement
check_placement -verbose
