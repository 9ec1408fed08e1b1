Top account 1: where release 1.1's top cells and power go (the "before")
========================================================================

Release 1.2 recovers area and power at the top. Before anything was changed,
release 1.1's routed top was counted: the top's own cells by the stage and
class that added them, its hold buffers by the endpoints that they serve, and
its own power by class. The database, its SPEF and sign-off's power table are
those of release run 3 (commit ``fb5a2b3``, build folder of that run): the
top's stages are those of release 1.0, whose layout release 1.1 keeps, timed
here on the revised shard's views.

What was run: ``scripts/top_account.tcl`` on the placed top (``3_place``, cell
table only) and on the final top (``6_final``, with its extracted wires, FF
corner alone, ``func`` constraints with scan enable free as the flow times
them), then ``scripts/top_account.py`` with sign-off's per-instance power
table of ``fpe_top_clear`` (its power check, the workload window at TT).
``make top-account`` repeats it on any top (see the make file).

Cells by stage
--------------

Counts are standard cells with the tie cells, without taps, fill and shards,
as sign-off's ``placed_cells`` and ``cell_area_um2`` count them (39,554 and
5,466.4 um2 for ``fpe_top_clear``). The README's 38,074 final cells came from
another count (see the README's note); the same count is used for 1.1 and 1.2
below.

.. list-table::
   :header-rows: 1

   * - stage (release 1.0's top flow)
     - cells
     - cell area (um2)
     - hold buffers added
   * - synthesis
     - 23,574
     - -
     - -
   * - global placement, with port buffers
     - 28,097
     - 4,383.8
     - 0
   * - placement (``3_place``)
     - 28,351
     - 4,440.7
     - 0
   * - clock tree, with its repair (``4_cts``)
     - 36,103
     - 5,199.0
     - 6,302
   * - global route (``5_route_global``)
     - 37,972
     - 5,350.4
     - 1,778
   * - post-route ECO stage (``5_route_eco``) and final
     - 39,554
     - 5,466.6
     - 1,553

Global placement's timing-driven passes kept the buffers of their virtual
repair (``keep resizer changes at: 1``, the tool's default): 4,931 buffers at
an overflow of 0.635 and 2,646 more at 0.194, 803.7 um2 (+15.7%) by the
placer's own count, of which 4,807 cells named ``place*`` reached the final
layout. They were put on a placement that was still far from its end.

Cells added after placement, by class
-------------------------------------

Standard cells (ties included; taps, fill and shards left out): 28,351 (4,440.7 um2) placed, 39,554 (5,466.6 um2) final; 1 placed cells removed and 76 resized since placement.

.. list-table:: Cells added after placement, by class
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - clock tree buffers and gates
     - 1,444
     - 293.6
   * - hold buffers
     - 9,633
     - 702.2
   * - long-wire repeaters
     - 113
     - 21.3
   * - setup repair
     - 10
     - 1.3
   * - slew repair
     - 4
     - 0.6
   * - the rest
     - 0
     - 0.0
   * - all added
     - 11,204
     - 1,019.0

The clock tree's 1,444 cells include 568 dummy loads (``clkload*``) that
the tree builder added to balance its branches (206.8 um2 without them).

Hold buffers by endpoint group
------------------------------

Each hold buffer is put in one group, from the source ahead of it (through
every buffer) and the loads behind it, in this order: a lane input port
ahead of it; a scan input (``SI``) behind it; a shard pin behind it; a shard
output ahead of it; only lane registers behind it; only telemetry, crossing
and reset registers behind it or ahead of it; only output ports behind it.
The clock arrivals are the early arrivals at FF of the source's and the
load's registers (a shard's: its clock pin); the shard's own tree adds 126.8
to 221.1 ps to its pin at FF (its FF view). Hold slack is that of each load
now, after the buffers.

.. list-table:: Hold buffers by endpoint group

   :header-rows: 1

   * - group
     - buffers
     - area (um2)
     - loads behind them
     - buffers a load (mean)
     - most
     - launch clock (mean, ps)
     - capture clock (mean, ps)
     - hold slack now (mean, ps)
     - hold slack now (least, ps)
   * - lane input ports
     - 4,821
     - 351.5
     - 548
     - 8.8
     - 12
     - -
     - 376.6
     - 49.1
     - 21.2
   * - scan chains (shift paths into SI)
     - 3,227
     - 235.2
     - 2,186
     - 1.5
     - 7
     - 358.8
     - 361.1
     - 18.8
     - 9.1
   * - shard inputs
     - 3
     - 0.2
     - 3,090
     - 1.8
     - 3
     - -
     - 365.8
     - 156.7
     - 16.9
   * - shard outputs into top logic
     - 904
     - 65.9
     - 412
     - 2.2
     - 6
     - 202.2
     - 317.1
     - 71.8
     - 28.7
   * - lane queue entries and lane registers
     - 14
     - 1.0
     - 39
     - 2.1
     - 3
     - 369.3
     - 369.1
     - 32.0
     - 17.2
   * - telemetry and crossings
     - 318
     - 23.2
     - 293
     - 1.8
     - 5
     - 386.3
     - 392.9
     - 44.3
     - 14.9
   * - output ports
     - 2
     - 0.1
     - 1
     - 2.0
     - 2
     - 284.9
     - -
     - -
     - -
   * - the rest
     - 344
     - 25.1
     - 405
     - 1.9
     - 5
     - 364.3
     - 391.8
     - 69.2
     - 12.6
   * - all
     - 9,633
     - 702.2
     - 6,833
     - 
     - 
     - 
     - 
     - 
     -

A port's input delay counts from the register nearest the mean arrival, so a
lane input is launched at about the mean (390.0 ps at FF). Clock arrivals
at FF (early, rising): u_shard0/core_clk 211.5 ps; u_shard1/core_clk 194.5 ps; u_shard2/core_clk 191.0 ps; u_shard3/core_clk 212.4 ps; u_shard4/core_clk 228.0 ps; u_shard5/core_clk 190.9 ps; u_shard6/core_clk 190.8 ps; u_shard7/core_clk 209.1 ps; mean_registers_core_clk 390.0 ps; mean_registers_host_clk 330.8 ps.

Why the buffers are there
~~~~~~~~~~~~~~~~~~~~~~~~~

- **Lane input ports (4,821, half of all).** The path ``ing2_desc[111]`` to
  ``g_lane[2].u_lane.input_desc[111]`` at FF: the input delay counts from
  ``g_lane[2].u_lane.input_desc[20]``, clocked at 361.1 ps, and the capture
  register sits on ``clkbuf_leaf_17_core_clk``, 79.1 ps behind its level-4
  buffer over a long wire, clocked at 421.1 ps. Hold then asks for 60.0 ps of
  skew, 8 ps of uncertainty and 6 ps of hold time, 74 ps, against 15.1 ps of
  input buffer and wire: about 59 ps of delay. Eight hold buffers give 111.6
  ps, and the path keeps 53.7 ps of slack. The registers behind the lane
  inputs are clocked 31 ps after the mean on average (capture mean 376.6 ps
  against a reference near 361 ps at FF); the buffers make up for clock skew,
  and the margins of three repairs on three estimates were stacked on top.
- **Scan chains (3,227).** Shift paths run from a flop's ``QN`` straight to
  the next flop's ``SI``. Where the next flop's clock comes later (gated
  branches such as the telemetry FIFO's entries, 24 ps after the telemetry
  merge's registers in the path ``u_merge.g_column[3].u_record.data[60]`` to
  ``u_fifo.g_entry[14].word[7]``), the short path needs delay. They keep
  18.8 ps of slack on average against the 0 that sign-off asks.
- **Shard outputs into top logic (904).** Launched by the shard's registers
  (pin 190.8 to 228.0 ps, plus 126.8 to 221.1 ps inside), captured by top
  registers near the mean; they keep 71.8 ps on average, which is the
  repair at the tree on placement estimates with 10 ps of margin, not what
  the extracted wires ask.
- **Telemetry and crossings (318), the rest (344).** Skew between gated and
  free branches of the host and core trees.

Power of the top's own cells
----------------------------

.. list-table:: The top's own power by class (mW; dynamic is internal and switching)
   :header-rows: 1

   * - class
     - mW
   * - clock network
     - 5.665
   * - registers
     - 6.608
   * - combinational logic
     - 9.361
   * - hold buffers
     - 1.880
   * - taps and fill
     - 0.000
   * - leakage, LVT
     - 0.0259
   * - leakage, RVT
     - 0.0026
   * - leakage, SLVT
     - 0.0287
   * - leakage, other
     - 0.0000
   * - the top's own cells
     - 23.571

The top's own power is sign-off's 471.94 mW less its 448.37 mW of shards
(eight at the 56.05 mW of the revised shard's own run): 23.57 mW, and the
table's classes add up to it. Sign-off's own split of the top's cells reads
5.67 mW of clock, 6.62 mW of registers and 11.27 mW of combinational cells;
here the combinational part is split again into hold buffers (1.88 mW) and
logic (9.36 mW). Leakage at TT, sign-off's power corner, is 0.057 mW in all:
threshold swaps can win little power at that corner, and hold buffers, long
wires and the clock network are where the top's power goes.
