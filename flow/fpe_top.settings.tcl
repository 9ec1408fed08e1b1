set hardened_blocks {fpe_shard}

# floorplan
set utilization 0.52
set utilization_tolerance 0.005
set aspect_ratio 2.0
set core_margin 1.08
set macro_halo 1.08
set shard_channel 12.0
set shard_edge_gap 6.0
set shard_grid 0.048
set keep_out_size 30.0
set keep_out_layers {M1 M2 M3 M4 M5 M6 M7}

# pins
set pin_hor_layer M4
set pin_ver_layer M5
set lane_pin_span 200.0
set verdict_pin_span 40.0

# power
set supply_pin_layer M9

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# placement
set place_density 0.60
set setup_margin 20
set max_fanout 24

# Run top_route_5 left spine wires of up to 500 um to the routed ECO, which
# split them with 966 buffers. Placement, the tree and global route now split
# wires longer than this.
set max_wire_um 200

# scan
set max_chain_flops 2000
set core_chains {32 33 34 35 36 37 38}
set host_chains {39}
set scan_chain_groups [dict create \
  core_clk [lmap chain $core_chains {list "scan_in\[$chain\]" "scan_out\[$chain\]"}] \
  host_clk [lmap chain $host_chains {list "scan_in\[$chain\]" "scan_out\[$chain\]"}]]
set sync_first_stages {*u_*sync*.first* *u_*_reset*.sample_first*}
