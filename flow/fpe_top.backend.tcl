# The top's back-end settings: the tree, global route and clock leaves.
# They stand apart from flow/fpe_top.settings.tcl so that a change here
# redoes the stages from the tree on, and not the floorplan and placement.
# Hold margins of the tree and global-route repairs. Run top_route_3 repaired
# with 10 ps at both and ended 23 to 34 ps short on extracted wires at FF, on
# ports into the shards whose clock pins come latest (review finding L9).
set cts_hold_margin 25
set route_hold_margin 35

# clock tree: a leaf buffer further than this from its registers' centre is
# moved to it (run top_route_3 had one 100 um away, with 198.8 ps of slew)
set clock_leaf_reach 30.0
