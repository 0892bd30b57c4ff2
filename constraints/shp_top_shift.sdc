# ============================================================================
# shp_top_shift.sdc  Shaper top level, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

set shift_period 10000.0

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]

set_clock_uncertainty -setup 25.0 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8.0  [get_clocks {clk reg_clk}]

# ============================================================================
# Mode
# ============================================================================

# Shift mode: scan enable held high
set_case_analysis 1 [get_ports scan_en]
# Shift mode: reset pins drive the resets past their synchronizers
set_case_analysis 1 [get_ports scan_mode]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories inside the banks have one timing view for every corner, so
# they take 10% each way wherever their cells are loaded, as in flat timing
# and the chip's timing. Under the banks' timing views the list is empty,
# and the guard keeps an empty list from derating every cell.
set memories [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64}]
if {[llength $memories]} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late  1.10 -cell_delay $memories
}

# ============================================================================
# Drive and load
# ============================================================================

# Timing views are written without port drivers, because the abstract would
# count the clock port's driver into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# ============================================================================
# Clock clk: functional ports and core scan
# ============================================================================

# The tester drives and samples every port a quarter of the shift period
# away from the clock.
set tester 2500.0

set core_outside [at_mean_arrival clk]

# Every chain but the last is on clk
set register_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in   {}
set core_scan_out  {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set core_inputs  [get_ports [concat {act_valid act_data[*] rq_valid rq_data[*] dep_ready egr_credit[*]} $core_scan_in]]
set core_outputs [get_ports [concat {act_ready rq_ready dep_valid dep_data[*]} $core_scan_out]]

set_input_delay  {*}$core_outside -max $tester $core_inputs
set_input_delay  {*}$core_outside -min 0.0     $core_inputs
set_output_delay {*}$core_outside -max $tester $core_outputs
set_output_delay {*}$core_outside -min 0.0     $core_outputs

# ============================================================================
# Clock reg_clk: register port and its scan chain
# ============================================================================

set register_outside [at_mean_arrival reg_clk]

set register_inputs  [get_ports [list reg_req reg_write {reg_addr[*]} {reg_wdata[*]} "scan_in\[$register_chain\]"]]
set register_outputs [get_ports [list reg_ack {reg_rdata[*]} "scan_out\[$register_chain\]"]]

set_input_delay  {*}$register_outside -max $tester $register_inputs
set_input_delay  {*}$register_outside -min 0.0     $register_inputs
set_output_delay {*}$register_outside -max $tester $register_outputs
set_output_delay {*}$register_outside -min 0.0     $register_outputs

# ============================================================================
# Asynchronous inputs and crossings
# ============================================================================

# The reset pins stay asynchronous in shift mode and are held steady by the
# tester while it shifts. Each is bounded to one shift period, and hold has
# no meaning for an asynchronous input. The zero input delays only name the
# clock that each bound counts from.
set_input_delay 0.0 -clock clk     [get_ports rst_n]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# The clocks stay asynchronous in shift mode, and no chain crosses between
# them. The register crossing is bounded to one shift period, and hold has
# no meaning between asynchronous clocks.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
