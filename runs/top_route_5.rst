Top route 5: a denser top grid, the shards' clock pins ahead of the registers, and a hold pass on the second global route
=======================================================================================================================

This run is ``make top-final`` from the top's floorplan, on the same routed
shard and views as runs ``top_route_3`` and ``top_route_4``, with the flow of
commit ``34f3f22``:

* the top grid takes M7 straps every 5.4 um (was 10.8), M8 straps of 1.6 um
  every 5.2 um (was 20) and two M9 straps in each bump column, and its core
  straps stop 0.54 um from the shards instead of 1.08 um (review finding
  L11);
* each bump's 10 um pad is fed at three points on every M9 strap under it,
  with a bump every 40 um on each rail as before (``scripts/bumps.tcl``);
* the tree takes the shards' clock pins off, builds the register tree with
  an unbalance ratio of 0.9, moves the clock gates one level up, splits
  leaves whose registers lie more than 25 um from their centre, delays the
  leaves of early port registers, and hangs each shard's pin on a buffered
  branch from the trunk, ahead of the registers' mean by the views' mean
  insertion delay of 266 ps (L2);
* global route repairs slew with a 20% margin and makes a hold pass on the
  second route's wires, routed incrementally (L9).

The grid was chosen on run ``top_route_4``'s routed database with its grid
taken off and rebuilt, by the project's own drop analysis
(``scripts/ir_spread.tcl``) at the shard power of ``so_shard_full4``:

.. list-table::
   :header-rows: 1

   * - grid
     - spread, VDD / VSS
     - lumped as sign-off does, VDD
   * - run ``top_route_4``'s
     - 7.37% / 5.20%
     - 10.36%
   * - this run's
     - 0.82% / 0.93%
     - 3.34%
   * - this run's, M9 columns every 20 um (bumps on every other one)
     - 0.88% / 1.00%
     - 3.78%
   * - the same, M7 every 2.7 um
     - 0.85% / 0.91%
     - 2.95%
   * - this run's, M7 every 2.7 um
     -
     - 2.59% (VSS 2.39%)

The deck allows no M8 or M9 wider than 2 um, so the mesh takes more straps
rather than wider ones. M7 every 2.7 um lowers only the lumped figure, where
one node a strap at each shard's centre carries 6.2 mA, and takes 40% of the
top's M7, so it was not taken. With the lock's SRAM power (L13) the lumped
analysis misses the 2.5% share on this grid; at the 4 mW an SRAM of the
requirements (shard 51.6 mW) it read 1.79% (VDD) and 1.70% (VSS) on the same
database.

The row under each north shard's halo (y = 234.63 um) had the worst spread
drop of run ``top_route_4`` (51.6 mV): its VDD rail had no cut to M5, since
pdngen ended the M5 straps at the M6 strap below the halo. With the straps
stopping 0.54 um from the shards, the VDD M5 strap at x = 595.5 um now ends
at 234.653 um, over that rail.

Floorplan, grid and placement
-----------------------------

pdngen printed no warning (run ``top_route_4`` had 45 for a missing V6 cut
at a shard's halo), every supply pin is connected, and both nets pass
``check_power_grid``. The bump pattern has 180 bumps a rail, 1,080 feed
points, with columns 40 um apart.

.. code-block:: text

   base and ECO lane budgets: setup WNS 21.7 ps, TNS 0.0 ps
   cells 27329 (5708 flops, 4696 buffers), taps 17954
   utilization 0.5222, worst hold 20.3 ps (no tree)

Tree
----

.. code-block:: text

   top registers, mean arrival: 620.0 ps
   shard clock pin to its registers (SS view): 208.0 to 324.3 ps
   shard clock pins, target: 353.8 ps
   u_shard0/core_clk: 374.6 ps      u_shard4/core_clk: 331.5 ps
   u_shard1/core_clk: 328.9 ps      u_shard5/core_clk: 332.8 ps
   u_shard2/core_clk: 328.3 ps      u_shard6/core_clk: 332.2 ps
   u_shard3/core_clk: 373.2 ps      u_shard7/core_clk: 330.1 ps

The stage put delay buffers in front of 65 leaves (113 buffers) and 5,395
hold buffers, and ended at -13.7 ps of setup (``scan_en`` to the shards'
pins, timed in the flow only) and +8.1 ps of hold. On a copy of run
``top_route_4``'s placement, the script's first version also treated
signal nets driven by a buffer as clock leaves, moved 739 repair buffers by
more than 30 um and left 157 slew violations; it now takes clock nets only.

Global and detailed route
-------------------------

Global route found no overflow (M2 16.9%, M7 0.4% of the resources). Before
repair the worst setup was -115.7 ps, at shard scan inputs fed from
``scan_in`` ports on the west edge, which the flow times in its one mode.
After the second route the hold pass found 34 endpoints within its 10 ps
margin and the incremental route took its 34 buffers; the stage ended at
+10.1 ps of hold and -134.3 ps of setup, on the same scan paths and 11
endpoints in all.

Detailed route took 48 min 36 s on ten threads (18.1 GB at the peak). Its
markers after each iteration:

.. code-block:: text

   8509 929 542 7 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1

The last marker is an M6 spacing between net ``_12654_`` and the monitor
keep-out's obstruction at (144.81, 191.62) um, which the router did not
clear in 19 iterations. No clock leaf read over 55 ps at TT, so the clock-leaf
stage swapped none. The final report (extracted, SS and FF) read -148.5 ps
of setup on the flow's scan paths and -13.7 ps of hold.

Sign-off
--------

The whole run ``so_top_full4`` is recorded in runs/signoff.csv. Its routing
check stopped with an error, since the machine ran out of memory while the
project's own checks ran beside it and one of its tiles was killed; it was
run again on its own (``so_top_full4_routing``), where it found the
detailed router's last marker and nothing else:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1993 s
           fail rules/Metal_Spacing/M6: 1 ... _12654_ and obstruction: ... at 144.846 191.632 um

.. list-table::
   :header-rows: 1

   * - check
     - ``so_top_full3`` (run ``top_route_4``)
     - ``so_top_full4`` (this run)
   * - setup, worst
     - +73.2 ps
     - -99.9 ps at SS, one endpoint (``scan_in[14]`` to ``u_shard3/scan_in[2]``)
   * - hold, FF / TT / SS
     - -7.7 / +0.4 / +2.2 ps
     - -13.7 / -14.3 / -20.1 ps (22 / 3 / 2 endpoints, scan inputs)
   * - clock-pin slew at TT
     - 246.8 ps, 79 pins over
     - passes
   * - port skew, core / host
     - 119.8 / 120.6 ps
     - 94.8 ps (3 of 649 registers) / passes
   * - slew at SS
     - 3 pins over
     - 175 pins over (159 scan-enable pins, 102 of them u_fifo's, 59 behind one BUFx2; six gate inputs; ten repair-buffer pins)
   * - static drop, VDD / VSS
     - 10.37% / 10.57%
     - 3.34% / 3.18%
   * - own drop analysis, spread
     - 7.37% / 5.20%
     - 1.55% / 1.51%

The project's own checks on this run: SLVT share 5.9%, floorplan check
clean, bump pattern equal to the committed one. Flat timing fails in func
mode at SS (register-to-register setup -62.1 ps, ``grant[31]`` into
``u_shard7``) and at FF in both modes (hold -13.7 ps and -12.6 ps); shift at
SS passes.

What it leaves open
-------------------

Balancing the shards' clocks took back the 0.27 ns that paths into the
shards had gained while the shards ran late, and the flow's scan paths from
the west edge to the east shards and the scan-enable nets are where it
shows. Both are for an ECO on the routed database: repair_design and a hold
pass on the extracted wires, and a buffer tree for the scan-enable net.
