Top ECO 1: repairs on the extracted wires of run top_route_5's routed top
=========================================================================

Run ``top_route_5`` ended sign-off (``so_top_full4``) with setup, hold, slew,
port skew and one router marker open. This run adds the top's ECO stage
(``make top-eco``, ``flow/eco_clock_slew.tcl`` then ``flow/eco.tcl`` with the
top's settings in ``flow/fpe_top.eco.tcl``) between detailed routing and the
finish, on run ``top_route_5``'s ``5_route_detail.odb``. It was run twice:
the first round showed what the second had to change.

Diagnosis of run top_route_5's misses
-------------------------------------

* **Setup, -99.9 ps at SS** (``scan_in[14]`` to ``u_shard3/scan_in[2]``).
  One BUFx12f drove 500 um of M4 from the port's buffer at x = 35 um to the
  shard's pin at x = 555 um: 9.0 kohm in one segment of sign-off's SPEF,
  0.57 ns of wire delay and 1.71 ns of slew at the shard's pin. The shard's
  timing view gives its input pins no slew limit, so neither the flow's
  repair nor sign-off's slew check saw the slew. Global route had shown the
  same path at -134.3 ps, and its setup repair had stopped at -89.5 ps on
  the same kind of path (``u_shard7/scan_in[0]``); run ``top_route_5``'s
  record took those for paths that only the flow times, which was wrong.
* **Slew, 175 pins at SS**: scan-enable nets whose slew the global route's
  estimate had put under the limit with 20% to spare; on the extracted wires
  the pins of ``u_fifo`` read 0.405 ns.
* **Port skew, 94.8 ps at SS**: three lane-0 input registers on leaf
  ``clkbuf_leaf_86_core_clk_part1``. The tree had put four delay buffers
  ahead of the level-4 buffer copy that drives this leaf and two more ahead
  of the leaf itself, since both drove early port registers.
* **Routing, one marker**: M6 spacing between a via landing of net
  ``_12654_`` and the west edge of the monitor keep-out's obstruction. The
  router's 18 last counts of markers in run ``top_route_5`` each showed it.

The ECO stage
-------------

In one session at TT with the stage's own extraction (``eco_clock_slew.tcl``)
the clock leaf drivers over 52 ps are listed (none in either round). Then, at
SS and FF on the same extraction (``eco.tcl``):

#. the port-register leaves that come more than 45 ps after the clock's mean
   at SS lose their own delay buffers, one for each 20 ps over;
#. ``repair_design`` with 20% slew margin, ``test_mode`` free, and wires of
   more than 200 um split by buffers;
#. ``repair_timing -setup`` with 10 ps margin;
#. ``repair_timing -hold`` with the level's margin;
#. the new and resized cells are legalized with the rest locked; the nets
   of every changed cell and of the cells within 2 um of one lose their
   wires, and global and detailed route run incrementally.

The leaf-Vt, net-naming and finish stages follow as before.

Round 1
-------

Flow of commit ``33b971a`` less its last two changes: hold margin 8 ps, the
SDC read before the extracted wires, no route guard. From
``5_route_eco.log``:

.. code-block:: text

   ECO port skew: g_lane\[0\].u_lane.input_desc\[0\]$_DFF_P_ 93.1 ps after the mean at SS
   ECO port skew: clkbuf_leaf_86_core_clk_part1_delay1 removed ahead of clkbuf_leaf_86_core_clk_part1
   ECO port skew: clkbuf_leaf_86_core_clk_part1_delay0 removed ahead of clkbuf_leaf_86_core_clk_part1
   [INFO RSZ-0034] Found 101 slew violations.
   [INFO RSZ-0037] Found 486 long wires.
   [INFO RSZ-0038] Inserted 966 buffers in 538 nets.
   [INFO RSZ-0094] Found 4 endpoints with setup violations.   (scan_en to u_shard7, timed only by the flow)
   [INFO RSZ-0046] Found 262 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 469 hold buffers.                  (-24.2 ps to +8.0 ps)
   cells changed: 1477, cells beside them: 8763
   nets rerouted: 11943
   detailed route: 53.5 min, markers 11874, 718, 406, 2, then 1 in every later round

A sign-off run of the timing and layout groups on the finished database
(``so_top_eco1``, drc and the function groups left out):

.. list-table::
   :header-rows: 1

   * - item
     - ``so_top_full4``
     - ``so_top_eco1``
   * - setup SS / TT / FF (ps)
     - -99.9 / -4.5 / +49.2
     - +36.9 / +204.6 / +299.2
   * - hold SS / TT / FF (ps)
     - -20.1 / -14.3 / -13.7
     - -18.3 / -13.4 / -13.8
   * - port skew, core clock (ps, at most 62.5)
     - 94.8
     - 51.5
   * - slew pins over 0.32 ns (SS / TT / FF)
     - 175 / 6 / 6
     - 0 / 0 / 0
   * - routing markers
     - 1
     - 1 (the same, at 144.846, 191.824 um)
   * - drop VDD / VSS
     - 3.34% / 3.18%
     - 3.34% / 3.18%
   * - placed cells, cell area
     - 36,071, 5,192 um2
     - 37,504, 5,300 um2
   * - power
     - 791.0 mW
     - 791.3 mW

Hold still missed on ``scan_in[36]`` to ``g_lane[2].u_lane.request[30]``'s
scan input, where the ECO had left 8 ps. The SDC gives each port's delay
from the register nearest the clock's mean (``at_mean_arrival``), chosen when
the SDC is read. The ECO read it before the extracted wires, and chose
``u_merge.g_column[1].u_reply.tail_word[12]``; sign-off chose
``g_lane[2].u_lane.entry[326]`` at FF, 33 ps earlier. Two sessions on the
finished database at FF with sign-off's SPEF showed it:

.. code-block:: text

   SPEF, then SDC: reference entry[326];      request[30]/SI hold -13.78 ps (sign-off: -13.78)
   SDC, then SPEF: reference tail_word[12];   request[30]/SI hold +19.60 ps

Round 2
-------

The flow of commit ``33b971a``: the extracted wires are read before the SDC
(``eco_extracted_reference``), hold is repaired with 12 ps, and a 0.1 um
guard stands on M6 round the keep-out while the router works and is taken
off after it.

From ``5_route_eco.log``:

.. code-block:: text

   ECO port skew: the same two delay buffers removed
   [INFO RSZ-0038] Inserted 966 buffers in 538 nets.           (486 long wires, 101 slew violations)
   [INFO RSZ-0094] Found 2 endpoints with setup violations.   (scan_en to u_shard7, timed only by the flow)
   [INFO RSZ-0046] Found 715 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 29 hold buffers.                   (-24.6 ps to +6.4 ps)
   cells changed: 2032, cells beside them: 18840
   nets rerouted: 23444
   ECO route guard: M6 144.782 165.95 144.882 196.15 (and three more sides)
   detailed route: 52.0 min, markers 14017, 677, 350, 8, then 2 in each of the next 36 counts, then 0 (50 rounds)

With the guard the router moved the marker's via off the keep-out's edge and
ended with no marker. The hold pass found more endpoints than in round 1 at
its larger margin but inserted fewer buffers; its table reads -24.6 ps before
and +6.4 ps after, short of the 12 ps margin but not of zero. Why it needed
so few buffers was not traced.

A whole sign-off run on this database (``so_top_full5``) was stopped after
its timing groups, since one pin missed the slew limit:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst wire24404/A 0.3229 ns (at most 0.32)
   setup SS / TT / FF  +26.3 / +191.4 / +284.6 ps
   hold  SS / TT / FF  +23.9 / +15.4 / +4.5 ps

``wire24404`` is one of the ECO's long-wire repeaters; its input is the end of
a 4.7 kohm wire (27.6 fF) from the repeater before it, ``wire24405``, a
BUFx2 (``BUFx2_ASAP7_75t_L``).

The slew stage
--------------

A new top stage (``make top-slew-vt``, ``flow/signal_slew_vt.tcl`` and
``flow/signal_slew_swap.tcl``) follows the net renaming. In a session with
only SS loaded and the stage's own extraction, it lists the drivers of pins
within 20 ps of the 0.32 ns limit, and a second session gives each its SLVT
twin, which has the same footprint and pins. Its first versions left the test
controls free, or read every net, and listed 38 and then 158 drivers that
sign-off does not report: 157 of the 158 drove nets whose own names hold
brackets (``request[176]``), which the session's SPEF round trip reads with
wrong wires (finding L16). The committed version holds ``scan_en`` and
``test_mode`` as sign-off's functional mode does and counts those pins
apart:

.. code-block:: text

   wire24404/A: 322.9 ps at SS, driven by wire24405
   pins read: 120103, drivers to swap: 1, pins over on nets with bracketed names, not judged here: 157
   wire24405: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL

Whole sign-off run so_top_full6
-------------------------------

The finished top of this run (flow of commit ``5f59d4c``), whole, with
``--record`` (runs/signoff.csv):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        33 of 33 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   OPEN  ir           0 of 2 items passed      (tool: row)
   OPEN  drc          3 of 4 items passed      (tool: row)
           fail rule/M4.W.3: 11890 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   SIGNOFF OPEN fpe_top (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - ``so_top_full4`` (run ``top_route_5``)
     - ``so_top_full6`` (this run)
   * - setup SS / TT / FF (ps)
     - -99.9 / -4.5 / +49.2
     - +44.3 / +199.2 / +289.0
   * - hold SS / TT / FF (ps)
     - -20.1 / -14.3 / -13.7
     - +23.9 / +15.4 / +4.5
   * - worst setup path
     - ``scan_in[14]`` to ``u_shard3/scan_in[2]``
     - the same, now split by the ECO's repeaters
   * - port skew, core / host (ps, at SS)
     - 94.8 (3 of 649 over 62.5) / passes
     - 50.8 / 39.3
   * - clock-pin slew at TT (ps, at most 60)
     - passes
     - 43.4
   * - slew pins over 0.32 ns
     - 175 at SS, 6 at TT and FF
     - 0
   * - routing markers, opens, shorts
     - 1, 0, 0
     - 0, 0, 0
   * - drop VDD / VSS, lumped (sign-off)
     - 3.34% / 3.18%
     - 3.34% / 3.18%
   * - DRC, M4.W.3
     - 11,958
     - 11,890
   * - placed cells, cell area, utilization
     - 36,071, 5,192 um2, 52.4%
     - 38,074, 5,341 um2, 52.4%
   * - wire length, vias
     - 697,437 um, 344,407
     - 698,020 um, 360,502
   * - power (workload window, TT)
     - 791.0 mW
     - 791.4 mW

The two open items are the ``tool:`` rows of signoff/pending (findings L11,
L12 and L13); every other check passed.

The project's own checks on this run (``build/checks/own6``):

.. code-block:: text

   check-slvt              PASS fpe_top 2156 of 38074 cells SLVT, 5.7% (limit 35%)
   check-floorplan-top     floorplan check: clean
   check-bumps             the committed pattern equals the grid's
   check-xcheck            XCHECK PASS
   check-scan-shift-final  SCAN SHIFT PASS (shard, 4 chains; top, 40 chains)
   check-ir-spread         VDD 10.9 mV (1.56%), VSS 10.6 mV (1.51%), limit 2.5%: pass
   check-flat-timing       func SS  setup -5.0 ps   hold +23.3 ps   FAIL
                           shift SS setup +1108.4   hold +23.9      PASS
                           func FF  setup +514.8    hold +4.2       PASS
                           shift FF setup +1178.9   hold +5.8       PASS

Flat timing took the shard's netlist and SPEF from a parasitics-only
sign-off run of the signed-off shard (``so_shard_par``). Its one miss is
``grant[28]`` to ``u_shard7``'s ``policy_write_entry_s3[50]``: the shard's
register is clocked 62.6 ps before ``grant[28]``, and the path crosses two
of the ECO's BUFx2 repeaters (``wire23562``, ``wire23561``, 170.7 ps
together) and four hold buffers inside the shard. Through the shard's
timing view, sign-off's worst path from ``grant[28]`` into ``u_shard7`` (pin
``req_data[90]``) has +57.0 ps. The view and flat timing part by about 60 ps
on this path; where they part was not traced. It stays in signoff/pending.

Still open
----------

* Flat timing at SS: -5.0 ps on one path, above.
* The ECO's long-wire repeaters are BUFx2 cells; the slew stage took one of
  them to SLVT for 2.9 ps, and two stand on the flat miss.
* The hold pass inserted only 29 buffers for 715 endpoints and stopped 5.6 ps
  short of its margin (RSZ-0064); not traced.
* The ECO takes 52 minutes of detailed routing for 23,444 nets rerouted.

After this run, a comment in ``flow/fpe_top.eco.tcl`` was corrected (the
count of router rounds that showed the keep-out marker). The change is to a
comment only, but it changes the ECO stage's inputs, so the stage runs again
in a build folder made before it.
