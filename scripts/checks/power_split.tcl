# ============================================================================
# power_split.tcl  Cell power by clock domain and cell class
# ============================================================================

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The tree is walked from each clock port. A root gate of the RTL starts a
# domain of its own, a synthesized gate marks what lies behind it as gated,
# and a buffer or inverter passes its domain on.
proc root_gate {name} {
    return [regexp {^(u_[a-z]+_gate|gen_bank\\?\[\d+\\?\]\.u_gate)\.u_icg$} $name]
}

proc walk {net domain} {
    global class_of domain_of
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[info exists domain_of($name)]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {[root_gate $name]} {
                set next [regsub {\.u_icg$} $name ""]
                set class_of($name) root_gate
            } else {
                set next "[lindex [split $domain /] 0]/gated"
                set class_of($name) gate
            }
            set domain_of($name) $domain
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
            set next $domain
            set class_of($name) clock_buffer
            set domain_of($name) $domain
        } else {
            set class_of($name) [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
            set domain_of($name) $domain
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                walk [$output getNet] $next
            }
        }
    }
}

foreach port {core_clk reg_clk} {
    walk [[$block findBTerm $port] getNet] $port
}

# ----------------------------------------------------------------------------
# Units of the logic
# ----------------------------------------------------------------------------

# Synthesis flattens the logic, so only registers and macros keep the name
# of their unit. Each logic cell is given the unit of the nearest register,
# macro or output port that it feeds, by a search backwards from them all.
proc unit_of_name {name} {
    if {[regexp {^(gen_bank\\?\[\d+\\?\]|u_\w+?)\.} $name -> unit]} {
        return [string map {\\ ""} $unit]
    }
    return ""
}

set queue {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]
        || ([info exists class_of($name)] && $class_of($name) eq "register")} {
        set unit [unit_of_name $name]
        if {$unit ne ""} {
            set unit_of($name) $unit
            lappend queue $inst
        }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && ![info exists unit_of([$driver getName])]} {
            set unit_of([$driver getName]) ports
            lappend queue $driver
        }
    }
}
while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
        set unit $unit_of([$inst getName])
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} {
                continue
            }
            foreach source [$net getITerms] {
                if {![$source isOutputSignal]} {
                    continue
                }
                set driver [$source getInst]
                set name [$driver getName]
                if {[info exists unit_of($name)] || [info exists class_of($name)]
                    || [[$driver getMaster] isBlock]} {
                    continue
                }
                set unit_of($name) $unit
                lappend next $driver
            }
        }
    }
    set queue $next
}

# Repair buffers are listed by the cell that drives their tree
proc repair_buffer {name} {
    return [regexp {^(rebuffer|remap|split|load_slew|max_cap|wire)\d} $name]
}

proc tree_source {inst} {
    while {[repair_buffer [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "port [[lindex [$net getBTerms] 0] getName]"
        }
        set inst $driver
    }
    return [$inst getName]
}

# ----------------------------------------------------------------------------
# Power of each instance, run by run
# ----------------------------------------------------------------------------

set out [open $::env(POWER_SPLIT) w]
puts $out "run\tinstance\tclass\tdomain\tunit\tsource\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach run $::env(POWER_RUNS) {
    read_saif -scope $::env(POWER_SCOPE) [file join $::env(POWER_SAIF_DIR) $run.saif]
    set corner [sta::cmd_corner]
    foreach inst [get_cells *] {
        set db_inst [sta::sta_to_db_inst $inst]
        set name [$db_inst getName]
        if {[info exists class_of($name)]} {
            set class $class_of($name)
            set domain $domain_of($name)
        } elseif {[[$db_inst getMaster] isBlock]} {
            set class macro
            set domain -
        } elseif {[[$db_inst getMaster] getType] ne "CORE"} {
            continue
        } else {
            set class logic
            set domain -
        }
        set unit [expr {[info exists unit_of($name)] ? $unit_of($name) : "-"}]
        if {![info exists source_of($name)]} {
            set source_of($name) [expr {[repair_buffer $name] ? [tree_source $db_inst] : "-"}]
        }
        puts $out "$run\t$name\t$class\t$domain\t$unit\t$source_of($name)\t[join [sta::instance_power $inst $corner] \t]"
    }
}
close $out

# ----------------------------------------------------------------------------
# Scan stitch nets
# ----------------------------------------------------------------------------

# Each net that reaches a scan input, with its capacitance in F and the
# position of each pin (its cell's centre) in um, and the hold buffers that
# the stitch alone passes through on its way from the previous flop. The
# share of the net's switching that the stitch causes is estimated from
# these by power_split.py.
proc stitch_buffers {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            return $buffers
        }
    }
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]
            || ![string match hold* [$driver getName]]} {
            return $buffers
        }
        lappend buffers [$driver getName]
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
            return $buffers
        }
    }
}

set corner [sta::cmd_corner]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(POWER_STITCH) w]
puts $out "net\tdriver\ttotal_f\twire_f\tbuffers\tpins"
foreach net [$block getNets] {
    set scan_inputs 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            incr scan_inputs
        }
    }
    if {$scan_inputs == 0} {
        continue
    }
    set sta_net [sta::find_net [$net getName]]
    set driver -
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin_name [[$iterm getMTerm] getName]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$iterm isOutputSignal]} {
            set driver [$inst getName]
            set role driver
        } elseif {$pin_name eq "SI"} {
            set role si
        } else {
            set role load
        }
        set pin_cap 0
        set port [[sta::find_pin "[$inst getName]/$pin_name"] liberty_port]
        if {[$iterm isInputSignal] && $port ne "NULL"} {
            set pin_cap [$port capacitance rise max]
        }
        lappend pins "$role,[expr {double($x) / $dbu}],[expr {double($y) / $dbu}],$pin_cap"
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        lappend pins "port,[expr {double($x) / $dbu}],[expr {double($y) / $dbu}],0"
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [$bterm getName]
        }
    }
    puts $out "[$net getName]\t$driver\t[$sta_net capacitance $corner max]\t[$sta_net wire_capacitance $corner max]\t[join [stitch_buffers $net] ,]\t[join $pins { }]"
}
close $out
