# ============================================================================
# shp_bank_func.sdc  Bank partition, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock clk
# ============================================================================

set period      833.0
set uncertainty 25.0

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $uncertainty [get_clocks clk]
set_clock_uncertainty -hold  8.0          [get_clocks clk]

# ============================================================================
# Mode
# ============================================================================

# Functional mode: scan enable held low
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset bypass and test controls held off
set_case_analysis 0 [get_ports scan_mode]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have one timing view for every corner, so they take 10% each way
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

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
# Port budgets
# ============================================================================

# Each port delay leaves this partition's path its 20% share of the period
# once the setup uncertainty is taken. The rest is the top's wiring, the
# other partition and the margin kept back.
set boundary [expr {$period - $uncertainty - 0.2 * $period}]
set outside  [at_mean_arrival clk]

# Each side of a partition edge holds its outputs for 25 ps after the mean
# clock arrival, and every input counts on that. The banks and the selector
# face each other across gaps that hold no cells, where the top cannot add
# hold delay, and a flop's clock-to-output at the fast corner alone exceeds
# 25 ps. Inputs that the top drives are held to this by the top's own
# timing against the partition's views.
set held 25.0

# Events in
set_input_delay  {*}$outside -max $boundary [get_ports {ev_valid ev_data[*]}]
set_input_delay  {*}$outside -min $held     [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$outside -max $boundary [get_ports ev_credit]
set_output_delay {*}$outside -min -$held    [get_ports ev_credit]

# Register responses
set_output_delay {*}$outside -max $boundary [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -min -$held    [get_ports {rsp_valid rsp_data[*]}]

# Candidate out
set candidate [get_ports {cand_* elig shape_* pending rq_done* scrub_wrap init_done}]
set_output_delay {*}$outside -max $boundary $candidate
set_output_delay {*}$outside -min -$held    $candidate

# Grant, time and release in
set grant [get_ports {grant_valid vt[*] release_valid release_tunnel[*]}]
set_input_delay  {*}$outside -max $boundary $grant
set_input_delay  {*}$outside -min $held     $grant

# Statistics out
set_output_delay {*}$outside -max $boundary [get_ports stat_*]
set_output_delay {*}$outside -min -$held    [get_ports stat_*]

# Reset and scan
# In func mode the tester holds scan_in steady, and the top passes it on
# from its own ports, whose func budget is 100 ps, across the top's wiring
# share. So scan_in arrives at most 516.5 ps after the mean clock arrival.
set scan_boundary [expr {100.0 + 0.5 * $period}]
set_input_delay  {*}$outside -max $boundary      [get_ports rst_n]
set_input_delay  {*}$outside -max $scan_boundary [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min $held          [get_ports {rst_n scan_in[*]}]
set_output_delay {*}$outside -max $boundary [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -$held    [get_ports {scan_out[*]}]
