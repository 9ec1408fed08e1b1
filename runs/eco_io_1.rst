ECO I/O 1: the telemetry pins moved on run top_route_6's database
=================================================================

The I/O ECO (``make top-eco-io``, ``flow/fpe_top_eco_io.tcl`` with
``flow/fpe_top_eco.settings.tcl``) was run once end to end on run
``top_route_6``'s final database, the stages of ``flow/eco_io.mk`` called
one by one as make orders them. That base misses sign-off by 131.1 ps of
setup on one scan input wire and 9.9 ps of hold in lane 3 (``so_top_r6``),
so this run tries the script, and its figures are not the revision's
sign-off.

Port paths, worst slack in ps on the ECO's budgets (inputs at 600 ps,
verdicts and lane ready at 680 ps, telemetry at 900 ps on ``host_clk``),
read by the script on the base's extracted wires and on estimates for the
moved nets:

.. list-table::
   :header-rows: 1

   * - group
     - base: setup SS / FF, hold SS / FF
     - pins moved
     - after repair, at global route
   * - lane inputs
     - -1.3 / 330.2, 81.2 / 12.3
     - the same
     - 10.4 / 337.2, 81.2 / 12.3
   * - lane outputs
     - 120.8 / 261.9, 67.9 / 28.4
     - the same
     - 120.8 / 261.9, 67.9 / 28.4
   * - telemetry inputs
     - 487.1 / 744.8, 61.2 / 36.5
     - 474.1 / 731.8, 66.0 / 43.1
     - 474.1 / 731.8, 66.0 / 43.1
   * - telemetry outputs
     - 751.6 / 877.4, 145.3 / 83.4
     - 737.1 / 898.7, 182.6 / 90.9
     - 737.1 / 898.7, 182.6 / 90.9

The 66 telemetry pins went to the east edge on M4 from 255.948 to
268.428 um, 0.192 um apart. The repair opened 7,685 cells and 7,675 nets on
the lane and telemetry port paths and held the rest (86,067 objects). It
found 14 setup endpoints and could not mend them all (RSZ-0062), and 2 hold
endpoints. 80 cells changed, 1,163 cells beside them had their nets routed
again, and 1,881 nets were rerouted.

Its detailed route started at 08:45 on the run's clock and was still in its
third round at 09:07, when this record was written. The finish, the GDS,
``make check-eco-cells``, equivalence and the sign-off run of
``fpe_top_eco`` have not run on it.
