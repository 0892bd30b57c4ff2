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

# Hold buffers from the earlier repairs on paths that now miss setup are
# taken out where the end's hold slack leaves room for them, 13 ps each at
# the fast corner, and 0.5 ps left. A bank output missed setup by 14 ps
# behind a hold buffer that its hold, with 14.5 ps in hand, did not need
# once routed.
set hold_margin  $::env(SHP_ECO_HOLD_MARGIN)
set setup_margin $::env(SHP_ECO_SETUP_MARGIN)
set spare {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -slack_max [expr {$setup_margin * 1e-12}]] {
  set hold [lindex [find_timing_paths -path_delay min -to [$path pin]] 0]
  set room [expr {[$hold slack] * 1e12 - 0.5}]
  foreach pin [[$path path] pins] {
    set inst [$pin instance]
    if {$inst == "NULL" || $room < 13.0} {
      continue
    }
    set name [get_full_name $inst]
    if {[string match hold* $name] && [lsearch -exact $spare $name] < 0 && [[$block findInst $name] isDoNotTouch] == 0} {
      lappend spare $name
      set room [expr {$room - 13.0}]
    }
  }
}
if {[llength $spare] > 0} {
  remove_buffers $spare
}
puts "eco: [llength $spare] hold buffers taken off paths that miss setup"

repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose

# Ends that the repair leaves short of hold get buffers at the register
# pin, where their setup slack pays for them. The repair took back such
# fixes at the selector's candidate inputs whenever setup slipped anywhere
# else, though each of those ends had 14 ps or more of setup in hand. A
# buffer is counted at 10 ps at the fast corner and 26 ps at the slow one.
# Output ports are left out, since a buffer there drives the port's load
# and cost 40 ps of setup where 26 were counted.
set padded 0
foreach path [find_timing_paths -path_delay min -group_path_count 2000 -slack_max [expr {$hold_margin * 1e-12}]] {
  set pin   [$path pin]
  set hold  [expr {[$path slack] * 1e12}]
  set setup [expr {[[lindex [find_timing_paths -path_delay max -to $pin] 0] slack] * 1e12}]
  set wanted  [expr {int(ceil(($hold_margin - $hold) / 10.0))}]
  set allowed [expr {int(floor(($setup - $setup_margin) / 26.0))}]
  set count   [expr {min($wanted, $allowed)}]
  if {$count <= 0} {
    continue
  }
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]] > 0} {
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm != "NULL" && [$iterm getNet] != "NULL" && [[$iterm getNet] isDoNotTouch]} {
    continue
  }
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $name] -buffer_name hold_pin -net_name hold_pin_net
  }
  incr padded
}
puts "eco: $padded register pins padded for hold"

# Slew and load limits, which hold buffers on long wires broke at the bank.
# A level may keep a share of the limits in hand for sign-off's extraction.
# The scan enable is held by case analysis in the level's constraints, so
# its tree has no slew in the repairs, while sign-off judges it in every
# mode. A level may free it for this repair alone.
set design_margin [expr {[info exists ::env(SHP_ECO_SLEW_MARGIN)] ? $::env(SHP_ECO_SLEW_MARGIN) : 0}]
set scan_free [expr {[info exists ::env(SHP_ECO_SCAN_FREE)] && $::env(SHP_ECO_SCAN_FREE)}]
if {$scan_free} {
  unset_case_analysis [get_ports scan_en]
}
repair_design -slew_margin $design_margin -cap_margin $design_margin
if {$scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}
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
