# ============================================================================
# macros_top.tcl  Banks, selector and keep-out at the top
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set center_x [expr {($core_x0 + $core_x1) / 2.0}]
set center_y [expr {($core_y0 + $core_y1) / 2.0}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Banks in the quadrants
# ----------------------------------------------------------------------------

# Banks 0 to 3 go north-west, north-east, south-west and south-east. The
# orientations bring every bank's interface corner to the die center.
set banks [instances_of shp_bank]
if {[llength $banks] != 4} {
  utl::error FLW 931 "macros: expected 4 banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_w [expr {[$bank_master getWidth] / double($dbu)}]
set bank_h [expr {[$bank_master getHeight] / double($dbu)}]

set places [list \
  [list $core_x0                     [expr {$core_y1 - $bank_h}] R0] \
  [list [expr {$core_x1 - $bank_w}]  [expr {$core_y1 - $bank_h}] MY] \
  [list $core_x0                     $core_y0                    MX] \
  [list [expr {$core_x1 - $bank_w}]  $core_y0                    R180]]

# The placer snaps a bank to the tracks of its pins, which can push it past
# the core's edge by part of a track, so it is moved back one M4 track at a
# time.
set core_box [$block getCoreArea]
foreach inst $banks place $places {
  lassign $place x y orientation
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set over_y [expr {[$box yMax] > [$core_box yMax]}]
    set over_x [expr {[$box xMax] > [$core_box xMax]}]
    if {!$over_x && !$over_y} {
      break
    }
    $inst setPlacementStatus PLACED
    set y [expr {$y - 0.048 * $over_y}]
    set x [expr {$x - 0.048 * $over_x}]
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    utl::error FLW 934 "macros: [$inst getName] does not fit the core"
  }
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Selector south of the channel junction
# ----------------------------------------------------------------------------

set selectors [instances_of shp_selector]
if {[llength $selectors] != 1} {
  utl::error FLW 932 "macros: expected 1 selector, found [llength $selectors]"
}
set selector [lindex $selectors 0]
set selector_master [$selector getMaster]
set selector_w [expr {[$selector_master getWidth] / double($dbu)}]
set selector_h [expr {[$selector_master getHeight] / double($dbu)}]

set selector_top [expr {$center_y - $::env(SHP_CHANNEL_HEIGHT) / 2.0 - $::env(SHP_JUNCTION)}]
set selector_x   [expr {$center_x - $selector_w / 2.0}]
set selector_y   [expr {$selector_top - $selector_h}]
if {$selector_y < $core_y0} {
  utl::error FLW 933 "macros: selector of $selector_h um does not fit under the junction"
}
place_macro -macro_name [$selector getName] -location [list $selector_x $selector_y] -orientation R0
$selector setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Process monitor keep-out
# ----------------------------------------------------------------------------

# The keep-out blocks cells and M1 to M7. Rows under it are split by the tap
# script, which reads this blockage.
lassign $::env(SHP_KEEPOUT) keep_w keep_h keep_dx keep_dy
set keep_x0 [expr {$center_x + $keep_dx - $keep_w / 2.0}]
set keep_y0 [expr {$center_y + $keep_dy - $keep_h / 2.0}]
set keep_x1 [expr {$keep_x0 + $keep_w}]
set keep_y1 [expr {$keep_y0 + $keep_h}]

set blockage [odb::dbBlockage_create $block [um $keep_x0] [um $keep_y0] [um $keep_x1] [um $keep_y1]]
foreach level {1 2 3 4 5 6 7} {
  odb::dbObstruction_create $block [$tech findLayer M$level] \
    [um $keep_x0] [um $keep_y0] [um $keep_x1] [um $keep_y1]
}
puts [format "macros: keep-out %.2f %.2f %.2f %.2f" $keep_x0 $keep_y0 $keep_x1 $keep_y1]

# Wires that pass the keep-out turn at its corners, where global route was
# one track short at the south-west corner among packed cells (run r13).
# A ring of blockage around it holds no rows once the tap script has cut them.
set ring $::env(SHP_KEEPOUT_RING)
foreach {x0 y0 x1 y1} [list \
    [expr {$keep_x0 - $ring}] [expr {$keep_y0 - $ring}] [expr {$keep_x1 + $ring}] $keep_y0 \
    [expr {$keep_x0 - $ring}] $keep_y1 [expr {$keep_x1 + $ring}] [expr {$keep_y1 + $ring}] \
    [expr {$keep_x0 - $ring}] $keep_y0 $keep_x0 $keep_y1 \
    $keep_x1 $keep_y0 [expr {$keep_x1 + $ring}] $keep_y1] {
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $::env(SHP_KEEPOUT_RING_DENSITY)
}

# ----------------------------------------------------------------------------
# Channel ends at the spine
# ----------------------------------------------------------------------------

# Every event, response, time and scan net of both banks on a side crosses
# the last stretch of the channel before the spine, along with the
# queue-manager or credit nets. The placer had filled that stretch to its
# target density with event queue and interface cells, and global route
# overflowed there by one track in 27 places, so a blockage covers the
# length of the banks' pin rows. The tap script cuts the rows under it, so
# that stretch holds no cells, whatever its density limit.
set channel_low  [expr {$center_y - $::env(SHP_CHANNEL_HEIGHT) / 2.0}]
set channel_high [expr {$center_y + $::env(SHP_CHANNEL_HEIGHT) / 2.0}]
set spine_west   [expr {$center_x - $::env(SHP_SPINE_WIDTH) / 2.0}]
set spine_east   [expr {$center_x + $::env(SHP_SPINE_WIDTH) / 2.0}]
set row_reach    $::env(SHP_CHANNEL_END)
create_blockage -region [list [expr {$spine_west - $row_reach}] $channel_low $spine_west $channel_high] \
  -max_density $::env(SHP_CHANNEL_END_DENSITY)
create_blockage -region [list $spine_east $channel_low [expr {$spine_east + $row_reach}] $channel_high] \
  -max_density $::env(SHP_CHANNEL_END_DENSITY)
puts [format "macros: channel ends of %.1f um blocked, limit %d%%, rows cut by the tap script" $row_reach $::env(SHP_CHANNEL_END_DENSITY)]

# The spine's own rows at each mouth take the channel's wires as they turn
# into the spine. Packed there at the target density, they left global
# route one or two tracks short at the west mouth (runs r12 and r13), so
# they are blocked as well.
set mouth $::env(SHP_MOUTH_DEPTH)
create_blockage -region [list $spine_west $channel_low [expr {$spine_west + $mouth}] $channel_high] \
  -max_density $::env(SHP_MOUTH_DENSITY)
create_blockage -region [list [expr {$spine_east - $mouth}] $channel_low $spine_east $channel_high] \
  -max_density $::env(SHP_MOUTH_DENSITY)
puts [format "macros: spine mouths of %.1f um blocked, limit %d%%, rows cut by the tap script" $mouth $::env(SHP_MOUTH_DENSITY)]

# ----------------------------------------------------------------------------
# Wires across the gaps beside the selector
# ----------------------------------------------------------------------------

# A south bank's candidate pins face the selector's across a gap of under
# 2 um that holds no cells. Hold and slew buffers that the repairs put on
# these wires stood outside the gap, so each buffered wire ran through it
# twice, and 1,700 routing faults were left there. These nets join one
# partition pin to another and are kept free of buffers. Timed on the
# partitions' views, they held 41 ps of hold at the fast corner and 148 ps
# at the slow one without buffers.
set kept 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set owners [lsort [lmap iterm $iterms {[$iterm getInst] getName}]]
  if {$owners in {{u_bank2 u_selector} {u_bank3 u_selector}}} {
    $net setDoNotTouch 1
    incr kept
  }
}
if {$kept == 0} {
  utl::error FLW 934 "macros: no net joins a south bank to the selector"
}
puts "macros: $kept nets between the south banks and the selector kept free of buffers"
