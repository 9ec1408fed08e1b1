Top route 7: release 1.2's base top, routed
===========================================

The first 1.2 base top taken from placement to GDS with the committed
scripts (commit ``ce0ab93``), stage by stage on the command line, in a build
folder that holds release run 3's floorplan, power grid and revised shard.
The stages' commands are those of ``flow/top.mk``; the tree is trial cB of
runs/top_place_3. The power stage was left out (see below).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - flow's view
   * - placement
     - 28,332
     - 4,441.1
     - setup +21.2 ps at SS
   * - tree, hold sessions at FF and SS
     - 31,509
     - 4,819.2
     - hold +1.2 ps (FF), +3.0 ps (SS)
   * - global route (no hold repair)
     - 31,657
     - 4,858.3
     - setup -152.0 ps at SS on scan enable into the shards, which sign-off
       holds constant; hold -26.6 ps
   * - detailed route
     - 31,657
     - 4,858.3
     - 0 markers after five iterations (7,958, 836, 361, 5, 0)
   * - names
     - 
     - 
     - 110 nets renamed
   * - ECO, first pass (slew and setup, SS and FF)
     - 31,685
     - 4,860.3
     - 28 cells changed, 1,038 nets routed again, 2,258 markers to 0
   * - ECO, second pass (hold, FF alone)
     - 32,601
     - 4,927.8
     - 976 endpoints short of hold (worst -43.5 ps), 916 cells changed (746
       trimmed to smaller cells), 15,729 nets routed again, 6,964 markers to
       0 in five iterations
   * - clock leaves, slew swaps, finish
     - 32,601
     - 4,927.8
     - no clock leaf and no signal driver needed a swap

The flow's own final report (SS and FF in one session, scan enable free)
reads setup -105.5 ps, all on scan enable into the shards, and hold -8.3 ps.
Timed with FF alone on its own extraction (``scripts/top_account.tcl``), the
lane inputs keep +12.0 ps of hold on average and -3.4 ps at the least.

Hold cells by kind: 1,931 HB1xp67, 390 HB2xp67, 399 HB3xp67, 437 HB4xp67,
one BUFx2 and one BUFx6f. The delay cells routed with no pin-access stop
and no marker left.

Faults met on the way
---------------------

- The second ECO pass first extracted its wires in the session that then
  routed. The router started from about 550,000 markers (486,596 at 60% of
  its first iteration), against 6,964 when the wires were extracted in a
  session of their own (``flow/eco_clock_slew.tcl``). Extraction drops the
  router's patches from the database, as the finish stage notes.
- The second pass first stopped on ``key "ss" not known``: the port
  register edits of the first pass time SS, which it does not load.
- The power stage stopped on a segmentation fault in its first swap
  (``grt::GlobalRouter::addDirtyNet``, called by ``odb::dbInst::swapMaster``
  from ``rsz::RecoverPower``), since no global route had been started in
  the session. The stage now starts an incremental route around the
  repair; this run was finished from the slew stage without it.

Not run yet
-----------

A whole sign-off run, the project's own checks and the I/O ECO on this base
were started after this record was first written; their results are added
below when they end.
