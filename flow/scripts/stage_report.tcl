# ============================================================================
# stage_report.tcl  Timing, macros, supplies and cell counts of a stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(FLOW_STAGE)
set constraints [dict get {2_floorplan 2_floorplan.sdc 3_place 3_place.sdc 4_cts 4_cts.sdc
                           5_1_grt 5_1_grt.sdc 5_route 5_route.sdc 6_final 6_final.sdc} $stage]
load_design $stage.odb $constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set summary $::env(REPORTS_DIR)/stage_report.txt
set out [open $summary w]
puts $out [format "%-24s %s" stage $stage]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Routed stages are judged on their own guides, earlier ones on placement.
if {$stage in {4_cts 5_1_grt 5_route 6_final}} {
  set_propagated_clock [all_clocks]
}
# The extracted parasitics are read for each corner, since one read
# leaves the fast corner's hold a few ps off.
if {$stage == "6_final" && [file exists $::env(RESULTS_DIR)/6_final.spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  puts $out [format "%-24s %s" parasitics extracted]
} elseif {$stage == "5_1_grt" && [file exists $::env(RESULTS_DIR)/route.guide]} {
  read_guides $::env(RESULTS_DIR)/route.guide
  estimate_parasitics -global_routing
  puts $out [format "%-24s %s" parasitics global_route]
} else {
  estimate_parasitics -placement
  puts $out [format "%-24s %s" parasitics placement]
}

# ----------------------------------------------------------------------------
# Timing at both corners
# ----------------------------------------------------------------------------

set timing $::env(REPORTS_DIR)/stage_timing.rpt
report_worst_slack -max -digits 4 > $timing
report_worst_slack -min -digits 4 >> $timing
report_tns -max -digits 4 >> $timing
report_checks -path_delay max -group_path_count 20 -format end >> $timing
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $timing
report_checks -path_delay min -group_path_count 10 -format end >> $timing

# The limits are in ns and the kit's libraries in ps.
set to_ns [expr {[sta::time_ui_sta 1.0] * 1e9}]
puts $out [format "%-24s %.4f" setup_wns_ns [expr {[sta::worst_slack -max] * $to_ns}]]
puts $out [format "%-24s %.4f" setup_tns_ns [expr {[sta::total_negative_slack -max] * $to_ns}]]
puts $out [format "%-24s %.4f" hold_wns_ns  [expr {[sta::worst_slack -min] * $to_ns}]]

# Endpoints without a required time, outputs under case analysis excepted
set unconstrained $::env(REPORTS_DIR)/stage_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $unconstrained
set count 0
set handle [open $unconstrained]
while {[gets $handle line] >= 0} {
  if {[regexp {^Warning: There (is|are) ([0-9]+) unconstrained endpoint} $line -> verb number]} {
    incr count $number
  }
}
close $handle
puts $out [format "%-24s %d" unconstrained_endpoints $count]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal [format "%s leaves the core (%.3f %.3f %.3f %.3f)" [$inst getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  foreach other $macros {
    if {$other == $inst || [string compare [$other getName] [$inst getName]] < 0} {
      continue
    }
    set o [$other getBBox]
    if {[$o xMin] < [$box xMax] && [$box xMin] < [$o xMax] &&
        [$o yMin] < [$box yMax] && [$box yMin] < [$o yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
foreach line $illegal {
  puts "stage: illegal macro: $line"
}
puts $out [format "%-24s %d" macros [llength $macros]]
puts $out [format "%-24s %d" illegal_macros [llength $illegal]]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] == "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "stage: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
set grids_broken 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net == "NULL" || [llength [$net getSWires]] == 0} {
    incr grids_broken
    puts "stage: no grid on $net_name"
  } elseif {[catch {check_power_grid -net $net_name} connected] || !$connected} {
    incr grids_broken
    puts "stage: grid on $net_name is not connected"
  }
}
puts $out [format "%-24s %d" unconnected_supply_pins $unconnected]
puts $out [format "%-24s %d" broken_grids $grids_broken]

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

# Taps, fill and macros are left out of the placed count.
set cells 0
set flops 0
set buffers 0
set clock_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
    incr flops
  } elseif {[regexp {^(BUF|HB)} $master]} {
    incr buffers
  }
  if {[regexp {^clkbuf|^clkload|^delay|^cts} [$inst getName]]} {
    incr clock_cells
  }
}
puts $out [format "%-24s %d" placed_cells $cells]
puts $out [format "%-24s %d" flops $flops]
puts $out [format "%-24s %d" buffers $buffers]
puts $out [format "%-24s %d" clock_tree_cells $clock_cells]
puts $out [format "%-24s %.1f" cell_area_um2 [expr {[rsz::design_area] * 1e12}]]
close $out
puts "stage: summary in $summary"
