Release run 3: release 1.1 from a clean checkout
=================================================

Release 1.1 adds ``READ_CLEAR_COUNTER`` as an ECO on the routed shard (run
``eco_clear_1``). This run builds it from the committed files in a clone
with an empty build folder (``/var/cache/fpe-r11``), on one machine of this
kind (15 cores, 47 GB), and signs off what 1.1 delivers. It ran over two
sessions on the same machine and build folder: the first (07:04 to about
14:20) built every stage and signed off the revised shard; the second
(from 14:40, section "Second session") made both top revisions' whole
sign-off runs and the own checks that read them.

How it ran
----------

The clone was made of commit ``45840cc`` (release 1.0) at 07:04 on this
session's clock, and ``make -j3 shard-final shard-views top-final
top-eco-io`` built the base stages from it. At 09:40 the kernel's
out-of-memory killer ended the top's detailed route, which shared the
machine with two other routers of the ECO's trials and the L19 trace; make
was started again on the same build folder and redid that stage alone, with
the clone's processes protected (``oom_score_adj``). The clone was then
advanced to later commits of main while make ran, each time before any
stage that reads a changed file had started, so the base stages are those
of a clean checkout. Every base stage's inputs are unchanged since release
1.0, and each of them checks the content of its inputs (``flow/stage.sh``).
The shard's ECO stages and the shard's sign-off of 1.1 were started by
``make signoff-run-fpe_shard_clear`` at 10:11 beside the base build, and
``make -j3 signoff`` for release 1.1 at 10:37, on commit ``ab9815d`` and
later ``b7d6436``. Stages and sign-off runs lock their outputs, so the makes
shared the build folder, and ``make -j3 signoff`` found the stages and runs
that the others had finished and did not redo them.

The first sign-off run of ``fpe_top_clear`` (11:20) was stopped by hand at
11:52: its frozen group refused a start that is the final layout itself, and
the configurations of both top revisions now take copies of their 1.0
databases (commit ``6ac3bd9``). make was started again on that commit, and
later as ``make -j6 signoff`` on ``138f78a`` after the out-of-memory kill
below; the extra jobs only wait on the locks of the stages and runs that
another make holds.

Memory
------

The machine has 47 GB and no swap. The kernel's out-of-memory killer ended
processes of this run four times, each while other heavy work shared the
machine:

* 09:21, the top's detailed route (16 GB), beside the shard ECO's trial
  route and the L19 trace's route; make was started again at 09:40 and redid
  that stage;
* 11:28, the I/O ECO's route (20.7 GB), beside the first sign-off run of
  the base top on the revised shard and a record run; the second make,
  waiting on that stage's lock, ran it again from the start, and it ended
  at 11:53 with 0 markers after two rounds, as in release run 2;
* 12:32, the sign-off run of ``fpe_top_clear`` (its own process held 12 GB),
  beside the sign-off run of ``fpe_top_eco_clear``, a CI run and the own
  checks; its record was removed and make ran it again from 12:33;
* the same minute, the scan shift simulations of both revisions ran past
  their 1,800 s limit and failed. The limit is now 5,400 s (the top's forty
  chains took 1,699 s on an idle machine in release run 2), and make ran
  them again.

A process's out-of-memory score can be raised here but not lowered, so the
helper processes, CI and the record runs were given the highest score and
the own checks a raised one, and the sign-off runs kept the default.

Databases
---------

Every base database is byte-identical to release 1.0's where release 1.0
has a record of it: the I/O ECO revision's final database has the sha256 of
release run 2's and run ``eco_io_3``'s (``51beb0fd...``), and the top's
flow figures are those of release run 2 (setup +11.4 ps, hold +9.1 ps at
the flow's finish). The revised shard's routed and final databases are
byte-identical to those of the trial in the work tree (run
``eco_clear_1``). The top revisions of 1.1 take copies of their 1.0
databases.

.. list-table::
   :header-rows: 1

   * - database
     - sha256
   * - ``build/fpe_shard_be/6_final.odb`` (base shard)
     - ``b773509f066ccf972c232b149f65668076cb4f76384577bdfae750559a40f917``
   * - ``build/fpe_top_be/6_final.odb`` (base top), and its copy
       ``build/fpe_top_clear/6_final.odb``
     - ``fc968b4f66dae415bf8bb44e8602dc1e9c9f6ca74f0aef091e7b66f268f43179``
   * - ``build/fpe_top_eco/6_final.odb`` (I/O ECO revision), and its copy
       ``build/fpe_top_eco_clear/6_final.odb``
     - ``51beb0fd0d20ad91af7a6090a722052ed215e0bb8a94790ffc6a0d60c4eed817``
   * - ``build/fpe_shard_clear/6_final.odb`` (revised shard)
     - ``f8bc3d95b3c659c50f71e95d928ce7e8b17ebf689f9706d255254f96a1705da7``
   * - ``build/fpe_shard_clear/5_route_clear.odb`` (the shard ECO's route)
     - ``d6c23c90a21ea25ae72f83d230d0109eaa7b2f229eacbc67074fa2204466fde2``
   * - ``build/fpe_shard_be/5_route_detail.odb``
     - ``faeb24ccf1673331fae550514a5680aca4982e8542390a60234f0941210e7c89``
   * - ``build/fpe_top_be/5_route_detail.odb``
     - ``8ff9ee5ec49adb861ebe1ab0c9b15336a7b0dce0d971c18a5b2e0da411d1108f``
   * - ``build/fpe_top_be/5_route_eco.odb``
     - ``89f4c8603b3c5dedd5ea23f3201e1abd9deb8211d27a5f0bd93787a9bc219cea``

The GDS files are not compared by their bytes: the stream writes the date
into them.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - ended
   * - base shard, synthesis to GDS
     - 07:54 (detailed route 07:13 to 07:52)
   * - base shard views, a corner a session
     - 08:03
   * - top placement, tree, global route
     - 08:35, 08:40, 09:02
   * - top detailed route (second start at 09:40)
     - 10:20
   * - top ECO stage, finish
     - 11:17, 11:18
   * - shard ECO: edit and route, finish, GDS, views
     - 10:29, 10:29, 10:31, 10:42
   * - ``fpe_shard_clear`` sign-off
     - 11:14
   * - I/O ECO route (second start at 11:28), finish, GDS
     - 11:53, 11:54, 11:55

Results
-------

Release 1.1's verdicts from this run, as make printed them at its end
(17:22, second session):

* ``SIGNOFF PASS fpe_shard_clear: 29 passed; not applicable: lock,
  antenna, rebuilt, levels, faults``;
* ``SIGNOFF OPEN fpe_top_clear (not signed off): 29 passed; open: drc``;
* ``SIGNOFF OPEN fpe_top_eco_clear (not signed off): 29 passed; open:
  drc``, each top's open item its DRC ``tool:`` row;
* all seventeen own checks passed: ``check-bumps``, ``check-floorplan``,
  ``check-floorplan-top``, ``check-eco-cells-clear``, ``check-slvt-clear``,
  ``check-scan-shift-clear``, ``check-xcheck-clear``,
  ``check-flat-timing-clear``, ``check-view-agreement-clear``,
  ``check-drc-sram-pins-clear``, ``check-ir-spread-clear``,
  ``check-eco-cells``, ``check-scan-shift-eco-clear``,
  ``check-xcheck-eco-clear``, ``check-flat-timing-eco-clear``,
  ``check-drc-sram-pins-eco-clear``, ``check-ir-spread-eco-clear``.

The first session's runs, in the order they ended:

``SIGNOFF PASS fpe_shard_clear: 29 passed; not applicable: lock, antenna,
rebuilt, levels, faults`` (11:14), with setup +15.9 ps, hold +2.9 ps, 56.0
mW, equivalence with the patched RTL's synthesis 6 of 6 and frozen 6 of 6.

``fpe_top_eco_clear`` (12:03 to 13:59): ``SIGNOFF FAIL fpe_top_eco_clear
(not signed off): 28 passed; failed: frozen; open: drc; not applicable:
lock, antenna, rebuilt, faults``. Setup +41.8 ps and hold +9.1 ps, worst
over modes and corners, 471.9 mW, equivalence 6 of 6, rtl 7 of 7, gate-level
simulation 24 of 24, mutants 2 of 2, routing, LVS, IR, levels, goals and
record 19 of 19. DRC (6,997 s, 541 of the die's 2,701 windows)::

   OPEN  drc          3 of 4 items passed, 6997 s
           fail rule/M4.W.3: 11979 of 'M4 vertical width may not be an even
           integer multiple of its minimum width' at (347.20, 93.88) in fpe_top ...

That is release 1.0's ``tool:`` row, with the same count and first place.
Frozen failed with ``error run: frozen.start is the final layout itself``:
sign-off compares the start with the final layout by content, and the
revision's database is a copy of the start. The configurations of both top
revisions now start from the 1.0 DEF (commit ``08e3694``); a run of the
frozen group alone on the same databases then passed 24 of 24 on each
revision (``so_frozen_top``, ``so_frozen_eco`` in a scratch folder). The
whole run was made again in the second session.

``fpe_top_clear``: its first run (11:20) was stopped by hand for the same
frozen fault before it was understood, its second (from 11:53) was ended by
the out-of-memory killer at 12:32, and its third (from 12:33) was stopped by
hand at 13:46, 72 minutes in, because its DRC had done 201 of 541 windows
and could not end within the session; stopping it gave the machine to
``fpe_top_eco_clear``'s DRC. Every group of the third run that had ended had
passed (design, equivalence, structure, crossings, placement, grid, macros,
LVS, timing, power, IR, coverage, bench, gate-level simulation, rtl). Its
run of the figure groups with ``--record`` (``fpe_top_clear_record`` in the
work tree) read setup +55.5 ps and hold +9.1 ps and 471.9 mW. Its whole run was
made in the second session.

Own checks ended by then, each passed: ``check-eco-cells-clear`` (350
added, 0 moved, 0 resized, 0.78%), ``check-eco-cells`` (the I/O ECO: 2
added, 66 moved, 0.17%), ``check-slvt-clear`` (shard 7.1%, top 5.5%),
``check-bumps``, ``check-floorplan``, ``check-floorplan-top``,
``check-xcheck-clear`` and ``check-xcheck-eco-clear`` (152 descriptors, 152
verdicts, 52 telemetry words, 0 failures each), ``check-scan-shift-clear``
and ``check-scan-shift-eco-clear`` (every chain of the revised shard, and of
both top revisions with it), ``check-drc-sram-pins-clear`` and
``check-drc-sram-pins-eco-clear`` (no rule beyond a stock block's over the
80 SRAM windows).

Second session
--------------

The clone was advanced to commit ``fb5a2b3`` at 14:41, which changes only
documents and the two top configurations' ``[frozen]`` start, and ``make
-j3 signoff`` was started on the same build folder. It was stopped by hand
three minutes in, while a larger core count for the two top runs was
weighed, and started again at 14:44 on the same commit with the committed
count (four each). The larger count was dropped: it would have changed the
make files, which every own check counts among its inputs, and so redone
them all, and more groups at once would raise each run's memory, where the
two runs at four cores each later came within 2.6 GB of the machine's. It found every stage, the revised shard's run
and every own check that reads no top run up to date, and ran only the two
top revisions' whole runs and the five own checks that read them:

.. list-table::
   :header-rows: 1

   * - run or check
     - time
     - result
   * - ``fpe_top_clear`` (whole run, ``-j 4``)
     - 14:44 to 16:39
     - ``SIGNOFF OPEN fpe_top_clear (not signed off): 29 passed; open: drc;
       not applicable: lock, antenna, rebuilt, faults``
   * - ``fpe_top_eco_clear`` (whole run, ``-j 4``)
     - 14:44 to 16:41
     - ``SIGNOFF OPEN fpe_top_eco_clear (not signed off): 29 passed; open:
       drc; not applicable: lock, antenna, rebuilt, faults``
   * - ``check-ir-spread-clear``
     - 16:53
     - pass: 9.0 mV on VDD (1.28%) and 10.2 mV on VSS (1.46%), against 2.5%
   * - ``check-flat-timing-clear``
     - 16:56
     - pass in all four sessions: func SS setup +79.9 ps and hold +18.8 ps
       register to register, shift SS setup +1,108.5 and hold +24.1 ps,
       func FF hold +4.2 ps, shift FF hold +5.8 ps
   * - ``check-ir-spread-eco-clear`` (again, on the new run)
     - 17:10
     - pass: 1.28% on VDD, 1.46% on VSS, as in the first session
   * - ``check-flat-timing-eco-clear`` (again, on the new run)
     - 17:11
     - pass in all four sessions, the first session's figures (func SS
       setup +79.9 ps, func FF hold +4.2 ps register to register; func FF
       hold +4.0 ps over every path)
   * - ``check-view-agreement-clear``
     - 16:39 to 17:22
     - pass (a view may be at most 5 ps kinder than flat timing): func SS
       setup, 2 shard pins within 100 ps, worst ``u_shard7/core_rst_n`` at
       85.6 ps through the view and 88.6 ps flat; func FF hold, 901 pins
       within 100 ps, the views at most 3.9 ps kinder
       (``u_shard0/scan_out[2]``) and up to 10.6 ps harsher
       (``u_shard5/rec_data[54]``), worst 17.2 ps through the view and
       19.2 ps flat (``u_shard5/rep_data[13]``); SS hold, reported only,
       up to 13.8 ps kinder through the views

Both whole runs: frozen 24 of 24 (ports, netlist, clock tree, placement,
pins, pin order, outline, and the wires on M1 to M9, against the 1.0 DEF),
equivalence 6 of 6, rtl 7 of 7 (68 of 18,180 compare points on random
cycles, as in 1.0), gate-level simulation 24 of 24, routing 6 of 6 with 0
router markers, LVS 7 of 7, IR 2 of 2 (1.95% on VDD, 1.85% on VSS against
2.5%), power 471.9 mW, mutants 2 of 2 (29 of 30 and 20 of 20 on the
patched RTL), levels 1 of 1 (the revised shard's run, PASS), goals and
record 19 of 19. Worst slack over modes and corners:

.. list-table::
   :header-rows: 1

   * - revision
     - setup func SS / TT / FF (ps)
     - hold func SS / TT / FF (ps)
     - setup shift SS (ps)
   * - ``fpe_top_clear``
     - +55.5 / +192.7 / +272.3
     - +18.8 / +14.9 / +9.1
     - +820.6
   * - ``fpe_top_eco_clear``
     - +41.8 / +167.1 / +214.1
     - +18.8 / +14.9 / +9.1
     - +820.1

DRC ran on 541 of the die's 2,701 windows in each run (6,898 s and 7,018
s into the runs) and read 11,979 M4.W.3 markers first at (347.20, 93.88)
um, release 1.0's count and place, which is the ``tool:`` row of each
revision; its stand-in passed on both GDS in the first session. The
``lock`` group is not applicable in the clone, which has no locked limits
beside it; ``signoff lock`` in the work tree at 14:43 compared the project's
limits with the locked ones: ``LOCK PASS``, 0 of 2 locked files missing or
changed.

The ``tool:`` row was tried again before the runs: a scratch configuration
of ``fpe_top_clear`` that names the SRAMs' LEF files in its ``[[macro]]``
entries was run with ``--only drc`` and stopped once it had cut its windows,
and the run's deck on the window over the SRAM column at x 336.9 to 346.7
um, y 87.7 to 98.7 um read 58 M4.W.3 markers. Naming the LEF does not draw
the SRAM pins inside the shards, so the row stands (design review, L12).

Memory: the two top runs beside each other left as little as 2.6 GB
available at 15:12 (the view stages had ended at 14:47 and the scratch DRC
run had been stopped), with nothing else of this run on the machine; no
process was killed.

The clone was then advanced to commit ``5fe3718`` (documents only), and
``make -j3 signoff`` on the same build folder found every stage, run and
check up to date, printed the same three verdicts and seventeen passed own
checks, and ended with status 0 in 12 s.

Views and hand-off: ``make top-clear-views top-eco-clear-views`` (14:42 to
14:47) wrote each top revision's abstract and a timing view a corner, a
session each, and ``make handoff`` (16:45) collected the three levels'
views into ``build/handoff``; each folder's GDS is the one that its
sign-off run judged (``fpe_shard_clear``: PASS; ``fpe_top_clear`` and
``fpe_top_eco_clear``: OPEN, each on its DRC ``tool:`` row).

Wall time and resuming
----------------------

The run did not end within one session: from 07:04 to the last own check at
about 14:10 it was interrupted four times, and it ended in the second
session, where make ended with status 0 at 17:22, 10 h 18 min after the
clone was made (nothing of it ran between the sessions, from about 14:20
to 14:41), with every stage, run and check passed or open on its
``tool:`` row. Each time make was started again on the same
build folder and did not redo a finished stage or run: every stage checks the
content of its inputs and takes a lock on its output (``flow/stage.sh``),
and every sign-off run and own check keeps its status and the content of
what it read (``scripts/run_once.sh``). The shard's sign-off of 1.1, for
one, ran once at 10:42 to 11:14 and was found up to date by the four later
makes, and the second session redid only the two top runs, whose
configurations had changed, and the five checks that read them. A run whose
record is that of a killed or failed try is made again only once its record
is removed or its inputs change.

For a slower host the critical path was shortened without touching the
base stages: ``make signoff`` of 1.1 runs no sign-off of release 1.0
(``make signoff-1.0`` does), each top revision's sign-off starts as soon as
its GDS and the revised shard's run exist, and the own checks that read only
databases and netlists run beside the sign-off runs. On this machine the
limit was memory, not cores: two top sign-off runs (12 to 15 GB in the
command's own process each) beside the own checks' simulations exhausted the
47 GB, and the two alone came within 2.6 GB of it. The base stages' thread
counts are unchanged, and no host of the slow kind was used, so the
six-hour figure for such a host was not measured.

The run's critical path, from the stage times of release run 2 (an empty
build folder, little else on the machine) and of this run's second session,
on this machine:

.. list-table::
   :header-rows: 1

   * - step on the critical path
     - time here
     - source
   * - base shard, synthesis to GDS, and its views
     - 54 min
     - release run 2 (17:11 to 18:05)
   * - top placement, tree, global route
     - 48 min
     - release run 2 (to 18:53)
   * - top detailed route
     - 36 min
     - release run 2 (to 19:29)
   * - top ECO stage to GDS
     - 45 min
     - release run 2 (to 20:14)
   * - I/O ECO, route, finish and GDS
     - 24 min
     - release run 2 (to 20:38)
   * - the I/O ECO revision's GDS with the revised shard
     - 1 min
     - this run
   * - ``fpe_top_eco_clear`` whole sign-off run
     - 1 h 57 min
     - this run's second session, beside the base top's run
   * - its own checks (flat timing, spread drop)
     - 15 min
     - this run's second session
   * - in all
     - about 5 h 40 min
     -

The shard's ECO, its sign-off run and the base top's sign-off run lie off
this path. On the host of the slow kind (15 cores at 2.0 GHz), release
1.0's clean ``make -j3 signoff`` was reported to take 75 min for the
shard's detailed route and 83 min for the top's, against about 30 and 36
here, and not to reach the top's verdict after 7 h 40 min; 1.1's critical
path is that of 1.0 with the I/O ECO revision's run in place of the base
top's. Were only the two detailed routes slower there, the path above would
take about 7 h 10 min (an estimate from these figures, not a measurement),
so ``make signoff`` of 1.1 cannot end within six hours on such a host. It
then resumes from its build folder, as this run did four times: an
interrupted stage or run is made again from its start, and every finished
one is kept.

Own checks that read ``fpe_top_eco_clear``'s sign-off run, started by hand
with ``make own11-check-flat-timing-eco-clear own11-check-ir-spread-eco-clear``
after that run ended (its make had stopped on the stopped base-top run):
the spread IR drop passed (9.0 mV on VDD, 1.28%, and 10.2 mV on VSS, 1.46%,
against 2.5%), and flat timing passed at SS in both modes (func setup
+79.9 ps and hold +18.8 ps register to register; shift setup +1,108.5 ps,
hold +24.1 ps) and at FF (func hold +4.2 ps, shift hold +5.8 ps), in all
four sessions as in release 1.0. The base top's late checks (flat timing, view agreement, spread
drop on the revised shard) ran in the second session.
