# ============================================================================
# macro_clocks_detach.tcl  Memory clock pins off the tree builder's nets
# ============================================================================

# The tree builder puts memories on a macro tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off before the tree is built
# and joined to the register tree's leaves afterwards.
set ::shp_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL"} {
      continue
    }
    lappend ::shp_macro_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "clocks: [llength $::shp_macro_clocks] memory clock pins detached"
