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

The route was stopped with the session that started it, in its third
round. A second try of the same stage (``eco_io_2``: the same database and
script, at 6 threads and 6 routing threads instead of 8 and 10, from 10:13 on a
later session's clock) stopped twice on a pin without an access point
(DRT-1231), each time on an untouched register beside the changes, after
about 20 and 35 minutes:

* ``g_lane[2].u_lane.entry[235]``'s SI, in the router's second round;
* ``u_merge.g_column[1].u_record.count[1]``'s SE, in the second round of
  the next try, after the first pin's net had been routed again.

Its third try was stopped at 12:52, in its second round (1,847 markers),
to give its memory (21 GB) to the clean sign-off run. From commit
``c5860ab`` on, a second such stop routes every signal net again on the kept
guides instead of trying two more pins (``flow/fpe_top_eco_io.tcl``, and
``flow/eco.tcl`` for the base's ECO stage). Neither the finish nor the GDS
of this revision has run on this database.
