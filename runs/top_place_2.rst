Top placement 2: the whole top flow by make
===========================================

This run is ``make shard-views top-place`` on the RTL of commit ``53f1d2f``,
which registers ``host_down`` in the shard and gives the last reply merge stage
a single entry. The first top run had stopped at its detail step on the 64
unclocked flops of that stage (``top_place_1``). The shard's views come from
its placed database, so every path into or out of a shard rests on estimates.

The top synthesized to 23,779 cells and placed to 27,296 cells (5,668 flops
and 4,743 buffers). The floorplan check reads 52.0% by the plan's count,
758 pins on their edges and eight chains of the top's own with at most 790
flops, besides the 32 chains that pass through the shards.

Before the place step the worst paths still ran from the top's chain ends to
the scan ports (-1,238.7 ps at global placement, -673.6 ps after detailed
placement). The place step buffers those ports beside their pins and repairs
again. Its worst path is now the scan enable into the host-domain telemetry
flops, under its 1.25 ns maximum delay:

.. code-block:: text

      2.3 ^ scan_en (in)
     45.7 ^ input551/Y (BUFx4_ASAP7_75t_L)
   1153.0 ^ tlm_data[50]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
   1250.0   max_delay
     40.4   slack (MET)

.. list-table:: SS, ``func``, ideal clocks, estimated wires
   :header-rows: 1

   * - figure
     - global placement
     - detailed placement
     - place step
   * - WNS
     - -1,238.7 ps
     - -673.6 ps
     - +27.0 ps
   * - TNS
     - -4,946.5 ps
     - -1,311.4 ps
     - 0
   * - worst hold (ideal clocks)
     - +20.4 ps
     - +20.4 ps
     - +20.4 ps
   * - cells
     - 27,171
     - 27,264
     - 27,296
   * - cell area
     - 4,307 um2
     - 4,332 um2
     - 4,338 um2

The lane ports, read with both budget sets in the same run:

.. list-table::
   :header-rows: 1

   * - ports
     - base budget, slack
     - ECO budget, slack
   * - ``ingL_desc``, ``ingL_valid`` in
     - 450 ps, +606.2 ps
     - 600 ps, +456.2 ps
   * - ``vrdL_*``, ``ingL_ready`` out
     - 500 ps, +202.6 ps
     - 680 ps, +22.6 ps

Not checked in this run: hold with a built tree, routing, and the paths inside
the shards.
