Shard clock tree 1: first tree with 8 policy classes
====================================================

With ``POLICY_CLASSES`` at 8 the shard synthesizes to 37,563 cells and 6,837
flops (10 SRAMs besides), and the flow sized the core to 132.7 x 118.3 um. This
run takes it through detailed placement and then through a first clock tree
stage of the placement flow: the stock tree, setup repair at SS and hold
repair with SS and FF loaded, margin 10 ps. That stage was dropped in favour of
the back end's clock tree, which hangs the SRAM clock pins on the register
tree.

The tree builder made a macro tree of 96 sinks, as it reports them, beside a
register tree of 2,523 sinks (370 buffers, five levels) and a small tree below
each clock gate,
with the registers at a mean latency of about 341 ps. Hold repair found 2,867
endpoints and inserted 4,374 hold buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 2867 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4374 hold buffers.
   [WARNING RSZ-0062] Unable to repair all setup violations.

.. list-table:: SS, ``func``, placement parasitics
   :header-rows: 1

   * - figure
     - detailed placement (ideal clocks)
     - clock tree and repair
   * - WNS
     - -72.8 ps
     - -107.7 ps
   * - TNS
     - -624.2 ps
     - -1,756.0 ps
   * - worst hold
     - -7.3 ps
     - 9.9 ps
   * - cells
     - 38,817
     - 44,974
   * - cell area
     - 5,502.9 um2
     - 6,171.5 um2
   * - utilization
     - 52.8%
     - 57.0%

The failing endpoints are still the configuration counters behind
``host_down``. The hold buffers are the larger open point, at 11% of the cells.
The SRAMs stand on their own macro tree, which puts their clock ahead of the
registers that feed their 50 ps hold pins, and the scan chains link
neighbouring flops directly. Hanging the SRAM clock pins on the register tree
and letting the chains skip to a farther flop were not tried. Routing and
sign-off timing were not run.
