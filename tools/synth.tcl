# ============================================================================
# synth.tcl  Flat synthesis of one level
# ============================================================================

lassign $argv level out_dir sdc_file

# ============================================================================
# Libraries
# ============================================================================

read_liberty $::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# ============================================================================
# Registers
# ============================================================================

# Registers keep their names and polarity, and constant or equal ones stay,
# so that sign-off can pair every register of the netlist with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# ============================================================================
# Sources
# ============================================================================

set box_options {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend box_options -blackbox $box
}

read_rtl -top $level {*}$box_options $::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $sdc_file

# ============================================================================
# Build
# ============================================================================

synthesize -stages $out_dir/stages

# ============================================================================
# Results
# ============================================================================

report_results           > $out_dir/results.txt
report_cell_usage -flat  > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_memories          > $out_dir/memories.txt
report_self_check        > $out_dir/self_check.txt

write_netlist -flat $out_dir/$level.v
