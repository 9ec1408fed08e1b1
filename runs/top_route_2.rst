Top route 2: the top on the routed shard
========================================

This run is the top's flow at commit ``d1197f8`` on the views of the shard of
run ``shard_route_5``. Synthesis to placement ran by ``make -j3 top-final``
on the shard's views written before its six clock leaves took their SLVT
twin. Under ``make -j3`` the back end's copy of the placed database was judged
up to date before the place step had rewritten it, so the first tree was built
on the placement of run ``top_route_1``; that was found from its flop count
(5,621 against 5,653) and stopped, and the copy now depends on the place step.
The views were then written again with the swapped leaves, which would make
``make`` place the top again, so the back end (tree, routes, fill, GDS) was run
from this run's placement with the stage commands that ``make -n top-final``
prints. The back end therefore read the final views, and the placement the
views from before the swap; only the six leaf buffers' threshold flavour
differs between them.

The place step put a pipeline flop on each of the 32 shard chains beside its
``scan_out`` buffer (5,653 flops against 5,621). The floorplan check counts
them in their chains and stays clean.

.. code-block:: text

   lane ports at 450 and 500 ps: inputs 613.4 ps, outputs 201.1 ps
   base budgets: setup WNS 23.0 ps, TNS 0.0 ps
   cells 27356 (5700 flops, 4739 buffers), taps 17954
   utilization 0.5222

After the tree the shards' clock pins stood 520 to 619 ps after the edge, and
the top's registers at a mean of 612.8 ps; the shard's view gives 208 to 324
ps more inside it. The tree's hold repair put 6,326 hold buffers in (3,209
endpoints). Global routing found no overflow (7.08% of the tracks).

.. list-table:: SS, ``func``, propagated clocks, estimated wires
   :header-rows: 1

   * - figure
     - placed
     - tree, after repair
     - global route, after repair
   * - WNS
     - +23.0 ps
     - +10.7 ps
     - -90.0 ps
   * - TNS
     - 0
     - 0
     - -445.4 ps
   * - worst hold
     - +20.4 ps (ideal)
     - +6.0 ps
     - -6.4 ps
   * - cells
     - 27,356
     - 35,392
     - 37,162

The worst path at global route is the end of the top's own chain 38, a flop
of the telemetry FIFO at the east end, to ``scan_out[38]`` on the west edge,
which ``func`` holds to 0.5 ns (-90.0 ps). The shards' chains no longer
appear. The other paths under zero start at ``scan_en``, which only the flow
leaves free, and at ``scan_in[38]`` into a scan input, which ``func`` does not
time.

Detailed routing on ten threads went from 10,001 violations after its first
iteration to 6 after its fifteenth, and then stayed between 6 and 8 for the
next nine iterations:

.. code-block:: text

   10001 1444 1108 148 76 33 32 30 30 9 9 8 7 7 6 6 6 8 6 6 6 6 6 6

It was still iterating at this stop, so the top has no routed database, GDS,
whole sign-off run or flat timing yet. The six markers were not read.
