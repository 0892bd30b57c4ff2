# ============================================================================
# post_floorplan_bank.tcl  Scan swap, then one tie a macro
# ============================================================================

set scripts [file dirname [info script]]
source $scripts/scan_swap.tcl
source $scripts/macro_ties.tcl
