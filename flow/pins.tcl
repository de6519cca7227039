# ============================================================================
# pins.tcl  Ports by interface on their edges
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

# The flow sources this file inside a procedure
global die_w die_h notch_x notch_y track_offset track_pitch placed taken pin_length notch_setback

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

# Pins are 0.084 um long. On the outer edges they straddle the die edge, as
# the router expects there. The router takes the notch for a wide
# obstruction, so a pin there lies wholly inside the die and stands back
# from the notch by the wide-metal spacing of M4 and M5 (0.072 um). A pin
# across the notch edge was a short, and one touching it a spacing fault.
set pin_length 0.084
set notch_setback 0.072

# Spreads the ports evenly from one point of an edge to another, each on the
# nearest free track
proc spread_pins {names edge from to} {
    global die_w die_h notch_x notch_y track_offset track_pitch taken pin_length notch_setback
    set inset [expr {$notch_setback + $pin_length / 2}]
    switch $edge {
        west    { set layer M4; set fixed 0.0 }
        notch_v { set layer M4; set fixed [expr {$notch_x - $inset}] }
        south   { set layer M5; set fixed 0.0 }
        notch_h { set layer M5; set fixed [expr {$notch_y - $inset}] }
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
            place_pin -pin_name $name -layer $layer -location [list $fixed $along] \
                -pin_size [list $pin_length 0.024]
        } else {
            place_pin -pin_name $name -layer $layer -location [list $along $fixed] \
                -pin_size [list 0.024 $pin_length]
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
# Tile descriptors and test, west edge below the clocks
# ----------------------------------------------------------------------------

spread_pins [port_group {tile_valid tile_ready tile_desc*}] west [expr {$middle - 4.0}] [expr {$middle - 40.0}]
spread_pins [port_group {scan_mode scan_en scan_in* scan_out*}] west [expr {$middle - 44.0}] [expr {$middle - 64.0}]

# ----------------------------------------------------------------------------
# Registers, west edge above the clocks
# ----------------------------------------------------------------------------

# A window SRAM can stand flush with the west edge, where its M4 blockage
# covers the pin tracks, so the register pins end a halo below the lowest
# such macro of the row plan.
set corner 5.0
set halo $::env(MACRO_HALO)
set west_top [expr {$die_h - $corner}]
foreach entry [macro_rows $die_w $die_h $notch_x $notch_y] {
    lassign $entry role x y
    if {$x < 3 * $halo} {
        set west_top [expr {min($west_top, $y - $halo - 1.0)}]
    }
}
spread_pins [port_group csr_*] west [expr {$middle + 4.0}] [expr {min($middle + 50.0, $west_top)}]

# ----------------------------------------------------------------------------
# AXI4 read master, south edge
# ----------------------------------------------------------------------------

set axi [port_group {axi_arvalid axi_arready axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst*
                     axi_rvalid axi_rready axi_rid* axi_rresp* axi_rlast axi_rdata*}]
spread_pins $axi south [expr {0.1 * $die_w}] [expr {0.9 * $die_w}]

# ----------------------------------------------------------------------------
# Triangle port, inner edges of the notch
# ----------------------------------------------------------------------------

# Bit i of the three corners is one slice of the crossbar, which reads bit
# i of every bank. The three pins of a slice sit side by side, so that a
# slice never straddles the inner corner, whose tracks every net between
# the two edges would have to share. The slices fill both edges from the
# inner corner outwards in the ratio of their lengths, and the header and
# the handshake take the far end of the vertical edge.
set control [port_group {tri_valid tri_credit tri_credit_ready}]
set header {}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend header [lindex [port_group [list "tri_data\\\[$bit\\\]"]] 0]
}
set slices {}
for {set bit 0} {$bit < 256} {incr bit} {
    set slice {}
    foreach corner {0 1 2} {
        lappend slice [lindex [port_group [list "tri_data\\\[[expr {64 + 256 * $corner + $bit}]\\\]"]] 0]
    }
    lappend slices $slice
}

set offset $::env(NOTCH_PIN_OFFSET)
set vertical_from [expr {$notch_y + $offset}]
set vertical_to [expr {$die_h - $corner}]
set horizontal_from [expr {$notch_x + $offset}]
set horizontal_to [expr {$die_w - $corner}]
set vertical_length [expr {$vertical_to - $vertical_from}]
set horizontal_length [expr {$horizontal_to - $horizontal_from}]

# NOTCH_VERTICAL_SHARE, where set, fixes the share of the vertical edge
# instead, because every net to the horizontal edge that starts west of the
# corner crosses the corridor under the notch.
set pin_count [expr {3 * [llength $slices] + [llength $header] + [llength $control]}]
set vertical_share [expr {$vertical_length / ($vertical_length + $horizontal_length)}]
if {[info exists ::env(NOTCH_VERTICAL_SHARE)] && $::env(NOTCH_VERTICAL_SHARE) ne ""} {
    set vertical_share $::env(NOTCH_VERTICAL_SHARE)
}
set vertical_pins [expr {round($pin_count * $vertical_share)}]
set vertical_slices [expr {($vertical_pins - [llength $header] - [llength $control]) / 3}]

set vertical_names [concat {*}[lrange $slices 0 [expr {$vertical_slices - 1}]] $header $control]
set horizontal_names [concat {*}[lrange $slices $vertical_slices end]]
spread_pins $vertical_names notch_v $vertical_from $vertical_to
spread_pins $horizontal_names notch_h $horizontal_from $horizontal_to
puts "pins  $vertical_slices slices and the header on the vertical notch edge, [expr {256 - $vertical_slices}] slices on the horizontal one"

# ----------------------------------------------------------------------------
# Keep-out along the notch
# ----------------------------------------------------------------------------

# Raster setup sits in the notch, so no wire of the block may come within a
# wide-metal spacing of its edges. The cross layers of each edge get a strip
# of routing blockage 0.1 um wide, because a via on their last track left
# the pad on the pin layer too close to the notch, and the router did not
# mend that. The pin layers themselves stay open to the pins.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set strip 0.1
foreach layer {M3 M5 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round(($notch_x - $strip) * $dbu)}] [expr {round($notch_y * $dbu)}] \
        [expr {round($notch_x * $dbu)}] [expr {round($die_h * $dbu)}]
}
foreach layer {M2 M4 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round($notch_x * $dbu)}] [expr {round(($notch_y - $strip) * $dbu)}] \
        [expr {round($die_w * $dbu)}] [expr {round($notch_y * $dbu)}]
}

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
