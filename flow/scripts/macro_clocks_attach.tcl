# ============================================================================
# macro_clocks_attach.tcl  Memory clock pins onto the nearest tree leaf
# ============================================================================

set block [ord::get_db_block]

# Net that a leaf net comes from through buffers and inverters, with the
# number of inverters passed, or "" where a clock gate or other cell lies
# on the way.
proc leaf_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [$net getName] $inverted]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inverted
    } elseif {![regexp {^BUF} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net == "NULL"} {
      return ""
    }
  }
  return ""
}

# Leaf nets of the register tree that carry the root clock ungated and in
# its own sense, with the location of their driver. A memory on a clock
# gate's leaf would be clocked only while that gate is enabled.
set leaves {}
set seen {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net == "NULL" || [lsearch -exact $seen [$net getName]] >= 0} {
    continue
  }
  lappend seen [$net getName]
  set source [leaf_source $net]
  if {$source == "" || [lindex $source 1] % 2 != 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
      lappend leaves [list $parent [lindex $source 0] {*}[[$iterm getInst] getLocation]]
    }
  }
}

# Each pin goes through a buffer of its own to the net that feeds the
# nearest leaf buffer, one level above the registers' leaves, where that
# leaf comes from the net the pin was taken from. The memories' clock pins
# lie at the bank's outer edge, 80 um or more from the nearest rows, and
# hung on a leaf with that wire they were clocked 200 ps after the
# registers, which the bank's timing view then gave as its latency and
# which cost hold buffers at every memory input.
#
# A net takes at most one memory buffer while another leaf's net of the
# same clock is left. Four buffers and their wires on one net doubled its
# load and made its 13 leaves 30 ps late, among them the registers of
# shape_start, which then missed their output budget by 39 ps.
set loaded {}
foreach entry $::shp_macro_clocks {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$block findInst $inst_name] getLocation] x y
  }
  set best ""
  set best_distance 0
  set free ""
  set free_distance 0
  foreach leaf $leaves {
    lassign $leaf net source leaf_x leaf_y
    if {$source != $net_name} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
    if {[lsearch -exact $loaded [$net getName]] < 0 && ($free == "" || $distance < $free_distance)} {
      set free $net
      set free_distance $distance
    }
  }
  if {$best == ""} {
    utl::error FLW 941 "clocks: no ungated leaf of $net_name for $inst_name/$pin"
  }
  if {$free != ""} {
    set best $free
  }
  lappend loaded [$best getName]
  $iterm connect $best
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [list "$inst_name/$pin"] \
    -buffer_name macro_clock -net_name macro_clock_net
}
puts "clocks: [llength $::shp_macro_clocks] memory clock pins buffered from [llength [lsort -unique $loaded]] nets above ungated leaves"
