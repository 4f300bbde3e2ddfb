# mtu_top before legalization

# The channel blockages kept the logic out of the channels in global
# placement. They become soft here, so that the legalizer can put the
# repeaters of nets that cross the tile column into the channels, and the
# taps in the channel rows stay legal.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}
