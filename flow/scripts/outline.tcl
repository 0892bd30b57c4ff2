# ============================================================================
# outline.tcl  Die and core outline from cell and macro area
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set aspect      $::env(SHP_DIE_ASPECT)
set spine       $::env(SHP_SPINE_WIDTH)
set channel     $::env(SHP_CHANNEL_HEIGHT)
set block_halo  $::env(SHP_BLOCK_HALO)

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc master_size {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Standard-cell area after the scan swap
# ----------------------------------------------------------------------------

# Every DFFHQN is counted as its SDFH twin, because the swap follows the
# floorplan and the outline must hold the scan flops at the target density.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_.*)$} $name -> drive suffix]} {
    set twin [$db findMaster "SDFHx${drive}_${suffix}"]
    if {$twin != "NULL"} {
      set master $twin
    }
  }
  lassign [master_size $master] width height
  set cell_area [expr {$cell_area + $width * $height}]
}
puts [format "outline: standard-cell area %.1f um2" $cell_area]

# ----------------------------------------------------------------------------
# Level outlines
# ----------------------------------------------------------------------------

switch $::env(DESIGN_NAME) {
  shp_bank {
    set macro_halo $::env(SHP_MACRO_HALO)

    # Macro groups along the outer edges: two table pairs, four head pairs
    set table [$db findMaster fakeram_256x128]
    set head  [$db findMaster fakeregfile_128x64]
    lassign [master_size $table] table_w table_h
    lassign [master_size $head] head_w head_h
    set table_pair [expr {2 * $table_w + $::env(SHP_TABLE_CHANNEL)}]
    set head_pair  [expr {2 * $head_w + $::env(SHP_HEAD_CHANNEL)}]
    # Area lost to rows: the north band of tables and heads with the gaps
    # between them, and the two head pairs under the first table pair. Rows in
    # the pin channels and gaps are too short for taps and count as lost.
    set gap [expr {2 * $macro_halo}]
    set table_band [expr {(2 * $table_pair + 2 * $gap) * ($table_h + $macro_halo)}]
    set head_band  [expr {(2 * $head_pair + $gap + $macro_halo) * ($head_h + $macro_halo)}]
    set west_heads [expr {(2 * $head_pair + $gap + $macro_halo) * ($head_h + 2 * $macro_halo)}]
    set blocked [expr {$table_band + $head_band + $west_heads}]
    set core_area [expr {$blocked + $cell_area / $::env(SHP_UTILIZATION)}]

    # Four banks and the spine make a die of the given aspect:
    # 2 W + spine = aspect (2 H + channel), W H = core area. The core margins
    # are small enough to leave out here.
    set a [expr {$aspect}]
    set b [expr {$aspect * $channel / 2.0 - $spine / 2.0}]
    set height [expr {(-$b + sqrt($b * $b + 4.0 * $a * $core_area)) / (2.0 * $a)}]
    set width  [expr {$core_area / $height}]

    set north_row [expr {2 * ($table_pair + 2 * $macro_halo) + 2 * ($head_pair + 2 * $macro_halo)}]
    if {$width < $north_row} {
      puts "outline: width $width widened to hold the north macro row"
      set width $north_row
    }
  }
  shp_selector {
    # Selector fills the spine between its halos
    set width  [expr {floor(($spine - 2 * $block_halo) / 1.08) * 1.08}]
    set height [expr {$cell_area / $::env(SHP_UTILIZATION) / $width}]
  }
  shp_top {
    set bank     [$db findMaster shp_bank]
    set selector [$db findMaster shp_selector]
    if {$bank == "NULL" || $selector == "NULL"} {
      utl::error FLW 901 "outline: the partitions' abstracts are not loaded"
    }
    lassign [master_size $bank] bank_w bank_h
    set width  [expr {2 * $bank_w + $spine}]
    set height [expr {2 * $bank_h + $channel}]
  }
  default {
    utl::error FLW 902 "outline: no outline rule for $::env(DESIGN_NAME)"
  }
}

# ----------------------------------------------------------------------------
# Snap and publish
# ----------------------------------------------------------------------------

# Partitions snap to whole pairs of rows, so that a mirrored copy keeps its
# rail order, and to 1.08 um (20 sites) across.
# The width is rounded up and the height then taken to the nearest row pair
# that keeps the area.
if {$::env(DESIGN_NAME) == "shp_top"} {
  set width  [snap_up $width $site_width]
  set height [snap_up $height $row_height]
} else {
  set area   [expr {$width * $height}]
  set width  [snap_up $width 1.08]
  set pair   [expr {2 * $row_height}]
  set height [expr {round($area / $width / $pair) * $pair}]
}

# The rails of the outer rows would cross the die edge, so the core keeps a
# margin of two rows inside it.
set margin [expr {2 * $row_height}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
puts [format "outline: %s core %.3f x %.3f um, %.0f um2" $::env(DESIGN_NAME) $width $height [expr {$width * $height}]]
