# ============================================================================
# limit_eco.tcl  Slew and load repair by cell size on the routed database
# ============================================================================

# The repairs before the last route see only the wires of an earlier route
# or of the global route, and the route ECO leaves port nets alone. A net
# that the last route leads a long way round keeps a driver sized for a
# short one: at six banks the port buffer of tri_data[651] (HB1xp67) drove
# 122 um round the notch corner where its pin stood 18 um away, 0.52 ns and
# 27.4 fF against 0.32 ns and 23.04 fF at sign-off (run so6_r4). This
# stage times the extracted wires of the last route, gives each driver of
# a pin over the slew target or the load limit the smallest larger size of
# its kind that meets them on those wires, legalizes the resized cells
# with every other cell locked, and routes again only the nets of the
# resized cells. Port and macro pins are judged at their drivers, as
# sign-off judges them. Scan inputs and scan_mode are left free, as in the
# shift mode that sign-off times.
#
# The router may leave a marker where it leads a changed net past others:
# an open on a port net 88 um away came with a BUFx2 in place of that port
# buffer, and none with a BUFx3. Each variant, in a session of its own,
# takes every chosen cell one size further; the flow keeps the first whose
# route leaves no marker. With none, the routed database goes on unchanged
# and the log says so, and sign-off judges the misses.

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}

# Slew target at the drivers and loads in ps, under sign-off's 320 ps by
# the 4% that this extraction read over sign-off's on the derivative's
# port net and at rebuffer5850/A (run so6_r4); hold and setup slack kept at
# a resized cell in ps
set slew_target 300.0
set hold_keep 4.0
set setup_keep 0.0

proc worst {kind} {
    return [format %.1f [expr {[sta::worst_slack_cmd $kind] * 1e12}]]
}

proc load_routed {} {
    read_db $::env(ECO_ROUTED_DB)
    set ::clock_tree_built 1
    source $::env(ECO_SDC)
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
    set spef $::env(ECO_SPEF)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    file delete $spef
    unset_case_analysis [get_ports scan_mode]
    unset_case_analysis [get_ports scan_in*]
    set_max_transition $::slew_target [current_design]
}

# Sizes of each kind, weakest first. Hold buffers go over to plain buffers,
# which drive more for less delay, where their hold slack allows.
set ladders {
    {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}

# Larger sizes of the same threshold for a master, nearest first
proc larger_sizes {master} {
    if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> base vt]} {
        return {}
    }
    foreach ladder $::ladders {
        set index [lsearch -exact $ladder $base]
        if {$index >= 0} {
            set sizes {}
            foreach size [lrange $ladder [expr {$index + 1}] end] {
                if {[get_lib_cells -quiet */${size}_ASAP7_75t_$vt] ne ""} {
                    lappend sizes ${size}_ASAP7_75t_$vt
                }
            }
            return $sizes
        }
    }
    return {}
}

# Drivers of the pins over the slew target or the load limit. A port or a
# macro pin counts only through its driver's own pin.
proc judged {pin} {
    return [expr {![regexp {^fake} [get_property [get_cells -of_objects $pin] ref_name]]}]
}

proc limit_drivers {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators -digits 3
    }
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            if {[get_ports -quiet $name] eq ""} {
                utl::error FLW 981 "limit eco: the report names $name, which is neither pin nor port."
            }
            continue
        }
        if {![judged $pin]} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    return [dict keys $drivers]
}

# Worst slew over the judged pins of the nets that a cell drives, on the
# wires as routed
proc driven_slew {inst} {
    set worst 0.0
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $out]
        if {$net eq ""} {
            continue
        }
        foreach pin [get_pins -of_objects $net] {
            if {![judged $pin]} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

# Sizes a driver: the first larger size, skipping `extra` sizes that meet
# the targets, which meets the slew target and keeps hold and setup at the
# cell. Each larger size takes a larger load, and the limits are read
# again once all are sized. Returns the master taken, or "".
proc size_driver {inst extra} {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    set out [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
    set setup_before [get_property $out slack_max]
    set met 0
    foreach size [larger_sizes $master] {
        replace_cell $inst [lindex [get_lib_cells */$size] 0]
        set slew [driven_slew $inst]
        set hold [get_property $out slack_min]
        set setup [get_property $out slack_max]
        set kept [expr {($hold eq "" || $hold >= $::hold_keep)
                        && ($setup eq "" || $setup >= min($::setup_keep, $setup_before))}]
        if {$slew <= $::slew_target && $kept} {
            if {$met == $extra} {
                puts [format "limit eco  %s %s -> %s, worst slew %.1f ps" $name $master $size $slew]
                return $size
            }
            incr met
        }
    }
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    puts "limit eco  $name ($master) has no larger size that meets the slew target and keeps its slack"
    return ""
}

# ----------------------------------------------------------------------------
# One variant
# ----------------------------------------------------------------------------

# ECO_VARIANT gives the variant. The report ECO_DRC_OUT holds the route's
# markers; the database is written whatever they are, and the caller keeps
# it only where the report holds none.
source [file join [file dirname [info script]] markers.tcl]
set variant $::env(ECO_VARIANT)
load_routed
set block [ord::get_db_block]
set drivers {}
foreach name [limit_drivers] {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fake)} $master] || [[$block findInst $name] isDoNotTouch]} {
        puts "limit eco  $name ($master) is a register, clock gate, macro or kept cell and is left"
        continue
    }
    lappend drivers $inst
}
puts "limit eco  variant $variant: [llength $drivers] drivers to size, setup [worst max] ps, hold [worst min] ps"
if {[llength $drivers] == 0} {
    puts "limit eco  nothing to size: the routed database goes on unchanged"
} else {

    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    source $::env(ECO_FASTROUTE_TCL)
    global_route -start_incremental
    set sized 0
    foreach inst $drivers {
        if {[size_driver $inst $variant] ne ""} {
            incr sized
        }
    }
    puts "limit eco  variant $variant: $sized cells sized, setup [worst max] ps, hold [worst min] ps on the routed wires"
    foreach name [limit_drivers] {
        puts "limit eco  $name still drives a pin over the slew target or the load limit"
    }

    # Only the resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        if {[lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set touched {}
    foreach inst [$block getInsts] {
        if {[dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "limit eco  variant $variant: [dict size $touched] nets routed again"
    global_connect
    global_route -end_incremental {*}$::env(ECO_GLOBAL_ROUTE_ARGS)
    detailed_route -output_drc $::env(ECO_DRC_OUT) -droute_end_iter 64 -verbose 1
    puts "limit eco  variant $variant left [llength [lindex [route_markers $::env(ECO_DRC_OUT)] 1]] markers"
    write_db $::env(ECO_OUT_DB)
}
