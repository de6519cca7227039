# ============================================================================
# clock_report.tcl  Insertion delay and skew by clock and branch
# ============================================================================

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(REPORT_RCX_RULES)]} {
    extract_parasitics -ext_model_file $::env(REPORT_RCX_RULES)
    set spef [file rootname $::env(REPORT_FILE)].spef
    write_spef $spef
    read_spef $spef
    set wires "extracted wires"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires "placement estimates"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Rising arrival at the slow corner, in ps, of every register and macro
# clock pin that a clock reaches
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# Group of a clock pin: its unit, with macros apart
proc pin_group {pin} {
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    set group [lindex [split [regsub {^(gen_\w+\[\d+\])\.} $name {\1/}] .] 0]
    set group [string map {/ .} $group]
    if {[[sta::sta_to_db_inst $inst] getMaster] ne "" && [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        return "$group macros"
    }
    return $group
}

proc stats {values} {
    set values [lsort -real $values]
    set count [llength $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list $count [lindex $values 0] [expr {$sum / $count}] [lindex $values end]]
}

set report [open $::env(REPORT_FILE) w]
proc line {text} {
    global report
    puts $text
    puts $report $text
}

line "clock  insertion delay and skew at the slow corner, rising edge, $wires, in ps"
line [format "%-8s %-34s %6s %8s %8s %8s %8s" clock group pins min mean max spread]

set sinks {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set by_group {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
        set value [arrival $pin]
        if {$value ne ""} {
            dict lappend by_group [pin_group $pin] $value
            dict set sinks [get_full_name $pin] [list $clock_name $value]
        }
    }
    set all {}
    dict for {group values} $by_group {
        lassign [stats $values] count low mean high
        line [format "%-8s %-34s %6d %8.1f %8.1f %8.1f %8.1f" $clock_name $group $count $low $mean $high [expr {$high - $low}]]
        lappend all {*}$values
    }
    if {[llength $all] > 0} {
        lassign [stats $all] count low mean high
        line [format "%-8s %-34s %6d %8.1f %8.1f %8.1f %8.1f" $clock_name "all" $count $low $mean $high [expr {$high - $low}]]
        set clock_mean($clock_name) $mean
    }
}

# ----------------------------------------------------------------------------
# Registers that cross between the clocks
# ----------------------------------------------------------------------------

# The ends and starts of the worst path to every endpoint between the two
# clocks, each side at its own clock's arrival
proc crossing {from to} {
    set pins {}
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        foreach pin [list $start $end] {
            set inst [get_cells -of_objects $pin]
            foreach clock_pin [get_pins -of_objects $inst -filter "is_clock==1"] {
                dict set pins [get_full_name $clock_pin] 1
            }
        }
    }
    return [dict keys $pins]
}

if {[llength [all_clocks]] > 1} {
    set side {}
    foreach pin [concat [crossing core_clk reg_clk] [crossing reg_clk core_clk]] {
        if {[dict exists $sinks $pin]} {
            lassign [dict get $sinks $pin] clock_name value
            dict lappend side $clock_name $value
        }
    }
    dict for {clock_name values} $side {
        lassign [stats $values] count low mean high
        line [format "%-8s %-34s %6d %8.1f %8.1f %8.1f %8.1f" $clock_name "registers that cross" $count $low $mean $high [expr {$high - $low}]]
        set crossing_mean($clock_name) $mean
    }
    if {[info exists crossing_mean(core_clk)] && [info exists crossing_mean(reg_clk)]} {
        line [format "balance  reg_clk minus core_clk at the registers that cross: %.1f ps" \
            [expr {$crossing_mean(reg_clk) - $crossing_mean(core_clk)}]]
    } else {
        line "balance  no register pair crosses between the clocks"
    }
}
# ----------------------------------------------------------------------------
# Cells of the tree
# ----------------------------------------------------------------------------

# Buffers and inverters on the clock nets, by master, with their area, and
# the clock gates apart
set block [ord::get_db_block]
set tree_cells {}
set tree_area {}
set gates 0
proc clock_driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $source]] getNet]
        lappend clock_nets $net
    }
}
# Walk down from the ports: a cell belongs to the tree when its input is on
# a clock net of the walk
set todo $clock_nets
set seen {}
# Levels: buffers and inverters between a root gate's output, or the port
# where no root gate is, and each register clock pin
set levels {}
while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        set pin [[$iterm getMTerm] getName]
        set out ""
        if {[string match ICG* $name] && $pin eq "CLK"} {
            incr gates
            set out [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name] && $pin eq "A"} {
            dict incr tree_cells $name
            dict set tree_area $name [expr {[$master getWidth] * [$master getHeight] / 1e6}]
            set out [[$inst findITerm Y] getNet]
        }
        if {$out ne "" && $out ne "NULL"} {
            lappend todo $out
        }
    }
}
set total 0
set total_area 0.0
line ""
line "tree  buffers and inverters on the clock nets, by master"
foreach name [lsort [dict keys $tree_cells]] {
    set count [dict get $tree_cells $name]
    set area [expr {$count * [dict get $tree_area $name]}]
    line [format "tree  %-26s %6d %9.2f um2" $name $count $area]
    incr total $count
    set total_area [expr {$total_area + $area}]
}
line [format "tree  %-26s %6d %9.2f um2, in %d masters, with %d clock gates" all $total $total_area \
          [dict size $tree_cells] $gates]

# Buffer levels from each root gate of the top module to its registers
proc buffer_levels {net depth} {
    set result {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match ICG* $name] && $pin eq "CLK"} {
            lappend result {*}[buffer_levels [[$inst findITerm GCLK] getNet] $depth]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name] && $pin eq "A"} {
            lappend result {*}[buffer_levels [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            lappend result $depth
        }
    }
    return $result
}
line ""
line [format "levels  %-30s %6s %5s %6s %5s" "root gate" sinks min mean max]
set root_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^(gen_\w+\\?\[\d+\\?\]\.)?\w+\.u_icg$} [$inst getName]]} {
        dict set root_gates [$inst getName] $inst
    }
}
foreach name [lsort [dict keys $root_gates]] {
    set inst [dict get $root_gates $name]
    set depths [buffer_levels [[$inst findITerm GCLK] getNet] 0]
    if {[llength $depths] == 0} {
        continue
    }
    lassign [stats $depths] count low mean high
    line [format "levels  %-30s %6d %5d %6.1f %5d" [$inst getName] $count $low $mean $high]
}
close $report
