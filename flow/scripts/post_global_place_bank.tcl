# ============================================================================
# post_global_place_bank.tcl  Port registers, then scan chains
# ============================================================================

# The chains are stitched by location, so the port registers move first.
set scripts [file dirname [info script]]
source $scripts/port_registers.tcl
source $scripts/scan_stitch.tcl
