Top placement 1: the top on the placed shard's views
====================================================

The top was synthesized with the shard as a box, floorplanned, given its
power grid and placed on the shard's abstract (139.59 x 124.74 um) and SS
timing view. The floorplan came out at a core of 743.6 x 371.5 um, 52.2% by
the plan's count (cells, taps and shard outlines over the core less the
keep-out), with the keep-out at 149.15 to 179.15 um across and 171.45 to
201.45 um up. The flow times the lane ports to the ECO's 600 and 680 ps, and
the report below also gives them at the base 450 and 500 ps.

The flow stopped at the detail step on ``check_setup``:

.. code-block:: text

   Warning: There are 64 unconstrained endpoints.
     u_merge.g_column[3].u_reply.held[95]$_DFF_P_/SI

The reply merge stage of column 3 has a constant ready, so synthesis ties the
enable of its tail clock gate low. With ``scan_en`` low no clock passes that
gate, its flops are unclocked, and the scan inputs they drive after stitching
have no constraint. The cause is in the RTL and has not been mended. The
detail and top steps below were run once in a copy of the flow in which
``check_setup`` only warns, so these figures did not come from ``make``.

.. list-table:: SS, ``func``, ideal clocks, estimated wires
   :header-rows: 1

   * - figure
     - global placement
     - after repair and port buffers
   * - WNS
     - -1,269.4 ps (scan ports)
     - +25.0 ps
   * - TNS
     - -5,282 ps
     - 0
   * - lane inputs at 450 / 600 ps
     -
     - +601.3 / +451.3 ps
   * - lane outputs at 500 / 680 ps
     -
     - +199.9 / +19.9 ps
   * - cells (flops, buffers)
     - 27,111
     - 27,252 (5,733, 4,621)
   * - utilization, plan's count
     - 52.2% at the floorplan
     - 52.4%

Before repair the worst paths ran from the ends of the top's chains, at the
east end, to ``scan_out`` on the west edge. The chains are stitched after
``buffer_ports``, so those ports hung on a 650 um wire with no buffer, and
neither repair step saw a slew limit at the port. The top's place step now
buffers each stitched scan port beside its pin and repairs again. After it the
worst endpoints are the scan enable tree at +25 ps.

Not checked in this run: hold (ideal clocks), routing, and the shard's own
paths, which the view gives from the shard's placement. Fifteen pins on the
test-mode nets report slews up to 5.4 ns, because repair does not buffer a net
under case analysis.
