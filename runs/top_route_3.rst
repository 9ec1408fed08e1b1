Top route 3: the top from floorplan to GDS on the final shard
==============================================================

This run is ``make top-final`` from the top's floorplan, at commit
``0444088`` and the fixes that it called for (up to ``the names stage``
below), on the views of the routed shard of run ``shard_route_5`` after its
six clock leaves took their SLVT twin. The place step puts a pipeline flop on
every chain now, the top's own eight too, since run ``top_route_2`` found the
top's chain 38 ending 90 ps late at the 0.5 ns ``scan_out`` budget of
``func``.

Placement and tree
------------------

.. code-block:: text

   lane ports at 450 and 500 ps: inputs 621.5 ps, outputs 182.6 ps
   base budgets: setup WNS 22.4 ps, TNS 0.0 ps
   cells 27373 (5708 flops, 4740 buffers), taps 17954
   utilization 0.5222

The tree's hold repair put 4,723 hold buffers in (3,377 endpoints; 6,326 in
run ``top_route_2``). After the tree WNS was +9.3 ps and hold +6.1 ps. The
shards' clock pins stood 524 to 637 ps after the edge, against the top
registers' mean of 609.4 ps (``4_cts.shard_clock.txt``).

Global route
------------

No overflow (7.07% of the tracks). Before repair WNS was -76.0 ps and hold
-21.3 ps; after it, -39.6 ps and -13.2 ps.

* Every path under zero starts at ``scan_en`` and ends on a scan enable of a
  host-domain flop (``tlm_data``, the FIFO's read side). Only the flow leaves
  ``scan_en`` free; its input delay is taken from the core clock's mean
  arrival (692 ps) and the crossing's 1.25 ns maximum delay then leaves
  0.56 ns to cross the die. Sign-off holds ``scan_en`` by case analysis in
  both modes, so these paths are the flow's own. The setup repair spent about
  40 minutes on them and left them at -55 ps before the second global route.
  This is listed as a weakness of the flow's constraints (finding L4 of the
  design review).
* The next path is ``scan_in[38]`` at +3.9 ps. No chain end to ``scan_out``
  is under zero: the pipeline flops closed the -90 ps of run ``top_route_2``.
* The worst hold path is in the host chain, ``tlm_data[24]`` to the scan
  input of ``tlm_data[2]`` at FF (-13.2 ps), where the host tree's clock
  arrivals differ by 85 ps.

Detailed route
--------------

The stage now stops after 30 iterations (``flow/fpe_top.route_detail.tcl``).
On ten threads it took 51 min 22 s (6 h 43 min of CPU, 18.9 GB at the
peak). The router's markers after each iteration:

.. code-block:: text

   10462 1516 974 118 28 13 13 5 5 4 4 4 4 4 14 6 6 6 5 5 5 5 37 4 4 4 4 ... 4

The clean checkout of ``make signoff`` ran the same stage on the same inputs
and printed the same sequence. The four markers that remain:

.. code-block:: text

   Metal Spacing  M6  net _03741_ and the shard's obstruction, at (144.81, 190.59)
   Metal Spacing  M3  VSS and net15862, at (608.36, 228.44)
   Metal Spacing  M3  VSS and scan_pipe_enable1, at (3.85, 178.76)
   Metal Spacing  M3  VSS and scan_pipe_enable2, at (3.82, 179.30)

The three on M3 lie on the power grid's via stacks from the M2 rails to the
straps, beside signal wires. Two are the tie nets of the pipeline flops,
which the place step puts in a cluster of 40 flops at the west edge beside
the scan ports.

A first version of the stage then destroyed the wires of the nets that the
markers name and routed again. It stopped at once on VSS (it had been
written to refuse supply nets). A second version, which left VSS alone and
started from the saved first database, found 507 markers after the router's
first iteration on the whole top and 504 after the second (25 minutes), and
then stopped on a pin without an access point (DRT-1231,
``u_merge.g_column[2].u_record.data[3]``). The repair rounds were taken out,
and the first routed database stands with its four markers
(``DRT_RESUME_FIRST=1`` made the stage start from it).

Names, fill and GDS
-------------------

The first whole sign-off run of the top stopped in its netlist reader:

.. code-block:: text

   ERROR: Cannot add cell `\scan_pipe0' because a signal with the same name was already created

The place step had named each pipeline flop and its output net alike. A
stage before fill (``flow/fpe_top.names.tcl``) now renames the 40 nets with
the suffix ``_q``; that run was stopped and started again.

The finish stage, on the extracted wires at SS and FF:

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - tree
     - global route
     - final
   * - WNS
     - +22.4 ps
     - +9.3 ps
     - -39.6 ps (``scan_en``, flow only)
     - +12.3 ps
   * - worst hold
     - ideal clocks
     - +6.1 ps
     - -13.2 ps
     - -23.4 ps
   * - cells (top only, without fill)
     - 27,373
     - 35,755
     - 36,077
     - 36,077

The worst hold paths on the extracted wires end at a shard's pins:
``scan_in[22]`` to ``u_shard5`` (-23.4 ps), ``scan_in[21]`` (-15.1 ps),
``grant[21]`` (-14.7 ps), and inside the lane's chain, ``input_desc[43]`` to
``input_desc[70]`` (-14.5 ps). The ECO stage for them (``make top-eco``) is
written but has not run.
