Clock-rule markers at the tree's pin vias (L19 trace)
=====================================================

The clock tree builder gives the root and upper nets of each tree a
non-default rule of its own (``CTS_NDR_0`` and on). Each rule keeps the
layer's width and doubles its spacing, so that on M1 to M3 a wire of such a
net wants 0.036 um to its neighbours where the technology asks 0.018 um.
The shard of release run 3 has 163 nets under 78 such rules, and its
detailed route ended with 0 markers. The router, started again on that
database with nothing changed, finds 497 markers at once and clears none of
them, as the top's 410 in run ``eco_io_3`` (review finding L19). This run
traces why.

Runs
----

Each run copied the shard's databases of release run 3 into a scratch
folder, loaded them with the SS views, removed the fill, set the routing
layers as the ECO does (signal M2 to M6, clock M4 to M6) and ran
``detailed_route -verbose 1`` at 8 threads. The script also decoded the wire
of every net under a rule before the route.

.. list-table::
   :header-rows: 1

   * - run
     - database
     - rules during the route
     - markers after each round
     - end
   * - ``final_keep``
     - ``6_final.odb``
     - kept
     - 497, 497
     - stopped in the third round on DRT-1231 (31 min)
   * - ``final_off``
     - ``6_final.odb``
     - taken off all 163 nets
     - 0
     - done after one round (6 min 26 s)
   * - ``final_fixed``
     - ``6_final.odb``
     - kept, the 163 nets' wire type set to FIXED
     - 497, 497
     - two rounds as asked (26 min)
   * - ``detail_keep``
     - ``5_route_detail.odb``
     - kept
     - 627
     - one round as asked (11 min)

An earlier attempt of ``final_keep`` stopped in its second round on the
same pin. The 627 markers of ``detail_keep`` are the 497 of the final
database, each at the same place, and 130 more on M1 between a rule net's
via and that net's own metal. The threshold swaps and the fill that follow
the route thus add no marker.

The markers
-----------

All 497 markers of ``final_keep`` are metal spacing, 198 on M1 and 299 on
M2, and each lies within 0.06 um of a VIA12 that a rule net has on the M1
pin of a cell. They name 149 of the 163 rule nets.

.. list-table::
   :header-rows: 1

   * - other side of the marker
     - markers
   * - supply rail (VSS 229, VDD 194)
     - 423
   * - another net
     - 37
   * - a cell's own metal
     - 35
   * - the same net
     - 2

.. list-table::
   :header-rows: 1

   * - pin under the via
     - markers
   * - ``BUFx12_ASAP7_75t_L`` input A
     - 290
   * - ``ICGx1_ASAP7_75t_R`` output GCLK
     - 120
   * - ``BUFx12_ASAP7_75t_L`` output Y
     - 87

The gap measured in each marker's box is 0.018 um on M1 (155 markers) and
0.027 um on M2 (262), which is the technology's spacing or more and below
the rule's 0.036 um. Two of the report's lines, at the input of a level-2
buffer of a bank clock::

   violation type: Metal Spacing
   	srcs: net:VSS net:clknet_0_g_bank\[0\].u_bank.g_age_group\[4\].group_clock
   	bbox = (18.5350, 72.3690) - (18.6710, 72.3960) on Layer M2

The via there is at (18.549, 72.405) on
``clkbuf_2_0__f_g_bank[0].u_bank.g_age_group[4].group_clock/A``.

The database records how the router laid each via. A wire path of a rule
net carries the rule's layer rule when it was routed under the rule, and
none when the router tapered it to the default. Of the 2,734 vias of the
rule nets, 1,256 lie in paths without the rule.

.. list-table::
   :header-rows: 1

   * - via
     - in paths without the rule
     - in paths with it
   * - VIA12
     - 656
     - 0
   * - VIA23
     - 600
     - 97
   * - VIA34, VIA45, VIA56
     - 0
     - 1,381

Every VIA12 of a rule net stands on the M1 pin of a clock buffer (580) or a
clock gate (76), and every one of them was laid without the rule.

Cause
-----

The router routes a rule net's last stretch to each cell pin at the
technology's rules and checks it so (tapering), and it does not carry that
state through the database.

* ``FlexDRWorker::routeNet_prep`` (``src/drt/src/dr/FlexDR_maze.cpp``)
  makes a taper box round the access points of each cell pin of a rule net,
  ``TAPERBOX_RADIUS`` (3) pitches wide, when ``AUTO_TAPER_NDR_NETS`` is on,
  which is the default. ``routeNet_postAstarWritePath`` marks each via and
  wire piece inside the box as tapered.
* The check in each routing worker, ``FlexGCWorker::Impl::checkMetalSpacing_prl``
  (``src/drt/src/gc/FlexGC_main.cpp``), raises the required spacing to the
  rule's only for a shape that is neither fixed nor tapered. The tapered
  rectangles come from ``initDRObj`` and ``initRouteObj``
  (``src/drt/src/gc/FlexGC_init.cpp``). So the base's own route held its pin
  vias to the technology's spacing and ended with 0 markers.
* ``io::Writer::updateDbConn`` (``src/drt/src/io/io.cpp``) writes a tapered
  wire or via as a path without the rule and the rest with the rule's layer
  rule. That is the split seen in the database above.
* ``io::Parser::updateNetRouting`` (same file), which reads the wires at the
  start of any later route, passes over the rule opcode and makes every wire
  and via untapered. A later route, be it an ECO or this trial, then holds
  the old pin vias to the rule's double spacing, and every such via beside a
  rail becomes a marker.
* Pin access gives an instance on a rule net a class of its own only while
  tapering is off (``UniqueInsts::computeUniqueClassKey`` in
  ``src/drt/src/pa/FlexPA_unique.cpp``). With tapering on, the clock
  buffers share their access points with every buffer of their class, and
  those leave room for the technology's spacing only.
* A check outside a routing worker, as ``drt::check_drc`` that sign-off's
  routing check runs, applies no rule spacing at all while tapering is on
  (``checkMetalSpacing`` passes ``getDRWorker() || !AUTO_TAPER_NDR_NETS``).
  That is why sign-off passes the base.

A later route does not clear the markers at once because it keeps the rule
nets' wires. The other side is mostly a supply rail that the router cannot
move, and a net under a rule or on the clock tree may escape rip-up for a
number of rounds (``NDR_NETS_RIPUP_HARDINESS`` 3,
``CLOCK_NETS_TRUNK_RIPUP_HARDINESS`` 100,
``CLOCK_NETS_LEAF_RIPUP_HARDINESS`` 10 in ``drNet``). That last point is
read from the source and was not tried.

The stop on DRT-1231 came at ``bank_time_s5[43]$_DFF_P_/SI``, a scan flop
about 2 um from the markers of ``clknet_0_u_meter.stage11_clock``, in a round
that works round the markers. Without the rules the route had no marker and
no stop. This matches the stops of the shard's and the I/O ECO's routes, but
the link was not shown further.

The base's ECO stage
--------------------

The top's post-route ECO stage (``flow/eco.tcl``) of release run 3 routes
with the rules on and ended with 0 markers, after 9,325, 567, 328 and 6 in
its first four rounds. Its script, replayed on the same database up to the
route, removes the wires of every net of the 1,616 cells that it changes
and of the 16,340 cells beside them (19,741 nets), which takes in 83 of the
107 rule nets. Those are laid anew in the stage's own session, so their pin
vias are tapered again. The other 24 rule nets keep their wires into the
route. Their VIA12s, decoded from ``5_route_detail.odb`` and
``5_route_eco.odb``, fare as follows.

.. list-table::
   :header-rows: 1

   * - VIA12 of the 24 kept rule nets
     - count
   * - before the route, all without the rule
     - 60
   * - moved by the router to another place
     - 25
   * - laid again in the same place, without the rule
     - 7
   * - kept as read, now written with the rule
     - 28

The router thus reroutes part of these nets in its rounds, and writes the
vias that it kept back with the rule, having read them as untapered. Those
28 passed the rule's spacing, since the route ended with 0 markers. Which
of the 32 others had been markers was not recorded.

What an ECO script should do
----------------------------

An ECO route on a database from an earlier session should take the rules off
every net while the router works and put them back after it, as the I/O ECO
(``flow/fpe_top_eco_io.tcl``) does. The clock nets then keep their wires,
and sign-off's check, which holds every net to the technology's spacing,
still applies. The base's ECO stage (``flow/eco.tcl``) gets by with the
rules on because it lays most rule nets anew and reroutes the others in its
rounds. A smaller ECO on the same database would meet the old vias as
markers. Setting the rule nets' wire type to FIXED with ``setWireType`` is
no substitute. The router takes a net's fixed state from its encoded wire
paths, and ``final_fixed`` kept all 497 markers.

Not checked
-----------

The top was not routed again here, so its 410 markers stand as run
``eco_io_3`` found them. The source read is the repository's stored copy,
not the exact 26Q2 build, and the experiments agree with it. The 130
same-net markers of the route's own database, absent from the final one,
were not explained. While ``final_fixed`` ran, the release build's top
detailed route was ended by the kernel's out-of-memory killer (three
routers of 14 to 16 GB at once on the 47 GB machine), and the release build
was started again later.
