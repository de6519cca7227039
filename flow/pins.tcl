# ============================================================================
# pins.tcl  Ports by interface on their edges
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

# The flow sources this file inside a procedure
global die_w die_h notch_x notch_y track_offset track_pitch placed taken

set block [ord::get_db_block]
lassign [outline_corners] die_w die_h notch_x notch_y

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# Ports whose names match the patterns, in the order of the patterns and
# of their bits
proc port_group {patterns} {
    global placed
    set block [ord::get_db_block]
    set names {}
    foreach pattern $patterns {
        set matches {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && ![info exists placed($name)]} {
                lappend matches $name
            }
        }
        foreach name [lsort -dictionary $matches] {
            set placed($name) 1
            lappend names $name
        }
    }
    if {[llength $names] == 0} {
        utl::error FLW 940 "No port matches $patterns."
    }
    return $names
}

# Tracks of the pin layers: M4 runs along the vertical edges, M5 along the
# horizontal ones.
set track_offset 0.012
set track_pitch 0.048

# Spreads the ports evenly from one point of an edge to another, each on the
# nearest free track
proc spread_pins {names edge from to} {
    global die_w die_h notch_x notch_y track_offset track_pitch taken
    switch $edge {
        west    { set layer M4; set fixed 0.0 }
        notch_v { set layer M4; set fixed $notch_x }
        south   { set layer M5; set fixed 0.0 }
        notch_h { set layer M5; set fixed $notch_y }
    }
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    if {$count > 1 && abs($step) < 2 * $track_pitch} {
        utl::error FLW 941 "$count pins do not fit on $edge between $from and $to um."
    }
    set direction [expr {$to >= $from ? 1 : -1}]
    foreach name $names k [iota $count] {
        set along [expr {$from + $k * $step}]
        set track [expr {round(($along - $track_offset) / $track_pitch)}]
        while {[info exists taken($edge,$track)]} {
            incr track $direction
        }
        set taken($edge,$track) 1
        set along [expr {$track_offset + $track * $track_pitch}]
        if {$layer eq "M4"} {
            place_pin -pin_name $name -layer $layer -location [list $fixed $along]
        } else {
            place_pin -pin_name $name -layer $layer -location [list $along $fixed]
        }
    }
}

proc iota {count} {
    set list {}
    for {set i 0} {$i < $count} {incr i} {
        lappend list $i
    }
    return $list
}

# ----------------------------------------------------------------------------
# Clocks and resets, middle of the west edge
# ----------------------------------------------------------------------------

set middle [expr {$die_h / 2}]
spread_pins [port_group core_clk] west $middle $middle
spread_pins [port_group reg_clk] west [expr {$middle + 0.192}] [expr {$middle + 0.192}]
spread_pins [port_group core_rst_n] west [expr {$middle - 1.0}] [expr {$middle - 1.0}]
spread_pins [port_group reg_rst_n] west [expr {$middle + 1.2}] [expr {$middle + 1.2}]

# ----------------------------------------------------------------------------
# Tile descriptors, west edge below the clocks
# ----------------------------------------------------------------------------

spread_pins [port_group {tile_valid tile_ready tile_desc*}] west [expr {$middle - 4.0}] [expr {$middle - 40.0}]

# ----------------------------------------------------------------------------
# Registers and test, west edge above the clocks
# ----------------------------------------------------------------------------

set corner 5.0
spread_pins [port_group csr_*] west [expr {$middle + 4.0}] [expr {$middle + 50.0}]
spread_pins [port_group {scan_mode scan_en scan_in* scan_out*}] west [expr {$middle + 54.0}] [expr {$die_h - $corner}]

# ----------------------------------------------------------------------------
# AXI4 read master, south edge
# ----------------------------------------------------------------------------

set axi [port_group {axi_arvalid axi_arready axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst*
                     axi_rvalid axi_rready axi_rid* axi_rresp* axi_rlast axi_rdata*}]
spread_pins $axi south [expr {0.1 * $die_w}] [expr {0.9 * $die_w}]

# ----------------------------------------------------------------------------
# Triangle port, inner edges of the notch
# ----------------------------------------------------------------------------

# Header, corner 0 and corner 1 leave on the vertical edge and corner 2 on
# the horizontal one, each from the inner corner outwards.
set tri_names [port_group {tri_valid tri_credit tri_credit_ready tri_data*}]
set split [lsearch -exact $tri_names {tri_data[576]}]
if {$split < 0} {
    utl::error FLW 943 "No port tri_data\[576\] to begin corner 2."
}
spread_pins [lrange $tri_names 0 [expr {$split - 1}]] notch_v [expr {$notch_y + 1.0}] [expr {$die_h - $corner}]
spread_pins [lrange $tri_names $split end] notch_h [expr {$notch_x + 1.0}] [expr {$die_w - $corner}]

# ----------------------------------------------------------------------------
# Every signal port placed
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {![info exists placed($name)]} {
        utl::error FLW 942 "Port $name belongs to no group."
    }
}
