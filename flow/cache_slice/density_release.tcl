# The density caps of the channels (macro_place.tcl) shape global placement only. The
# legalizer refuses the taps and edge cells that stand under them, so they go before it.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
