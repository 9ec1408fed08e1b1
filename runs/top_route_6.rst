Top route 6: the top again from its floorplan on the corrected shard views
==========================================================================

Run ``top_eco_1`` ended sign-off with setup +44.3 ps at SS through the shard's
timing view (``so_top_full6``), while flat timing of the same layout read
-5.0 ps from ``grant[28]`` to ``u_shard7/policy_write_entry_s3[50]``. This run
finds where the view and the flat netlist part, corrects how the views are
written, gives the shard's inputs a slew limit that the flow sees, and builds
the top again from its floorplan with the commit ``b31dc76`` flow.

Where the view and flat timing part
-----------------------------------

The path was timed twice on ``so_top_full6``'s netlist and SPEF at SS in
``func`` (``scripts/view_vs_flat.tcl``): through the shard's SS view, and flat
with the shard's final netlist and its SPEF on ``u_shard7``.

.. list-table::
   :header-rows: 1

   * - term
     - through the view
     - flat
   * - launch clock at ``grant[28]``'s register
     - 577.9 ps
     - 577.9 ps
   * - data at the shard pin ``req_data[90]``, through the ECO's BUFx2
       repeaters ``wire23562`` and ``wire23561``
     - 1533.6 ps, slew 178.1 ps
     - 1533.9 ps, slew 178.5 ps
   * - capture clock at the shard's clock pin
     - 1515.6 ps
     - 1514.2 ps (the pin's second load)
   * - the shard's tree to the register, early derate 0.95
     - in the arc
     - 249.7 ps
   * - pin to the register's D, four hold buffers and the input buffer
     - in the arc
     - 193.9 ps (68.8 ps in ``hold9850`` at 178.5 ps of input slew)
   * - setup of the register
     - in the arc
     - 23.0 ps
   * - setup constraint at the pin
     - -94.6 ps (scalar)
     - -32.8 ps (what the three terms above come to)
   * - uncertainty, reconvergence
     - -35.0 ps, +15.5 ps
     - -35.0 ps, +15.5 ps
   * - slack
     - +57.0 ps
     - -5.0 ps

The view's constraint is 61.8 ps kinder than what the shard's own netlist
gives. ``write_timing_model`` was run on the shard with the derates and with
them removed, and at 0 and 178.5 ps of slew at ``req_data[90]``:

.. list-table::
   :header-rows: 1

   * - model written
     - setup rise at the pin
     - hold rise at the pin
   * - derates, ideal input (the view of run ``top_eco_1``)
     - -94.55 ps
     - 128.91 ps
   * - no derates, ideal input
     - -94.55 ps
     - 128.91 ps
   * - derates, 178.5 ps at the input
     - -51.88 ps
     - 86.23 ps

The model leaves the derates out (20 ps of the gap, from the same pin timed
with them at 0 ps of slew, -74.45 ps) and takes the input at an ideal
driver's slew (43 ps). The rest, 3 ps, is the clock pin's slew and load,
which the view leaves out, and it falls on the harsh side.

The fix
-------

* **Input constraints** (``flow/views.tcl``, ``flow/view_tables.py``). After
  ``write_timing_model``, each data input's setup and hold constraint is timed
  in the same session with the SDC's derates, from the pin at the clock edge
  to every register behind it, at eight input slews (0, 20, 40, 80, 120, 160,
  240 and 320 ps), and written into the view as a table on
  ``constrained_pin_transition``. Through the new SS view the path above reads
  -7.8 ps, 2.8 ps harsher than flat.
* **Input slew limit.** Each data input carries ``max_transition`` of
  320 ps, sign-off's limit, so the flow's repair and sign-off's slew check both
  see the wire into the pin. On run ``top_eco_1``'s layout, 604 shard pins
  saw more than 150 ps and 330 more than 200 ps, up to 666 ps at
  ``u_shard1/req_data[27]`` behind a NAND2x1 (``_33841_``), which neither
  checked.
* **Long wires** (``flow/fpe_top.place.tcl``, ``flow/fpe_top.clock_tree.tcl``,
  ``flow/fpe_top.route_global.tcl``). The top splits wires longer than 200 um
  at placement, after the tree and at global route, where run
  ``top_route_5`` left them to the ECO stage.
* **Clock-to-output in the fast view.** The model gives every corner the
  latest clock-to-output without derates, and the top derates it by its own
  5%. The fast view, which serves hold, now takes the earliest arrival,
  timed in the same session at eleven external loads from 0 to 737 fF with
  the wires read again after each load, without derates but the SRAMs' extra
  share. The model counts the wire inside each output pin as pin capacitance
  (8.46 fF on ``rec_data[34]``) and indexes its tables by the whole load, so
  each index is looked up at the index less that capacitance. A first
  version, timed at the index itself and on wires reduced with the SDC's
  10 fF, read hold up to 20 ps kinder than flat on ``rec_data`` and was not
  used.

Agreement on run top_eco_1's layout
-----------------------------------

``scripts/view_agreement.tcl`` times every register-to-register path through
each shard pin, once through the views and once flat, and
``scripts/view_agreement.py`` compares the worst slack at each pin where
either way is within 100 ps of failing (gap = view less flat, positive where
the view is kinder).

.. list-table::
   :header-rows: 1

   * - check
     - pins
     - old views
     - new views
   * - setup at SS, inputs
     - 47
     - up to +71.8 ps (``u_shard7/core_rst_n``); 40 of 40 kinder by over 5 ps
     - -2.8 to -3.3 ps
   * - hold at FF, inputs and outputs
     - 1,021
     - up to +27.3 ps (``u_shard1/rec_valid``); 793 kinder by over 5 ps
     - up to +3.8 ps kinder and 11.7 ps harsher; worst 10.4 ps
       (``u_shard5/rep_data[11]``) against 12.6 ps flat
   * - hold at SS, outputs (reported only)
     - 77
     - up to +29.0 ps (``u_shard2/rep_valid``)
     - the same; the slow view keeps the latest clock-to-output

``make check-view-agreement`` judges setup at SS and hold at FF. With the
old views the two scripts fail on both (``VIEW AGREEMENT FAIL``), and the
make target with the views of commit ``1a028ad`` passes on run
``top_eco_1``'s layout (``so_top_full6`` with ``so_shard_full5``)::

   func SS setup (judged): 47 pins under 100 ps, worst view -7.8 ps (u_shard7/req_data[90]),
     worst flat -5.0 ps (u_shard7/req_data[90]), view kinder by up to -2.8 ps (u_shard7/req_data[74])
     and harsher by up to -3.3 ps (u_shard0/core_rst_n), kinder by over 5 ps at 0 pins
   VIEW AGREEMENT PASS func SS
   func FF hold (judged): 1021 pins under 100 ps, worst view 10.4 ps (u_shard5/rep_data[11]),
     worst flat 12.6 ps (u_shard5/rep_data[11]), view kinder by up to +3.8 ps (u_shard1/rec_data[23])
     and harsher by up to -11.7 ps (u_shard4/rec_data[47]), kinder by over 5 ps at 0 pins
   VIEW AGREEMENT PASS func FF

The run
-------

The flow of commit ``b31dc76`` was run from the top's floorplan (its
synthesized netlist unchanged) on the new views, one stage at a time as
``make top-final`` orders them, at the committed thread counts. A first start
of the run on views with a table of the earliest clock-to-output was stopped
in global placement when that table was found wrong, and the views were
written again.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold (ps)
     - notes
   * - placement (``3_place``)
     - +27.6 / 0
     - +20.4
     - timing-driven global placement put in 2,682 buffers on 1,062 nets; the
       placement's repair found 5 long wires and put in 23 buffers on 6 nets;
       52.1% utilization
   * - clock tree (``4_cts``)
     - -49.4 / -121.9
     - +6.5
     - every miss from ``scan_en`` into a shard, which the flow times from
       the clock edge and sign-off holds at 0 in ``func``; the repair after
       the tree found no long wire
   * - global route (``5_route_global``)
     - -134.3 / -657.1
     - +10.1
     - no overflow on any layer; repair found 68 slew misses and 1 long wire
       (100 buffers on 67 nets) and 1,069 hold endpoints

The worst path at global route is the one that run ``top_route_5`` missed
by 99.9 ps: ``scan_in[14]``'s port buffer ``input557``, then one BUFx12f,
``place15575``, driving 105.7 fF to ``u_shard3/scan_in[2]`` with 1.61 ns of
slew at the pin. Neither the 320 ps limit now on the pin nor the 200 um wire
limit made global route's repair split that wire again, after its setup
repair had removed the placement's repeaters (below). A session of its own
on the saved global route read 98 ps of slew at that pin, 837 ps at
``u_shard3/scan_in[0]`` and 36 shard pins between 320 and 336 ps. The other misses
are scan inputs that cross the die to the shards in the east row through
chains of BUFx12f (``scan_in[28]`` into ``u_shard7``, -81.9 ps) and the
flow-only ``scan_en`` paths.

The stages to detailed routing read the views of commit ``b31dc76``, whose
fast view still had the model's latest clock-to-output. The fast view of
commit ``1a028ad`` was written while the detailed route ran, so the ECO stage
and the stages after it read it. Detailed routing ended with no marker after
41.5 minutes (18.4 GB at the peak).

The ECO stage (``5_route_eco``) read these figures on its own extraction,
before any repair (SS and FF):

.. list-table::
   :header-rows: 1

   * - 
     - run ``top_eco_1`` (from run ``top_route_5``)
     - this run
   * - setup WNS / TNS
     - -134.3 ps at global route; 966 BUFx2 and -99.9 ps at sign-off before
       the ECO
     - -72.6 / -324.4 ps (``scan_en`` into ``u_shard3``, which only the flow
       times; ``ing1_desc[58]`` -32.4 ps; ``scan_in[14]`` into ``u_shard3``
       -27.2 ps)
   * - hold
     - -13.8 ps at FF
     - -54.1 ps at FF, ``u_shard0``'s reply outputs to ``reply_ready[4]``
   * - long-wire and slew repair
     - 486 wires, 966 buffers
     - 29 slew misses and 1 long wire, 23 buffers on 29 nets
   * - setup repair
     - 
     - 17 endpoints, 65 cells resized (39 up, 26 to a faster Vt)
   * - hold repair
     - 29 buffers
     - 2,077 buffers on 1,322 endpoints

The hold misses are the fast view's earliest clock-to-output, which the
stages before had not seen: they are the paths that read up to 27 ps kinder
through the old view. The legalization of the 2,077 buffers with the other
cells locked failed (DPL-0033), and the stage legalized again with every
cell free, so its incremental route reroutes more nets than the change
alone needs.

The ECO stage's detailed route ended with no marker after 38.8 minutes
(21.9 GB at the peak). The leaf, name and slew stages, the finish and the GDS
followed, and the run reached ``6_final.gds`` at 08:17 on the run's clock,
2 hours 33 minutes after it started.

The finish's own report (SS and FF on the flow's extraction, ``scan_en``
free) reads setup -131.2 ps and hold -9.9 ps:

* ``scan_in[12]`` into ``u_shard3/scan_in[0]``, -131.2 ps at SS. The ECO's
  long-wire repair split the wire with three BUFx2 (``wire26714`` to
  ``wire26712``), each driving 20 to 39 fF, 86 to 159 ps a stage, with
  380 ps of slew at the shard's pin, over its 320 ps limit. The setup repair
  that follows could not mend it (RSZ-0062, with RSZ-0075 on the chain's
  drivers). This is the ECO's weakness of run ``top_eco_1`` (repeaters of
  the lowest drive), now on a wire that placement and global route should
  have split.
* ``scan_en`` into three shards, -8.0 ps and less, which only the flow times.
* ``ing1_desc[81]`` and ``ing0_desc[73]`` to their lane registers, -1.3 and
  -0.5 ps.
* Hold -9.9 ps at FF inside lane 3 (``request[98]`` to ``entry[260]``).

Sign-off, in part
-----------------

``signoff run signoff/fpe_top.toml --only slack,clocks,electrical,routing``
(``so_top_r6``) on the finished top reads the same misses:

::

   fail setup/func/SS: -0.13108 ns (at least 0), scan_in[12] to u_shard3/scan_in[0]; 1 of 12490 endpoints miss
   fail hold/func/FF: -0.009863 ns (at least 0), g_lane[3].u_lane.request[98]$_DFF_P_/QN to
     g_lane[3].u_lane.entry[260]$_DFF_P_/SI; 2 of 12485 endpoints miss, by 0.01133 ns in all
   fail slew/func/SS: 1 pins over; worst u_shard3/scan_in[0] 0.3798 ns (at most 0.32)
   fail slew/func/FF: 3 pins over; worst place15665/A 0.4149 ns (at most 0.32), place15663/A 0.3826 ns
   fail port_skew/func/FF/core_clk: 0.065846 ns (at most 0.0625), g_lane[0].u_lane.input_desc[117]$_DFF_P_/CLK
     at 0.4644, mean 0.3985; 101 of 649 port registers over

Routing passes (6 of 6: no router marker, open or short). The shard pin's
slew is now judged by sign-off, through the limit in the
view, where run ``top_eco_1``'s 666 ps pins were not. Setup at SS otherwise
passes with every other endpoint, and hold misses on two endpoints inside
lane 3 by up to 9.9 ps at FF. The port skew at FF (65.8 ps against 62.5)
is new: at SS it passed in run ``top_eco_1`` with 50.8 ps, and FF was not
traced here.

What failed or was not checked
------------------------------

* Flat timing (``make check-flat-timing`` on ``so_top_r6`` and
  ``so_shard_full5``) passes func SS (register to register, setup +84.0 ps,
  hold +16.2 ps) and both shift corners (hold +5.8 ps at FF), and misses
  hold at FF by 9.9 ps on the lane-3 path above. The -5.0 ps into
  ``u_shard7`` of run ``top_eco_1`` is gone.
* The flow's extraction agrees with sign-off's (``make
  check-spef-agreement`` on ``so_top_r6``): 0 of 128,569 pins with slew and
  0 of 18,895 endpoints with slack more than 10 ps apart at SS.
* The run is not signed off. No whole sign-off run has been made on it, and
  of the own checks only flat timing and the extraction agreement.
* The wire into ``u_shard3/scan_in[0]`` was split at placement: after the
  tree, ``scan_in[12]``'s port buffer fed a BUFx6f and four repeaters about
  100 um apart (``place16867`` to ``place16863``). Global route's setup
  repair removed the four (``RSZ-0059 Removed 7 buffers``) and upsized
  ``place16867`` to BUFx24, which then drove the 518 um alone, and the ECO
  split the wire again with BUFx2. Global route's and the ECO's setup repair
  now keep buffers (``-skip_buffer_removal``, commit ``bc06ccf``); this
  has not been run. The same removal explains run ``top_route_5``'s 500 um
  wire into ``u_shard3/scan_in[2]``, which the earlier record put down to the
  placement, and the 1.61 ns pin at this run's global route. Why the ECO's
  repeaters are BUFx2 is open.
* The run mixed two fast views (before and after the detailed route), so it
  does not repeat exactly what a clean ``make signoff`` of commit ``1a028ad``
  or later gives.
