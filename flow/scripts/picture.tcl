# ============================================================================
# picture.tcl  Layout picture of a placed DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [split [string trim $::env(ADDITIONAL_LEFS)]] {
  if {$lef != ""} {
    read_lef $lef
  }
}
set stage $::env(FLOW_STAGE)
read_def $::env(RESULTS_DIR)/$stage.def

# Display controls exist only with the window up, so the view is drawn from
# inside it.
gui::show "source [file join [file dirname [info script]] picture_view.tcl]" false
