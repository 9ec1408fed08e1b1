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
   * - cells (top only, without fill and taps)
     - 27,373
     - 35,755
     - 36,077
     - 36,077 (``make check-slvt``: 2,142 SLVT, 5.9%)

The worst hold paths on the extracted wires end at a shard's pins:
``scan_in[22]`` to ``u_shard5`` (-23.4 ps), ``scan_in[21]`` (-15.1 ps),
``grant[21]`` (-14.7 ps), and inside the lane's chain, ``input_desc[43]`` to
``input_desc[70]`` (-14.5 ps). The ECO stage for them (``make top-eco``) is
below.

Whole sign-off runs of the top
------------------------------

``signoff run signoff/fpe_top.toml -j 6 --record`` on this database.

The first (``so_top_full1``) was started while the GDS was still being
written, found the name clash above in every netlist check, listed 1,186
crossings with no entry (the top's configuration had none yet), and failed
``rtl`` on the scan ports and scan flops, for which the top's configuration
had no ``[[inserted]]`` entry. It also showed shift-mode setup misses from
``core_rst_n`` (-0.69 ns to a flop's D input, -4.1 ns to ``ing1_ready``):
the shift constraints bounded the resets by the functional 1.25 ns with the
synchronizers bypassed. It was stopped. The configuration gained the
crossings (two resets, the FIFO's Gray pointers and words, and the shard's
constant telemetry fields, which have no timing arc in its view) and the
``[[inserted]]`` entry; ``crossings`` then passed alone (7 of 7).

The second (``so_top_full2``) ran with the resets bounded by the shift
clock's 10 ns in ``shift``. It failed ``sdc`` on that: the locked limits
allow no maximum delay over 1.25 ns. The shift constraints now hold both
resets released by case analysis (every reset acts through a D input, which
the scan enable deselects in ``shift``), and a partial run of ``sdc`` and
``slack`` (``sdc_slack``) then passed ``sdc`` (23 of 23) with no setup miss
in either mode (+83 ps). ``so_top_full2``'s verdicts:

.. code-block:: text

   PASS  lock, size, crossings, design, corners, bench (16 of 16), coverage,
         constrained, exceptions, mutants (2 of 2)
   FAIL  structure, antenna, equiv, placement, parasitics, grid, macros, lvs,
         rtl, power, gatesim: only on their pending rows, which the run
         showed were no longer needed
   OPEN  electrical  slew 2.51 ns at SS on test_mode's net (14 pins over)
   OPEN  slack       hold -24.0 ps at FF (34 endpoints), -6.9 ps at TT,
                     -4.6 ps at SS; shift setup from the resets (see above)
   OPEN  clocks      slew 198.8 ps at TT (75 of 5,661 pins), port-register
                     skew 96.9 ps (core_clk, 278 of 649) and 122.9 ps
                     (host_clk, the host chain's pipeline flop)
   OPEN  ir          10.414% (VDD), 10.603% (VSS) against 2.5%
   OPEN  routing     the four router markers above
   OPEN  drc         M4.W.3: 12,655 (M4 width an even multiple of the
                     minimum), V6.S.1-2-3: 81,076 (V6 spacing, in the
                     core grid's via stacks from the M2 rails to the M7
                     straps, which have no -cut_pitch); stock blocks have
                     neither
   FAIL  sdc         set_max_delay 10 ns in shift (at most 1.25)
   FAIL  levels, record: only on their pending rows
   PASS  goals (4 lookups a cycle, 13 cycles)

   SIGNOFF FAIL fpe_top (not signed off): 11 passed
   figures: power_mw=790.42 setup_slack_ns=0.083251 hold_slack_ns=-0.02397
            cell_area_um2=5141.8 wire_length_um=7.1826e+05 synth_cells=23574

The whole run took 4,177 s at 6 jobs, 3,400 of them in ``drc``, and was
recorded in runs/signoff.csv.

The worst slew is on the leaf net ``clknet_3_7_1_host_clk``: its BUFx12
stands at (571, 234) and its 16 flops at about (670, 262), 100 um away, with
19.9 fF of wire. The worst hold paths end at ``u_shard5``, whose clock pin
the tree put at 636.5 ps, the latest of the eight. The IR drop is worst at
the shards' supply points: the drop analysis lists one point for each shard
(at M1, in the shard's middle row), which takes the whole shard's current,
although the top's M7 straps cross each shard onto its M6 straps. The top's
own cells reach 7.3% (50.8 mV, a filler at (285.7, 4.6) by the south edge).
How much of the shards' figure comes from that single point was not
measured.

.. image:: ../doc/images/fpe_top_route.png
   :width: 720

Project checks on the final top
-------------------------------

* Scan shift simulation (``make check-scan-shift-final``): passes on the
  shard (4 chains, 1,710 flops at most) and on the top with the shards' final
  netlist (40 chains, 1,711 flops at most).
* SLVT share: 7.1% (shard), 5.9% (top). The check had looked for the final
  databases in the front end's folders and failed on the missing files; it
  reads the back ends' now.
* Floorplan check of the top: clean. Bump pattern (``make check-bumps``):
  the committed pattern equals the one written from the grid.
* Flat timing (``make check-flat-timing``, both final netlists and each
  copy's SPEF): its first version timed the clocks ideal, and its second
  read the SDC before the tree was flagged as built, so that every port
  budget counted from the edge (-501 ps of hold on scan inputs). Flat, the
  shards' registers also join the mean arrival from which port budgets
  count (770 ps against 609 ps), so the script now judges register-to-
  register paths and prints port paths without judging them.

.. code-block:: text

   func SS   setup +72.8 ps   hold  -4.6 ps   (vrd0_verdict[7] to a FIFO word's scan input)
   shift SS  setup +1110.0 ps hold +17.0 ps
   func FF   hold -20.8 ps    (grant[21] to u_shard5's policy_write_entry_s3[5]; -14.7 ps through the view)

``make signoff`` from a clean checkout
--------------------------------------

A clone of commit ``0444088`` with an empty build folder ran ``make
signoff``. It first stopped at once, since the shard's back end copied a
placed database that no rule made (fixed in ``5789d2b``), and was started
again at ``5789d2b``. It rebuilt the shard and its views and the top to
detailed route; the top's detailed route printed the same marker sequence
as the main checkout's and stopped at the same VSS marker, and the clone was
brought to ``580aeed`` and resumed from the saved first routed database. The
shard's whole run then said ``SIGNOFF PASS fpe_shard: 27 passed`` (its
``lock`` check was not applicable there, since the clone stands outside the
folder that holds the locked limits). Its top run read the netlist from
before the names stage, and was stopped after 26 checks to leave the machine
to the main checkout's run; the project's own checks did not run.

The top's ECO stage
-------------------

``make top-eco TOP_ECO=1`` on the routed top (``5_route_detail.odb``), in
the background while the records were written. Its first run found 15 clock
leaves over 52 ps at TT, repaired slew on 14 nets with test_mode's case
analysis lifted, put in 102 hold buffers (169 endpoints), and then stopped
on a resized cell left over a tap at a row's end (DPL-0033). With a second
legalization for that case, the second run changed 235 cells, routed again
the nets of 6,264 cells beside them (8,796 nets), and its router printed
7,824, 814 and 8,502 markers in its first three iterations. It was stopped
unfinished at this stop, and no figure in this record comes from it.
