Top route 4: a new top grid, the flow's scan enable bound, and a routed top without markers
============================================================================================

This run is ``make top-final`` from the top's floorplan, on the same routed
shard and views as run ``top_route_3``, with the fixes that run called for
(commits ``ddc48e4`` and ``d8824d9``):

* the core grid joins the M2 rails to the M7 straps through M5 straps
  (0.12 um every 10.8 um) and M6 straps (0.288 um every 5.4 um), as the
  shard's grid does, and its M6 to M7 cuts take the pitch that the shards'
  connection already used (review finding L10);
* in the flow only, ``scan_en``'s paths to the host domain are timed from
  the host clock's edge, not across the 1.25 ns crossing bound (L4);
* the place step lifts ``test_mode``'s case analysis for ``repair_design``
  (L7), names the pipeline flops' output nets ``scan_pipe_q<k>`` (L8) and
  sets each pipeline flop and its tie a few microns inward of the port
  buffer, with padding on the ties (L5);
* a clock-leaf stage after detailed route gives each leaf whose registers
  see more than 55 ps of slew at TT its SLVT twin, as the shard's flow does.

Floorplan, grid and placement
-----------------------------

pdngen printed 45 warnings that it put no V6 cut between a VSS M7 strap at
x = 209.244 um and the M6 straps that it touches by 8 nm at a shard's halo;
every supply pin is connected and both nets pass ``check_power_grid``.

.. code-block:: text

   ECO lane budgets: setup WNS 28.6 ps, TNS 0.0 ps
   base budgets: setup WNS 35.9 ps, TNS 0.0 ps
   cells 27392 (5708 flops, 4759 buffers), taps 17954
   utilization 0.5223, worst hold 20.3 ps (no tree)

First attempt: larger hold margins (stopped)
--------------------------------------------

Run ``top_route_3`` repaired hold with a 10 ps margin at the tree and at
global route and ended 23 to 34 ps short on extracted wires (L9). The first
attempt of this run took 25 ps at the tree and 35 ps at global route, and
moved every clock leaf buffer that stood more than 30 um from the centre of
its registers to that centre (9 leaves, 61 to 144 um away, the host clock's
``clkbuf_3_7_1_host_clk`` among them).

* The tree's hold repair put chains of up to 16 hold buffers on lane inputs
  (``ing0_desc[78]`` to ``g_lane[0].u_lane.input_desc[78]``, 2,744 hold
  buffers in all), and setup was -100.2 ps after the tree.
* Global route started at -174.0 ps and found 6,800 endpoints within the
  35 ps hold margin. The run was stopped there.

The margins went back to 10 ps, and the leaf move was taken out with them.
The leaf move was not tried on its own: the tree's skew report read the
same 268.8 ps on ``g_lane[3]``'s lane inputs with and without it, so that
figure does not come from the move, and the leaf that it moved is again
the worst clock-pin slew below.

Tree and global route
---------------------

The tree's hold repair put in 4,423 hold buffers (4,723 in run
``top_route_3``). After the tree setup was -26.6 ps and hold +4.5 ps; the
paths under zero are lane inputs at the ECO's 600 ps input budget, which
sign-off does not use (its base budget is 450 ps). The shards' clock pins
stood 522.6 to 620.6 ps after the edge, against the top registers' mean of
609.4 ps; ``u_shard5``, the latest, came 16 ps earlier than in run
``top_route_3``.

Global route has no overflow (6.97% of the tracks, 790,206 um) and took
about eight minutes, against 45 in run ``top_route_3``, 40 of which went to
``scan_en``'s flow-only paths; no path from ``scan_en`` is under zero now.
Before repair setup was -78.0 ps and hold -36.9 ps (866 endpoints within
the margin). The setup repair closed all 107 endpoints on the first routes,
and the hold repair reported +10.0 ps after 3 buffers; after the second
global route the flow read -8.9 ps of setup and -8.9 ps of hold (37,535
cells), the worst hold path from ``scan_in[7]`` to ``u_shard1/scan_in[3]``
at FF. The second route's new wires undo the hold repair's margin on the
ports into the shards; a hold pass after the second route is the next step.

Detailed route
--------------

On ten threads the stage took 37 min 30 s (5 h 12 min of CPU, 17.8 GB at
the peak) and reached no marker before its iteration limit. The router's
markers after each iteration:

.. code-block:: text

   8434 1127 693 14 7 7 0

The antenna check found no violation.

Clock leaves, names, fill and GDS
---------------------------------

On the extracted wires at TT, 93 register clock pins read more than 55 ps,
under 13 leaf drivers, which took their SLVT twin. The worst, at 248.7 ps,
are the 16 ``tlm_data`` flops under ``clkbuf_3_7_1_host_clk``, the leaf that
stands about 100 um from them in both runs. The names stage renamed no
net, since the place step now names the pipeline nets apart.

The flow's final report on extracted wires, SS and FF:

.. code-block:: text

   setup WNS -44.3 ps (ing0_desc[45] to g_lane[0].u_lane.input_desc[45],
                       at the ECO's 600 ps input budget), TNS -317.9 ps
   hold -14.0 ps (scan_in[35] to g_lane[3].u_lane.entry[137], FF; 8 paths
                  listed under zero)
   cells 455,610 with fill, utilization 52.4%

.. image:: ../doc/images/fpe_top_route.png
   :width: 720

Sign-off
--------

The whole sign-off run ``so_top_full3`` (``signoff run signoff/fpe_top.toml
-j 10 --record``, 2,730 s, ``drc`` the last to end):

.. code-block:: text

   PASS  lock, size, structure, crossings (7 of 7), design, equiv,
         placement, bench, parasitics, corners, grid, coverage, rtl,
         macros, power (790.8 mW), lvs, constrained, exceptions, sdc
         (23 of 23), gatesim (24 of 24), mutants (2 of 2), levels, goals
   FAIL  routing     only on its pending row: no router marker, open or
                     short is left, and the row is removed
   OPEN  electrical  3 pins over at SS: place13947/Y 0.348 ns and
                     place13953/Y 0.321 ns (at most 0.32), BUFx2 repair
                     buffers driving request bits to u_shard2; no pin of
                     test_mode's net
   OPEN  slack       hold/FF -7.7 ps in both modes, 8 of 12,485 endpoints
                     (tlm_data[42] to tlm_data[36]'s scan input);
                     TT +0.4 ps, SS +2.2 ps; setup +73.2 ps (func SS)
   OPEN  clocks      slew 246.8 ps at TT (79 of 5,661 pins, tlm_data[52]);
                     port skew 119.8 ps (core_clk, 139 of 649, from
                     g_lane[3].u_lane.input_desc[36] at 672.8 ps against a
                     mean of 553.0 ps) and 120.6 ps (host_clk, scan_pipe39)
   OPEN  ir          10.365% (VDD, at u_shard1's centre), 10.567% (VSS)
   OPEN  drc         M4.W.3: 12,655; no V6 spacing marker
   SIGNOFF FAIL fpe_top (not signed off): 23 passed; failed: routing;
   open: ir, drc, slack, clocks, electrical

Against run ``so_top_full2``: the router's markers (4), the V6 spacing
markers (81,076) and ``test_mode``'s 2.51 ns of slew are gone, and hold
went from -24.0 / -6.9 / -4.6 ps (FF / TT / SS) to -7.7 / +0.4 / +2.2 ps.
The clock slew and the port skew are worse (198.8 to 246.8 ps, 96.9 to
119.8 ps). The M4 width markers stand at the same 12,655: every one lies
inside a shard, within 9 um of its west or east edge, where its SRAM
columns stand, so they do not come from the top's grid; the shard's own run
found none in the 37 of its 182 windows that it drew, and they are not
traced yet.

The project's own checks on this top: the scan shift simulation passes on
the final netlists (40 chains, 1,711 flops at most), the SLVT share is 5.6%
(2,111 of 37,535 cells), the floorplan check is clean (utilization 52.05%),
and the bump pattern written from the grid equals the committed one (18
straps and 180 bumps a rail, at most 40 um apart). Flat timing
(``make check-flat-timing FLAT_TOP=build/so_top_full3``):

.. code-block:: text

   func  SS  register to register: setup +84.0 ps, hold +1.8 ps    PASS
   shift SS  register to register: setup +1107.7 ps, hold +24.8 ps PASS
   func  FF  register to register: setup +509.3 ps, hold -12.0 ps  FAIL
   shift FF  register to register: setup +1177.6 ps, hold -12.0 ps FAIL

The FF miss is ``reply_ready[0]`` to ``u_shard0``'s ``rep_valid``
register. A stray session of the same script, left from a loop that had
been stopped, wrote into ``func.SS.log`` while this one ran; ``func SS`` was
run again alone, with the result above.

Own drop analysis with the shards' current spread
-------------------------------------------------

Sign-off's drop analysis of run ``top_route_3`` put each shard's whole
current into one node at the shard's centre on each of its M6 straps: its
current file shows the M6 segments beside the centre carrying up to 7.6 mA
and the M6 to M7 cuts up to 5.7 mA, where a shard's 137 mA spread over its
433 cuts would give each about 0.3 mA. ``scripts/ir_spread.tcl``
(``make check-ir-spread``) runs OpenROAD's drop analysis with sign-off's
instance power and the committed bumps, either with that lumped current or
with each shard's power shared by 528 sink cells, 5.4 um long, on its 22
pairs of straps. On the run-3 database and power:

.. code-block:: text

   lumped on the shards   VDD 72.8 mV, 10.41%  (sign-off read 10.41%)
   spread over the straps VDD 41.6 mV, 5.95%   at (454.4, 234.6), the row
                                               under the shards' upper row:
                                               FAIL against 2.5%

The lumped case gives sign-off's figure, so the two analyses agree where
they should. Spread, the worst nodes lie in the rows along the die's top
and bottom edges and beside the shards' halos, and those rows, not the
shards, set the drop.

On this run's database and power (``make check-ir-spread
IR_TOP_SIGNOFF=build/so_top_full3``):

.. code-block:: text

   VDD worst drop 51.6 mV (7.37%) at wire16150, (591.9, 234.6): FAIL
   VSS worst drop 36.4 mV (5.20%) at a sink cell of u_shard5,
       (224.9, 55.1): FAIL

The new grid does not lower the drop: the worst node is again in the core
row along the upper shards' halo (y = 234.6 um), where the grid's straps
stop short of the shards, and sign-off's lumped figure is unchanged at
10.4%. The design misses the 2.5% share either way (review finding L11).
