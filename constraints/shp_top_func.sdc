# ============================================================================
# shp_top_func.sdc  Shaper top level, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

set core_period     833.0
set register_period 5000.0

create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

set_clock_uncertainty -setup 25.0 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8.0  [get_clocks {clk reg_clk}]

# ============================================================================
# Mode
# ============================================================================

# Functional mode: scan enable held low
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset synchronizers in use, bypass held off
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: partition chain ends held low. Each partition gates the
# end of every chain with scan_en, as the top does its own, so its scan_out
# pins are 0 while scan_en is. The partitions' timing views keep the clocked
# arcs to scan_out for shift mode but carry no function, so the constant is
# set on those pins.
set_case_analysis 0 [get_pins {u_bank*/scan_out[*] u_selector/scan_out[*]}]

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
# Clock clk: queue manager, egress credit, core scan
# ============================================================================

set core_outside   [at_mean_arrival clk]
set queue_manager  330.0
set egress_credit  420.0

# Activation and requeue in
set_input_delay  {*}$core_outside -max $queue_manager [get_ports {act_valid act_data[*] rq_valid rq_data[*]}]
set_input_delay  {*}$core_outside -min 0.0            [get_ports {act_valid act_data[*] rq_valid rq_data[*]}]
set_output_delay {*}$core_outside -max $queue_manager [get_ports {act_ready rq_ready}]
set_output_delay {*}$core_outside -min 0.0            [get_ports {act_ready rq_ready}]

# Departure out
set_output_delay {*}$core_outside -max $queue_manager [get_ports {dep_valid dep_data[*]}]
set_output_delay {*}$core_outside -min 0.0            [get_ports {dep_valid dep_data[*]}]
set_input_delay  {*}$core_outside -max $queue_manager [get_ports dep_ready]
set_input_delay  {*}$core_outside -min 0.0            [get_ports dep_ready]

# Egress credit in
set_input_delay  {*}$core_outside -max $egress_credit [get_ports {egr_credit[*]}]
set_input_delay  {*}$core_outside -min 0.0            [get_ports {egr_credit[*]}]

# Core scan chains. Every chain but the last is on clk, and the last serves
# the register port on reg_clk. In this mode the tester holds scan_in
# steady, so the inputs get a budget of 100 ps; the outputs are 0 through
# their scan_en gates.
set register_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in   {}
set core_scan_out  {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core_outside -max 100.0          [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0.0            [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $queue_manager [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0            [get_ports $core_scan_out]

# ============================================================================
# Clock reg_clk: register port and its scan chain
# ============================================================================

set register_outside [at_mean_arrival reg_clk]
set register_port    2500.0

set register_inputs  [get_ports [list reg_req reg_write {reg_addr[*]} {reg_wdata[*]} "scan_in\[$register_chain\]"]]
set register_outputs [get_ports [list reg_ack {reg_rdata[*]} "scan_out\[$register_chain\]"]]

set_input_delay  {*}$register_outside -max $register_port $register_inputs
set_input_delay  {*}$register_outside -min 0.0            $register_inputs
set_output_delay {*}$register_outside -max $register_port $register_outputs
set_output_delay {*}$register_outside -min 0.0            $register_outputs

# ============================================================================
# Asynchronous inputs and crossings
# ============================================================================

# rst_n and reg_rst_n are asynchronous at the pins and feed only the first
# stage of their two-flop synchronizers in this mode. Each is bounded to one
# period of the clock that samples it, and hold has no meaning there. The
# zero input delays only name the clock that each bound counts from.
set_input_delay 0.0 -clock clk     [get_ports rst_n]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $register_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]


# Between clk and reg_clk only the request and acknowledge synchronizers and
# the words that the handshake holds steady cross. Every crossing is bounded
# to one core period, so a held word settles before the synchronized edge
# that lets it be sampled. Hold has no meaning between asynchronous clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
