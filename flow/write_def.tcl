# ============================================================================
# write_def.tcl  DEF and netlist copies of a stage database
# ============================================================================

read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)

# Taps, fillers and decaps have no signal pins and stay out of the netlist
if {[info exists ::env(STAGE_NETLIST)]} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {$signals == 0} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(STAGE_NETLIST)
}
