Shard placement 3: the committed RTL from a clean checkout
==========================================================

This run is the CI flow on a clean checkout, followed by ``make shard-place``.
The RTL of this checkout has 38,896 cells and 7,293 flops after synthesis
(10 SRAMs besides), so the four chains hold 1,824, 1,824, 1,824 and 1,821 flops
and the floorplan check is clean. The flow sized the core to 134.7 x 119.9 um.

The worst paths are still the configuration counters behind ``host_down``,
now 19 gate levels after the port:

.. code-block:: text

   600.0  600.0 ^ input external delay
     6.1  606.1 ^ host_down (in)
    18.4  624.5 ^ input3/Y (BUFx12f_ASAP7_75t_SL)
    ...
    18.6 1231.0 ^ _61806_/Y (AND2x2_ASAP7_75t_SL)
          1231.0 ^ u_cfg.counters[6][31]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L)
           -44.3   slack (VIOLATED)

Twelve endpoints fail, all of them on those counters. Setup repair resized 81
cells (65 of them to a faster Vt), added 43 buffers and left no slew,
capacitance or fanout violation.

.. list-table:: SS, ``func``, ideal clocks
   :header-rows: 1

   * - figure
     - global placement
     - detailed placement and repair
   * - WNS
     - -85.1 ps
     - -44.3 ps
   * - TNS
     - -1,305.3 ps
     - -296.1 ps
   * - worst hold
     - -7.0 ps
     - -7.0 ps
   * - cells
     - 40,136
     - 40,196
   * - cell area
     - 5,747.5 um2
     - 5,755.0 um2
   * - utilization
     - 52.8%
     - 52.8%

The CI script took 18.5 minutes on this checkout. The top's mutants check
took 12 of them and failed at 22 of 30 caught. The top's early sign-off
stopped on the parameters that synthesis left on the shard boxes, which the
synthesis script now removes. Clock tree, routing and the FF corner were not
run.
