# ============================================================================
# cts_repair.tcl  Constraints and timing repair once the tree is built
# ============================================================================

# Memory clock pins go back onto the register tree before any timing.
if {[info exists ::shp_macro_clocks]} {
  source [file join [file dirname [info script]] macro_clocks_attach.tcl]
}

# A partition's clock pin stands at the ordinary pin pitch among its reset
# and scan pins, where a wire at twice the spacing cannot keep its rule, and
# global route overflowed by one track at u_bank3's clock pin. The tree's
# nets into the partitions are therefore routed at the plain rule.
if {[info exists ::env(SHP_PLAIN_PARTITION_CLOCKS)]} {
  set plain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != "CLOCK" || [$net getNonDefaultRule] == "NULL"} {
        continue
      }
      $net setNonDefaultRule NULL
      lappend plain [$net getName]
    }
  }
  puts "cts: plain rule on [llength $plain] clock nets into partitions: $plain"
}

# Clock gates at the partition edges
if {[info exists ::env(SHP_EDGE_VIEWS)]} {
  align_edge_gates
}

# Port budgets are set from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
source $::env(SHP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: worst setup slack [format %.1f [sta::worst_slack -max]] ps, worst hold slack [format %.1f [sta::worst_slack -min]] ps"
