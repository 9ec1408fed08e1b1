set hardened_blocks {}

# floorplan
set utilization 0.52
set utilization_tolerance 0.005
set aspect_ratio [expr {122.0 / 109.0}]
set core_margin 1.08
set macro_halo 2.0
set macro_gap 1.08

# pins
set pin_edge bottom
set pin_layer M5
set pin_pitch 0.192
set pin_depth 0.2
set pin_groups {
  {scan_en test_mode scan_in*}
  {core_rst_n shard_id* age_step host_down}
  {req_valid req_data*}
  {core_clk}
  {vrd_valid vrd_lane* vrd_verdict*}
  {rep_valid rep_data* rep_ready}
  {rec_valid rec_data* rec_ready}
  {init_done scan_out*}
}

# power
set supply_pin_layer M6

# routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# placement
set place_density 0.62
set setup_margin 20
set max_fanout 24

# scan
set scan_chains 4
set max_chain_flops 2000
set scan_chain_ports {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}

# SRAM columns, north to south, by instance name; the centre has west and east pairs
set sram_west {*g_bank?0?.u_bank.u_tag_ram* *g_bank?0?.u_bank.u_meter_ram* *g_bank?1?.u_bank.u_tag_ram*}
set sram_east {*g_bank?3?.u_bank.u_tag_ram* *g_bank?3?.u_bank.u_meter_ram* *g_bank?1?.u_bank.u_meter_ram*}
set sram_centre {*g_bank?2?.u_bank.u_tag_ram* *g_bank?2?.u_bank.u_meter_ram* *u_sketch.g_row?0?.u_ram* *u_sketch.g_row?1?.u_ram*}
set scan_chain_groups [dict create core_clk $scan_chain_ports]
set sync_first_stages {}
