Shard placement 4: host_down registered at the shard
====================================================

The third and fourth placements failed only on the configuration counters
behind ``host_down``. The port arrives at 600 ps, and in the same cycle it
decided the record handshake and enabled a 32-bit increment, about 19 gate
levels in all. The shard now registers ``host_down`` before the configuration
unit, so the port drives one flop. The plan's Telemetry path section gives the
one-cycle delay that this adds to record dropping, which the last stage of the
merge chain covers by holding records. All twelve bench runs pass on this RTL.

This run is ``make shard-place`` on the RTL of commit ``1b9b987``, with 8 policy
classes. Synthesis gave 6,838 flops,
and the flow sized the core to 132.95 x 118.80 um.

The worst path is now the age step into the per-entry ages of way 0, through
the port buffer and a four-level buffer tree to the 512 age flops:

.. code-block:: text

    600.0 ^ input external delay
    601.7 ^ age_step (in)
    648.6 ^ input1/Y (BUFx4_ASAP7_75t_L)
   1034.7 ^ place5851/Y (BUFx2_ASAP7_75t_L)
   1139.6 v g_bank[0].u_bank.age[210]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
     52.0   slack (MET)

.. list-table:: SS, ``func``, ideal clocks
   :header-rows: 1

   * - figure
     - placement 4 before the fix (``shard_cts_1``)
     - global placement
     - detailed placement and repair
   * - WNS
     - -72.8 ps
     - +55.2 ps
     - +52.0 ps
   * - TNS
     - -624.2 ps
     - 0
     - 0
   * - worst hold (ideal clocks)
     - -7.3 ps
     - -8.4 ps
     - -8.2 ps
   * - cells
     - 38,817
     - 39,213
     - 39,227
   * - cell area
     - 5,503 um2
     - 5,521 um2
     - 5,524 um2
   * - utilization
     - 52.8%
     - 52.5%
     - 52.5%

The placer's final weighted congestion was 1.02. Hold is not repaired before
the clock tree, so the ideal-clock hold figure is only a reading.

The placement was made again after the scan stitch was changed to remove the
tie-low driver left on each scan output (commit ``b191d27``). It gave 39,219
cells, 5,524 um2 and 52.5%, with the same worst path and WNS (+52.0 ps), and
the scan shift simulation passed on it (four chains of 1,710, 1,710, 1,710 and
1,708 flops).
