Top route 1: trials of the top's back end on the first routed shard
===================================================================

These runs are ``make top-final`` at commits ``7eca627`` to ``579c3a2``, with
the top's flow from synthesis on the shard views of run ``shard_route_4``
(and, for the first attempt, on views of the placed shard). They were stopped
once they had shown what they could, because the shard was being routed
again with a new grid (``shard_route_5``).

The first attempt built the top's tree on the views of the placed shard, whose
clock pin carried a ``max_clock_tree_path`` of 744 ps and 1.8 pF. The tree
builder reads that insertion delay and turns it into wire length, and the
top's registers came out 8.9 ns late:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 55 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1432 sinks.
                     8948.8 8948.8   clock network delay (propagated)
                            -8925.8   slack (VIOLATED)

The routed shard's view gives 205 to 341 ps at SS, which the same conversion
would still turn into tens of millimetres. The tree is now built with
``-no_insertion_delay``, so the shards' clock pins are balanced with the top's
registers. The second attempt measured them after the tree:

.. code-block:: text

   top registers, mean arrival: 612.6 ps
   u_shard0/core_clk: 568.8 ps
   ...
   u_shard6/core_clk: 519.1 ps
   u_shard7/core_clk: 581.4 ps

A trunk of its own for the shards, from a buffer beside the clock port, was
tried in a scratch session. A second tree-builder call on that net stopped on
its delay tables (``CTS-0065``), and a hand-built trunk reached the shard
columns at 200 to 452 ps, a spread of 250 ps, so it was not taken.

The tree and hold repair put 7,544 hold buffers into the top (3,445 endpoints),
most of them on scan paths between registers that the tree clocks up to 260 ps
apart (gated against free branches). Global routing found no overflow (7.05%
of the tracks used), and the worst paths after repair were the ends of the
shards' chains at the west edge's ``scan_out`` pins:

.. code-block:: text

   Startpoint: u_shard7 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: scan_out[31] (output port clocked by core_clk)
                            -229.4   slack (VIOLATED)

A pipeline flop on each shard chain, beside its port buffer, now takes that
transit off the port budget. The paths from ``scan_en`` to the host-domain
telemetry flops (-152 ps) exist only in the flow, which leaves ``scan_en``
free; both sign-off modes hold it constant.

.. list-table:: SS, ``func``, propagated clocks, estimated wires
   :header-rows: 1

   * - figure
     - tree, before repair
     - tree, after repair
     - global route, after repair
   * - WNS
     - -868.6 ps
     - -99.1 ps
     - -229.4 ps
   * - TNS
     - -37,019 ps
     - -5,199 ps
     - -14,329 ps
   * - worst hold
     - -751.1 ps
     - +2.7 ps
     - -9.0 ps
   * - cells
     - 28,561
     - 36,435
     - 37,306

Detailed routing started with 10,660 violations after its first iteration and
was stopped there. The GDS merge of the top with the shard's own GDS was
checked on a DEF written from this run's global route: the shard cell holds its
layout, and the kit's cells are not doubled (``SDFHx1``: 299 shapes in both).
