# ============================================================================
# placed_report.tcl  Placed timing and global route congestion
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/placed_timing.rpt
# Setup is worst at the slow corner, so the worst over both corners is the
# slow corner's.
report_worst_slack -max -digits 4 > $report
report_tns -max -digits 4 >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} >> $report
puts "placed: worst setup slack [format %.4f [sta::worst_slack -max]]"
puts "placed: total negative slack [format %.4f [sta::total_negative_slack -max]]"

# ----------------------------------------------------------------------------
# Global route congestion
# ----------------------------------------------------------------------------

# The route is thrown away after the report; the database is not written.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/placed_congestion.rpt
