# ============================================================================
# eco.tcl  Last timing repair on the routed database
# ============================================================================

# Sourced ahead of the filler step, on the detailed-routed database. Cells
# that the repair adds or changes are placed among the routed ones, their
# nets lose their wires and are routed again, and the rest stays as routed.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extracted parasitics, one read a corner
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
puts [format "eco: before, worst setup %.1f ps, worst hold %.1f ps" $setup_before $hold_before]
if {$setup_before >= $::env(SHP_ECO_SETUP_MARGIN) && $hold_before >= $::env(SHP_ECO_HOLD_MARGIN)} {
  puts "eco: nothing to repair"
  return
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(SHP_ECO_SETUP_MARGIN) -verbose
repair_timing -hold -setup_margin $::env(SHP_ECO_SETUP_MARGIN) -hold_margin $::env(SHP_ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement

# Nets of every cell that is new, resized or moved lose their wires.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $cells $name] && [dict get $cells $name] == $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
global_connect

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts [format "eco: after, worst setup %.1f ps, worst hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
