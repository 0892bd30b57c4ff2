# ============================================================================
# pdn_top.tcl  Top grid from rails to M9
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M5 and M6 serve the top's own rows in the spine and channels. M7 straps
# are kept sparse because M7 carries the top's signals over the banks.
# M6 to M7 and M8 to M9 need wider cut pitches than the default to meet the
# via spacing rules.

# The grid does not see the keep-out's obstructions. M7 straps repeat every
# 43.2 um, wider than the keep-out, and start 1 um east of it, so that the
# set before them ends west of it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
lassign $::env(SHP_KEEPOUT) keep_w keep_h keep_dx keep_dy
set keep_east [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu + $keep_dx + $keep_w / 2.0}]
set m7_pitch  43.2
set m7_offset [expr {fmod($keep_east + 1.0 - [$core xMin] / double($dbu), $m7_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Each partition brings VDD and VSS up to M6 pins, joined to the M7 straps.
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $partitions [$master getName]] < 0} {
    lappend partitions [$master getName]
  }
}
set halo $::env(SHP_BLOCK_HALO)
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
