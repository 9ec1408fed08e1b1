Release 1: the fixes after run top_route_6, and ``make signoff`` from a clean clone
==================================================================================

Run ``top_route_6`` (``so_top_r6``) left the top with four misses: setup
-131.1 ps on the wire into ``u_shard3/scan_in[0]``, hold -9.9 ps at FF in
lane 3, slew on three pins at FF, and core port skew of 65.8 ps at FF
against 62.5 ps. The first was mended in the flow at the end of that run
(global route and the ECO stage keep their repeaters, not yet run). This
record gives the causes found for the other misses, the fixes, what was
measured on them before the clean run, and the clean run itself.

Shard outputs: slew at the top (review finding L18)
----------------------------------------------------

The three slew misses at FF (``place15665/A`` 0.415 ns, ``place15663/A``
0.383 ns, ``place15772/A`` 0.344 ns) are each the first load of a shard's
``scan_out`` pin (``u_shard5/scan_out[0]`` and ``[1]``, ``u_shard1``'s
``scan_out[1]``). The fast view has, since run ``top_route_6``, its output
tables timed on the extracted wires; the slow and typical views kept
``write_timing_model``'s, which take the load as lumped at the driver.
Timed the same way on the shard's final database and SPEF
(``flow/views.tcl``, one corner a session):

.. list-table::
   :header-rows: 1

   * - ``scan_out[0]``, rising
     - slow view as written by the model
     - SS, timed on the wires
     - FF, timed on the wires
   * - slew, no load outside
     - 20.1 ps
     - 115.9 ps
     - 108.4 ps
   * - slew, 92.16 fF outside
     - 98.9 ps (model index 92.16 less 23.3 fF inside)
     - 864.2 ps
     - 826.2 ps
   * - clock-to-output, no load outside
     - 419.4 ps
     - 399.4 ps
     - 238.5 ps

The edge is bound by the wire inside the shard from its last buffer
(``wire6615``, a BUFx16f) to the pin, which hardly changes with the corner,
and which the model leaves out. Slew grows 5.5 to 7.8 ps for each fF
outside on the four scan outputs and at most 4.9 ps on any other output
(``rec_data[34]``). The top's ``repair_design`` did not buffer these nets in
the ECO stage of run ``top_route_6`` (its report before and after the
repair shows ``place15665/A`` at 414.6 and 414.9 ps).

Fixes (commit ``b5987a0``): every corner's clock-to-output and output slew
are now timed on the extracted wires at eleven loads, the latest at SS and
TT and the earliest at FF, and the top's placement puts a BUFx4 at each
shard's ``scan_out`` pin before its first repair, so that the shard drives
only that buffer. On a trial of the placement stage with the new views
(on run ``top_route_6``'s global placement, 6 threads) the 32 buffers
legalized within 1.8 um, the stage read no slew or capacitance miss at SS,
and setup +27.6 ps, as before.

``make check-view-agreement`` with the new views on run ``top_route_6``'s
layout (``so_top_r6`` with ``so_shard_full5``), views in
``build/diag/views_new``:

* func SS setup (judged): 3 pins within 100 ps, view kinder by at most
  3.0 ps and harsher by at most 3.2 ps, PASS;
* func FF hold (judged): 851 pins within 100 ps, view kinder by at most
  3.6 ps and harsher by at most 6.0 ps, PASS;
* func SS hold (reported only): view kinder by up to 14.4 ps on 61 pins,
  where the former views read up to 29 ps.

Core port skew at FF
--------------------

All 101 port registers over the limit at FF in ``so_top_r6`` are lane 0's
``input_desc`` registers, 48 ps after the mean at SS and 66 ps at FF. They
hang on ``clkbuf_leaf_94_core_clk`` and its neighbours, each 65 to 111 um
from the level-4 buffer ``clkbuf_4_5_0_core_clk`` (30 loads, 80 fF); that
stage took 143.6 ps at FF and 169.4 ps at SS (wire and leaf cell). A wire
shrinks less than a cell from SS to FF, and the tree stage padded only
early leaves, judged at SS.

Measured with the tree stage's own port-leaf offsets on the clock tree of
run ``top_route_6`` (``4_cts.odb``), with the clock wires estimated at
placement and then on a fresh global route:

.. list-table::
   :header-rows: 1

   * - tree
     - worst port leaf, placement estimate (SS / FF)
     - worst port leaf, global routes (SS / FF)
     - ``clkbuf_leaf_94_core_clk``, global routes (SS / FF)
   * - run ``top_route_6``
     - 21.3 / 26.1 ps
     - 54.8 / 64.7 ps
     - 44.9 / 64.7 ps
   * - with late-leaf repeaters, on the new placement
     - 24.6 / 22.9 ps
     - 53.6 / 48.3 ps
     - 38.4 / 48.0 ps

The global-route estimate of the old tree reads within 1.1 ps of sign-off's
65.8 ps at FF. The fix (commit ``8168f2f``): a port register leaf that comes
late at SS or FF by more than 10 ps, and lies more than 50 um from its
driver, gets a BUFx12 clock buffer halfway along that wire, before the
early leaves are padded. On the trial it placed 32 such buffers. The
53.6 ps at SS in the new tree is the host clock's ``clkbuf_3_0_1_host_clk``,
whose limit is 100 ps.

The trials ran in a separate work tree on this session's views; they are
not the clean run's figures.

The clean run
-------------

A clone of commit ``b5987a0`` with an empty build folder started
``make -j3 signoff`` at 10:00 on this session's clock. At 10:11, when only
the shard's stages up to global route and the top's synthesis had run, the
clone was advanced to commit ``afad5c0``, which changes only the top's
clock-tree script and signoff/pending (the top's port-skew rows removed).
At 12:11, during the top's detailed route, it was advanced again to commit
``ab311c8``, which changes only the two ECO route scripts (``flow/eco.tcl``
and ``flow/fpe_top_eco_io.tcl``: after a second stop on a pin without an
access point, every signal net is routed again on its kept guides). No
stage that reads a changed file had started at either point, so the run is
the one that a clean checkout of ``ab311c8`` gives; the stages record the
content of their inputs, and none was built from an older one.

Times are on this session's clock, from 10:00:

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - shard, synthesis to GDS
     - 10:52
     - detailed route 0 markers; database byte-identical to that of
       ``so_shard_full5`` (same ``6_final.odb`` checksum)
   * - shard views, one corner a session
     - 10:59
     - the same three files as the trial views above
   * - shard sign-off
     - 11:31
     - ``SIGNOFF PASS fpe_shard: 28 passed``; the lock check is not
       applicable in a clone with no locked limits beside it
   * - top placement
     - 11:31
     - setup +21.0 ps at SS, no slew miss; 28,351 cells
   * - top clock tree
     - 11:35
     - 22 late-leaf repeaters; setup -68.5 ps, hold +8.2 ps (estimates)
   * - top global route
     - 11:57
     - setup -56.3 ps, hold +4.3 ps after repair (run ``top_route_6``:
       -134.3 ps and +10.1 ps)
   * - top detailed route
     - 12:41
     - 0 markers
   * - top ECO stage
     - 13:27
     - before repair on the extracted wires: setup -45.5 ps, hold
       -32.3 ps; 1,553 hold buffers; 1,616 cells changed, 19,741 nets
       rerouted; 0 markers, no DRT-1231
   * - top GDS
     - 13:31
     - the flow's final report: setup +11.4 ps, hold +9.1 ps
   * - I/O ECO, pins and repair to global route
     - 13:33
     - 68 cells changed, 61 beside them, 225 nets rerouted; the lane
       inputs +36.5 ps of setup at SS on the 600 ps budget without repair
   * - I/O ECO, detailed route
     - 15:15
     - stopped on a pin without an access point in its first two rounds
       (``u_fifo.g_entry[7].word[14]``'s SI, then
       ``u_fifo.g_entry[13].word[22]``'s D); every signal net was then
       routed again on its guides (40 min, 22.1 GB peak). From 14:32 its
       threads ran at nice 15, so that the top's sign-off had the cores
       first. **That route ended with 820 router markers**, all Metal
       Spacing on M1 and M2 between a supply rail and a gated clock's root
       net (``clknet_0_g_lane[0].u_lane.g_slot[0].slot_clock`` and the
       like), stuck at 820 from its fourth round to its last. The base's
       own detailed route of the same nets had none. The fallback of commit
       ``c5860ab`` therefore does not give a clean route, and its cause is
       not yet found. The first markers lie at the input pins of the gated
       clocks' level-4 buffers (``clkbuf_4_0_0_g_lane[0].u_lane.g_slot[0].slot_clock``
       at 89.748, 193.590 um) on their root nets, which carry the tree's
       non-default rule ``CTS_NDR_0`` (M1 and M2 spacing 36 nm, twice the
       default) next to the rails; the ECO script removes the fill before
       it routes.

The top's sign-off (from 13:31, ``-j 4``), groups as they ended:

* passed: size, structure, crossings, design, placement, equiv (6 of 6),
  parasitics, electrical (13 of 13), slack (33 of 33), corners (11 of 11),
  grid, lvs, clocks (16 of 16), constrained, exceptions, sdc, macros,
  bench, rtl, coverage, power, routing (6 of 6), gatesim (24 of 24), ir;
* not applicable: lock, frozen, rebuilt, antenna;
* worst slack read from its timing reports: setup +60.5 ps (func SS),
  +192.7 (TT), +272.3 (FF); hold +18.8 ps (SS), +14.9 (TT), +9.1 (FF);
  shift setup +820.6 ps at SS and hold as func;
* DRC was still running at 14:36, 214 of its 541 windows done.

It ended at 15:10 (1 h 39 min) with ``SIGNOFF FAIL fpe_top (not signed
off): 27 passed; failed: record; open: drc``:

* drc: open on its ``tool:`` row only, 11,979 M4.W.3 markers at the shard
  grid's landings on the SRAM pins (first at 347.20, 93.88 um), the deck run
  on 541 windows; the GDS holds every wire, via, pin and cell of the
  database;
* mutants (2 of 2), levels and goals passed; die area 262,933 um2;
* clocks: core port-register skew 41.3 / 43.6 / 46.0 ps at SS / TT / FF
  against 62.5 ps (run ``top_route_6``: 65.8 ps at FF), clock-pin slew
  36.3 ps at TT;
* record failed on two figures: cell area 5,466.4 um2 against 5,340.9 and
  power 471.8 mW against 791.4 in runs/signoff.csv. Those figures were
  recorded from run ``top_eco_1`` (``so_top_full6``), whose power took each
  shard's 96.0 mW under the former limits (finding L13), and were not
  recorded again after the limits and the top changed. They were renewed
  from this run's databases afterwards (``--only size,placement,power
  --record``), see below.

``make`` stopped there: its sign-off wrapper ran under bash's ``-e``, so
the top's failing run ended the recipe and make waited only for the I/O
ECO's route. The project's own checks and the ECO revision's sign-off were
not started by it. The wrappers keep their command's status since commit
``5c087ea``.

The project's own checks, run by hand in the clone on the run's databases
(the same make targets, with their outputs in ``build/checks_early``), from
14:40 while the top's DRC went on; ``make signoff`` stopped before it
reached them (below):

* ``make check-flat-timing`` (both final netlists, each copy's SPEF from the
  sign-off runs, 14:40 to 14:54): PASS in all four sessions. func SS:
  setup +84.0 ps, hold +18.8 ps register to register; func FF: hold
  +4.2 ps register to register (+3.5 ps on every path); shift SS: setup
  +1,108.5 ps, hold +24.1 ps; shift FF: hold +5.8 ps. Run ``top_route_6``'s
  -9.9 ps of hold at FF in lane 3 is gone.
* ``make check-spef-agreement`` (the flow's extraction against sign-off's
  SPEF, SS): 0 of 125,439 pins with slew and 0 of 18,895 endpoints with
  slack more than 10 ps apart, PASS.
* ``make check-drc-sram-pins`` (the DRC row's stand-in, on this run's GDS
  with the SRAMs' LEF pins drawn, 80 windows, 425 s): no rule beyond stock
  blocks, PASS. Markers that the SRAM pins make among themselves and that a
  pins-only run reproduces at the same place (M4.S.2 6,656, M4.S.3 11,840,
  M4.W.5 1,152) are not counted.
* ``make check-ir-spread`` (the top's drop with each shard's current spread
  over its straps, from this run's power): VDD 9.0 mV (1.28%), VSS
  10.2 mV (1.46%), limit 2.5%, PASS.
* ``make check-slvt``: shard 7.1% (3,192 of 44,829 cells), top 5.5%
  (2,160 of 39,554), limit 35%, PASS.
* ``make check-bumps``: the committed bump table equals the one written from
  this run's grid (180 bumps a rail, columns at most 40 um apart), PASS.
* ``make check-floorplan`` and ``make check-floorplan-top``: clean.
* ``make check-xcheck`` (four-state simulation): 152 descriptors, 152
  verdicts, 0 failures, PASS.
* ``make check-scan-shift-final`` (a 2,300-bit pattern through every chain
  of both final netlists, 1,699 s): the shard's 4 chains and the top's 40
  chains return it, PASS.
* ``make check-view-agreement`` (the shard's views against the flat
  netlist at every shard pin, this run's layout, 40 min): func SS setup
  (judged) on 2 pins within 100 ps, the view at most 3.0 ps harsher and
  never more than 5 ps kinder, PASS; func FF hold (judged) on 894 pins, the
  view at most 3.9 ps kinder, PASS; func SS hold (reported only) up to
  13.8 ps kinder on 27 pins.

Every one of the eleven own checks that ``make signoff`` runs on the base
passed on this run's databases, run by hand as above.

The top's whole run again on the renewed figures
-------------------------------------------------

With the cell area and power of runs/signoff.csv renewed from this run's
databases (commit ``34b56ce``), the top's whole sign-off ran again on the
same databases, ``signoff run signoff/fpe_top.toml -j 8 --out
build/so_top_rel1b`` in the clone, from 15:26 (57 min):
``SIGNOFF OPEN fpe_top (not signed off): 28 passed; open: drc``. Record
passed (19 of 19), and DRC is open on its ``tool:`` row only (11,979
M4.W.3 markers, the same as in the run that ``make`` started), with its
stand-in passing on this GDS. This run was started by hand, not by ``make
signoff``; a clean ``make -j3 signoff`` on the present main has yet to give
this verdict in one piece.
