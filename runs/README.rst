Runs
====

Each row is one run of the shard flow on the full netlist, read at the stage
named. Timing is at SS in ``func`` with the scan flops and 5% OCV, from the
flow's own estimate of the wires, with ideal clocks before the clock tree. Overflow is the placer's weighted
routing congestion, and cell area counts the standard cells without taps or
SRAMs. DRC counts are sign-off's, where a whole run was made.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - `shard_place_1 <shard_place_1.rst>`_, before
     - global placement
     - -856.3
     - -2,137,603
     - -8.5
     - 1.00
     - not routed
     - 6,004 (scan netlist)
     - 52.5%
   * - `shard_place_1 <shard_place_1.rst>`_, after
     - global placement
     - -132.5
     - -2,415
     - -8.1
     - 1.00
     - not routed
     - 6,092
     - 52.7%
   * - `shard_place_2 <shard_place_2.rst>`_
     - detailed placement and setup repair
     - -89.8
     - -904.5
     - -8.5
     - 1.00
     - not routed
     - 6,097
     - 52.7%
   * - `shard_place_3 <shard_place_3.rst>`_
     - global placement
     - -85.1
     - -1,305.3
     - -7.0
     - 0.99
     - not routed
     - 5,748
     - 52.8%
   * - `shard_place_3 <shard_place_3.rst>`_
     - detailed placement and setup repair
     - -44.3
     - -296.1
     - -7.0
     - 0.99
     - not routed
     - 5,755
     - 52.8%
   * - `shard_cts_1 <shard_cts_1.rst>`_
     - detailed placement and setup repair
     - -72.8
     - -624.2
     - -7.3
     - 1.01
     - not routed
     - 5,503
     - 52.8%
   * - `shard_cts_1 <shard_cts_1.rst>`_
     - clock tree, setup and hold repair
     - -107.7
     - -1,756.0
     - 9.9
     - 1.01
     - not routed
     - 6,172
     - 57.0%
   * - `shard_route_1 <shard_route_1.rst>`_
     - clock tree on the 42,127-cell placement, both corners repaired
     - -118.2
     - -1,868
     - 7.0
     -
     - not routed
     - 6,728
     - 56.4%
   * - `shard_route_1 <shard_route_1.rst>`_
     - global route after repair
     - -167.0
     - -3,429
     - 7.5
     - 0
     - not routed
     - 6,884
     - 57.4%
   * - `shard_route_2 <shard_route_2.rst>`_
     - clock tree, both corners repaired
     - -99.2
     - -1,532
     - -3.5
     -
     - not routed
     - 6,034
     - 56.1%
   * - `shard_route_2 <shard_route_2.rst>`_
     - global route after repair
     - -110.8
     - -2,003
     - 4.1
     - 0
     - not routed
     - 6,052
     - 56.3%
   * - `shard_place_4 <shard_place_4.rst>`_
     - global placement
     - +55.2
     - 0
     - -8.4
     - 1.02
     - not routed
     - 5,521
     - 52.5%
   * - `shard_place_4 <shard_place_4.rst>`_
     - detailed placement and setup repair
     - +52.0
     - 0
     - -8.2
     - 1.02
     - not routed
     - 5,524
     - 52.5%
   * - `top_place_1 <top_place_1.rst>`_
     - top global placement
     - -1,269.4
     - -5,282
     - +20.2
     - not kept
     - not routed
     - 4,332
     - 52.2%
   * - `top_place_1 <top_place_1.rst>`_
     - top detailed placement and setup repair
     - +25.0
     - 0
     - +20.3
     - not kept
     - not routed
     - 4,368
     - 52.2%
   * - `top_place_2 <top_place_2.rst>`_
     - top global placement
     - -1,238.7
     - -4,947
     - +20.4
     - not kept
     - not routed
     - 4,307
     - 52.0%
   * - `top_place_2 <top_place_2.rst>`_
     - top place step (port buffers and repair)
     - +27.0
     - 0
     - +20.4
     - not kept
     - not routed
     - 4,338
     - 52.0%
   * - `shard_route_3 <shard_route_3.rst>`_
     - clock tree, both corners repaired
     - +27.1
     - 0
     - +4.2
     -
     - not routed
     - 6,057
     - 55.9%
   * - `shard_route_3 <shard_route_3.rst>`_
     - global route after repair
     - +23.9
     - 0
     - +5.2
     - 0
     - not routed
     - 6,084
     - 56.1%
   * - `shard_route_4 <shard_route_4.rst>`_
     - detailed route, OpenROAD extraction
     - +42.4
     - 0
     - +0.8
     - 0
     - 0 (sign-off)
     - 6,084
     - 56.1%
   * - `shard_route_5 <shard_route_5.rst>`_
     - detailed route, OpenROAD extraction
     - +32.1
     - 0
     - +0.5
     - 0
     - 0
     - 6,092
     - 56.1%
   * - `shard_route_5 <shard_route_5.rst>`_
     - sign-off, ``so_shard_full4`` (SIGNOFF PASS)
     - +23.9
     - 0
     - +3.0
     - 0
     - 0
     - 6,092
     - 56.1%
   * - `top_route_1 <top_route_1.rst>`_
     - top global route after repair (trial)
     - -229.4
     - -14,329
     - -9.0
     - 0
     - not routed
     - 5,233
     - 52.4%
   * - `top_route_2 <top_route_2.rst>`_
     - top global route after repair
     - -90.0
     - -445
     - -6.4
     - 0
     - 6 router markers, unfinished
     - 5,223
     - 52.4%
   * - `top_route_3 <top_route_3.rst>`_
     - top global route after repair
     - -39.6 (``scan_en``, the flow's own; real paths +3.9)
     - -2,445
     - -13.2
     - 0
     - 4 router markers after detailed route
     - 5,142
     - 52.4%
   * - `top_route_3 <top_route_3.rst>`_
     - top final, extracted, SS and FF
     - +12.3
     - 0
     - -23.4
     - 0
     - 4 router markers (routing check of ``so_top_full2``)
     - 5,142 without fill
     - 52.4%
   * - `top_route_4 <top_route_4.rst>`_
     - top global route after repair
     - -8.9 (lane inputs at the ECO's 600 ps budget)
     - -20
     - -8.9
     - 0
     - 0 router markers after detailed route
     - 5,251
     - 52.4%
   * - `top_route_4 <top_route_4.rst>`_
     - top final, extracted, SS and FF
     - -44.3 (lane inputs at the ECO's 600 ps budget)
     - -318
     - -14.0
     - 0
     - 0 router markers (routing check of ``so_top_full3``)
     - 5,251 at global route
     - 52.4%
   * - `top_route_5 <top_route_5.rst>`_
     - top global route after repair and the hold pass
     - -134.3 (the flow's scan paths into the east shards)
     - -657
     - +10.1
     - 0
     - 1 router marker after detailed route
     - 5,192
     - 52.4%
   * - `top_route_5 <top_route_5.rst>`_
     - top final, extracted, SS and FF
     - -148.5 (the same scan paths)
     - -152
     - -13.7
     - 0
     - 1 router marker (M6 spacing to the keep-out)
     - 5,192 at global route
     - 52.4%
   * - `top_eco_1 <top_eco_1.rst>`_, round 1
     - top ECO, sign-off's timing (``so_top_eco1``)
     - +36.9
     - 0
     - -18.3 (SS; -13.8 at FF)
     - 0
     - 1 router marker (the same)
     - 5,300
     - 52.4%
   * - `top_eco_1 <top_eco_1.rst>`_, round 2 and slew stage
     - top final, whole sign-off (``so_top_full6``)
     - +44.3
     - 0
     - +4.5 (FF)
     - 0
     - 0 router markers; 11,890 M4.W.3 (``tool:`` row)
     - 5,341
     - 52.4%
   * - run ``shard_route_5``'s database again
     - shard final, whole sign-off on the present limits (``so_shard_full5``)
     - +23.9
     - 0
     - +3.0 (FF)
     - 0
     - 0 (markers only in rules that stock blocks break)
     - 6,092
     - 52.5%
   * - `top_route_6 <top_route_6.rst>`_
     - top placement on the corrected shard views
     - +27.6
     - 0
     - +20.4
     - not routed
     - not routed
     - 4,432
     - 52.1%
   * - `top_route_6 <top_route_6.rst>`_
     - top clock tree
     - -49.4
     - -121.9
     - +6.5
     - not routed
     - not routed
     - 5,222
     - 52.4%
   * - `top_route_6 <top_route_6.rst>`_
     - top global route
     - -134.3
     - -657.1
     - +10.1
     - 0
     - not routed
     - 5,192
     - 52.4%
   * - `top_route_6 <top_route_6.rst>`_
     - top ECO stage, extracted wires before repair
     - -72.6
     - -324.4
     - -54.1 (FF)
     - 0
     - 0 router markers after detailed route
     - 5,425
     - 52.5%
   * - `top_route_6 <top_route_6.rst>`_
     - top final, sign-off's slack, clocks and slew (``so_top_r6``)
     - -131.1
     - -131.1
     - -9.9 (FF)
     - 0
     - 0 router markers; deck not run
     - not counted
     - 52.5%

The first two runs read an earlier state of the shard RTL with 8,082 flops and
had a core of 137.4 x 122.6 um. The third read the committed RTL with 7,293
flops and had a core of 134.7 x 119.9 um, and the fourth the RTL with 8 policy
classes (6,837 flops) and a core of 132.7 x 118.3 um. The flow sized each core to 52% from
its scan netlist. ``make shard-image`` draws the placed shard into
``doc/images/fpe_shard_place.png`` with ``scripts/layout_image.py``, and the
picture below is the third run.

The ``shard_route`` runs are the back end (``make shard-final``), which works in
``build/fpe_shard_be`` on a copy of the placed database. Their timing has the
built tree and both corners loaded, with hold the worse of SS and FF, and their
overflow is the global router's, summed over M2 to M6. Their clock-tree rows
have no overflow, because no global route had been made.

.. image:: ../doc/images/fpe_shard_place.png
   :width: 480

The ``top_place`` rows are the top level (``make top-place``) on the shard's
abstract and its SS timing view, which were written from the placed shard, so
their shard paths are estimates. Their cell area counts the top's own cells
only, and their utilization is the stage summary's, over the whole core.
``make top-picture`` draws ``doc/images/fpe_top_place.png`` with
``flow/fpe_top.picture.tcl`` and ``flow/fpe_top.picture.py``.

.. image:: ../doc/images/fpe_top_place.png
   :width: 480

Release 1.2
-----------

Release 1.2 re-implements the top on the revised shard for area and power.
`top_account_1 <top_account_1.rst>`_ counts release 1.1's top (9,633 hold
buffers, 4,821 of them behind the lane inputs, and the top's own 23.57 mW
split by class). `top_place_3 <top_place_3.rst>`_ judges the fixes on the
placed top and on trial trees: placement as in 1.1, hold repaired in a
session a corner with the kit's delay cells, trimmed, and no dummy loads in
the tree (31,509 cells and 4,819.2 um2 after the tree, against 36,103 and
5,199.0 in 1.1). `top_route_7 <top_route_7.rst>`_ routes that base with the
committed scripts and touches it up on sign-off's extraction: 32,678 cells
and 4,932.4 um2 (1.1: 39,554 and 5,466.4), 3,236 hold cells, the top's own
power 21.66 mW before the touch-up. Its sign-off runs without DRC and
mutants miss setup by 0.5 ps on one endpoint and hold by 8.3 ps on four
shift paths (signoff/pending); every other group passes.
`top_route_8 <top_route_8.rst>`_ traces that hold miss to the repair's kept
wire estimates (design review L22), adds the touch-up stage that times as
sign-off does and edits without a repair command, and runs the power pass
routed (4,888.6 um2 after it), with its sign-off run.

Release run 4 (`release_4 <release_4.rst>`_) is ``make signoff`` of release
1.2 from a clean checkout; it had not ended when its session's work landed,
and its build folder is not on the present machine.

Release run 5 (`release_5 <release_5.rst>`_) is ``make signoff`` after the
repairs of the insertion age and the resets' assertion, which change both
levels' RTL, over four sessions. Its first four revised shards failed
sign-off or the flow's report (gate-level runs, IR and clock slew; hold
-4.3 ps and IR 0.671%; setup -18.1 ps and, at half the M5 pitch, -23.6 ps
at sign-off; -1.9 ps with a minimum input delay that sign-off refuses); the
fifth, whose clear ECO moves a reset load ahead of a tree hold buffer, is
signed off. The base top was routed and finished on it, the touch-up
closed its port skew, the revised shard's checks were made to start at the
first clearing edge, and the I/O ECO routes every signal net again. Its
last ``make -j3 signoff`` (fourth session, status 0) gives ``SIGNOFF PASS
fpe_shard_clear: 29 passed`` and ``SIGNOFF OPEN: 29 passed; open: drc`` for
``fpe_top`` and ``fpe_top_eco``, with all nineteen own checks passed. It
builds release 1.2.
`crossings_1 <crossings_1.rst>`_ judges the top's crossing entries on its
placed base top, and `crossings_2 <crossings_2.rst>`_ on both final top
databases.

``make signoff`` from a clean checkout
--------------------------------------

Release run 3 (`release_3 <release_3.rst>`_) builds release 1.1: the base
stages from a clean clone of release 1.0's commit, the shard's
clear-on-read ECO (`eco_clear_1 <eco_clear_1.rst>`_) and ``make signoff``
of 1.1, resumed on the same build folder over two sessions, after the
clone was advanced and after out-of-memory kills, and ended with status 0
on commit ``fb5a2b3``. ``SIGNOFF PASS fpe_shard_clear: 29 passed``;
``SIGNOFF OPEN fpe_top_clear: 29 passed; open: drc`` and ``SIGNOFF OPEN
fpe_top_eco_clear: 29 passed; open: drc``, each open on its DRC ``tool:``
row alone; all seventeen own checks passed. Its base databases are
byte-identical to release 1.0's, and the revised shard's to the trial's.
The traces of design review findings L20 and L21 are `l19_trace
<l19_trace.rst>`_ and `spef_names <spef_names.rst>`_.

Release run 2 (`release_2 <release_2.rst>`_) is the run that a clean
checkout of commit ``ee06325`` gives: ``make -j3 signoff`` from an empty
build folder, started at the session's start. ``SIGNOFF PASS fpe_shard: 28
passed`` at 1 h 18 min; ``SIGNOFF OPEN fpe_top: 28 passed; open: drc`` at
4 h 33 min and ``SIGNOFF OPEN fpe_top_eco: 29 passed; open: drc`` at
4 h 53 min, each open on its DRC ``tool:`` row alone; all sixteen own
checks passed, and make ended with status 0 after 5 h 26 min. Every database compared is byte-identical to
release run 1's, and the I/O ECO's to run ``eco_io_3``'s trials
(`eco_io_3 <eco_io_3.rst>`_: the ECO's route converges once the clock
tree's non-default rules are off while the router works, finding L19).

Release run 1 (`release_1 <release_1.rst>`_) is the first on the present
flow: ``make -j3 signoff`` in a clone with an empty build folder, which
gives what a clean checkout of commit ``ab311c8`` gives. The shard signed
off (``SIGNOFF PASS fpe_shard: 28 passed``) 1 h 31 min in, and the base
top's GDS was written 3 h 31 min in. The top's run ended ``SIGNOFF FAIL``
on the record check alone (stale figures in runs/signoff.csv) with DRC
open on its ``tool:`` row, and ``make`` stopped there (its wrapper ran
under ``-e``). On the renewed figures a whole run on the same databases says
``SIGNOFF OPEN fpe_top: 28 passed; open: drc``, and the eleven own checks,
run by hand, pass. The I/O ECO's route ended with 820 router markers.

A clone of commit ``9593078`` (the flow of run ``top_route_4``) with an
empty build folder ran ``make signoff`` from 16:45 on the stop's clock. Its
top's placement stage was stopped by mistake at 17:58 and ``make signoff``
was started again in the same folder, which took up the finished stages and
went on from there. It rebuilt the shard from synthesis to GDS and its views,
and the top from synthesis to GDS on them:

* ``SIGNOFF PASS fpe_shard: 28 passed`` (the lock check ran, since the clone
  stands beside the locked limits);
* the top's run read figures close to those of ``so_top_full3`` on the main
  checkout (hold -7.7 ps over 8 endpoints there):
  hold -7.9 ps at FF (7 endpoints, ``tlm_data[42]`` to ``tlm_data[36]``'s
  scan input), 3 slew pins at SS (``place13947/Y`` 0.348 ns), port skew
  119.8 ps (core) and 120.7 ps (host), clock-pin slew 244.7 ps at TT, drop
  10.37% (VDD) and 10.57% (VSS), and routing passed;
* the top's whole run ended ``SIGNOFF OPEN fpe_top (not signed off): 25
  passed; open: ir, drc, slack, clocks, electrical``, every miss on the
  pending list of that commit (its DRC the same M4.W.3 rule);
* the project's own checks had not finished when this was written, and
  their results are not recorded here.

A second clean clone, of commit ``f412c5a`` (the flow of run
``top_route_5``, without the top's ECO stage), ran ``make -j2 signoff`` from
22:17 on a later stop's clock. It rebuilt the shard from synthesis to GDS
(23:08) and its three views, one a session (23:09), and the top from
synthesis to global route (23:53). The top's detailed route was then killed
for memory at about 00:08 (the kernel's out-of-memory killer, 16.3 GB resident),
while the top's ECO of run ``top_eco_1`` routed beside it on the main
checkout together with a sign-off run of that ECO's first round. The make
run stopped there; no sign-off run and none of the project's checks ran on
that clone, and it was not started again, since it would not have ended
within the stop. ``make signoff`` from a clean checkout has still not run on
the flow with the top's ECO stage.
