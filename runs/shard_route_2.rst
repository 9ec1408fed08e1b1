Shard route 2: clock tree, global and detailed route of the 38,817-cell placement
=================================================================================

This run read the placement of the RTL with 8 policy classes (38,817 cells,
6,837 flops, placed WNS -72.8 ps). The 20 SRAM clock pins were hung on the
nearest ungated leaves of the register tree, 7 to 58 um away, and the 76 clock
gates again got a tree of their own:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 76 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2523 sinks.
   [INFO RSZ-0046] Found 2553 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3600 hold buffers.

The gates are clocked about 190 ps ahead of the flops that drive their
enables, which the skew report shows as setup skew:

.. code-block:: text

    324.45 source latency lookup[5]$_SDFF_PN0_/CLK ^
   -132.85 target latency g_stage_gate[6].u_gate.u_cell/CLK ^
    226.60 setup skew

Global routing found no overflow on any layer, with M2 the fullest at 47%.
Repair on the global routes added 240 cells and closed hold with 4 ps at the
worse corner (FF), and the electrical report was empty.

.. code-block:: text

   M2              236458        110995           46.94%             0 /  0 /  0
   M3              386982        171677           44.36%             0 /  0 /  0
   M4              357813        103688           28.98%             0 /  0 /  0
   Total          1618979        461399           28.50%             0 /  0 /  0

.. list-table:: SS setup, hold the worse of SS and FF, propagated clocks
   :header-rows: 1

   * - figure
     - placed
     - clock tree
     - global route
   * - WNS
     - -72.8 ps
     - -99.2 ps
     - -110.8 ps
   * - TNS
     - -624 ps
     - -1,532 ps
     - -2,003 ps
   * - worst hold
     - -7.3 ps (ideal)
     - -3.5 ps
     - 4.1 ps
   * - cells
     - 38,817
     - 43,949
     - 44,189
   * - utilization
     - 52.8%
     - 56.1%
     - 56.3%

All 20 failing endpoints at global route are configuration counters enabled
from ``host_down``, through a 20-level ripple that repair does not shorten.
The tree costs them about 33 ps, because the port budget counts from the mean
arrival (312 ps) and the counters are clocked at 279 ps. Detailed routing was
started with this miss, since it lies in the RTL and not in the layout.

Detailed routing on 4 threads took 4.6 minutes for pin access and 23 minutes
for its first iteration, which ended with 12,207 violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12207.

The run was stopped during the second iteration, because the placement was
replaced by one with ``host_down`` registered (39,227 cells, placed WNS
+52.0 ps). There is no DRC count, fill, GDS or sign-off run of this placement,
and the pace of the first iteration sets about an hour for the detailed route
of the next one on 4 threads.
