# ============================================================================
# macro_clocks_attach.tcl  Memory clock pins onto the nearest tree leaf
# ============================================================================

set block [ord::get_db_block]

# Leaf nets of the register tree, with the location of their driver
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
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list $net {*}[[$iterm getInst] getLocation]]
    }
  }
}

foreach entry $::shp_macro_clocks {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] x y
  set origin_net [$block findNet $net_name]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best == ""} {
    set best $origin_net
  }
  [$inst findITerm $pin] connect $best
}
puts "clocks: [llength $::shp_macro_clocks] memory clock pins joined to the register tree"
