# ============================================================================
# post_global_place.tcl  Input buffers, scan chains and density limits
# ============================================================================

source [file join [file dirname [info script]] scan.tcl]

# The placement stage buffered every port with the hold cell. The buffer
# that is the only load of an input port becomes the plain buffer, in the
# place that global placement gave it.
set block [ord::get_db_block]
set input_master [[ord::get_db] findMaster $::env(INPUT_PORT_BUFFER)]
set swapped 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        continue
    }
    set inst [[lindex $loads 0] getInst]
    if {[string match HB*xp67_* [[$inst getMaster] getName]] && [string match input* [$inst getName]]} {
        $inst swapMaster $input_master
        incr swapped
    }
}
puts "place  $swapped input port buffers are $::env(INPUT_PORT_BUFFER)"

scan_stitch

# Density limits end with global placement
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
