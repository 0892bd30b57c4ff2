# ============================================================================
# pdn_channels_open.tcl  Open the macro channels to M5 routing again
# ============================================================================

foreach obstruction $::shp_channel_blocks {
  odb::dbObstruction_destroy $obstruction
}
puts "pdn: [llength $::shp_channel_blocks] macro channels open to M5 routing"
