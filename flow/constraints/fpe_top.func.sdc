# times in ps, loads in fF

create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name host_clk -period 2000 [get_ports host_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode holds the test controls low. The flow leaves scan enable
# free, so that it gets its buffer tree and the chains get hold repair.
if {![info exists ::flow_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load at the pins; timing views are written without the driver
if {![info exists ::env(FPE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set host [at_mean_arrival host_clk]

# The ECO tightens the lane budgets to 600 and 680 ps but may not move the
# port registers, so the flow places and repairs the lane ports to those.
set lane_input_budget 450
set lane_output_budget 500
if {[info exists ::flow_scan_free]} {
  set lane_input_budget 600
  set lane_output_budget 680
}

# ingress lanes from the packet buffer
set lane_inputs [get_ports {ing*_valid ing*_desc[*]}]
set_input_delay {*}$core -max $lane_input_budget $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs

# lane ready and verdicts to the packet buffer
set lane_outputs [get_ports {ing*_ready vrd*_valid vrd*_verdict[*]}]
set_output_delay {*}$core -max $lane_output_budget $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# test controls
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 450 $test_controls
set_input_delay {*}$core -min 0 $test_controls

# scan ports of the core chains, idle in this mode
set host_scan_in [get_ports {scan_in[39]}]
set host_scan_out [get_ports {scan_out[39]}]
set core_scan_in [delete_from_list [get_ports {scan_in[*]}] $host_scan_in]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] $host_scan_out]
set_input_delay {*}$core -max 450 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# telemetry bus to the host
set telemetry_inputs [get_ports tlm_ready]
set telemetry_outputs [get_ports {tlm_valid tlm_data[*]}]
set_input_delay {*}$host -max 900 $telemetry_inputs
set_input_delay {*}$host -min 0 $telemetry_inputs
set_output_delay {*}$host -max 900 $telemetry_outputs
set_output_delay {*}$host -min 0 $telemetry_outputs

# scan ports of the host chain
set_input_delay {*}$host -max 450 $host_scan_in
set_input_delay {*}$host -min 0 $host_scan_in
set_output_delay {*}$host -max 500 $host_scan_out
set_output_delay {*}$host -min 0 $host_scan_out

# Both resets are asserted asynchronously at any time. In each domain a
# reset pin reaches only the first stage of a two-flop synchronizer of plain
# flops, whose output is the synchronous reset of every register of the
# domain, so that the assertion and the release both reach the registers just
# after a clock edge, on paths timed as register paths; and, for the core
# reset in the core domain and the host reset in the host domain, the
# asynchronous clears of a two-flop chain whose output gates ingL_ready or
# tlm_valid and falls with the pin. Each pin is given to the clock of its own
# pins, at the tree's mean arrival, and every path from it is bounded by one
# core period from the clock edge, which leaves the wire the period less the
# insertion delay (about 0.55 ns at SS). A fall then reaches a first stage
# well before the setup window of the edge after the next, so a domain is
# cleared at the third or the fourth edge after the pin falls, and a gate
# falls within a core period of it. The paths have no hold check, since the
# first stages sample the pin as an asynchronous input.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$host 0 [get_ports host_rst_n]
set resets [get_ports {core_rst_n host_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The telemetry FIFO passes Gray-coded pointers through two-flop
# synchronizers, and its words are read only after the write pointer that
# covers them has been synchronized. Each crossing is bounded by one core
# period so that a pointer never arrives later than the word that it covers.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]

# Scan enable switches only in shift, where the cycle is 10 ns. The flow times
# it from the clock edge, which gives its tree the whole period.
# Its paths to the host domain's scan enables would take the crossing bound
# from the core clock's mean arrival, which left 0.56 ns to cross the die and
# cost run top_route_3 40 minutes of setup repair (review finding L4); in the
# flow they are timed in the host domain, from that clock's edge, instead.
# Sign-off holds scan enable by case analysis in both modes, so none of this
# reaches it.
if {[info exists ::flow_scan_free]} {
  set_input_delay {*}$core -max 0 [get_ports scan_en]
  set_input_delay {*}$host -max 0 -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks host_clk]
  set_false_path -from [get_clocks host_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
}
