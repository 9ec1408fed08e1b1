Top route 7: release 1.2's base top, routed
===========================================

The first 1.2 base top taken from placement to GDS with the committed
scripts (commit ``ce0ab93``), stage by stage on the command line, in a build
folder that holds release run 3's floorplan, power grid and revised shard.
The stages' commands are those of ``flow/top.mk``; the tree is trial cB of
runs/top_place_3. The power stage was left out (see below).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - flow's view
   * - placement
     - 28,332
     - 4,441.1
     - setup +21.2 ps at SS
   * - tree, hold sessions at FF and SS
     - 31,509
     - 4,819.2
     - hold +1.2 ps (FF), +3.0 ps (SS)
   * - global route (no hold repair)
     - 31,657
     - 4,858.3
     - setup -152.0 ps at SS on scan enable into the shards, which sign-off
       holds constant; hold -26.6 ps
   * - detailed route
     - 31,657
     - 4,858.3
     - 0 markers after five iterations (7,958, 836, 361, 5, 0)
   * - names
     - 
     - 
     - 110 nets renamed
   * - ECO, first pass (slew and setup, SS and FF)
     - 31,685
     - 4,860.3
     - 28 cells changed, 1,038 nets routed again, 2,258 markers to 0
   * - ECO, second pass (hold, FF alone)
     - 32,601
     - 4,927.8
     - 976 endpoints short of hold (worst -43.5 ps), 916 cells changed (746
       trimmed to smaller cells), 15,729 nets routed again, 6,964 markers to
       0 in five iterations
   * - clock leaves, slew swaps, finish
     - 32,601
     - 4,927.8
     - no clock leaf and no signal driver needed a swap

The flow's own final report (SS and FF in one session, scan enable free)
reads setup -105.5 ps, all on scan enable into the shards, and hold -8.3 ps.
Timed with FF alone on its own extraction (``scripts/top_account.tcl``), the
lane inputs keep +12.0 ps of hold on average and -3.4 ps at the least.

Hold cells by kind: 1,931 HB1xp67, 390 HB2xp67, 399 HB3xp67, 437 HB4xp67,
one BUFx2 and one BUFx6f. The delay cells routed with no pin-access stop
and no marker left.

Faults met on the way
---------------------

- The second ECO pass first extracted its wires in the session that then
  routed. The router started from about 550,000 markers (486,596 at 60% of
  its first iteration), against 6,964 when the wires were extracted in a
  session of their own (``flow/eco_clock_slew.tcl``). Extraction drops the
  router's patches from the database, as the finish stage notes.
- The second pass first stopped on ``key "ss" not known``: the port
  register edits of the first pass time SS, which it does not load.
- The power stage stopped on a segmentation fault in its first swap
  (``grt::GlobalRouter::addDirtyNet``, called by ``odb::dbInst::swapMaster``
  from ``rsz::RecoverPower``), since no global route had been started in
  the session. The stage now starts an incremental route around the
  repair; this run was finished from the slew stage without it.

First sign-off run
------------------

Sign-off 1.6d on that base, every group but ``drc``, ``bench``,
``coverage`` and ``mutants`` (the RTL is release 1.1's, whose testbench,
coverage and mutants pass in CI), with ``--record``, 22:34 to 23:19::

  FAIL  slack        30 of 33 items passed, 816 s
    fail setup/func/SS: -0.000752 ns (at least 0), scan_in[28] to u_shard7/scan_in[0]; 1 of 12490 endpoints miss
    fail hold/func/FF: -0.008302 ns (at least 0), g_lane[3].u_lane.input_desc[30]$_DFF_P_/QN to g_lane[3].u_lane.input_desc[35]$_DFF_P_/SI; 3 of 12485 endpoints miss
    fail hold/shift/FF: the same three endpoints
  SIGNOFF FAIL fpe_top (not signed off): 24 passed; failed: slack, goals

``goals`` failed only because the bench was not run, so its latency
figure was missing. Every other group passed: frozen 4 of 4 against the
floorplan database (ports, outline, pins, pin order), equivalence 6 of 6,
rtl 7 of 7, gate-level simulation 24 of 24, routing 6 of 6, LVS 7 of 7,
clocks 16 of 16 (port skew at SS 38.1 ps on the core clock and 43.9 ps on
the host clock, clock-pin slew 31.0 ps at TT), electrical 13 of 13, IR
1.95% on VDD and 1.85% on VSS, and power 470.0 mW (the top's own 21.66 mW).

The hold miss is a shift path between two lane 3 registers whose clocks
come 84 ps apart (41 ps of it reconverges). The flow's own extraction at
FF gave that path +0.3 ps; sign-off's gave -8.3 ps. The lane inputs
themselves pass hold in sign-off.

Touch-up on sign-off's extraction
---------------------------------

``flow/eco.tcl`` with ``ECO_PASS=fix`` (SS and FF, sign-off's SPEF of each
corner, the lane input paths held for hold) on the slew stage's database:
80 setup endpoints and 157 hold endpoints short of their margins in its
view, 78 cells changed (9 hold insertions, 77 trimmed), 3,441 nets routed
again, 0 markers after four iterations (22:53 to 23:31). The base then has
32,678 cells and 4,932.4 um2, 3,236 of them hold cells (225.3 um2).

Second sign-off run
-------------------

Sign-off 1.6d on the touched-up base, every group but ``drc`` and
``mutants``, 23:37 to 00:25 (from a copy of the work tree, so the lock was
not compared and the pending list was that of commit ``49953ea``)::

  FAIL  slack        30 of 33 items passed, 327 s
    fail setup/func/SS: -0.000515 ns (at least 0), scan_in[28] to u_shard7/scan_in[0]; 1 of 12490 endpoints miss
    fail hold/func/FF: -0.0083 ns (at least 0), g_lane[3].u_lane.input_desc[30]$_DFF_P_/QN to g_lane[3].u_lane.input_desc[35]$_DFF_P_/SI; 4 of 12485 endpoints miss
    fail hold/shift/FF: the same four endpoints
  SIGNOFF FAIL fpe_top (not signed off): 27 passed; failed: slack

The touch-up did not reach the shift path that sign-off fails: with SS and
FF loaded, on sign-off's own SPEF, its hold repair read that path as
passing, and ended on a lane input's ``D`` (-2.2 ps), which it held. The
reason why a register-to-register path reads differently with two corners
loaded than with FF alone is not traced. Every other group passed: bench 16
of 16, coverage 3 of 3, gate-level simulation 24 of 24, equivalence 6 of 6,
rtl 7 of 7, frozen 4 of 4, routing, LVS, clocks (port skew 37.9 ps at SS,
30.9 ps at FF, 29.9 ps at TT on the core clock, against 62.5 ps), IR 1.95%
and 1.85%, goals and record. Figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``fpe_top_clear``)
     - this run
   * - ``placed_cells``
     - 39,554
     - 32,678
   * - ``cell_area_um2``
     - 5,466.4
     - 4,932.2
   * - ``power_mw``, with the shards
     - 471.94
     - 470.02
   * - the top's own power
     - 23.57 mW
     - 21.66 mW
   * - clock / registers / logic, sign-off's split (mW)
     - 5.67 / 6.62 / 11.27
     - 5.22 / 6.72 / 9.72
   * - hold cells' power (mW, scripts/top_account.py)
     - 1.88
     - 0.32 (before the touch-up)

Own checks on this base: the SLVT share 6.0% (1,960 of 32,678), the
four-state simulation on the final netlists (XCHECK PASS), and the scan
shift simulation through all forty chains (SCAN SHIFT PASS). Flat timing,
view agreement, the spread drop, the SPEF agreement and the DRC stand-in
read a whole sign-off run and were not run.

I/O ECO on this base
--------------------

``flow/fpe_top_eco_io.tcl`` on the touched-up base, by the same rules, its
hold repair on the telemetry paths alone (23:37 to 00:26): 153 cells
changed (51 added, 71 moved, 31 resized, 0.47% against the 3% limit of
980), no hardened block, SRAM, tap or clock-tree cell changed, only the 66
telemetry pins moved (``scripts/eco_cell_delta.tcl``: ECO CELLS PASS). The
pin table of both revisions equals the published one of release 1.1 line
for line, and a copy with two pins swapped fails the comparison.

Sign-off of the I/O ECO revision
--------------------------------

Sign-off 1.6d on the revision, every group but ``drc`` and ``mutants``,
00:27 to 01:20, with ``--record``: ``SIGNOFF FAIL fpe_top_eco: 26 passed;
failed: slack``. The slack misses are the base's (setup -0.5 ps on
``scan_in[28]``, hold -8.3 ps on four shift paths in lane 3); every port
path at the ECO's budgets passes, frozen 6 of 6 against the base, equivalence
6 of 6, bench, coverage, gate-level simulation, routing, LVS, IR and clocks
pass (port skew 37.9 ps at SS). 32,729 cells, 4,940.0 um2, 470.02 mW.

Second touch-up, FF alone
-------------------------

The post-route ECO's hold pass with FF alone on the second sign-off run's
SPEF (``ECO_PASS=hold ECO_CORNERS=ff ECO_SPEF_DIR=...``) read the same
path as sign-off::

  0 |  0 |  0 | 0 | +0.0% | -8.300 | -15.188 | g_lane[3].u_lane.input_desc[35]$_DFF_P_/SI
  final |  0 |  7 | 0 | +0.0% |  4.002 |   0.000 | g_lane[3].u_lane.input_desc[34]$_DFF_P_/D

58 endpoints short of the margin, 7 insertions and 51 trims, 2,295 nets
routed again (1,551, 64, 17 and 0 markers). Sign-off on the result, groups
equiv, parasitics, corners, slack, clocks and electrical only (01:06 to
01:13), still reads the worst of the four paths at -8.2 ps at FF in func
and shift (one endpoint now, against four), and the setup miss of 0.5 ps
at SS on ``scan_in[28]``; equivalence 6 of 6 and every other item passed.
Why the repair's +4.0 ps did not hold on that endpoint after routing was not
traced before the session ended. The setup pass with SS alone has not run.

Not run yet
-----------

A whole sign-off run of either revision (DRC and mutants were left out),
the own checks that read one, the power recovery pass, ``make signoff``
from a clean checkout, and the hand-off views.
