Shard placement 1: scan enable as a buffer chain
================================================

The first placement of the full shard netlist (40,869 cells from synthesis,
8,082 flops) ran the flow to global placement with scan enable free, as the
flow leaves it so that the chains get hold repair. The timing-driven placer
repaired the slew of the scan enable net, which reaches about 8,200 scan flop
and clock gate pins, with a chain of 25 ``BUFx16f`` cells in series:

.. code-block:: text

   600.0  600.0 ^ input external delay
    59.0  659.0 ^ scan_en (in)
    72.6  731.6 ^ load_slew1009/Y (BUFx16f_ASAP7_75t_R)
   ...
    57.6 1998.5 ^ load_slew927/Y (BUFx16f_ASAP7_75t_R)
     6.2 2004.7 ^ g_bank[2].u_bank.g_age_group[2].u_gate.u_cell/SE (ICGx1_ASAP7_75t_R)
                -856.3   slack (VIOLATED)

The flow now buffers the ports and sets a fanout limit of 24 before global
placement, so that repair splits the loads into a tree instead of walking the
wire. Scan enable switches only in shift, where the cycle is 10 ns, so the
flow times it from the clock edge. Sign-off still holds it low in ``func`` and
gives it 4.0 ns in ``shift``.

.. list-table:: Global placement, SS, ``func``, ideal clocks
   :header-rows: 1

   * - figure
     - before
     - after
   * - WNS
     - -856.3 ps
     - -132.5 ps
   * - TNS
     - -2,137,603 ps
     - -2,415 ps
   * - worst path
     - ``scan_en`` to a clock gate
     - ``host_down`` to ``u_cfg.counters[6][31]``

The same run showed that 8,082 flops need chains of 2,021, over the limit of
2,000. The stitcher now stitches them anyway and the floorplan check reports
the four chains.
