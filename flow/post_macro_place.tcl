# ============================================================================
# post_macro_place.tcl  Channels opened to placement
# ============================================================================

# The macro placer covers the gaps between fixed macros with soft blockages,
# which would push the slice and window logic out of its channels. They are
# removed. The rows cut at the halo still keep cells off the macros.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "floorplan  $removed soft blockages removed"

