# ============================================================================
# post_global_place.tcl  Scan chains and density limits after placement
# ============================================================================

source [file join [file dirname [info script]] scan.tcl]

scan_stitch

# Density limits end with global placement
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
