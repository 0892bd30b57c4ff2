# ============================================================================
# macros_bank.tcl  Table and head macros along the bank's outer edges
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMax] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set halo   $::env(SHP_MACRO_HALO)

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# A facing pair: the west macro mirrored so that both pin edges face the
# shared channel. Location is the pair's lower-left corner.
# The placer snaps a macro to the M4 tracks of its pins, which can lift it
# past the core's north edge, so a pair that ends above the core is moved
# down by one track at a time.
proc place_pair {west east x y channel} {
  set block [ord::get_db_block]
  set master [[$block findInst $west] getMaster]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set core_top [[$block getCoreArea] yMax]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    place_macro -macro_name $west -location [list $x $y] -orientation MY
    place_macro -macro_name $east -location [list [expr {$x + $width + $channel}] $y] -orientation R0
    set top [expr {max([[[$block findInst $west] getBBox] yMax], [[[$block findInst $east] getBBox] yMax])}]
    if {$top <= $core_top} {
      break
    }
    set y [expr {$y - 0.048}]
    foreach name [list $west $east] {
      [$block findInst $name] setPlacementStatus PLACED
    }
  }
  foreach name [list $west $east] {
    set inst [$block findInst $name]
    if {[[$inst getBBox] yMax] > $core_top} {
      utl::error FLW 923 "macros: $name ends above the core"
    }
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Macros by master
# ----------------------------------------------------------------------------

set tables [instances_of fakeram_256x128]
set heads  [instances_of fakeregfile_128x64]
if {[llength $tables] != 4 || [llength $heads] != 8} {
  utl::error FLW 921 "macros: expected 4 table and 8 head macros, found [llength $tables] and [llength $heads]"
}

lassign [size_of fakeram_256x128] table_w table_h
lassign [size_of fakeregfile_128x64] head_w head_h
set table_channel $::env(SHP_TABLE_CHANNEL)
set head_channel  $::env(SHP_HEAD_CHANNEL)
set table_pair [expr {2 * $table_w + $table_channel}]
set head_pair  [expr {2 * $head_w + $head_channel}]

# ----------------------------------------------------------------------------
# North row
# ----------------------------------------------------------------------------

# Sorted names put the two macros of one wheel side by side, so neighbours
# form a pair. A leftover under 14 um would hold rows too short for taps and
# is shared out among the gaps instead.
set gap      [expr {2 * $halo}]
set row_used [expr {2 * $table_pair + 2 * $head_pair + 3 * $gap}]
set leftover [expr {$core_w - $row_used}]
if {$leftover < 0} {
  utl::error FLW 922 "macros: north row needs $row_used um, the bank core is $core_w um wide"
}
if {$leftover < 14.0 + $halo} {
  set gap [expr {$gap + $leftover / 3.0}]
}

set x $core_x
set y [expr {$core_y - $table_h}]
place_pair [lindex $tables 0] [lindex $tables 1] $x $y $table_channel
set x [expr {$x + $table_pair + $gap}]
place_pair [lindex $tables 2] [lindex $tables 3] $x $y $table_channel
set x [expr {$x + $table_pair + $gap}]

set y [expr {$core_y - $head_h}]
place_pair [lindex $heads 0] [lindex $heads 1] $x $y $head_channel
set x [expr {$x + $head_pair + $gap}]
place_pair [lindex $heads 2] [lindex $heads 3] $x $y $head_channel

# ----------------------------------------------------------------------------
# West edge under the first table pair
# ----------------------------------------------------------------------------

set x $core_x
set y [expr {$core_y - $table_h - 2 * $halo - $head_h}]
place_pair [lindex $heads 4] [lindex $heads 5] $x $y $head_channel
set x [expr {$x + $head_pair + 2 * $halo}]
place_pair [lindex $heads 6] [lindex $heads 7] $x $y $head_channel

puts "macros: 12 placed, north row gap [format %.2f $gap] um"
