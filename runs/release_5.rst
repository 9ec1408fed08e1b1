Release run 5: the mended RTL from a clean checkout
===================================================

``make -j3 signoff`` of main after the repairs of the insertion age and of
the resets' synchronous assertion, in a clone with an empty build folder
(``/var/cache/fpe-r13``, 15 cores, 47 GB; the former build folders were not
on this machine). The RTL change reaches both levels, so every level is
built again from synthesis: the base shard, its clear ECO (the same scripted
edit as release 1.1, on the new base), the base top with release 1.2's
flow, and the I/O ECO. make resumed it from its build folder over four
sessions, and each stage and sign-off run was redone only when the content
of its inputs changed. It ended in the fourth session with status 0
(section Fourth session).

How it ran
----------

Times are on this session's clock.

.. list-table::
   :header-rows: 1

   * - time
     - commit
     - event
   * - 13:41
     - ``9171eb6``
     - clone made; ``make -j3 top-gds shard-eco-clear`` started
   * - 14:46
     - 
     - base shard finished (synthesis 13:42, global route 13:52, detailed
       route 14:45 with 0 markers after four optimization rounds); flow's
       report: setup +51.0 ps, hold +0.1 ps at SS and FF
   * - 15:00
     - ``10e982c``
     - the clear ECO stopped in ``repair_design`` with RSZ-3006 (it would
       have buffered ``_02476_``, a base net with 19 held loads that a new
       cell joins); only the new nets are now open to repair
   * - 15:17
     - 
     - clear ECO routed (348 cells added, 0 router markers); flow's report
       on the finished revised shard: setup -4.3 ps at SS, from
       ``core_rst_n`` to ``u_cfg.counters[1][31]`` through
       ``eco_clear_counter1_d31``
   * - 15:46
     - ``4e6fc95``
     - make stopped; the ECO's setup margin raised from 10 to 30 ps (the
       ECO's estimate had found no path within 10 ps); the ECO again: 3 new
       cells resized, flow's report setup +12.0 ps, hold +0.1 ps
   * - 16:07 to 16:31
     - ``e9dfbdd``
     - first whole sign-off run of the revised shard (below); the top
       placed on its views (run crossings_1 judged the crossing entries on
       that placement)
   * - 16:40
     - ``550893b``
     - make stopped; the shard's clock tree and the power-up checks changed
       (below); ``make -j3 signoff`` started again, redoing the shard from
       its clock tree and the top from synthesis

First sign-off run of the revised shard
---------------------------------------

``SIGNOFF FAIL fpe_shard_clear (not signed off): 25 passed; failed:
gatesim, ir, clocks, record``. Setup +12.0 ps and hold +0.08 ps over every
mode and corner, power 55.9 mW, bench, equivalence, rtl, coverage, DRC (3 of
3), LVS and mutants passed.

::

    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload,seed=1: fails from seed1, seed2, seed3, ones: %Error: fpe_verdict_return.sv:64: Assertion failed in fpe_tb.dut.u_verdict_return.g_check[1].single_owner
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.64471 % (at most 0.5), 4.51 mV at clkbuf_leaf_93_core_clk_regs (78.84, 84.51)
            fail drop/VSS: 0.72171 % (at most 0.5), 5.05 mV at clkbuf_leaf_93_core_clk_regs (78.84, 84.78)
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 86.333 ps (at most 60), u_sketch.g_row[1].age_s8[1]$_DFF_P_/CLK; 5 of 6848 pins over
    FAIL  record       17 of 18 items passed
            fail wire_length_um: 2.6968e+05, recorded as 2.7678e+05 (within 5.54e+03)

- **gatesim.** The gate-level runs start from random and all-ones flop
  states. The registers' reset now arrives through two plain flops, so for
  the first two edges after power-up the state is undefined, and the top's
  RTL assertion on the verdict return (the top is RTL in the shard's
  gate-level runs) fired at the first edge. The design behaves as the
  mended Resets rule says, but neither the assertions nor the testbench
  allowed for it. Fix: the three top assertions start at the first clearing
  edge, the testbench judges verdicts from the edge after it, and the
  interface specification says that ``vrdL_valid`` is to be ignored until
  then. The assertion flag changes the top's synthesized netlist (checked
  by synthesizing both), so the top is built again from synthesis. With the
  fix, the gate-level group alone on copies of this run's revised shard
  (``signoff run signoff/fpe_shard_clear.toml --only gatesim``, from a
  working tree that also held testbench additions then in progress) passed
  24 of 24.
- **clocks and ir.** The clock tree hangs each SRAM's clock pins on the
  nearest flop leaf. On this placement that leaf was up to 48.6 um away
  (``u_tag_ram`` of way 0 on ``clknet_leaf_61``), so the leaves' flops saw
  up to 89.8 ps at TT before the leaf swap stage and 86.3 ps after it, and
  seven leaf buffers were swapped to SLVT. The two hottest points of the
  drop map are two of those swapped leaf buffers at the left end of rows
  beside an SRAM (``clkbuf_leaf_93`` and ``clkbuf_leaf_95``, 0.645% and
  0.643%; 24 instances over 0.5%). Fix: each SRAM's clock pins take a tree
  buffer of their own beside them, fed from the net that feeds the nearest
  leaf, so no flop leaf carries an SRAM. A trial of the tree stage on this
  run's placement gave setup +36.8 ps and hold +5.5 ps (before: +36.8 and
  +4.3). Whether it removes the IR hotspot is judged by the next sign-off
  run.
- **record.** The figures of runs/signoff.csv are release 1.1's layout. They
  are recorded again (``--record``) from the final run of the new layout.

Second revised shard and the top's tree
---------------------------------------

The shard built again from its tree on ``550893b`` (detailed route 16:52 to
17:22, 0 markers; no clock leaf needed its SLVT twin) and its clear ECO gave
``SIGNOFF FAIL fpe_shard_clear`` at 18:20, with clocks (10 of 10) and the
gate-level group (24 of 24) passing, and:

::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.004344 ns (at least 0), bank_time[72]$_DFF_P_/QN to u_meter.bank_time_s6[12]$_DFF_P_/SI; 7 of 14496 endpoints miss, by 0.01444 ns in all
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.67086 % (at most 0.5), 4.7 mV at clkbuf_sram_9 (78.462, 82.89)
            fail drop/VSS: 0.654 % (at most 0.5), 4.58 mV at clkbuf_sram_9 (78.462, 83.16)

(the run was stopped after these groups, before mutants and record).

- **hold.** The flow's final report had already read -4.3 ps at FF on the
  same scan hops, where the tree's repair had estimated +5.5 ps; the shard
  has no post-route hold repair. The tree's hold margin is now 20 ps
  (``c2f6514``), which the tree stage met with 1,691 hold buffers (cell area
  6,409 um2 at the tree, against 6,059 with 10 ps), and the routed base
  shard read +6.7 ps of hold and +47.9 ps of setup in the flow's report.
- **ir.** The drop stays where it was in the first run: the new tree buffer
  of the second sketch row's SRAM sits where ``clkbuf_leaf_93`` sat, at the
  left end of the rows beside the two SRAMs placed back to back at x = 59.2
  and 67.6 um, whose pins face x = 78 um. In the first run the filler cells
  beside the buffer read 0.641%, so the whole row ends there sit low, not the
  buffer alone. The shard's grid and placement near those pins have to
  change; that was not tried in this run.
- **the top.** The top was placed and clocked on this shard's views. At its
  tree it missed setup by 475 ps, on the reset pins' paths: the ports arrive
  at the tree's mean arrival (697 ps at SS), and the half-period bound of
  ``ccf2657`` left no time for the wire. The bound is back to one core
  period from the clock edge (``9445eab``), which leaves about 0.55 ns for
  the wire and already keeps the clearing edge at the third or fourth edge.
  The top's build was stopped at 18:21, before its detailed route.

Third revised shard (second build folder)
-----------------------------------------

A second build folder (``/var/cache/fpe-r13b``, a clone of ``c2f6514``
with a copy of this run's synthesis and placement) took the shard from its
tree with the 20 ps margin from 17:32. The routed base shard read +47.9 ps
of setup and +6.7 ps of hold in the flow's report (detailed route 17:35 to
18:14, 0 markers), but the revised shard after its clear ECO read -18.1 ps
of setup (TNS -25.4 ps), again on ``core_rst_n`` to
``u_cfg.counters[1][31]``. The tree's hold repair had put a buffer on the
reset's input path (``hold14088``, 56 ps at SS), ahead of the ten-gate OR
chain into the counters' next state, and the ECO's gate at the end of it
(``eco_clear_counter1_d31``, resized to ``AND2x4`` SLVT by the ECO's repair)
could not win the rest back. No sign-off run was made of it.

::

    core_rst_n (in)                          896.9
    input2/Y (BUFx4_ASAP7_75t_L)             937.4
    hold14088/Y (BUFx2_ASAP7_75t_R)          993.2
    _51462_/Y (INVx1_ASAP7_75t_SL)          1040.3
    ... nine OR gates ...                   1375.8
    eco_clear_counter1_d31/Y (AND2x4_SL)    1488.0
    u_cfg.counters[1][31]/D                 1491.1   required 1473.0

So neither hold margin closes the revised shard as the flow stands: 10 ps
leaves the scan hops short of hold, and 20 ps buffers the reset's input
path short of setup. The next attempt should keep the tree's hold repair
off the reset input's path (or repair hold on the routed shard), and change
the grid near the SRAM pins at x = 78 um for the drop.

Grid trial
----------

A third folder (``/var/cache/fpe-r13c``, from ``c2f6514`` with the core
grid's M5 straps at a pitch of 2.7 um instead of 5.4 um) took the shard from
its floorplan at 18:24. Placement and the tree came out as in the second
folder (48,863 cells at the tree), the route ended with 0 markers, and the
routed base shard read +44.9 ps of setup and +3.7 ps of hold in the flow's
report. On its revised shard, sign-off's power, IR, clocks and slack groups
(``--only power,ir,clocks,slack``) gave:

::

    PASS  clocks       10 of 10 items passed
    PASS  power        3 of 3 items passed
    drop/VDD: 0.322 % (at most 0.5), 2.25 mV at clkbuf_sram_4 (78.462, 117.99)
    drop/VSS: 0.29529 % (at most 0.5), 2.07 mV at clkbuf_sram_4 (78.462, 118.26)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.023613 ns (at least 0), core_rst_n to u_cfg.counters[1][31]$_SDFFCE_PN0P_/D; 3 of 14496 endpoints miss

The drop fell from 0.671% to 0.322%, so the pitch is committed
(``flow/fpe_shard.pdn.tcl``) and the pending row for the shard's IR is
removed. The setup miss is the third shard's, from the tree's hold buffer
on the reset's input path.

A fourth variant in the second folder (the 2.7 um pitch and a 50 ps minimum
input delay on the shard's ``core_rst_n``, which keeps the tree's hold
repair off the reset's input path; neither committed when it started at
18:50) routed with 0 markers (base shard +36.7 ps of setup, +4.6 ps of hold
in the flow's report). Its revised shard reads -1.9 ps of setup in the
flow's report (against -20.4 ps in the grid trial), on the same path with no
hold buffer on it: the reset's input buffer now drives 17 loads at 80 ps of
slew into the ten-gate OR chain, and the ECO's gate at its end. The minimum
delay was committed (``cfe212e``) and taken back: CI's early sign-off run of
the shard refused it (``fail input_delay/func: core_rst_n: [0.05, 0.6] ns as
written at SS (min at most 0, max at least 0.6)``), since the port budgets
require a minimum input delay of at most 0. No sign-off run was made of the
fourth shard, and the
third and fourth shards' sign-off would differ from the flow's report by a
few ps (the grid trial's read 3.2 ps worse). The clear ECO holds every base
cell, so the way left is the ECO's repair resizing the base cells of the
paths through its new cells (within the 3% of the ECO's cell check), or
hold repair after the route in place of the tree's 20 ps margin.

Fifth revised shard (fourth build folder)
-----------------------------------------

A fourth build folder (``/var/cache/fpe-r14``, a clone of ``ca3c1d3`` with
a copy of the grid trial's build folder, whose base shard the committed
files rebuild: every base stage was found up to date, and the power grid
stage, run again, gave the same database) took the revised shard from its
clear ECO at 21:07 (next session's clock, 2026-12-27). The ECO now moves a
reset load ahead of the tree's hold buffer where its setup stays short of
the ECO's 30 ps margin and its hold keeps 10 ps (implementation plan, The
clear-on-read ECO). Its log:

::

    ECO: the clear enters 251 of 288 counter bits ahead of their reset gate, the rest at D
    ECO: 348 cells added, 348 nets made
    ECO: _51462_/A moved from hold14088's output to its input: setup -13.0 -> 26.5 ps, hold 49.8 -> 34.5 ps
    ECO: 1 reset loads moved ahead of a hold buffer
    ECO: 348 cells new or changed, 0 of them in the base

The route ended with 0 markers after three rounds, and the flow's report on
the finished revised shard read setup +21.5 ps and hold +3.7 ps. The whole
sign-off run (``signoff run signoff/fpe_shard_clear.toml -j 4 --record
--out build/signoff/shard_rec``, 21:24 to 21:51, beside the top's
placement) gave:

::

    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fpe_shard_clear: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

with setup +22.2 ps and hold +3.7 ps over every mode and corner, IR drop
0.322%, 56.16 mW, 348 cells added and none moved, resized or removed. Its
figures are the revised shard's rows of runs/signoff.csv. (lock is not
applicable in a clone outside the workplace, which has no lock to compare.)
make's own run of the same configuration, which the top's sign-off reads,
follows in the same folder.

The top on the fifth revised shard
----------------------------------

make's own run of the revised shard's configuration (``make -j3 signoff``,
21:56 to 22:44, beside the top's route) gave ``SIGNOFF PASS fpe_shard_clear:
29 passed``, with the record compared against the figures above.

The top then ran from placement to GDS in the same folder on ``ef1d969``
(detailed routing at 14 threads):

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - flow's report
   * - placement (global, detailed, scan and repairs)
     - 21:40
     - setup +26.8 ps before the tree
   * - tree with its hold sessions at FF and SS
     - 21:46
     - setup -67.3 ps, hold +9.1 ps on estimated wires
   * - global route
     - 21:48
     - no overflow; setup -40.9 ps on ``core_rst_n`` to
       ``u_core_reset_host.sample_first`` (1,250 ps bound), hold -58.6 ps
       on ``scan_en`` paths (free in the flow's constraints)
   * - detailed route
     - 22:14
     - 0 markers after four iterations; setup +21.8 ps, hold -57.3 ps
       (``scan_en``, SS) on the extracted wires
   * - post-route ECO, setup pass and hold pass at FF
     - 22:30, 22:48
     - the ECO's port-register edit found 39 registers more than 45 ps
       after the mean at SS, with no delay buffer ahead of their leaves
       to remove
   * - clock leaves, slew swaps
     - 22:49
     -
   * - power pass
     - 23:16
     - 8,181 cells changed (7,442 LVT to RVT), 118 put back for slew;
       setup 35.9 to 27.0 ps, hold -1.5 to 3.6 ps in the pass's session
   * - touch-up
     - 23:18
     - two slew drivers to SLVT, no route; the second round listed nothing
   * - finish and GDS
     - 23:20
     -

First sign-off run of the base top
----------------------------------

``signoff run signoff/fpe_top.toml -j 4`` on that database (from 23:21,
through ``scripts/run_once.sh`` as make runs it) passed frozen, equivalence
(6 of 6), rtl (7 of 7), slack (33 of 33: setup +9.4 ps and hold +21.0 ps
at SS in the functional mode's timing report), crossings (7 of 7, the
narrowed static entry included, on the base top's final
database), LVS, IR, power, bench (16 of 16) and routing, and failed two
groups:

::

    FAIL  clocks       14 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.063733 ns (at most 0.0625), g_lane[1].u_lane.input_desc[88]$_DFF_P_/CLK at 0.6548, mean 0.591; 17 of 648 port registers over
            fail port_skew/func/SS/host_clk: 0.10708 ns (at most 0.1), tlm_data[14]$_DFFE_PP_/CLK at 0.6097, mean 0.5027; 1 of 82 port registers over
    FAIL  gatesim
            fail synth/test=reset_both,seed=5: fails from seed1, seed2, ones: %Error: fpe_shard.sv:670: Assertion failed in fpe_tb.dut.u_u_shard0: request during the SRAM clear

- **Port skew.** The 17 core registers are lane 1's input descriptor
  registers on ``clkbuf_leaf_73_core_clk`` (BUFx12, LVT), at the west end
  of the tree; two more LVT leaves of the same lane were within 8 ps of
  the limit. ``tlm_data[14]``'s register sits among the other telemetry
  registers at the east end, but the tree gave it a branch of its own from
  ``clkbuf_1_0_3_host_clk``: two LVT tree buffers (``clkbuf_3_2_0``,
  ``clkbuf_3_2_1``, 33 and 36 ps at SS) and three SLVT repair buffers
  (``wire17528``, ``wire17527``, ``wire17526``) over about 100 um. The
  first fix (``2d0268a``) swapped the late registers' LVT leaves to SLVT and
  moved ``tlm_data[14]``'s clock pin to the nearest telemetry register's
  clock net, removing the five buffers. Its touch-up listed the port
  registers as intended (38 core registers on four LVT leaves, the one
  telemetry register), and its second round listed nothing short, but the
  incremental route of the two clock nets (after a DRT-1231 stop on
  ``scan_pipe31/SI``) ended with 29 markers (shorts on M2 and M4, among
  them ``clknet_1_0_3_host_clk`` against ``net15114``), so the stage was
  stopped before its finish. The fix that stands swaps the late
  registers' leaf and the buffers ahead of it that drive nothing else to
  their SLVT twins, in place, with no new routing (flow/touchup.settings.tcl,
  ``skew_chain``).
- **gatesim.** Every gate-level run stopped at the first edge in the
  shards' RTL checks (``request during the SRAM clear``; ``flow resident in
  a bank and in the stash``), on the power-up state: in the top the shard's
  reset is the top's synchronized copy, which asserts at the third edge,
  while the top's request registers and the shard's clear state start
  random or all ones. The shard's checks now start at the first clearing
  edge in simulation, as the top's do (``2d0268a``); the flag stands
  outside synthesis, and the shard's synthesized netlist stays byte for
  byte the same (both synthesized and compared), so no layout changes. The
  revised shard's sign-off runs again on the changed RTL.

The run went on to DRC and mutants on that database; its later groups read
the RTL after the change was pulled, and the run is not counted.

The shard's checks with the flag stood outside synthesis by an ifdef, and
the revised shard's next sign-off run refused that (``FAIL design: rtl/
tool_switches: 2 places where one tool reads other code than another,
assertions aside``, at the two ifdefs). A flag register outside an ifdef
changes the shard's synthesized netlist (synthesized and compared: the
netlists differ throughout, in their generated names), which would take
the shard and the top through their whole flow again. So the RTL is back
to its released checks (``473cffb``), both tops' gate-level runs are
pending rows until the shard's next layout, and the revised shard's
sign-off runs again on the released RTL.

With the in-place swaps (``1a30cb0``) the touch-up's first round listed the
39 late port registers (worst 63.7 ps after the core clock's mean at SS,
against 62.5) and swapped ten clock buffers to SLVT: four lane-1 leaves with
their repeaters, and ``clkbuf_3_2_0_host_clk`` and ``clkbuf_3_2_1_host_clk``
ahead of ``tlm_data[14]``; the second round listed nothing short of any
margin, with the port registers at most 48.6 ps (SS), 49.0 ps (TT) and
52.1 ps (FF) from the core clock's mean. The base top's final database and
GDS were written at 00:40 and 00:42, and the I/O ECO started on them.

I/O ECO revision on the new base
--------------------------------

The I/O ECO (``flow/fpe_top_eco_io.tcl``) ran on the base top's final
database of 00:40 from 00:42: 2 cells added and 66 moved (0.21%, ``make
check-eco-cells``: PASS), 260 nets routed again. Its detailed route stopped
first on a pin without an access point (DRT-1231 on ``scan_pipe31/SI``),
routed that net again, and then ended at 01:07 with 72 markers, the count
unchanged from its fourth iteration to its last (shorts and end-of-line
spacing on M2 to M4):

::

    Viol/Layer          M2     M3     M4
    EOL                  3      0      1
    Metal Spacing        2      0      1
    Short               15     14      5
    eolKeepOut          21      3      7

All 72 lie at the east edge, x = 626 to 675 um and y = 230 to 260 um, where
the telemetry pins and their registers moved. The ECO stage does not stop on
markers, so its touch-up (nothing listed), finish and GDS followed at 01:09.
The revision has no sign-off run: its route is not clean. The same
DRT-1231 stop on ``scan_pipe31/SI`` came ahead of the 29 markers of the
base top's first touch-up route (above). Its crossing check passed on that
database (run crossings_2), as did ``make check-pin-order`` and ``make
check-xcheck-eco``.

Whole sign-off run of the final base top
----------------------------------------

``signoff run signoff/fpe_top.toml -j 5 --record --out build/signoff/top_rec``
on the final database of 00:40, from 01:18, with the revised shard's run of
the released RTL (``SIGNOFF PASS fpe_shard_clear: 29 passed``, 00:48 to
01:25) beside it for the levels group. Its groups as they ended:

::

    PASS  frozen       4 of 4 items passed
    PASS  crossings    7 of 7 items passed
    PASS  slack        33 of 33 items passed
    PASS  clocks       16 of 16 items passed
    PASS  rtl          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  ir           2 of 2 items passed
    OPEN  gatesim      0 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/M4.W.3: 12132 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (648.37, 259.90) in fpe_top ... [open: tool: ...]
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF OPEN fpe_top (not signed off): 27 passed; open: gatesim, drc; not applicable: lock, antenna, rebuilt, faults, record

(01:18 to 02:39; its figures are the top's rows of runs/signoff.csv:
32,506 cells, 4,893.5 um2, 470.43 mW, of which the top's own 21.11 mW).

Worst slack in its timing reports: setup +9.5 ps (func, SS), +178.7 ps
(TT), +269.1 ps (FF); hold +21.0 ps (SS), +11.4 ps (TT), +4.4 ps (FF); the
shift mode's hold the same, its setup +582 ps and more. The port skew that
failed in the first run passes at every corner.

The own checks that read a sign-off run's netlist and SPEF were run by hand
on this run's folder (``make check-flat-timing FLAT_TOP=build/signoff/
top_rec``, and the same for the view and SPEF agreement checks), since
make's own run of the top was not made in this session:

- ``check-flat-timing``: PASS in all four sessions. Register to register:
  func SS setup +24.7 ps and hold +21.0 ps, func FF hold +3.7 ps, shift SS
  hold +38.4 ps, shift FF hold +4.4 ps (every path, ports not judged
  there: func FF hold -7.5 ps, shift FF hold -2.5 ps).
- ``check-view-agreement``: PASS. Func SS setup (judged): 80 shard pins
  within 100 ps, worst 40.5 ps in the view and 45.1 ps flat, the view
  harsher by up to 7.4 ps and kinder by up to 2.4 ps. Func FF hold
  (judged): 489 pins, worst 27.8 ps in the view and 28.6 ps flat, the view
  kinder by up to 2.6 ps (the bar is 5 ps).
- ``check-ir-spread`` (``IR_TOP_SIGNOFF=build/signoff/top_rec``): PASS,
  the top's drop with the shards' current spread along their straps: VDD
  11.4 mV (1.63%), VSS 10.0 mV (1.43%), against 2.5%.
- ``check-spef-agreement``: PASS. 0 of 111,330 pins with slew and 0 of
  18,358 endpoints with slack more than 10 ps apart at SS between the
  flow's extraction and sign-off's.

Third session: the gate-level rows and the I/O ECO's route
-----------------------------------------------------------

The same clone and build folder (``/var/cache/fpe-r14``), advanced from
``484c546`` by ``git pull``; times on this session's clock (28 December).

Gate-level runs. The revised sources now start every check block of the
shard's RTL at the reset's first assertion (patches ``fpe_shard.sv``,
``fpe_insert.sv``, ``fpe_meter.sv``, ``fpe_shard_cfg.sv.checks`` and
``fpe_sketch.sv`` of ``eco/clear``, design review L30). The base shard's
synthesis reads ``rtl/`` and is unchanged; only the revised sources and
their synthesis for equivalence (``make shard-clear-synth``) were made
again, and no layout stage was redone. Trials with ``signoff run
signoff/fpe_top.toml --only gatesim`` on the base top's final database:

- run gs_try (03:32 to 03:51), with the first three patches: every run
  stopped again at the first edge, now in the configuration unit's checks
  (``fpe_shard_cfg.sv``: reply without a free queue entry; reply completed
  in a free queue entry), from seed1, seed2 and ones on the synthesized
  netlist and from ones on the final one;
- run gs_try2 (03:55 to 04:13), with all five: 24 of 24 runs passed on
  both netlists from the three random starts and all ones; the group
  failed only on the pending rows, under which nothing failed any more, so
  both ``gatesim`` rows were removed (``6852b81``).

The testbench on the patched sources passed (``--only design,bench``: 16
of 16, runs s1_top_fn2 and s1_shard_fn), and so did CI's function step
(``--only lock,design,bench,mutants,coverage``, run s1_fn3: mutants 2 of
2 with the former survivor 4, coverage 3 of 3).

I/O ECO route. Three routes of ``make top-eco-io-gds`` on the base top's
final database:

.. list-table::
   :header-rows: 1

   * - commit
     - nets routed again
     - markers
   * - ``0514afc`` (a neighbour's clock net keeps its wires)
     - 244
     - 65, unchanged from the fourth round to the last (27 shorts, 31
       end-of-line keep-out, 4 end-of-line spacing, 3 metal spacing), at
       x 626 to 672 and y 231 to 266 um
   * - ``2018b65`` (also the signal nets within 10 um of the changed
       cells' connections)
     - 4,026
     - 198 after the route (69 shorts, 109 end-of-line keep-out), spread
       over the FIFO at x 600 to 675 and y 220 to 260 um; stopped in its
       first round round the markers
   * - ``bd43414`` (every signal net but the clock nets, on its guides)
     - 33,338
     - 0 (detailed route 20 min 21 s, 6,687 violations after the first
       iteration)

Each route first stopped on DRT-1231 at ``scan_pipe31/SI`` (a cell at the
west edge, untouched) and routed that net again; the last one did not. The
markers of the first two lie round the FIFO's read multiplexer, whose 64
telemetry data drivers stand in about 16 by 9 um (x 657 to 673, y 257 to
266 um) and whose nets now leave for the east edge 50 um away, and round
the one repair buffer (``wire20783``, BUFx6f at 660.5, 239.2 um) among the
FIFO entries, whose 16 clock leaves the neighbour rule had torn up in
release run 5's first ECO route. The touch-up then listed one slew driver
(a threshold swap, saved without a route) and nothing in its second round;
finish and GDS followed at 04:44. Flow's report on the finished revision:
setup +19.4 ps, hold +4.1 ps; the port registers at most 48.7 ps from the
core clock's mean at SS (limit 62.5) and 98.4 ps from the host clock's
(limit 100).

Sign-off runs of the third session. ``make -j2 signoff`` (04:46, clone
at ``bd43414``) found every stage up to date and ran, with the runs
started by hand noted:

- ``fpe_shard_clear`` (make's own run, 04:14 to 04:58 with the clone at
  ``6852b81``, started as ``make signoff-run-fpe_shard_clear``): ``SIGNOFF
  PASS fpe_shard_clear: 29 passed``; setup +22.2 ps, hold +3.7 ps, IR
  0.322%, 56.16 mW, mutants 2 of 2 (survivors 3 and 27), record 18 of 18.
- ``fpe_top`` (05:03 to 06:41): ``SIGNOFF OPEN fpe_top (not signed off):
  29 passed; open: drc``; setup +9.5 ps (func SS), hold +4.4 ps (func FF),
  port skew 96.8 ps, gate-level runs 24 of 24, mutants 2 of 2 (survivor 4),
  record 19 of 19, DRC 12,132 M4.W.3 markers on its ``tool:`` row.
- ``fpe_top_eco``, first start (05:03, from a second ``make
  signoff-run-fpe_top_eco``): killed by the kernel at 05:12 for memory
  (``Out of memory: Killed process 27768 (python3) ... anon-rss:16774604kB``),
  with the base top's run, a scan shift simulation and the DRC stand-in
  beside it. make had recorded the kill (status 137) as the run's status,
  so its stamp was removed by hand and the run started again alone at 05:48.
  To stop make from starting own checks on that folder, ``make -j2
  signoff`` was stopped at 05:46; that also ended the wrapper of the base
  top's run, which went on and finished as above, but make's record of it
  (``build/checks/signoff-1.2/fpe_top.status``) was not written.
- ``fpe_top_eco``, second start (05:48 to 07:21): ``SIGNOFF FAIL
  fpe_top_eco (not signed off): 28 passed; failed: record; open: drc``;
  setup +19.0 ps (func SS), hold +4.1 ps (func FF), port skew 98.4 ps,
  gate-level runs 24 of 24, routing 0 markers, DRC 12,132 M4.W.3. record
  failed on ``excepted_endpoints`` (324 against 330 in runs/signoff.csv,
  whose fpe_top_eco rows came from an earlier trial of 1.2 with setup
  -0.5 ps and hold -8.3 ps).

Own checks: make kept thirteen from ``make -j2 signoff`` (bumps, both
floorplans, SLVT share 2.9%, both ECO cell counts: the I/O ECO's 2 added,
66 moved and 1 resized, 0.21%, the clear ECO's 348 added, pin order, scan
shift and four-state runs of both revisions, the DRC stand-in on both GDS),
all passed. Those that read the base top's run were run by hand on
build/signoff/fpe_top (``make check-flat-timing check-view-agreement
check-spef-agreement check-ir-spread``, 06:41 to 07:10), all passed: flat
timing in all four sessions (func SS setup +24.7 ps and hold +21.0 ps,
func FF hold +3.7 ps register to register), view agreement (the view
kinder by at most 2.6 ps on judged pins, against 5), SPEF agreement (0 of
111,330 pins and 0 of 18,358 endpoints more than 10 ps apart) and the
spread IR drop (1.63% on VDD, 1.43% on VSS).

The two own checks that read the I/O ECO revision's run were made by make
on build/signoff/fpe_top_eco (``make own12-check-flat-timing-eco
own12-check-ir-spread-eco``, 07:34 to 07:55), both passed: flat timing in
all four sessions (func SS setup +26.5 ps and hold +11.6 ps, func FF hold
+3.7 ps, shift FF hold +4.3 ps register to register) and the spread IR
drop (1.66% on VDD, 1.43% on VSS).

Recording run of the I/O ECO revision (``signoff run
signoff/fpe_top_eco.toml -j 6 --record --out build/signoff/eco_rec``,
07:23 to 08:31, alone beside the own checks above): ``SIGNOFF OPEN
fpe_top_eco (not signed off): 28 passed; open: drc; not applicable: lock,
antenna, rebuilt, faults, record``. It wrote the revision's 17 figures into
runs/signoff.csv (cell area 4,893.78 um2, excepted endpoints 324, setup
+19.0 ps, hold +4.1 ps, 470.43 mW, wire length 679,855 um), in place of the
earlier trial's. ``make handoff`` then wrote the three levels' views in
build/handoff (the revision's from this run: ``make handoff-fpe_top_eco
HANDOFF_fpe_top_eco=build/signoff/eco_rec``), each checked against the GDS
that its run judged; the verdict files read PASS, OPEN and OPEN.

CI: ``.ci/run`` passed on clean clones with an empty HOME at nice 10 on
``e651543`` (about 970 s) and on ``31509a8`` (1,018 s, 08:01 to 08:18).

Databases of the third session (sha256; the GDS files are not compared by
their bytes, since the stream writes the date into them):

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``build/fpe_shard/1_synth.v`` (base shard, synthesized)
     - ``9c011b27ddabdad5a34d22c141d4f32afe038f7541aef6eb02ccc977e4956216``
   * - ``build/fpe_shard_be/6_final.odb`` (base shard)
     - ``03c2defb81461becefb30d18808246d2b35401bc1321744129db24211d9a968e``
   * - ``build/fpe_shard_clear_synth/1_synth.v`` (the revised sources'
       synthesis, with the checks' flags)
     - ``a1c8c8a8cd0f513e63a83fb7fbb23959311869ee32077fd2e6e4a80e5aae9433``
   * - ``build/fpe_shard_clear/5_route_clear.odb`` (the shard ECO's route)
     - ``12b7b42740d3d83b5090ed6a6698b7befe51c5102e8742698d1006a191e984f9``
   * - ``build/fpe_shard_clear/6_final.odb`` (revised shard)
     - ``1ab9ec883399935f66b6ebbcfe50bd82c6edd2d45737f4e837f29aa50a4d0f51``
   * - ``build/fpe_top/1_synth.v`` (top, synthesized)
     - ``92f287d21b2ec8e07614c1c7cf3cc23b074d6040c69a344a650a74862a92730d``
   * - ``build/fpe_top_be/5_route_detail.odb``
     - ``1d9d9cb6a42a44f4ae16eeec2e70771eb8e3f683ce6411323cd6eeb58c54b12b``
   * - ``build/fpe_top_be/6_final.odb`` (base top)
     - ``e64740712aa7349c6b4414bc9fb70354680435bd8517d1bcce40cbada54495d7``
   * - ``build/fpe_top_eco/5_route_eco_io.odb`` (the I/O ECO's route)
     - ``003f7f230281cdce6b44dcce8ad5bd636b5b2a5f362060efdb027a4a555138cf``
   * - ``build/fpe_top_eco/6_final.odb`` (I/O ECO revision)
     - ``288da641116d21a0ebb14cd4ef297a43df355453eaebf1a6542d34956e52f357``


Fourth session
--------------

The clone was advanced from ``bd43414`` to ``6a376b2`` (the two files that
the third session's recording run and picture had changed were first
restored), and ``make -j3 signoff`` started at 14:29 on 28 December. Every
stage was up to date, and the sha256 of each database in the table above
was the same after the run. Since flow/eco_clear.mk, signoff/pending and
runs/signoff.csv had changed, make ran all three sign-off runs and every
own check again, in one make:

.. list-table::
   :header-rows: 1

   * - run
     - time
     - verdict
   * - ``fpe_shard_clear``
     - 14:29 to 14:55
     - ``SIGNOFF PASS fpe_shard_clear: 29 passed``
   * - ``fpe_top``
     - 14:55 to 16:27
     - ``SIGNOFF OPEN fpe_top (not signed off): 29 passed; open: drc``
   * - ``fpe_top_eco``
     - 16:27 to 17:59
     - ``SIGNOFF OPEN fpe_top_eco (not signed off): 29 passed; open: drc``

The clone was advanced to ``ee12d26`` at 16:45, during the I/O ECO
revision's run. That commit changes documents only, and none of them is an
input of a stage, a sign-off run or an own check.

Figures, from the runs' reports (``figures:`` lines):

::

  fpe_shard_clear  setup_slack_ns=0.022189 hold_slack_ns=0.0037 power_mw=56.164
  fpe_top          setup_slack_ns=0.009524 hold_slack_ns=0.004364 power_mw=470.43
                   cell_area_um2=4893.5 excepted_endpoints=324
  fpe_top_eco      setup_slack_ns=0.01899 hold_slack_ns=0.004079 power_mw=470.43
                   cell_area_um2=4893.8 excepted_endpoints=324

Port skew on the host clock is 96.8 ps in the base top and 98.4 ps in the
I/O ECO revision (limit 100), IR drop 0.322% in the shard (limit 0.5%) and
1.95% in both tops (limit 2.5%), gate-level runs 24 of 24 and record
passed at every level. DRC of both tops, tried again with sign-off 1.6d:

::

  OPEN  drc          3 of 4 items passed, 5513 s
          fail rule/M4.W.3: 12132 of 'M4 vertical width may not be an even
          integer multiple of its minimum width' at (648.37, 259.90) in fpe_top, ...

make's summary: the three verdicts above, and every one of the nineteen own
checks passed: bumps, both floorplans, the clear ECO's cells (348 added, 0
moved, 0.71%), SLVT share (933 of 32,506, 2.9%), scan shift and four-state
runs of both revisions, flat timing of both revisions (register to
register, func SS setup +24.7 and +26.5 ps, func FF hold +3.7 ps in both),
the shard views against flat timing (kinder by at most 2.6 ps on judged
pins), SPEF agreement (0 of 111,330 pins and 0 of 18,358 endpoints more
than 10 ps apart), the DRC stand-in on both GDS, the spread IR drop (1.63%
and 1.66% on VDD, 1.43% on VSS), the I/O ECO's cells (2 added, 66 moved, 1
resized, 0.21%) and pin order.

``make handoff`` (18:24) wrote the three levels' views in
build/handoff from these runs, each checked against the GDS that its run
judged; the verdict files read PASS, OPEN and OPEN.

State at the end
----------------

Release run 5 ended with status 0 at 18:10 on 28 December, with the clone
at ``ee12d26``: the revised shard SIGNOFF PASS, both top revisions SIGNOFF
OPEN on their DRC ``tool:`` rows alone, every own check passed, all in
make's own record (build/checks/signoff-1.2), and the hand-off views
written. Release 1.2 is made from this run and is not signed off while the
DRC rows stand.
