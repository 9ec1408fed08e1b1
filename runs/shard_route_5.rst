Shard route 5: SRAM straps, and the ECO that the router stopped
===============================================================

This run is ``make shard-place shard-final`` at commit ``579c3a2``, after
run ``shard_route_4`` had read a static drop of 1.34% against the 0.5% share
(finding L1). Each SRAM now has M5 straps of its own, 0.216 um wide every
1.08 um, over its M4 supply lines. Before the change, OpenROAD's own drop
analysis of the power grid was compared for three strap patterns over the
SRAMs, with the same activity (0.2) on the floorplan's cells:

.. list-table::
   :header-rows: 1

   * - M5 over each SRAM
     - drop (OpenROAD, VDD)
   * - none beyond the core's straps every 5.4 um
     - 0.71%
   * - 0.12 um every 1.08 um
     - 0.26%
   * - 0.12 um every 0.54 um
     - 0.16%
   * - 0.216 um every 1.08 um (taken)
     - 0.12%

The placement, tree and routes followed as before. Global routing used 28.9%
of the tracks with no overflow, and detailed routing converged in seven
iterations (12,378, 1,677, 997, 18, 6, 6, 0 violations), with 269,126 um of
wire and 447,162 vias.

.. list-table:: SS setup, worse of SS and FF for hold
   :header-rows: 1

   * - figure
     - placed
     - tree, after repair
     - global route, after repair
     - routed, OpenROAD extraction
   * - WNS
     - +75.8 ps
     - +25.1 ps
     - +11.4 ps
     - +32.1 ps
   * - worst hold
     - -8.2 ps (ideal clocks)
     - +4.8 ps
     - +0.9 ps
     - +0.5 ps
   * - cells
     - 39,224
     - 44,497
     - 44,829
     - 44,829

The ECO stage (``flow/eco_clock_slew.tcl``, ``flow/eco.tcl``) was meant to
resize the clock leaves whose registers' clock slew passes 52 ps at TT and to
repair hold with an 8 ps margin, then route incrementally. On this database it
found ten leaves and 94 hold endpoints, inserted 93 hold buffers, and rerouted
5,175 nets (those of the 103 changed cells and of the 3,449 cells within 2 um
of them). The router then stopped in its third iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5390.
   [INFO DRT-0199]   Number of violations = 849.
   [ERROR DRT-1231] Pin bank_time\[82\]$_DFF_P_/SE does not have access point

A first attempt on the database of run ``shard_route_4``, before the
neighbours' nets were rerouted too, had stopped the same way in its first
iteration, on ``policy_write_entry_s3[33]$_DFF_P_/SE``. A first attempt on this
database also ended in an error, but its log was overwritten by the repeat.
The shard was finished without the ECO (``SHARD_ECO=0``, now the default). The
ECO stays in the flow as ``make shard-eco SHARD_ECO=1`` and is an open item.

Sign-off
--------

The whole run on this database (``so_shard_full2``) passed 26 checks and failed
one, by five femtoseconds:

.. code-block:: text

   fail slew/func/TT: 60.005 ps (at most 60), u_sketch.g_row[0].index_pipe[2][2]$_DFF_P_/CLK; 1 of 6838 pins over

A stage in place of the ECO (``shard-leaf-vt``) now finds, at TT with
OpenROAD's extraction, every clock leaf that drives a register above 55 ps and
swaps its ``BUFx12`` for the SLVT twin, which has the same footprint, so no
routing changes. It found six leaves, among them the one above (56.3 ps by
OpenROAD's extraction, 60.005 by sign-off's). The first version made the swap
in the session that had extracted the wires, and the saved database lost six
of the router's patches, which the next whole run found:

.. code-block:: text

   fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 8.217 um, ...

The six places are at scan flops, not at the swapped leaves. The swap now runs
in a session of its own that reads the routed database without extraction.
The whole run on that database (``so_shard_full4``) says:

.. code-block:: text

   SIGNOFF PASS fpe_shard: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: whole sign-off runs of this shard
   :header-rows: 1

   * - figure
     - ``so_shard_full2``
     - ``so_shard_full4``
   * - setup slack (SS)
     - +21.4 ps
     - +23.9 ps
   * - hold slack (FF)
     - +0.53 ps
     - +3.0 ps
   * - clock-pin slew at TT
     - 60.005 ps
     - 56.3 ps
   * - IR drop
     - 0.44%
     - 0.44%
   * - power (workload window, TT)
     - 96.0 mW
     - 96.0 mW
   * - DRC violations (stock-block markers, not judged)
     - 0 (11,785)
     - 0 (11,814)
   * - mutants, all / control
     - 28 of 30 / 16 of 20
     - 28 of 30 / 16 of 20
   * - verdict
     - FAIL (clocks)
     - PASS

``runs/signoff.csv`` holds the figures of ``so_shard_full4`` (``--record``).
The project's own checks on this shard: the scan shift simulation on the final
netlist of ``so_shard_full2``'s database returned all four chains (1,710,
1,710, 1,710 and 1,708 flops), the SLVT share was 7.1% before the swap of six
leaves, and the floorplan check and the four-state simulation passed.
