Top place 3: release 1.2's placement and trial trees
====================================================

Release 1.2 places the top again on the revised shard's views and rebuilds
its tree to take out the hold buffers that runs/top_account_1 counted. Each
idea below was judged on the placed top or on its tree, before any detailed
route. Cell counts are standard cells with ties, without taps, fill and
shards; hold figures come from ``scripts/top_account.tcl`` on the tree's
database with the placement's wire estimate, at FF with that corner alone.

Placement
---------

Global placement's timing-driven passes keep the buffers of their repair by
default (``keep resizer changes at: 1``). With them kept out (``-keep_resize_
below_overflow 0``) the passes only weighted nets, and ``repair_design`` in
the detailed placement stage then buffered the placed netlist::

  [INFO RSZ-0034] Found 1590 slew violations.
  [INFO RSZ-0036] Found 314 capacitance violations.
  [INFO RSZ-0038] Inserted 6505 buffers in 1591 nets.

.. list-table::
   :header-rows: 1

   * - placement
     - cells after detailed placement
     - cell area (um2)
   * - release 1.1 (the passes keep their buffers)
     - 28,198
     - 4,411.6
   * - passes without buffers, repair after placement
     - 30,844
     - 5,281.8
   * - release 1.2 (the passes keep their buffers, revised shard's views)
     - 28,332 after the place stage
     - 4,441.1

The passes' own repair removes and re-inserts buffers as it goes and ends
with less, so the default was kept. Release 1.2's placed top keeps +21.2 ps
of setup at SS, and its lane ports +470.4 ps (inputs) and +26.9 ps (outputs)
at the ECO's budgets.

Trees
-----

The first trees were built on release 1.1's placed database, the last two on
release 1.2's.

.. list-table::
   :header-rows: 1

   * - trial
     - lane input leaves
     - hold repair
     - cells after the tree
     - cell area (um2)
     - hold cells
   * - t2
     - own branches from the trunk, -30 ps at SS
     - SS and FF in one session, 5 ps, BUFx2
     - 34,057
     - 5,083.3
     - 4,110
   * - t4
     - hung up their own branch, -8 ps at FF, floor -45 ps at SS
     - SS and FF in one session, 3 ps, 8 ps more at a shard, BUFx2
     - 35,113
     - 5,130.8
     - 5,270
   * - c0 (1.2 placement)
     - as t4
     - as t4, with the delay cells
     - 32,567
     - 5,035.9
     - 2,740
   * - cA (1.2 placement)
     - as t4
     - FF alone, then SS alone, 3 ps, delay cells trimmed
     - 32,567
     - 4,960.5
     - 2,739
   * - cB (1.2 placement)
     - as t4, tree without dummy loads
     - as cA
     - 31,509
     - 4,819.2
     - 2,243

In t2 the lane leaves' branches hung on the root net, which then drove 29
more buffers: every register moved, the mean rose from 618.9 to 631.1 ps,
the lane leaves ended 72 to 89 ps before the mean at SS (sign-off allows
62.5 ps) and four shards' clock pins 60 ps before their target. In a third
trial the leaves were hung higher up their own branch with a target of
-30 ps at SS; leaves that were near the mean at SS but 23 ps late at FF,
where wire counts for more, then went 60 ps early at SS, and the trial was
stopped. t4 plans them at FF, where hold binds, with a floor at SS, and the
leaves of lanes 1 and 2 came to -5 to -15 ps at FF.

t4 still put 6.1 hold buffers on each lane input at FF. Its path from
``ing1_desc[21]`` shows why: the input delay counts from
``g_lane[2].u_lane.request[11]``, clocked at 369.9 ps, while the mean at FF
is 407.3 ps::

  0.0  369.9 v input external delay
  ...
  0.4  461.5 ^ g_lane[1].u_lane.input_desc[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  8.0  469.5   clock uncertainty
  5.1  474.5   library hold time
        8.5   slack (MET)

With SS and FF loaded, the SDC's ``at_mean_arrival`` takes the register
nearest the mean at both corners, 37 ps early at FF; sign-off times each
corner alone and takes the register nearest that corner's mean. Timed with
FF alone, the same lane inputs kept +10.2 ps on average, and at SS they keep
110 to 139 ps. Hold is therefore repaired after the tree in a session with
FF alone and then one with SS alone (``flow/fpe_top.hold_repair.tcl``).

The kit's delay cells (HB1xp67 to HB4xp67) were allowed for hold repair in
c0. The repair takes HB4xp67 wherever a path is short, so the shift paths
kept 42.0 ps of hold slack on average behind one cell each. From cA on,
each added cell is trimmed to the smallest that keeps the margin: 1,954 of
cB's 2,221 at FF. The first trimmed runs read -13.2 ps afterwards because
the stage timed the legalized cells on the wire estimate from before
legalization; with the wires estimated again the worst hold was +1.2 ps at
FF and +3.0 ps at SS.

The tree without dummy loads (cB) needed fewer hold cells at FF than the
tree with them (2,221 against 2,737, 22 against 2 at SS) and put the shards'
clock pins 333 to 378 ps against a target of 354 ps (cA: 328 to 375 ps).

Lane input leaves of cB after the tree, from ``4_cts.lane_clock.txt``: -21.7
to +27.2 ps from the mean at SS and -11.4 to +35.5 ps at FF. Leaves that
also clock registers on an output's path are left where the tree put them,
and the hold repair covers their registers.

Not done
--------

No trial was routed. Setup after cB's hold sessions reads -67.7 ps at SS on
the estimate (release 1.1's tree stage: -68.5 ps), which global route's
repair takes on.
