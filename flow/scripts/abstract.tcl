# ============================================================================
# abstract.tcl  Partition LEF and one corner's timing view
# ============================================================================

# The view is timed from the level's own constraints, read again with
# TIMING_VIEWS set so that they leave out the port drivers.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
set ::env(TIMING_VIEWS) 1

# Once the tree is built, the view carries its latency.
set built [expr {$::env(ABSTRACT_SOURCE) ni {2_floorplan 3_place}}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SHP_VIEW_SDC)
if {$built} {
  set_propagated_clock [all_clocks]
}
# A routed level's view is timed on its extracted wires.
if {$::env(ABSTRACT_SOURCE) == "6_final"} {
  read_spef -corner [lindex $::env(CORNERS) 0] $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set corner [lindex $::env(CORNERS) 0]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
