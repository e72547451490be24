# The legalizer takes the tap cells under a density limit for misplaced, so
# the limits of the scoreboard's room and of the strips are lifted once
# global placement has spread the cells; legalization then moves them only
# a little.

set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if { [$blockage getInstance] == "NULL" && [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}
