Shard placement 2: tie fanout and the placed figures
====================================================

After the scan enable tree was mended, detailed placement left two slew
violations of 9.8 ns. Synthesis maps constants to one tie cell each, and the
tie-high cell drove the write masks of all ten SRAMs (640 pins) and two
constant reply bits:

.. code-block:: text

   _69971_/A     320.00 9773.89 -9453.89 (VIOLATED)
   _69972_/A     320.00 9773.88 -9453.88 (VIOLATED)

The flow now runs ``repair_tie_fanout`` after the chains are stitched, which
puts a tie cell beside each constant pin (642 tie-high, 84 tie-low). It must
come after stitching, because before it the scan inputs still hang on the
tie-low net and got 8,166 tie cells of their own.

.. list-table:: Detailed placement, SS, ``func``, ideal clocks
   :header-rows: 1

   * - figure
     - before
     - after
   * - WNS
     - -89.8 ps
     - -89.8 ps
   * - TNS
     - -904.5 ps
     - -904.5 ps
   * - slew violations
     - 2
     - 0
   * - cells
     - 41,403
     - 42,127

Every failing endpoint is a configuration counter enabled from ``host_down``.
That input arrives 600 ps into the cycle and runs through the record handshake
into the enable and a 32-bit increment, about 20 gate levels, which ABC maps as
a ripple because it sees the port arriving at time 0. Repair does not shorten
it. It needs a register on ``host_down`` or on the count strobes in the RTL.
Clock tree, routing, hold with a built tree and the FF corner were not run.
