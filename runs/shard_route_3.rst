Shard route 3: clock tree and global route of the placement with host_down registered
=====================================================================================

This run is ``make shard-final`` on the shard placement of run
``shard_place_4`` (39,219 cells, placed WNS +52.0 ps), with the clock tree,
global route and detailed route stages as committed at ``b191d27``. The SRAM
clock pins were taken off before the tree and hung on the register tree after
it, and the clock wires are estimated on M5.

After the tree, the SDC was read again with propagated clocks and both corners
were repaired. The hold repair is the largest change of the stage:

.. code-block:: text

   [INFO CTS-0036]  inserted 16 delay buffers
   [INFO RSZ-0032] Inserted 3675 hold buffers.

The clock gates are again clocked well ahead of the flops that drive their
enables (231 ps of setup skew), but with the ``host_down`` counters gone from
the critical paths setup now has margin. Global routing found no overflow on
any layer:

.. code-block:: text

   M2              238863        112638           47.16%             0 /  0 /  0
   M3              390235        172420           44.18%             0 /  0 /  0
   M4              360873        101502           28.13%             0 /  0 /  0
   Total          1633297        464362           28.43%             0 /  0 /  0

The worst setup path at global route runs from ``core_rst_n`` into the enable
of a policy entry's clock gate, with the port's 600 ps budget counted from the
clock's mean arrival.

.. list-table:: SS setup, hold the worse of SS and FF, propagated clocks after the tree
   :header-rows: 1

   * - figure
     - tree built, before repair
     - tree, after repair
     - global route, before repair
     - global route, after repair
   * - WNS
     - -198.3 ps
     - +27.1 ps
     - +24.8 ps
     - +23.9 ps
   * - TNS
     - -16,327 ps
     - 0
     - 0
     - 0
   * - worst hold
     - -332.7 ps
     - +4.2 ps
     - -16.8 ps
     - +5.2 ps
   * - cells
     - 40,714
     - 44,389
     - 44,389
     - 44,755
   * - utilization
     - 54.2%
     - 55.9%
     - 55.9%
     - 56.1%

Detailed routing on four threads was still running when this record was
written, and had not converged. The router's own counts after each
iteration:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 12019.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 1593.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 837.

Iteration 0 took about 23 minutes and iterations 1 and 2 about 15 minutes
each. There is no fill, final database, GDS, SPEF or DRC count from this run,
so no whole sign-off run of the shard has been made yet.
