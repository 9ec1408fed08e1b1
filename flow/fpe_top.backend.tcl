# The top's back-end settings: the tree's and global route's hold margins.
# They stand apart from flow/fpe_top.settings.tcl so that a change here
# redoes the stages from the tree on, and not the floorplan and placement.
#
# Run top_route_3 repaired with 10 ps at both and ended 23 to 34 ps short of
# hold on extracted wires at FF (review finding L9). The first attempt of run
# top_route_4 took 25 and 35 ps: the tree's repair put chains of up to 16
# hold buffers on lane inputs, setup fell to -100.2 ps after the tree and
# -174.0 ps at global route, where 6,800 endpoints wanted hold repair, and the
# run was stopped. The margins are back at 10 ps.
set cts_hold_margin 10
set route_hold_margin 10

# Three pins of run top_route_4 ended 1 to 9% over the slew limit on
# extracted wires, so global route's repair keeps 20% of margin.
set route_slew_margin 20
