# ============================================================================
# pins.tcl  Pin placement by interface and edge
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

set ::placed_pins {}

proc bit_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

proc base_name {name} {
  regsub {\[[0-9]+\]$} $name "" base
  return $base
}

# Pins whose port name matches one of the patterns, in pattern order, then
# by bit.
proc find_pins {patterns {filter ""}} {
  set block [ord::get_db_block]
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[lsearch -exact $::placed_pins $name] >= 0 || [lsearch -exact $found $name] >= 0} {
        continue
      }
      if {![string match $pattern [base_name $name]]} {
        continue
      }
      if {$filter != "" && ![{*}$filter $name]} {
        continue
      }
      lappend group $name
    }
    set group [lsort -command {apply {{a b} {
      set c [string compare [base_name $a] [base_name $b]]
      if {$c != 0} { return $c }
      return [expr {[bit_index $a] - [bit_index $b]}]
    }}} $group]
    lappend found {*}$group
  }
  return $found
}

# Place pins on one edge between two distances from its low end, on the
# layer's tracks, spread as widely as the span allows up to the given
# number of tracks.
proc place_edge {names edge layer_name from to {widest 4}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set die   [$block getDieArea]
  if {$edge == "west" || $edge == "east"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set low  [expr {round($from * $dbu)}]
  set high [expr {round($to * $dbu)}]
  set usable {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend usable $track
    }
  }
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {min($widest, [llength $usable] / $count)}]
  if {$step < 2} {
    utl::error FLW 911 "pins: $count pins do not fit $edge from $from to $to um on $layer_name"
  }
  set width  [expr {[$layer getWidth] / double($dbu)}]
  set length [expr {4 * $width}]
  set die_w  [expr {[$die dx] / double($dbu)}]
  set die_h  [expr {[$die dy] / double($dbu)}]
  set first  [expr {([llength $usable] - $step * ($count - 1)) / 2}]
  set index  $first
  foreach name $names {
    set track [expr {[lindex $usable $index] / double($dbu)}]
    switch $edge {
      west  { set location [list 0.0 $track];    set size [list $length $width] }
      east  { set location [list $die_w $track]; set size [list $length $width] }
      south { set location [list $track 0.0];    set size [list $width $length] }
      north { set location [list $track $die_h]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    lappend ::placed_pins $name
    incr index $step
  }
  puts "pins: [llength $names] on $edge $layer_name from $from to $to um"
}

# ----------------------------------------------------------------------------
# Level pin plans
# ----------------------------------------------------------------------------

set horizontal M4
set vertical   M5
set margin     1.0
set pin_pitch  0.192

switch $::env(DESIGN_NAME) {
  shp_bank {
    # Selector interface on the east edge, rising from the corner in the
    # order of the selector's own pins. The selector's top stands one
    # junction below the bank's corner, so the row starts that much further
    # from the corner and each pin meets its selector pin on one track.
    set to_selector [find_pins {cand_valid cand_seq cand_last cand_more elig pending rq_done shape_valid \
      shape_below scrub_wrap init_done grant_valid release_valid cand_tunnel rq_done_tunnel release_tunnel \
      cand_length cand_finish shape_start}]
    set from [expr {$margin + $::env(SHP_JUNCTION)}]
    place_edge $to_selector east $horizontal $from [expr {$from + $pin_pitch * [llength $to_selector]}]

    # Events, responses, clock, reset and scan on the south edge. Time comes
    # in at the corner from the channel, which leads it to the selector's
    # north edge clear of the narrow gap beside the selector.
    set to_top [find_pins {ev_* rsp_* stat_* clk rst_n scan_* vt}]
    set span   [expr {$pin_pitch * [llength $to_top]}]
    place_edge $to_top south $vertical [expr {$die_w - $margin - $span}] [expr {$die_w - $margin}]
  }

  shp_selector {
    # Bank b of the packed candidate buses. Banks 0 to 3 stand north-west,
    # north-east, south-west and south-east of the selector.
    # Fields in the order of the bank's own pins, which rise from its
    # interface corner
    set ::per_bank {cand_valid 1 cand_seq 1 cand_last 1 cand_more 1 elig 1 pending 1 rq_done 1
                    shape_valid 1 shape_below 1 scrub_wrap 1 init_done 1 grant_valid 1 release_valid 1
                    cand_tunnel 10 rq_done_tunnel 10 release_tunnel 10 cand_length 16
                    cand_finish 40 shape_start 40}
    proc of_bank {bank name} {
      set width [dict get $::per_bank [base_name $name]]
      return [expr {[bit_index $name] / $width == $bank}]
    }
    set bank_ports [dict keys $::per_bank]

    # North banks on the north edge, west and east of its middle, where time,
    # departure, credit and counters go toward the junction. South banks
    # take the top of the west and east edges at the bank's pin pitch, so
    # that every wire crosses the narrow gap beside the selector straight.
    set middle [find_pins {vt dep_* credit_in stat_*}]
    # Four tracks a pin, as the bank groups beside them get. At three, global
    # route overflowed along the edge where the middle row meets u_bank1's.
    set middle_span [expr {0.048 * 4 * [llength $middle]}]
    set middle_west [expr {($die_w - $middle_span) / 2.0}]
    set middle_east [expr {($die_w + $middle_span) / 2.0}]
    set spread 1000
    # Each bank's first field lies nearest its interface corner, so that the
    # wires between the two rows of pins do not cross.
    place_edge [lreverse [find_pins $bank_ports {of_bank 0}]] north $vertical $margin $middle_west $spread
    place_edge $middle north $vertical $middle_west $middle_east
    place_edge [find_pins $bank_ports {of_bank 1}] north $vertical $middle_east [expr {$die_w - $margin}] $spread
    foreach bank {2 3} side {west east} {
      set names [lreverse [find_pins $bank_ports [list of_bank $bank]]]
      set low [expr {$die_h - $margin - $pin_pitch * [llength $names]}]
      place_edge $names $side $horizontal $low [expr {$die_h - $margin}]
    }

    # Clock, reset and scan from the south end of the spine
    place_edge [find_pins {clk rst_n scan_*}] south $vertical $margin [expr {$die_w - $margin}]

    # Bank 0's and bank 1's candidate wires run along the north edge past
    # the middle row, and global route overflowed by one track in the top
    # rows beside the first time pins (run r12). A blockage covers the
    # eight rows under the edge and leaves their tracks to those wires. The
    # tap script cuts the rows under it, so those rows hold no cells.
    create_blockage -region [list 0.0 [expr {$die_h - 2.16}] $die_w $die_h] -max_density 50
  }

  shp_top {
    set spine   $::env(SHP_SPINE_WIDTH)
    set channel $::env(SHP_CHANNEL_HEIGHT)
    set spine_west [expr {($die_w - $spine) / 2.0}]
    set spine_east [expr {($die_w + $spine) / 2.0}]
    set channel_south [expr {($die_h - $channel) / 2.0}]
    set channel_north [expr {($die_h + $channel) / 2.0}]

    # Queue manager west and egress credit east, both in the channel
    place_edge [find_pins {act_* rq_* dep_*}] west $horizontal [expr {$channel_south + $margin}] [expr {$channel_north - $margin}]
    place_edge [find_pins egr_*] east $horizontal [expr {$channel_south + $margin}] [expr {$channel_north - $margin}]

    # Register port and its clock north, core clock, resets and scan south
    place_edge [find_pins reg_*] north $vertical [expr {$spine_west + $margin}] [expr {$spine_east - $margin}]
    place_edge [find_pins {clk rst_n scan_*}] south $vertical [expr {$spine_west + $margin}] [expr {$spine_east - $margin}]
  }
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

set missing {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $::placed_pins $name] < 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 912 "pins: no edge for [llength $missing] ports: [lrange $missing 0 9]"
}
