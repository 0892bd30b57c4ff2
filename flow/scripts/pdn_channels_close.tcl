# ============================================================================
# pdn_channels_close.tcl  Keep core M5 straps out of macro channels
# ============================================================================

# A channel between two macros is narrower than the 14 um that a row needs,
# so it holds no rows, and a core M5 strap in it feeds nothing. At the
# bank's 2.7 um strap pitch the straps took some 15% of the M5 tracks in the
# channel of the second table pair, through whose mouth the read data of
# both its tables run down to the read multiplexer, and global route
# overflowed there on M5. Each channel is blocked on M5 while the grid is
# built, and opened again afterwards.

set block [ord::get_db_block]
set m5    [[[ord::get_db] getTech] findLayer M5]
set limit [expr {round(14.0 * [$block getDbUnitsPerMicron])}]

set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}

set ::shp_channel_blocks {}
foreach west $boxes {
  # Nearest macro to the east that shares part of this one's height
  set nearest ""
  foreach east $boxes {
    if {[$east xMin] < [$west xMax] || [$east yMin] >= [$west yMax] || [$east yMax] <= [$west yMin]} {
      continue
    }
    if {$nearest == "" || [$east xMin] < [$nearest xMin]} {
      set nearest $east
    }
  }
  if {$nearest == "" || [$nearest xMin] - [$west xMax] >= $limit} {
    continue
  }
  set low  [expr {max([$west yMin], [$nearest yMin])}]
  set high [expr {min([$west yMax], [$nearest yMax])}]
  lappend ::shp_channel_blocks [odb::dbObstruction_create $block $m5 [$west xMax] $low [$nearest xMin] $high]
}
puts "pdn: [llength $::shp_channel_blocks] macro channels kept free of core M5 straps"
