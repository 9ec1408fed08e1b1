# The top's back-end settings: the tree's and global route's hold margins.
# They stand apart from flow/fpe_top.settings.tcl so that a change here
# redoes the stages from the tree on, and not the floorplan and placement.
#
# Release 1.0's first runs: top_route_3 repaired with 10 ps at both and ended
# 23 to 34 ps short of hold on extracted wires at FF (review finding L9, whose
# cause was the shard's timing views); the first attempt of run top_route_4
# took 25 and 35 ps, and the tree's repair put chains of up to 16 hold buffers
# on lane inputs.

# Hold margins. Release 1.1's top repaired hold with 10 ps at the tree and
# at global route and 12 ps after detailed routing, each on its own estimate,
# and kept 18.8 ps of hold slack at FF on average behind its 3,227 scan-chain
# hold buffers and 49.1 ps behind the lane inputs' 4,821 (runs/top_account_1).
# Sign-off asks for 0. The tree and global route now repair to 3 ps, and the
# post-route stage, on the extracted wires of every net, to 4 ps; where a
# path meets a shard, each adds the 8 ps that flat timing takes from the
# shard's view and extraction (flow/fpe_top.hold.tcl, flow/fpe_top.eco.tcl).
set cts_hold_margin 3
set route_hold_margin 3
set shard_hold_extra 8

# Global route's repair keeps 20% of slew margin (release 1.0: three pins of
# run top_route_4 ended 1 to 9% over the limit on extracted wires).
set route_slew_margin 20

# The registers behind the lane inputs are clocked this far from the mean
# at FF (ps), within the window, and no earlier than the floor at SS, well
# inside sign-off's 62.5 ps (flow/fpe_top.clock_tree.tcl).
set input_leaf_target_ff -8
set input_leaf_window 6
set input_leaf_floor_ss -45
