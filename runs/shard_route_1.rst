Shard route 1: clock tree and a global route that stopped
=========================================================

This was the first back-end run, on the placement of 42,127 cells. The clock
tree was built at both corners with the SRAM clock pins taken off the net.
Their 20 pins were then joined to the nearest leaf of the register tree that
has no clock gate above it, between 31 and 55 um away. The tree builder put the
84 clock gates on a tree of their own:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 84 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3199 sinks.

Repair after the constraints were read again inserted 4,206 hold buffers, most
of them on the scan chains and at the SRAM inputs, and left setup at -118 ps.
The global route stage then repaired on the global routes and closed the
incremental route, which stopped:

.. code-block:: text

   [INFO RSZ-0032] Inserted 221 hold buffers.
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (181, 24) usage=65535 limit=2600

The usage of 65535 is an underflow in the incremental router, not congestion,
because the first route of the same stage had no overflow. The stage now routes
the whole design again after repair, which takes 14 s. The rerun routed with
no overflow.

.. list-table:: SS, ``func``, propagated clocks
   :header-rows: 1

   * - figure
     - clock tree, repaired
     - global route, before
     - global route, after
   * - WNS
     - -118.2 ps
     - stopped
     - -167.0 ps
   * - TNS
     - -1,868 ps
     - stopped
     - -3,429 ps
   * - worst hold
     - 7.0 ps
     - stopped
     - 7.5 ps
   * - overflow
     - 
     - 
     - 0
   * - cells
     - 48,199
     - 
     - 49,334

Every failing endpoint is a configuration counter enabled from ``host_down``,
whose 20-level ripple is unchanged from placement. The run was not routed in
detail, because the placement was replaced by one of 38,817 cells while it ran.
