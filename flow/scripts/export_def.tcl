# ============================================================================
# export_def.tcl  DEF of one saved stage
# ============================================================================

set stage $::env(FLOW_STAGE)
set database $::env(RESULTS_DIR)/$stage.odb
if {![file exists $database]} {
  puts "export: no $database"
  exit 1
}
read_db $database
write_def $::env(RESULTS_DIR)/$stage.def
puts "export: $::env(RESULTS_DIR)/$stage.def"
