ECO I/O 3: why the I/O ECO's route did not converge, and the fix
================================================================

Three runs of the I/O ECO's route stage (``flow/fpe_top_eco_io.tcl``), each
on a copy of release run 1's base database (``6_final.odb`` and its SPEF,
the database that a clean checkout of the current main builds), in a work
tree of its own beside release run 2, at 8 threads, nice 19. Times are on
this session's clock. The first two were stopped by hand once they had
shown what they were for.

``supply_pins`` (17:17 to 17:37): supply pins disconnected
-----------------------------------------------------------

Hypothesis: the base's finish connects the supply pins of the cells made
after the power grid (clock-tree, hold and wire buffers: 11,228 cells
unconnected in the base's routed database ``5_route_eco.odb``), and the
router then holds the clock nets' non-default spacing against them. The
script disconnected all 115,032 supply pins before the route.

Result: the first round counted 51, 79, 322, 476 and 592 markers at 10,
20, 50, 60 and 80% of the die, against 36, 59, 252, 381 and 479 in release
run 1's ECO route. The hypothesis is wrong; the run was stopped and the
change taken out.

``no_change`` (17:51 to 18:18): the router on the base, nothing changed
------------------------------------------------------------------------

A script that loads the base's final database, removes the fill, sets the
routing layers and the ECO's route guards, and runs ``detailed_route
-droute_end_iter 1`` with no ECO change at all.

Result: 410 markers after the first round and still 410 after the second,
all Metal Spacing, 148 on M1 and 262 on M2:

* 261 between a supply net (VDD 112, VSS 149) and a gated clock's root net
  (``clknet_0_*``), at the via that the base's route laid on the input pin of
  a level-4 clock buffer (first at 89.766, 193.599 um, on
  ``clknet_0_g_lane[0].u_lane.g_slot[0].slot_clock``);
* 84 between a supply net and another net of the clock tree;
* 21 between a clock gate cell and its own output net;
* 44 between two clock nets, or a clock net and a signal net.

Each of the 410 markers involves one of the 92 nets that carry one of the
tree's non-default rules (twice the spacing on M1 and M2), read from the
database for each net that the report names. The base passes sign-off's routing check,
which runs the router's checker afresh with the technology LEF's rules, with
no marker; so these are the non-default rule's spacing, which the base's own
route left at the technology's spacing beside its pin vias. Why the base's
own route accepted them, and whether the post-route swaps of the cells'
threshold flavour play a part, was not traced.

Release run 1's ECO route thus began from these 410 (524 after its first
round, with the new nets' own markers); it did not clear them, stopped twice
on pins without an access point (DRT-1231) in later rounds, and, routing
every net again, ended with 820 markers on the same kind of nets. That the
router's rip-up of those clock nets led it to the two stops is likely but
was not shown.

``ndr_off`` (18:20 to 18:45): the fix
-------------------------------------

The script takes the non-default rule off every net that has one (107 nets)
before the detailed route, and puts each back after it. The clock nets thus
keep their wires; the wires that the ECO lays anew keep the technology's
spacing, which sign-off's routing check applies. A fallback that routes
every net again now leaves the clock nets out, since the clock tree is
frozen.

Result, on the same base:

* 66 telemetry pins on M4 at the east edge, 255.948 to 268.428 um, 0.192 um
  apart; 68 cells changed, 61 beside them, 225 nets routed again (as in
  release run 1);
* port paths at global route, worst slack in ps (setup SS / FF, hold
  SS / FF): lane inputs 36.5 / 342.6, 68.7 / 19.4; lane outputs 76.9 /
  217.9, 75.3 / 34.0; telemetry inputs 472.6 / 725.4, 70.8 / 37.7;
  telemetry outputs 710.2 / 889.2, 169.0 / 86.2;
* detailed route: 128 markers after the first round (shorts and
  end-of-line spacing of the new wires, M2 to M4), **0 after the second**;
  no DRT-1231; 21 min 39 s for the route, 25 min for the stage, 20.7 GB
  peak; antenna check 0 net and 0 pin violations.

The rest of the revision, on this route, by the same commands as make's
(18:51 to 19:12):

* finish (fill, netlist, SPEF) and GDS: 1 min 20 s and 13 s;
* ``scripts/eco_cell_delta.tcl`` (``make check-eco-cells``): 39,554 top
  cells in the base, limit 1,186 (3%); 2 added and 66 moved (0.17%), 0
  resized, 0 removed; 0 shard, SRAM, tap or clock-tree cells changed; 66
  telemetry pins moved and no other pin: ECO CELLS PASS;
* sign-off of ``fpe_top_eco`` with ``--only`` size, frozen, equiv,
  placement, electrical, parasitics, slack, corners, lvs, clocks, routing
  and levels (``so_eco_trial``, 19 min): all twelve passed (SIGNOFF PARTIAL,
  12 passed). Setup +41.8 ps at SS, +167.1 ps at TT, +214.1 ps at FF; hold
  +18.8 ps at SS; every port path within the ECO's budgets (worst output:
  +71.6 ps of setup at SS, ``ing0_ready``); 0 router markers, 0 opens and 0
  shorts on 40,783 signal nets; frozen 6 of 6; equivalence 6 of 6.

DRC, IR drop, power, gate-level simulation and the other groups were not
run here.

``eco_io_3_record`` (19:14 to 19:38): make's thread counts
-----------------------------------------------------------

The same stage with make's own thread counts (``openroad -threads 8``, the
router at 10 threads against 8 above), then the finish and the GDS, on a
fresh copy of the same base. The routed database and the final database are
byte-identical to ``ndr_off``'s (sha256 ``1ec109f2...`` and
``51beb0fd...``); the two GDS files differ in their bytes and were not
compared further. The shard's and the top's databases of release run 2 were
byte-identical to release run 1's at every stage compared (the shard's
final database, the top's tree and global route), so release run 2's ECO
stage was expected to give this database too, and did: its routed and
final databases have the same sha256 (runs/release_2.rst).

A sign-off run of ``fpe_top_eco`` on it with ``--record`` and the groups
that give the record's figures (bench, size, placement, power, slack,
routing, exceptions, constrained, sdc, clocks; ``so_eco_record``) wrote the
revision's rows into runs/signoff.csv, which had none, so that the
revision's whole run has a record to compare (19:42 to 20:02; SIGNOFF
PARTIAL, 10 passed; 17 figures written). Its figures: setup +41.8 ps and
hold +9.1 ps (worst over modes and corners), power 471.8 mW, cell area
5,466.6 um2, wire length 707,780 um, 25,297 timed endpoints. Its routing
check notes that the nets under a non-default rule were held to the LEF's
spacing, not to that rule's.
