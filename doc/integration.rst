Lightship-FPE integration notes
===============================

Lightship-FPE is delivered as the hardened block ``fpe_top``, which contains
eight placed copies of the hardened shard ``fpe_shard``. It is delivered in
two revisions. The base has the telemetry bus on the north edge. The ECO
revision (``fpe_top_eco``) has it on the east edge and meets the tighter
ingress and verdict budgets. A shard is rebuilt for the ECO (``fpe_shard_eco``)
only if one of its port paths fails there. The behaviour at the ports is given
in the interface specification.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - layout of ``fpe_top`` with its shards, and of ``fpe_shard``
   * - LEF
     - abstract of ``fpe_top``, and the shard abstract
   * - Liberty
     - timing models of ``fpe_top`` and ``fpe_shard``, one file for each
       corner (SS 0.63 V 100 C, FF 0.77 V)
   * - netlist
     - final Verilog of each level
   * - SPEF
     - parasitics extracted from the final layout of each level
   * - SDC
     - constraints of each level for the modes ``func`` and ``shift``
   * - database
     - routed OpenROAD database of each level
   * - reports
     - timing and static IR drop of each level

Each view is delivered for the base and for the ECO revision, and make builds
all of them under ``build/`` from the checkout. The SRAMs inside the shards
have typical-only timing views, which sign-off derates by 10%, so the SRAM
paths in the Liberty models are estimates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - supply
   * - ``core_clk``
     - west
     - 800 MHz (1.25 ns), 100 MHz in scan shift
   * - ``host_clk``
     - north
     - 500 MHz (2.0 ns), asynchronous to ``core_clk``, 100 MHz in scan shift
   * - ``core_rst_n``
     - west
     - active low, asserted and released at any time, at least 8 core cycles
   * - ``host_rst_n``
     - north
     - active low, asserted and released at any time, at least 4 host cycles

Each reset is synchronized inside the block into both clock domains, and its
minimum length is counted in cycles of the other clock as well. Both clocks
must therefore run while either reset is asserted. What each reset clears, and
when the lanes and the telemetry bus come back, is given in the interface
specification, section Resets.

Port budgets
------------

Budgets are the delays outside the block, from the clock edge at the pin, and
count from the mean clock arrival at the port registers inside it.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - base
     - ECO
   * - ``ingL_valid``, ``ingL_desc`` input delay
     - ``core_clk``
     - 450 ps
     - 600 ps
   * - ``vrdL_valid``, ``vrdL_verdict``, ``ingL_ready`` output delay
     - ``core_clk``
     - 500 ps
     - 680 ps
   * - ``tlm_valid``, ``tlm_ready``, ``tlm_data`` input and output delay
     - ``host_clk``
     - 900 ps
     - 900 ps
   * - every port in scan shift
     - 10 ns
     - 4.0 ns
     - 4.0 ns

The minimum delay is 0 ps on every port. Inputs are timed as driven by
``BUFx4_ASAP7_75t_R`` and outputs with a 10 fF load. ``ingL_ready`` goes to
the packet buffer and is held to the verdict output budget. Verdicts have no
ready, and the packet buffer must accept one on each lane in every cycle.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - base
     - ECO
   * - west
     - ``ingL_valid``, ``ingL_ready``, ``ingL_desc[135:0]`` (L = 0 to 3),
       ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[39:0]``, ``scan_out[39:0]``
     - unchanged
   * - east
     - ``vrdL_valid``, ``vrdL_verdict[11:0]``, near the middle of the edge
     - unchanged, with the telemetry pins north of them
   * - north
     - ``tlm_valid``, ``tlm_ready``, ``tlm_data[63:0]``, ``host_clk``,
       ``host_rst_n``, above the east end
     - ``host_clk`` and ``host_rst_n`` only

The outline is 724.6 x 362.9 um in the first full-size placement (run
``top_place_2``), which the plan derives from the measured shard outline of
139.6 x 124.7 um. Signal routing uses M1 to M7.

Power grid
----------

The supply nets are ``VDD`` and ``VSS``. The top grid of the block is a mesh of
M8 horizontal and M9 vertical straps over the whole die, and the chip connects
to the M9 straps. The IR analysis of the block feeds that mesh from a regular
pattern of sources at most 40 um apart on each rail, so the bumps or the chip
grid above it must reach the block at least that densely. From M9 down to the
cells the static drop is at most 3% on each rail, 0.5% inside the shards and
2.5% at the top, at the workload's power with 4 mW for each of the 80 SRAMs.

The block leaves a 30 x 30 um keep-out for the process and voltage monitor on
the spine. Its west edge is about 130 um from the west edge of the block
(estimate, a fifth of the width), and it is centred between the north and
south edges. It holds no cells and no metal of the block on M1 to M7. Only the
M8 and M9 straps cross it.

Scan
----

``scan_en`` and ``test_mode`` are low in functional mode. In shift both clocks
run at 100 MHz. ``scan_en`` opens the clock gates. ``test_mode`` bypasses the
reset synchronizers, so that ``core_rst_n`` and ``host_rst_n`` act directly on
the logic. The synchronizer flops are not scanned.

.. list-table::
   :header-rows: 1

   * - chains
     - contents
     - clock
   * - 0 to 31
     - shard k, chain c, at index ``4*k + c``
     - ``core_clk``
   * - 32 to 38
     - core-domain logic of the top
     - ``core_clk``
   * - 39
     - host-domain logic of the top
     - ``host_clk``

No chain is longer than 2,000 flops. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``, and the lengths are reported with the netlists.

Telemetry pin order after the ECO
---------------------------------

The ECO moves ``tlm_valid``, ``tlm_ready`` and ``tlm_data[63:0]`` from the
north edge to the east edge, north of the verdict pins. ``host_clk`` and
``host_rst_n`` stay on the north edge, because the host clock tree is frozen.
The order of the 66 moved pins is set by the ECO script and will be listed
here, from south to north with their positions. That list has not been
produced yet.
