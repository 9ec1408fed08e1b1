Release run 2: ``make -j3 signoff`` from a clean checkout
=========================================================

A clone of commit ``c8c4667`` with an empty build folder started ``make -j3
signoff`` at 17:11:44 on this session's clock, at the session's start. It
was advanced twice, each time
before any stage that reads a changed file had started:

* at 18:51, during the top's global route, to commit ``c942068``, which
  changes only the I/O ECO's route script (``flow/fpe_top_eco_io.tcl``: the
  clock tree's non-default rules come off while the router works, finding
  L19, run ``eco_io_3``) and a run record;
* at 20:03, during the top's ECO stage, to commit ``ee06325``, which adds
  the ECO revision's rows to runs/signoff.csv (read only by sign-off's
  record check; the shard's run had ended with the former file, whose shard
  rows are the same) and changes documents and run records.

The run is thus the one that a clean checkout of ``ee06325`` gives; the
stages record the content of their inputs, and none was built from an
older one. Commit ``5a44eb2`` after it changes one time in a run record.

Beside it ran, from this session's work tree, the trials of run
``eco_io_3`` (17:17 to 20:02, at nice 19 and with their out-of-memory score
at its highest, so that the kernel would stop them first; up to 21 GB) and
``.ci/run`` on a clean clone (20:03 to 20:27, nice 10). So the machine was
not free of other heavy work for the whole run, and its times below are
longer than the run alone would take.

Every database that was compared is byte-identical to release run 1's: the
shard's final database, the top's tree, global route, detailed route, ECO
and final databases (sha256). The I/O ECO's routed and final databases are
byte-identical to those of run ``eco_io_3``'s trials.

Times, on this session's clock:

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - shard, synthesis to GDS
     - 17:58
     - 0 router markers
   * - shard views, one corner a session
     - 18:05
     -
   * - shard sign-off
     - 18:30
     - ``SIGNOFF PASS fpe_shard: 28 passed``; not applicable: lock (no
       locked limits beside a clone), frozen, antenna, rebuilt, levels,
       faults
   * - top placement, tree, global route
     - 18:31, 18:35, 18:53
     -
   * - top detailed route
     - 19:29
     - 0 markers
   * - top ECO stage, leaf flavours, names, slew flavours, finish
     - 20:11, 20:11, 20:11, 20:12, 20:12
     - 0 markers after the ECO's route
   * - top GDS
     - 20:14
     - 3 h 02 min from the start; the flow's final report: setup +11.4 ps,
       hold +9.1 ps
   * - I/O ECO, pins, repair and route
     - 20:36
     - 66 telemetry pins on M4 at the east edge, 255.948 to 268.428 um;
       68 cells changed, 61 beside them, 225 nets routed again; the rules
       taken off 107 nets for the route; 128 markers after the first round,
       0 after the second; no DRT-1231; 19 min 28 s of routing, 21.5 GB
       peak
   * - I/O ECO, finish and GDS
     - 20:37, 20:38
     -

Port paths of the I/O ECO at global route, worst slack in ps on the ECO's
budgets (setup SS / FF, hold SS / FF): lane inputs 36.5 / 342.6,
68.7 / 19.4; lane outputs 76.9 / 217.9, 75.3 / 34.0; telemetry inputs
472.6 / 725.4, 70.8 / 37.7; telemetry outputs 710.2 / 889.2, 169.0 / 86.2.

Sign-off runs, as make started them (``-j 4`` each; the top's and the
ECO revision's overlapped):

* ``fpe_shard`` (17:58 to 18:30): ``SIGNOFF PASS fpe_shard: 28 passed``;
  setup +23.9 ps, hold +3.0 ps (worst over modes and corners), power
  56.0 mW, DRC 3 of 3, mutants 28 of 30 (all) and 16 of 20 (control).
* ``fpe_top`` (20:14 to 21:45, 1 h 31 min): ``SIGNOFF OPEN fpe_top (not
  signed off): 28 passed; open: drc``. Setup +60.5 / +192.7 / +272.3 ps
  (func SS / TT / FF), hold +18.8 / +14.9 / +9.1 ps, shift setup +820.6 ps
  at SS; core port-register skew 41.3 / 43.6 / 46.0 ps against 62.5 ps;
  clock-pin slew 36.3 ps at TT; static drop 1.95% (VDD) and 1.85% (VSS)
  against 2.5%; power 471.8 mW; 0 router markers; record 19 of 19; mutants
  28 of 30 and 20 of 20. DRC: 11,979 M4.W.3 markers (first at 347.20,
  93.88 um), the ``tool:`` row, 5,461 s of the run.
* ``fpe_top_eco`` (20:38 to 22:05, 1 h 27 min): ``SIGNOFF OPEN fpe_top_eco
  (not signed off): 29 passed; open: drc``. Setup +41.8 / +167.1 /
  +214.1 ps (worst at SS: ``ing0_desc[59]`` into lane 0 on the 600 ps
  budget), hold +18.8 / +14.9 / +9.1 ps, shift setup +820.1 ps at SS;
  worst output setup +71.6 ps at SS (``ing0_ready`` on 680 ps); skew 41.3 /
  43.6 / 46.0 ps; clock-pin slew 35.9 ps; drop 1.95% and 1.85%; power
  471.8 mW; frozen 6 of 6 (ports, clock tree, outline, pins, pin order: 0
  changes); 2 cells added, 66 moved, 0 resized or removed; equivalence 6 of
  6 against the unchanged RTL; gate-level simulation 24 of 24; 0 router
  markers on 40,783 signal nets; record 19 of 19 on the rows of run
  ``so_eco_record``; the same 11,979 M4.W.3 markers, its ``tool:`` row.

The project's own checks, as make started them after each top's run
(``build/checks/signoff`` in the clone), with their ends:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-bumps``, ``check-floorplan``, ``check-floorplan-top``,
       ``check-slvt``, ``check-xcheck`` (all ended by 21:45:26)
     - pass: bump table equal to the one written from the grid (180 bumps
       a rail); both floorplans clean; SLVT 7.1% of the shard and 5.5% of
       the top (2,160 of 39,554 cells); the four-state simulation passes
       (152 descriptors, 152 verdicts, 52 telemetry words, 0 failures)
   * - ``check-flat-timing`` (21:56)
     - pass in all four sessions: func SS setup +84.0 ps, hold +18.8 ps;
       func FF hold +4.2 ps; shift SS setup +1,108.5 ps, hold +24.1 ps;
       shift FF hold +5.8 ps (register to register)
   * - ``check-scan-shift-final`` (22:06)
     - pass: every one of the 44 chains returns its 2,300-bit pattern
   * - ``check-spef-agreement`` (22:06)
     - pass: 0 of 125,439 pins with slew, and 0 of 18,895 endpoints with
       slack, more than 10 ps apart between the flow and sign-off at SS
   * - ``check-drc-sram-pins`` (22:12)
     - pass: no rule beyond a stock block's over the 80 SRAM windows of the
       base's GDS (338 s)
   * - ``check-eco-cells`` (22:12)
     - pass: 2 cells added and 66 moved, 68 of the base top's 39,554
       (0.17%, limit 1,186); 0 resized or removed; 0 shard, SRAM, tap or
       clock-tree cells changed; the 66 telemetry pins moved and no other
   * - ``check-ir-spread`` (22:15)
     - pass: worst drop 9.0 mV on VDD (1.28%) and 10.2 mV on VSS (1.46%)
       against 2.5%, with each shard's current spread over its 528 sink
       cells
   * - ``check-flat-timing-eco`` (22:23)
     - pass in all four sessions, on the ECO revision's netlist and SPEF:
       the same figures as the base's (func SS setup +84.0 ps, hold
       +18.8 ps; func FF hold +4.2 ps; shift SS hold +24.1 ps, FF +5.8 ps)
   * - ``check-xcheck-eco`` (22:26)
     - pass on the ECO revision's netlist: 152 descriptors, 152 verdicts,
       52 telemetry words, 0 failures
   * - ``check-view-agreement`` (22:27)
     - pass: func SS setup, 2 shard pins within 100 ps, the views at most
       2.9 ps harsher than flat (``u_shard7/req_data[124]``: 89.7 ps
       through the view, 92.6 ps flat); func FF hold, 894 pins within
       100 ps, the views at most 3.9 ps kinder (``u_shard0/scan_out[2]``);
       SS hold, reported only, up to 13.8 ps kinder through the views

Run by hand in the clone while make went on, with the same commands as the
make targets:

* ``check-drc-sram-pins-eco`` (ended 21:21; the target was added to
  main at commit ``a6c51ae``, after the clone's commit, so this make run
  does not start it): the stand-in of the ECO revision's DRC row on the
  revision's GDS of this run: PASS, no rule beyond a stock block's over
  the 80 SRAM windows (372 s);
* ``make check-eco-cells-bad`` (22:15): the cell check fails on each of its
  three bad copies of the base: one with every 25th top cell moved by a
  site (``FAIL over the limit: 1542 cells added or moved, at most 1186``),
  one with a clock buffer moved (``FAIL frozen cells changed``), and one
  with ``host_clk``'s pin moved (``FAIL frozen pins changed: host_clk``);
* ``make top-views top-eco-io-views`` (20:59 to 21:03): the abstract and
  the three Liberty views of each top revision, a corner a session;
* ``make handoff-fpe_shard`` (20:59) and ``make handoff-fpe_top
  handoff-fpe_top_eco`` (22:10): the hand-off views of the three levels in
  build/handoff, 37 files each (347, 584 and 584 MB), each folder checked
  against the GDS that its sign-off run judged; verdicts PASS, OPEN, OPEN;
* ``scripts/route_image.py`` on the ECO revision's DEF (``make
  top-eco-io-route-image``, a target added after the clone's commit):
  doc/images/fpe_top_eco_route.png.

The ECO revision's last own checks, and the end:

* ``check-ir-spread-eco`` (22:35): pass, 1.28% on VDD and 1.46% on VSS;
* ``check-scan-shift-eco`` (22:37): pass, each of the 44 chains returns
  its pattern through the ECO revision's netlist;
* ``make`` printed every verdict and ``passed`` for each of its sixteen own
  checks, and ended with status 0 at 22:37:45: 5 h 26 min of wall time,
  22.6 GB of peak resident memory in one process (``/usr/bin/time``).

Not in this run: ``check-drc-sram-pins-eco`` (run by hand, above), and the
hand-off views, the pin table and the ECO picture, which ``make signoff``
does not build.
