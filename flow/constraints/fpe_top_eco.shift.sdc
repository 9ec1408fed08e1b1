# times in ps, loads in fF

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name host_clk -period 10000 [get_ports host_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift: the chains are selected, the clock gates are open and the reset
# synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set host [at_mean_arrival host_clk]

# core chains, lanes and test controls
set host_inputs [get_ports {tlm_ready scan_in[39]}]
set host_outputs [get_ports {tlm_valid tlm_data[*] scan_out[39]}]
set resets [get_ports {core_rst_n host_rst_n}]
set clocks [get_ports {core_clk host_clk}]
set core_inputs [delete_from_list [all_inputs] [concat $host_inputs $resets $clocks]]
set core_outputs [delete_from_list [all_outputs] $host_outputs]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# host chain and telemetry
set_input_delay {*}$host -max 4000 $host_inputs
set_input_delay {*}$host -min 0 $host_inputs
set_output_delay {*}$host -max 4000 $host_outputs
set_output_delay {*}$host -min 0 $host_outputs

# The chains shift with both resets held released. Every reset of the design
# acts through a flop's D input, which the scan enable deselects in this mode,
# so no flop captures a path from a reset while the chains shift. With the
# synchronizers bypassed, such paths cross the die from the reset ports; the
# first whole run of the top timed them to the functional 1.25 ns here and
# missed by up to 4.1 ns, on paths that the functional mode, with the
# synchronizers in, never has. The resets' timing is the functional mode's.
set_case_analysis 1 $resets

# The telemetry FIFO pointers cross between the clocks through two-flop
# synchronizers in this mode too, so the crossing keeps the bound of the
# functional mode.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
