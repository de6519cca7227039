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
        } elseif {[regexp {^(BUF|INV|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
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
# Power of each instance, run by run
# ----------------------------------------------------------------------------

set out [open $::env(POWER_SPLIT) w]
puts $out "run\tinstance\tclass\tdomain\ttotal_w"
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
        } else {
            set class logic
            set domain -
        }
        puts $out "$run\t$name\t$class\t$domain\t[lindex [sta::instance_power $inst $corner] 3]"
    }
}
close $out
