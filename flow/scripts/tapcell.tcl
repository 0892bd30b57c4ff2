# ============================================================================
# tapcell.tcl  Row cutting and well taps
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set min_row [expr {round(14.0 * $dbu)}]

# ----------------------------------------------------------------------------
# Rows split at hard placement blockages
# ----------------------------------------------------------------------------

# The tap cutter sees only macros, so rows through a keep-out are split here
# to keep taps and endcaps out of it. Rows within one row height of the
# keep-out are split too, because their rails there are cut by the
# keep-out's obstructions and their cells would lose a supply.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set reach [$row_box dy]
    if {[$row_box yMin] > [$box yMax] + $reach || [$row_box yMax] < [$box yMin] - $reach ||
        [$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} {
      continue
    }
    set site    [$row getSite]
    set pitch   [$row getSpacing]
    set name    [$row getName]
    set orient  [$row getOrient]
    set y       [$row_box yMin]
    set x_start [$row_box xMin]
    set x_end   [$row_box xMax]
    odb::dbRow_destroy $row

    set west_sites [expr {([$box xMin] - $x_start) / $pitch}]
    if {$west_sites * $pitch >= $min_row} {
      odb::dbRow_create $block ${name}_w $site $x_start $y $orient HORIZONTAL $west_sites $pitch
    }
    set east_start [expr {$x_start + (([$box xMax] - $x_start + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {($x_end - $east_start) / $pitch}]
    if {$east_sites * $pitch >= $min_row} {
      odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

# ----------------------------------------------------------------------------
# Taps and endcaps
# ----------------------------------------------------------------------------

# Rows shorter than 14 um get no tap, so none is kept.
set halo $::env(SHP_ROW_HALO)
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo \
  -row_min_width 14
