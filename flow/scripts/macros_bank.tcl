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

# The memories' M4 pins are 24 nm wide at the pin edge. Where an M5 track
# crosses a pin column, or no M3 track does, the router's access to the
# pins beside the supply bars failed (over 1,000 spacing faults at three
# head macros). Each macro is moved by the least distance, up to 72 nm,
# that puts an M3 track inside the pin column and no M5 track.
proc tracks_near {layer_name low high} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set found {}
  for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
    lassign [$grid getGridPatternX $index] origin count step
    set first [expr {max(0, ($low - $origin) / $step)}]
    for {set track $first} {$track < $count} {incr track} {
      set x [expr {$origin + $track * $step}]
      if {$x > $high} {
        break
      }
      if {$x >= $low} {
        lappend found $x
      }
    }
  }
  return $found
}

proc align_pins {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set core [$block getCoreArea]
  set pin_width 24
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12} {
    set shifted [expr {$x + 6 * $step}]
    if {$shifted < [$core xMin] || $shifted + $width > [$core xMax]} {
      continue
    }
    set pin [expr {$mirrored ? $shifted + $width - $pin_width : $shifted}]
    if {[llength [tracks_near M3 [expr {$pin + 3}] [expr {$pin + $pin_width - 3}]]] > 0 &&
        [llength [tracks_near M5 [expr {$pin + 1}] [expr {$pin + $pin_width - 1}]]] == 0} {
      $inst setPlacementStatus PLACED
      $inst setLocation $shifted $y
      return
    }
  }
  utl::error FLW 924 "macros: no position within 72 nm puts $name's pins on track"
}

# A facing pair: the west macro mirrored so that both pin edges face the
# shared channel. Location is the pair's lower-left corner. An east macro
# given MY faces east instead, away from the channel.
# The placer snaps a macro to the M4 tracks of its pins, which can lift it
# past the core's north edge, so a pair that ends above the core is moved
# down by one track at a time.
proc place_pair {west east x y channel {east_orient R0}} {
  set block [ord::get_db_block]
  set master [[$block findInst $west] getMaster]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set core_top [[$block getCoreArea] yMax]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    place_macro -macro_name $west -location [list $x $y] -orientation MY
    place_macro -macro_name $east -location [list [expr {$x + $width + $channel}] $y] -orientation $east_orient
    set top [expr {max([[[$block findInst $west] getBBox] yMax], [[[$block findInst $east] getBBox] yMax])}]
    if {$top <= $core_top} {
      break
    }
    set y [expr {$y - 0.048}]
    foreach name [list $west $east] {
      [$block findInst $name] setPlacementStatus PLACED
    }
  }
  align_pins $west
  align_pins $east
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

# The rows begin at the east halo of this row, since the channels are too
# narrow for rows, so the placer put the cells of the east pair's pins
# there. With that pair facing inward, the wires of both its macros crossed
# the east macro on M6, some 120 nets where M1 to M4 are blocked, and global
# route overflowed at its east edge. Its east macro therefore faces the
# logic, and only its partner's pins remain in the channel.
set x $core_x
set y [expr {$core_y - $table_h - 2 * $halo - $head_h}]
place_pair [lindex $heads 4] [lindex $heads 5] $x $y $head_channel
set x [expr {$x + $head_pair + 2 * $halo}]
place_pair [lindex $heads 6] [lindex $heads 7] $x $y $head_channel MY

# ----------------------------------------------------------------------------
# Head macro pin columns
# ----------------------------------------------------------------------------

# Pins 0.144 um apart that the router reached by vias from M5 broke the
# cut and end-of-line spacing between neighbours, at a different head
# macro in each run. M5 is blocked over each pin column, so that every pin
# is reached along M4 from outside the macro.
set m5 [[$db getTech] findLayer M5]
set reach [expr {round(0.060 * $dbu)}]
foreach name $heads {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  set edge [expr {[$inst getOrient] in {MY R180} ? [$box xMax] : [$box xMin]}]
  odb::dbObstruction_create $block $m5 [expr {$edge - $reach}] [$box yMin] [expr {$edge + $reach}] [$box yMax]
}

# ----------------------------------------------------------------------------
# Room under the second table pair
# ----------------------------------------------------------------------------

# The read data of all four tables meet in a multiplexer below the second
# pair, and its 512 inputs, their buffers and the tables' hold buffers packed
# that area to 117% of the routing it holds, which left about 200 detailed
# routing faults there. Cells are held to a lower density in a band below the
# pair, so that the multiplexer spreads out. At 45% the cells pushed out
# of the band crowded the area below it instead.
set band_height 16.0
set pair_low  [[[$block findInst [lindex $tables 2]] getBBox] xMin]
set pair_high [[[$block findInst [lindex $tables 3]] getBBox] xMax]
set pair_base [[[$block findInst [lindex $tables 2]] getBBox] yMin]
set band [list [expr {$pair_low / double($dbu)}] [expr {$pair_base / double($dbu) - $halo - $band_height}] \
               [expr {$pair_high / double($dbu)}] [expr {$pair_base / double($dbu) - $halo}]]
if {$::env(SHP_READ_BAND_DENSITY) > 0} {
  create_blockage -region $band -max_density $::env(SHP_READ_BAND_DENSITY)
}

puts "macros: 12 placed, north row gap [format %.2f $gap] um, read multiplexer band $band"
