# ==============================================================================
# strip_release.tcl  Release the port strip blockage after global placement
# ==============================================================================

foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
