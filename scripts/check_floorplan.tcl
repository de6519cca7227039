# ============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ============================================================================

# Targets of the specification
set target_utilization 62.0
set target_notch       {0.35 0.45}
set target_chains      16
set target_top_layer   M7
set row_span           {0.65 1.0}
set bank_range_low     3
set bank_range_high    6

# Tolerances
set notch_tolerance    0.01
set outline_tolerance  1.0
set placed_growth      8.0
set channel_tolerance  0.5
set enable_fanout_limit 64
set enable_depth_limit  8

set failures 0
set checks 0
proc result {name ok detail} {
    global failures checks
    incr checks
    if {$ok} {
        puts [format "PASS  %-12s %s" $name $detail]
    } else {
        puts [format "FAIL  %-12s %s" $name $detail]
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Settings of the flow
# ----------------------------------------------------------------------------

set config [open $::env(CHECK_CONFIG)]
while {[gets $config line] >= 0} {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        set setting($name) $value
    }
}
close $config

set wanted [list OUTLINE_UTILIZATION $target_utilization \
                 NOTCH_WIDTH [lindex $target_notch 0] NOTCH_HEIGHT [lindex $target_notch 1] \
                 SCAN_CHAINS $target_chains MAX_ROUTING_LAYER $target_top_layer]
set wrong {}
foreach {name value} $wanted {
    if {![info exists setting($name)]} {
        lappend wrong "$name unset"
    } elseif {[string is double -strict $value] ? $setting($name) != $value : $setting($name) ne $value} {
        lappend wrong "$name = $setting($name)"
    }
}
result settings [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "utilization, notch, chains and top layer as specified"}]
foreach name {MACRO_HALO TILE_CHANNEL WINDOW_CHANNEL SCAN_SYNC_FIRST_STAGE} {
    if {![info exists setting($name)]} {
        result settings 0 "$name unset, so the check cannot run"
        puts "CHECK FAIL"
        exit 1
    }
}
set halo $setting(MACRO_HALO)
set channel $setting(TILE_CHANNEL)
set window_channel $setting(WINDOW_CHANNEL)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}

# Die outline, cell area and signal layers come from the DEF text, which
# every tool writes alike.
proc def_facts {def_file} {
    set db [ord::get_db]
    set points {}
    set area 0.0
    set layers {}
    set section ""
    set def [open $def_file]
    while {[gets $def line] >= 0} {
        if {[regexp {^(COMPONENTS|NETS|SPECIALNETS|PINS)\M} $line -> section]} {
            continue
        }
        if {[string match "END *" $line]} {
            set section ""
            continue
        }
        if {[string match DIEAREA* $line]} {
            foreach {- x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line] {
                lappend points [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
            }
        } elseif {$section eq "COMPONENTS" && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
            if {![info exists size($master_name)]} {
                set master [$db findMaster $master_name]
                set size($master_name) 0.0
                if {$master ne "NULL" && ![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
                    set size($master_name) [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
                }
            }
            set area [expr {$area + $size($master_name)}]
        } elseif {$section eq "NETS"} {
            foreach {- layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)} $line] {
                dict set layers $layer 1
            }
        }
    }
    close $def
    return [list $points $area [dict keys $layers]]
}

if {[info exists ::env(CHECK_FLOORPLAN_DEF)]} {
    set floorplan_area [lindex [def_facts $::env(CHECK_FLOORPLAN_DEF)] 1]
}
lassign [def_facts $::env(CHECK_DEF)] points placed_area wire_layers

read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set xs {}
set ys {}
foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
}
set width [tcl::mathfunc::max {*}$xs]
set height [tcl::mathfunc::max {*}$ys]
set inner_x [lsort -unique -real [lsearch -all -inline -not -exact -real [lsearch -all -inline -not -exact -real $xs 0.0] $width]]
set inner_y [lsort -unique -real [lsearch -all -inline -not -exact -real [lsearch -all -inline -not -exact -real $ys 0.0] $height]]
if {[llength $points] != 6 || [llength $inner_x] != 1 || [llength $inner_y] != 1
    || [tcl::mathfunc::min {*}$xs] != 0 || [tcl::mathfunc::min {*}$ys] != 0} {
    result outline 0 "die [llength $points] points, no L with a notch at the north-east corner"
    puts "CHECK FAIL"
    exit 1
}
set notch_x [lindex $inner_x 0]
set notch_y [lindex $inner_y 0]
set notch_w [expr {($width - $notch_x) / $width}]
set notch_h [expr {($height - $notch_y) / $height}]
set inside_notch [expr {$notch_x < $width && $notch_y < $height}]
result outline [expr {$inside_notch && abs($notch_w - [lindex $target_notch 0]) <= $notch_tolerance
                      && abs($notch_h - [lindex $target_notch 1]) <= $notch_tolerance}] \
    [format "box %.3f x %.3f um, notch %.3f of the width and %.3f of the height" $width $height $notch_w $notch_h]

proc in_notch {x y} {
    global notch_x notch_y
    return [expr {$x > $notch_x + 1e-6 && $y > $notch_y + 1e-6}]
}

# ----------------------------------------------------------------------------
# Macros: place, orientation and channels
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
            [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
            [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
}

set problems {}
foreach macro $macros {
    lassign $macro name master orient x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height || [in_notch $x1 $y1]} {
        lappend problems "$name leaves the L"
    }
    if {$orient ni {R0 MY}} {
        lappend problems "$name is $orient"
        continue
    }
    foreach other $macros {
        lassign $other other_name - - a0 b0 a1 b1
        if {$other_name ne $name && $x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            lappend problems "$name overlaps $other_name"
        }
    }

    # The pins on the left edge (R0), or the right edge (MY), face a strip
    # of the channel width that no macro covers. The window's macros have a
    # channel of their own.
    set width_here [expr {$master in {fakeram_256x128 fakeregfile_128x64} ? $window_channel : $channel}]
    if {$orient eq "R0"} {
        set s0 [expr {$x0 - $width_here + $channel_tolerance}]
        set s1 $x0
    } else {
        set s0 $x1
        set s1 [expr {$x1 + $width_here - $channel_tolerance}]
    }
    if {$s0 < 0 || $s1 > $width || [in_notch $s1 $y1]} {
        lappend problems "$name faces the die edge"
    }
    foreach other $macros {
        lassign $other other_name - - a0 b0 a1 b1
        if {$other_name ne $name && $s0 < $a1 && $a0 < $s1 && $y0 < $b1 && $b0 < $y1} {
            lappend problems "$name faces $other_name"
        }
    }
}

# In each bank tile the data SRAM and the three RFs face one channel
set banks {}
foreach macro $macros {
    lassign $macro name master orient x0 y0 x1 y1
    if {[regexp {(?:u_bank_|gen_bank\\?\[)(\d+)} $name -> bank]} {
        dict lappend banks $bank $macro
    }
}
dict for {bank members} $banks {
    set data [lsearch -inline -index 1 $members fakeram7_256x256]
    set rfs [lsearch -all -inline -index 1 $members fakeregfile_64x64]
    if {$data eq "" || [llength $rfs] != 3} {
        lappend problems "bank $bank has no data SRAM and three RFs"
        continue
    }
    foreach rf $rfs {
        set gap [expr {[lindex $rf 3] - [lindex $data 5]}]
        if {[lindex $data 2] ne "MY" || [lindex $rf 2] ne "R0" || abs($gap - $channel) > $channel_tolerance} {
            lappend problems [format "bank %s RF %s is %.2f um from its SRAM" $bank [lindex $rf 0] $gap]
        }
    }
}
set bank_count [dict size $banks]
set count_ok [expr {$bank_count >= $bank_range_low && $bank_count <= $bank_range_high
                    && [llength $macros] == 4 * $bank_count + 4}]
result macros [expr {$count_ok && [llength $problems] == 0}] \
    [expr {[llength $problems] ? "[llength $problems] faults, first: [lindex $problems 0]" : "[llength $macros] macros, [dict size $banks] bank tiles, pins facing channels"}]

# ----------------------------------------------------------------------------
# Rows against the width
# ----------------------------------------------------------------------------

set strip {}
set arm {}
foreach macro $macros {
    lassign $macro name master orient x0 y0 x1 y1
    if {$y1 <= $notch_y} {
        lappend strip $x0 $x1
    } else {
        lappend arm $x0 $x1
    }
}
set strip_ratio [expr {[llength $strip] ? ([tcl::mathfunc::max {*}$strip] - [tcl::mathfunc::min {*}$strip]) / $width : 0}]
set arm_ratio [expr {[llength $arm] ? ([tcl::mathfunc::max {*}$arm] - [tcl::mathfunc::min {*}$arm]) / $notch_x : 0}]
lassign $row_span low high
result rows [expr {$strip_ratio >= $low && $strip_ratio <= $high && $arm_ratio >= $low && $arm_ratio <= $high}] \
    [format "south strip %.3f of the width, west arm %.3f of the arm's width" $strip_ratio $arm_ratio]

# ----------------------------------------------------------------------------
# Halos and utilization
# ----------------------------------------------------------------------------

# Area covered by macros and halos, clipped to the L
set xs [list 0 $width $notch_x]
set ys [list 0 $height $notch_y]
set grown {}
foreach macro $macros {
    lassign $macro name master orient x0 y0 x1 y1
    set box [list [expr {max(0, $x0 - $halo)}] [expr {max(0, $y0 - $halo)}] \
                  [expr {min($width, $x1 + $halo)}] [expr {min($height, $y1 + $halo)}]]
    lappend grown $box
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
}
set xs [lsort -real -unique $xs]
set ys [lsort -real -unique $ys]
set blocked 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set ya [lindex $ys $j]
        set yb [lindex $ys [expr {$j + 1}]]
        set xm [expr {($xa + $xb) / 2}]
        set ym [expr {($ya + $yb) / 2}]
        if {[in_notch $xm $ym]} {
            continue
        }
        foreach box $grown {
            lassign $box x0 y0 x1 y1
            if {$xm > $x0 && $xm < $x1 && $ym > $y0 && $ym < $y1} {
                set blocked [expr {$blocked + ($xb - $xa) * ($yb - $ya)}]
                break
            }
        }
    }
}
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
set free_area [expr {$l_area - $blocked}]

# Cells inside a halo
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / 1000.0}]
    set y0 [expr {[$box yMin] / 1000.0}]
    set x1 [expr {[$box xMax] / 1000.0}]
    set y1 [expr {[$box yMax] / 1000.0}]
    foreach macro $macros {
        lassign $macro name - - a0 b0 a1 b1
        if {$x0 < $a1 + $halo - 0.005 && $a0 - $halo + 0.005 < $x1 && $y0 < $b1 + $halo - 0.005 && $b0 - $halo + 0.005 < $y1} {
            lappend intruders "[$inst getName] by $name"
            break
        }
    }
}
result halos [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells in halos, first [lindex $intruders 0]" : "no cell within $halo um of a macro"}]

set placed_util [expr {100.0 * $placed_area / $free_area}]
if {[info exists floorplan_area]} {
    set floorplan_util [expr {100.0 * $floorplan_area / $free_area}]
    # The outline is frozen at the size that the frozen RTL gave at the
    # target (specification, section 8.4). A later netlist must fit it at
    # no more than the target, and may fill less of it.
    set ok [expr {$floorplan_util <= $target_utilization + $outline_tolerance
                  && $placed_util <= $target_utilization + $placed_growth}]
    result utilization $ok [format "%.2f %% at the floorplan, %.2f %% placed, of %.1f um2 free (L %.1f um2)" \
        $floorplan_util $placed_util $free_area $l_area]
} else {
    result utilization 0 "no floorplan DEF given, so the outline's utilization cannot be checked"
}

# ----------------------------------------------------------------------------
# Pins by interface
# ----------------------------------------------------------------------------

proc pin_edge {bterm} {
    global width height notch_x notch_y
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set edges {}
    if {abs($x) < 0.05} { lappend edges west }
    if {abs($y) < 0.05} { lappend edges south }
    if {abs($x - $width) < 0.05 && $y <= $notch_y} { lappend edges east }
    if {abs($y - $height) < 0.05 && $x <= $notch_x} { lappend edges north }
    # Notch pins stand back inside the die, by less than 0.2 um
    if {$x > $notch_x - 0.2 && $x < $notch_x && $y >= $notch_y} { lappend edges notch }
    if {$y > $notch_y - 0.2 && $y < $notch_y && $x >= $notch_x} { lappend edges notch }
    return [list $edges $x $y]
}

set misplaced {}
set placed_pins 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    switch -glob $name {
        tri_*  { set expected notch }
        axi_*  { set expected south }
        default { set expected west }
    }
    lassign [pin_edge $bterm] edges x y
    if {$expected ni $edges} {
        lappend misplaced [format "%s at %.3f %.3f, not on the %s edge" $name $x $y $expected]
    }
    if {$name in {core_clk reg_clk} && abs($y - $height / 2) > 5.0} {
        lappend misplaced [format "%s at %.3f, not at the middle of the west edge" $name $y]
    }
    incr placed_pins
}
result pins [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] pins off their edge, first: [lindex $misplaced 0]" : "$placed_pins signal pins on their interface's edges"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Pins reached from a net through buffers and inverters
proc reached_pins {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc clock_root {iterm} {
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

# True of a flop clocked straight from a gate whose enable is tied low, which
# never clocks it in functional mode
proc clock_stopped {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set gate [$iterm getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            return 0
        }
        set enable [[$gate findITerm ENA] getNet]
        if {$enable eq "NULL"} {
            return 0
        }
        foreach term [$enable getITerms] {
            if {[$term isOutputSignal] && [string match TIELO* [[[$term getInst] getMaster] getName]]} {
                return 1
            }
        }
    }
    return 0
}

set scan_faults {}
set scan_flops 0
set plain_flops {}
set stopped_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
        incr scan_flops
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        if {[clock_stopped $inst]} {
            incr stopped_flops
        } else {
            lappend plain_flops [$inst getName]
        }
    }
}
if {[llength $plain_flops] > 0} {
    lappend scan_faults "[llength $plain_flops] flops without scan, first [lindex $plain_flops 0]"
}

set chained 0
set lengths {}
for {set index 0} {$index < $target_chains} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL"} {
        lappend scan_faults "no port scan_in\[$index\]"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set roots {}
    set last ""
    while 1 {
        set next [reached_pins $net]
        set flops [lsearch -all -inline -index 0 $next flop]
        set ports [lsearch -all -inline -index 0 $next port]
        if {[llength $flops] == 0 && [lsearch -exact -index 1 $ports "scan_out\[$index\]"] >= 0} {
            break
        }
        if {[llength $flops] != 1 || $length > $scan_flops} {
            lappend scan_faults "chain $index breaks after $length flops"
            set last ""
            break
        }
        set last [lindex $flops 0 1]
        dict set roots [clock_root [$last findITerm CLK]] 1
        set net [[$last findITerm QN] getNet]
        incr length
    }
    if {$last ne "" && [string match $setting(SCAN_SYNC_FIRST_STAGE) [$last getName]]} {
        lappend scan_faults "chain $index ends on the synchronizer stage [$last getName]"
    }
    if {[dict size $roots] != 1 || [dict exists $roots ""]} {
        lappend scan_faults "chain $index runs on clocks [dict keys $roots]"
    }
    dict lappend lengths [lindex [dict keys $roots] 0] $length
    incr chained $length
}
if {$chained != $scan_flops} {
    lappend scan_faults "$chained of $scan_flops scan flops in chains"
}

# Chains of one clock share its flops within one, and each clock gets its
# share of the chains.
set summary {}
dict for {root list} $lengths {
    set low [tcl::mathfunc::min {*}$list]
    set high [tcl::mathfunc::max {*}$list]
    if {$high - $low > 1} {
        lappend scan_faults "chains on $root range from $low to $high flops"
    }
    set flops [tcl::mathfunc::round [::tcl::mathop::+ {*}$list]]
    set share [expr {double($target_chains) * $flops / max(1, $scan_flops)}]
    if {abs([llength $list] - $share) >= 1.0 && [llength $list] > 1} {
        lappend scan_faults [format "%s has %d chains for a share of %.2f" $root [llength $list] $share]
    }
    lappend summary "[llength $list] on $root of $low to $high flops"
}
# Every clock gate takes its test enable from scan_mode, through buffers
# and inverters at most
set loose {}
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set net [[$inst findITerm SE] getNet]
    set source ""
    for {set hop 0} {$hop < 32 && $net ne "NULL"} {incr hop} {
        foreach bterm [$net getBTerms] {
            set source [$bterm getName]
        }
        if {$source ne ""} {
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$source ne "scan_mode"} {
        lappend loose [$inst getName]
    }
}
if {[llength $loose] > 0} {
    lappend scan_faults "[llength $loose] of $gates clock gates take no test enable from scan_mode, first [lindex $loose 0]"
}

# scan_en reaches every scan flop through buffers, none of them driving
# more than the tree's fanout limit
set enable_pins 0
set enable_fanout 0
set enable_depth 0
set level [list [[$block findBTerm scan_en] getNet]]
while {[llength $level] > 0 && $enable_depth < 64} {
    set next {}
    foreach net $level {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE"} {
                incr enable_pins
            } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend next [[$inst findITerm Y] getNet]
            }
        }
        set enable_fanout [expr {max($enable_fanout, $loads)}]
    }
    set level $next
    incr enable_depth
}
if {$enable_pins != $scan_flops || $enable_fanout > $enable_fanout_limit || $enable_depth > $enable_depth_limit} {
    lappend scan_faults "scan_en reaches $enable_pins of $scan_flops flops, $enable_depth levels deep, fanout up to $enable_fanout"
}
lappend summary "scan_en $enable_depth levels, fanout up to $enable_fanout"
lappend summary "$stopped_flops plain flops behind gates tied off"

result scan [expr {[llength $scan_faults] == 0}] \
    [expr {[llength $scan_faults] ? "[llength $scan_faults] faults, first: [lindex $scan_faults 0]" : "$target_chains chains, [join $summary {, }]"}]

# ----------------------------------------------------------------------------
# Signal layers
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set high_shapes {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_shapes "pin [$bterm getName]"
            }
        }
    }
}
foreach layer $wire_layers {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] > $top_level} {
        lappend high_shapes "wires on $layer"
    }
}
result layers [expr {[llength $high_shapes] == 0}] \
    [expr {[llength $high_shapes] ? "[llength $high_shapes] signal shapes above $target_top_layer, first [lindex $high_shapes 0]" : "signal pins and wires on $target_top_layer and below"}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
    puts "CHECK FAIL ($failures of $checks checks failed)"
    exit 1
}
puts "CHECK PASS ($checks checks)"
