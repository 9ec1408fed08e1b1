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
# Sign-off asks for 0. The tree's hold repair, in a session a corner (flow/
# fpe_top.hold_repair.tcl), now keeps 3 ps, global route repairs no hold,
# and the post-route stage, on the extracted wires of every net, keeps 4 ps;
# where a path meets a shard, each adds the 8 ps that flat timing takes from
# the shard's view and extraction (flow/fpe_top.hold.tcl, flow/fpe_top.eco.tcl).
set cts_hold_margin 3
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

# Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67, RVT), which
# the platform's list bars with every other xp cell for pin access. Behind a
# lane input, hold at FF asks for about 40 ps beyond the clock skew even with
# the register at the mean: the input delay counts from a reference
# register's early arrival and the capture is timed late, so the OCV derates
# on 400 ps of clock latency come to about 40 ps, and no reconvergence
# credit applies (runs/top_account_1). HB4xp67 gives 37.8 ps at FF in
# 0.102 um2 against BUFx2's 16.7 ps in 0.073 um2. They are allowed for the
# hold repairs alone (allow_hold_cells and bar_hold_cells).
set ::hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc allow_hold_cells {} {
  foreach cell $::hold_cells { unset_dont_use [get_lib_cells */$cell] }
}
proc bar_hold_cells {} {
  foreach cell $::hold_cells { set_dont_use [get_lib_cells */$cell] }
}

# Whether the tree builder may add dummy loads to balance its leaves
# (flow/fpe_top.clock_tree.tcl). On release 1.2's placement, the tree with
# them (557 cells in the first trial) and its hold repair came to 32,567
# cells and 4,960.5 um2, and without them to 31,509 cells and 4,819.2 um2,
# with fewer hold cells at FF (2,221 against 2,737) and the shards' clock
# pins as near their target (runs/top_place_3).
if {![info exists cts_dummy_loads]} { set cts_dummy_loads 0 }
