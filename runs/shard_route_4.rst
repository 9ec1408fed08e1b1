Shard route 4: first routed shard and its first whole sign-off run
===================================================================

This run is ``make shard-place shard-final`` from a clean build folder at
commit ``7eca627``. Placement, the tree and global route repeated runs
``shard_place_4`` and ``shard_route_3`` exactly (39,219 cells placed at
+52.0 ps, 44,755 cells at global route with +23.9 ps and hold +5.2 ps), so
the flow is deterministic at its pinned thread counts. Detailed routing ran on
eight threads and gave the same counts as the four-thread attempt of
``shard_route_3``, then converged:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12019.
   [INFO DRT-0199]   Number of violations = 1593.
   [INFO DRT-0199]   Number of violations = 837.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 03:08:24, elapsed time = 00:25:46

The routed shard has 268,050 um of signal wire and 446,040 vias, and
``check_antennas`` found no violation. The first fill step stopped with
``DPL-0050 No fillers found for RVTN``, because the filler follows the
threshold flavour of its neighbours. The fill list now has the filler and decap
cells of every flavour, and the second attempt placed them.

The whole sign-off run (``signoff run signoff/fpe_shard.toml``) read this
database and GDS. Slack, routing, DRC (258 rules on 37 of 182 windows, with
11,785 markers in 14 rules that stock blocks break too), the trace that stands
in for LVS, grid, placement, macros, equivalence, parasitics and electrical
checks passed, and their pending rows are removed. The misses:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and action
   * - slack
     - setup +32.1 ps (SS), hold +0.77 ps (FF), both modes
     - passes, but flat timing takes a few ps of hold from a block, so the
       ECO repairs hold with an 8 ps margin
   * - clocks
     - slew 67.3 ps at TT on ``g_bank[2].u_bank.same_s4[7]``, 8 of 6,838 pins
       over 60 ps
     - ten leaf buffers, six of them also driving an SRAM clock pin up to
       58 um away; the ECO resizes them
   * - structure
     - 10 constant outputs, ``test_mode`` unread
     - fixed fields of the telemetry word, and a test port that the shard
       does not need; both listed under ``[[allow]]`` with their reasons
   * - power, ir
     - not run
     - the workload was named ``test=workload``, and the bench's run is
       ``test=workload,seed=1``
   * - gatesim
     - 0 of 24
     - the bench fault described below
   * - mutants
     - 20 of 30 (bar 26), control 9 of 20 (bar 14)
     - the shard's draw falls mostly on entry ages and sketch ages; see the
       testbench changes that follow

Every gate-level run failed at its first clock edge. The reset
synchronizers' asynchronous clear needs a falling edge, and the bench started
with both resets already low, so from a random power-up state they released
the reset at once. The bench now drives both resets high at time zero and low
10 ps later. After that the model still saw a verdict at the first edge,
which comes from the verdict register's power-up state before the reset has
acted, so the monitors judge outputs from the second edge of the power-up
reset on.

.. list-table:: SS setup, worse of SS and FF for hold
   :header-rows: 1

   * - figure
     - global route
     - final, OpenROAD extraction
     - sign-off
   * - WNS
     - +23.9 ps
     - +42.4 ps
     - +32.1 ps
   * - worst hold
     - +5.2 ps
     - +0.8 ps
     - +0.77 ps
   * - cells (without fill)
     - 44,755
     - 44,755
     - 44,755
   * - utilization
     - 56.1%
     - 56.1%
     - 56.1%
