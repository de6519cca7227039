# ============================================================================
# views_check.tcl  Port slacks of the flat block or its model
# ============================================================================

# One session times one corner, because with several corners loaded the
# fast model is read with slow delays.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::VIEW_TIMING_MODEL 1

# ----------------------------------------------------------------------------
# Flat block
# ----------------------------------------------------------------------------

# Flat timing keeps the clock reconvergence pessimism, as a top that times
# the block from its model must: a port path shares no clock wire with the
# top's registers inside the block. With it removed, the outputs of the
# registers that share a leaf of the tree with the reference register of
# the port budgets read up to 54 ps more slack than the model at the slow
# corner (run so_r18), which no model can carry.
if {$::env(CHECK_SIDE) eq "flat"} {
    set ::sta_crpr_enabled 0
    read_spef $::env(CHECK_SPEF)
    source $::env(CHECK_SDC)
}

# ----------------------------------------------------------------------------
# Model in a one-instance top
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the block's
# registers, which at the top lies inside the model. The model's insertion
# delay of each clock is read first, and every port delay of the block's
# constraints is moved by it: inputs by the late insertion for setup and the
# early one for hold, outputs by the other, as the block's reference
# register gives them in flat timing.
if {$::env(CHECK_SIDE) eq "model"} {
    proc read_insertion {} {
        global insertion
        with_output_to_variable text {report_clock_latency -include_internal_latency -digits 3}
        set clock ""
        set edge ""
        foreach line [split $text \n] {
            if {[regexp {^Clock (\S+)$} $line -> clock] || [regexp {^(rise|fall) -> } $line -> edge]} {
                continue
            }
            if {$edge eq "rise" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
                set insertion($clock,min) $early
                set insertion($clock,max) $late
            }
        }
        foreach clock [lmap object [all_clocks] {get_name $object}] {
            foreach side {min max} {
                if {![info exists insertion($clock,$side)]} {
                    error "views_check: the model gives no $side insertion delay of $clock"
                }
            }
        }
    }

    proc moved_delay {command shift args} {
        global insertion
        if {![array exists insertion]} {
            read_insertion
        }
        set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
        set sides {}
        foreach side {min max} {
            if {"-$side" in $args} {
                lappend sides $side
            }
        }
        if {![llength $sides]} {
            set sides {min max}
        }
        set plain [lsearch -all -inline -not -regexp $args {^-(min|max)$}]
        set position [lsearch -regexp $plain {^-?[0-9.]+$}]
        foreach side $sides {
            set other [expr {$side eq "min" ? "max" : "min"}]
            set latency [expr {$shift > 0 ? $insertion($clock,$side) : -$insertion($clock,$other)}]
            set value [expr {[lindex $plain $position] + $latency}]
            $command -$side {*}[lreplace $plain $position $position $value]
        }
    }

    rename set_input_delay block_input_delay
    rename set_output_delay block_output_delay
    proc set_input_delay {args} {
        moved_delay block_input_delay 1 {*}$args
    }
    proc set_output_delay {args} {
        moved_delay block_output_delay -1 {*}$args
    }

    # The macros' derates of the constraints find no cell at the top and
    # are left out with a warning.
    source $::env(CHECK_SDC)
}

# ----------------------------------------------------------------------------
# Slack of every port
# ----------------------------------------------------------------------------

set report [open $::env(CHECK_OUT) w]
foreach clock [lsort [array names insertion *,min]] {
    set clock [lindex [split $clock ,] 0]
    puts $report "# insertion $clock $insertion($clock,min) $insertion($clock,max)"
}
puts $report "port\tdirection\tsetup_ps\thold_ps"
foreach port [get_ports *] {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    puts $report "[get_full_name $port]\t[get_property $port direction]\t$setup\t$hold"
}
close $report
