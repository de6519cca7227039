# ============================================================================
# macros.tcl  Bank tile and window macro rows
# ============================================================================

# ----------------------------------------------------------------------------
# Row plan
# ----------------------------------------------------------------------------

# Returns one {role x y orient} entry per macro for an L outline of the given
# bounding box and notch corner, for as many banks as the design has. Every
# macro keeps its pins (left edge at R0) facing a channel: the data SRAM of a
# tile is mirrored (MY) so that its pins face the directory RFs across the
# slice channel.
proc macro_rows {width height notch_x notch_y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set halo    $::env(MACRO_HALO)
    set channel $::env(TILE_CHANNEL)
    set window_channel $::env(WINDOW_CHANNEL)
    set band    $::env(SOUTH_BAND)
    set column  $::env(NOTCH_COLUMN)

    foreach {key master} {
        data fakeram7_256x256  rf fakeregfile_64x64
        slot fakeram_256x128   link fakeregfile_128x64
    } {
        set cell [$db findMaster $master]
        set w($key) [expr {[$cell getWidth] / 1000.0}]
        set h($key) [expr {[$cell getHeight] / 1000.0}]
    }

    # Macro origins sit on the M4 track pitch, so that the left-edge pins of
    # R0 and MY copies land on tracks. Neighbouring macros keep the
    # wide-metal spacing of M1 to M4 (0.072 um) between their blockages,
    # which the router checks like wires. Stacked RFs therefore stand one
    # step of the pitch beyond that gap.
    set pitch 0.048
    set site  0.054
    set gap   0.072
    set rf_step [expr {ceil(($h(rf) + $gap) / $pitch) * $pitch}]
    set link_step [expr {ceil(($h(link) + $gap) / $pitch) * $pitch}]
    set rf_offset [expr {ceil(($w(data) + $channel) / $site) * $site}]
    set tile [expr {$rf_offset + ceil(($w(rf) + $gap) / $site) * $site}]
    set tile_h [expr {max($h(data), 2 * $rf_step + $h(rf))}]

    set plan {}

    # One bank in three goes to the west arm, the others to the south strip
    set banks 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
            incr banks
        }
    }
    set arm_banks [expr {$banks / 3}]
    set strip_banks [expr {$banks - $arm_banks}]

    # South strip: banks from the east edge, and the link RFs at the west
    # end, facing a channel along the west edge
    set strip_y [expr {ceil($band / $pitch) * $pitch}]
    for {set k 0} {$k < $strip_banks} {incr k} {
        set x [expr {round(($width - ($k + 1) * $tile) / $site) * $site}]
        lappend plan [list bank$k.data $x $strip_y MY]
        set rf_x [expr {$x + $rf_offset}]
        foreach field {tag seen next} index {0 1 2} {
            lappend plan [list bank$k.$field $rf_x [expr {$strip_y + $index * $rf_step}] R0]
        }
    }
    set link_x [expr {ceil($window_channel / $site) * $site}]
    set link_top [expr {$strip_y + $h(data)}]
    set link_y [expr {floor(($link_top - $link_step - $h(link)) / $pitch) * $pitch}]
    lappend plan [list window.link_even $link_x $link_y R0]
    lappend plan [list window.link_odd $link_x [expr {$link_y + $link_step}] R0]

    # West arm: the other banks from the notch column, then the window SRAMs
    set arm_y [expr {floor(($height - $tile_h) / $pitch) * $pitch}]
    set arm_right [expr {$notch_x - $column}]
    set x $arm_right
    for {set k $strip_banks} {$k < $banks} {incr k} {
        set x [expr {round(($arm_right - ($k - $strip_banks + 1) * $tile) / $site) * $site}]
        lappend plan [list bank$k.data $x $arm_y MY]
        set rf_x [expr {$x + $rf_offset}]
        foreach field {tag seen next} index {0 1 2} {
            lappend plan [list bank$k.$field $rf_x [expr {$arm_y + $index * $rf_step}] R0]
        }
    }
    set odd_x [expr {floor(($x - $gap - $w(slot)) / $site) * $site}]
    set even_x [expr {floor(($odd_x - $window_channel - $w(slot)) / $site) * $site}]

    # A margin too narrow for rows beyond the halo goes to the gap between
    # the window and the arm's last bank instead, so that no sliver of rows
    # is left along the west edge.
    if {$even_x < 3 * $halo} {
        set even_x 0.0
        set odd_x [expr {ceil(($w(slot) + $window_channel) / $site) * $site}]
    }
    lappend plan [list window.slot_odd $odd_x $arm_y R0]
    lappend plan [list window.slot_even $even_x $arm_y MY]

    return $plan
}

# Size of the macro that a role names
proc macro_role_master {role} {
    switch -glob $role {
        bank*.data       { return fakeram7_256x256 }
        bank*            { return fakeregfile_64x64 }
        window.slot_*    { return fakeram_256x128 }
        window.link_*    { return fakeregfile_128x64 }
    }
    error "unknown macro role $role"
}

# Role of a macro instance, from its master and hierarchy names
proc macro_role {inst} {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set bank {(?:u_bank_|gen_bank\\?\[)(\d+)}
    switch $master {
        fakeram7_256x256 {
            if {[regexp "${bank}.*u_data\\W" $name -> b]} { return bank$b.data }
        }
        fakeregfile_64x64 {
            if {[regexp "${bank}.*u_rf_(tag|seen|next)\\W" $name -> b f]} { return bank$b.$f }
        }
        fakeram_256x128 {
            if {[regexp {u_window\W.*u_slot_(even|odd)\W} $name -> s]} { return window.slot_$s }
        }
        fakeregfile_128x64 {
            if {[regexp {u_window\W.*u_link_(even|odd)\W} $name -> s]} { return window.link_$s }
        }
    }
    return ""
}

# The outline script reads the plan alone
if {[info exists ::macro_rows_only]} {
    return
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
lassign [outline_corners] die_w die_h notch_x notch_y

foreach entry [macro_rows $die_w $die_h $notch_x $notch_y] {
    lassign $entry role x y orient
    set planned($role) [list $x $y $orient]
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set role [macro_role $inst]
    if {$role eq "" || ![info exists planned($role)]} {
        utl::error FLW 901 "Macro [$inst getName] ([[$inst getMaster] getName]) has no place in the rows."
    }
    if {[info exists placed($role)]} {
        utl::error FLW 902 "Macros [$inst getName] and $placed($role) both match $role."
    }
    set placed($role) [$inst getName]
}

foreach role [lsort [array names planned]] {
    if {![info exists placed($role)]} {
        utl::error FLW 903 "No macro matches $role."
    }
    lassign $planned($role) x y orient
    place_macro -macro_name $placed($role) -location [list $x $y] -orientation $orient -exact
    [$block findInst $placed($role)] setPlacementStatus FIRM
    puts [format "macro %-18s %-44s %8.3f %8.3f %s" $role $placed($role) $x $y $orient]
}
