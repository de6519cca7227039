# ============================================================================
# check_flow.tcl  Judges the routed design's reports against the targets
# ============================================================================

# Usage: tclsh check_flow.tcl LEVEL FIGURES LOG DRC_REPORT PENDING

lassign $argv level figures_file log_file drc_file pending_file
set failures 0
set checks 0

# A failing check is pending only under its level's row (CHECK-LEVEL). With
# a count, the row's reason starts with the listed count, and a count above
# it fails. With a slack, the row's reason starts with the listed slack in
# ps, and a slack below it fails.
proc verdict {key ok detail {count {}} {slack {}}} {
    global failures checks pending level
    incr checks
    set row $key-$level
    if {$ok} {
        puts [format "PASS     %-20s %s" $key $detail]
        if {[dict exists $pending $row]} {
            puts "note     the pending row $row stands for a check that passed"
        }
        return
    }
    if {[dict exists $pending $row]} {
        set reason [dict get $pending $row]
        if {$slack ne ""} {
            if {![regexp {^(-?\d+(?:\.\d+)?) ps } $reason -> floor]} {
                give_up "row $row of the pending list starts with no slack in ps: $reason"
            }
            if {$slack >= $floor} {
                puts [format "PENDING  %-20s %s, %s ps listed (listed: %s)" $key $detail $floor $reason]
                return
            }
            set detail "$detail, below the $floor ps listed"
            puts [format "FAIL     %-20s %s" $key $detail]
            incr failures
            return
        }
        if {$count eq ""} {
            puts [format "PENDING  %-20s %s (listed: %s)" $key $detail $reason]
            return
        }
        if {![regexp {^(\d[\d,]*) } $reason -> listed]} {
            give_up "row $row of the pending list starts with no count: $reason"
        }
        set listed [string map {, {}} $listed]
        if {$count <= $listed} {
            puts [format "PENDING  %-20s %s, %s listed (listed: %s)" $key $detail $listed $reason]
            return
        }
        set detail "$detail, above the $listed listed"
    }
    puts [format "FAIL     %-20s %s" $key $detail]
    incr failures
}

proc give_up {message} {
    puts "FAIL     $message"
    puts "FLOW CHECK FAIL"
    exit 1
}

proc read_lines {path} {
    if {![file readable $path]} {
        give_up "cannot read $path"
    }
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    return $lines
}

# ----------------------------------------------------------------------------
# Open items
# ----------------------------------------------------------------------------

# Rows whose key has no colon belong to the project's own checks. The key
# is the first word of the row, the rest its reason.
if {$level eq "" || $pending_file eq ""} {
    give_up "usage: tclsh check_flow.tcl LEVEL FIGURES LOG DRC_REPORT PENDING"
}
set pending {}
set rows {}
if {[file exists $pending_file]} {
    set rows [read_lines $pending_file]
} else {
    puts "note     $pending_file does not exist, so no item is open"
}
foreach line $rows {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^(\S+)\s+(.+)$} $line -> key reason]} {
        give_up "unparsed row of $pending_file: $line"
    }
    if {[string first : $key] < 0} {
        dict set pending $key $reason
    }
}

# ----------------------------------------------------------------------------
# Figures of the routed design
# ----------------------------------------------------------------------------

set expected {illegal_macros illegal_cells unconnected_supply_pins unconnected_grid_VDD unconnected_grid_VSS
              unrouted_nets unconstrained_endpoints setup_slack_ps setup_tns_ps hold_slack_ps hold_tns_ps
              root_enable_slack_ps}
set figure {}
foreach line [read_lines $figures_file] {
    if {![regexp {^(\w+) (-?\d+(?:\.\d+)?)(?: (.*))?$} $line -> key value detail] || $key ni $expected} {
        give_up "unparsed line of $figures_file: $line"
    }
    dict set figure $key [list $value $detail]
}
foreach key $expected {
    if {![dict exists $figure $key]} {
        give_up "$figures_file gives no $key"
    }
}

proc count_of {key} {
    global figure
    return [lindex [dict get $figure $key] 0]
}

proc zero_check {name keys what} {
    global figure
    set total 0
    set details {}
    foreach key $keys {
        lassign [dict get $figure $key] value detail
        set total [expr {$total + $value}]
        if {$value != 0 && $detail ne ""} {
            lappend details "$key $detail"
        }
    }
    verdict $name [expr {$total == 0}] "$total $what[expr {[llength $details] ? ", [join $details {, }]" : ""}]"
}

zero_check flow_macros {illegal_macros} "illegal macros"
zero_check flow_placement {illegal_cells} "placement faults"
zero_check flow_supply {unconnected_supply_pins unconnected_grid_VDD unconnected_grid_VSS} "unconnected supply pins or grid nets"
zero_check flow_unrouted {unrouted_nets} "unrouted nets"
zero_check flow_unconstrained {unconstrained_endpoints} "unconstrained endpoints"

set setup [count_of setup_slack_ps]
set hold [count_of hold_slack_ps]
verdict flow_setup [expr {$setup >= 0}] "worst setup slack $setup ps, TNS [count_of setup_tns_ps] ps" {} $setup
verdict flow_hold [expr {$hold >= 0}] "worst hold slack $hold ps, TNS [count_of hold_tns_ps] ps" {} $hold
lassign [dict get $figure root_enable_slack_ps] root_slack root_detail
verdict flow_root_enable [expr {$root_slack >= 0}] "worst root gate enable slack $root_slack ps, $root_detail" \
    {} $root_slack

# ----------------------------------------------------------------------------
# Constraints as read
# ----------------------------------------------------------------------------

# Every warning or error of the timer between the markers names an object
# or value of the constraints that the design lacks
set inside 0
set seen_end 0
set warnings {}
foreach line [read_lines $log_file] {
    if {$line eq "constraints begin"} {
        set inside 1
    } elseif {$line eq "constraints end"} {
        set inside 0
        set seen_end 1
    } elseif {$inside && [regexp {^\[(WARNING|ERROR) (STA|ORD|ODB)-\d+\]} $line]} {
        lappend warnings $line
    }
}
if {!$seen_end} {
    give_up "$log_file holds no complete reading of the constraints"
}
verdict flow_constraints [expr {[llength $warnings] == 0}] \
    "[llength $warnings] warnings while reading the constraints[expr {[llength $warnings] ? ", first: [lindex $warnings 0]" : ""}]"

# ----------------------------------------------------------------------------
# Router
# ----------------------------------------------------------------------------

# The router writes one entry per violation left at the end
set violations 0
foreach line [read_lines $drc_file] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
verdict flow_drc [expr {$violations == 0}] "$violations violations left by the router" $violations

if {$failures > 0} {
    puts "FLOW CHECK FAIL ($failures of $checks checks failed)"
    exit 1
}
puts "FLOW CHECK PASS ($checks checks)"
