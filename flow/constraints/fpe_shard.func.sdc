# times in ps, loads in fF

# core clock
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Functional mode holds the test controls low. The flow leaves them free, so
# that scan enable gets its buffer tree and the chains get hold repair.
if {![info exists ::flow_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they take 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Drive and load at the spine. The timing views are written without the
# driver, because the view would count it into every arc.
if {![info exists ::env(FPE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# request from the top's arbiter register, across the spine
set_input_delay {*}$core -max 850 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_data[*]}]

# verdict, reply and record to the return registers and the merge chain
set verdicts [get_ports {vrd_valid vrd_lane[*] vrd_verdict[*] rep_valid rep_data[*] rec_valid rec_data[*]}]
set_output_delay {*}$core -max 850 $verdicts
set_output_delay {*}$core -min 0 $verdicts

# ready of the next merge stage, one column east
set_input_delay {*}$core -max 600 [get_ports {rep_ready rec_ready}]
set_input_delay {*}$core -min 0 [get_ports {rep_ready rec_ready}]

# reset, epoch tick, host window, shard number and test
set controls [get_ports {core_rst_n age_step host_down shard_id[*] scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 600 $controls
set_input_delay {*}$core -min 0 $controls
set_output_delay {*}$core -max 600 [get_ports {init_done scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {init_done scan_out[*]}]

# Scan enable switches only in shift, where the cycle is 10 ns. The flow times
# it from the clock edge, which gives its tree the whole period.
if {[info exists ::flow_scan_free]} {
  set_input_delay {*}$core -max 0 [get_ports scan_en]
}
