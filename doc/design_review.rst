Lightship-FPE design review
===========================

The plan was reviewed by reading it against the requirements and working
concrete cases through it step by step. Findings R1 to R12 come from the
first reading and S1 to S5 from a second reading of the revised plan. The
last column names the run or check that covers each finding, and its results
are kept with the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Lanes 0 and 1 send to one shard in every cycle. Ready is registered and
       the shard number is known only after the hash, so the losing lane has
       already accepted two more descriptors and has nowhere to hold them.
     - serious
     - A four-entry queue per lane ahead of the arbiters, ready registered
       from its free count, arbitration on the queue heads.
     - ``test=contention``
   * - R2
     - With the FIFO write pointer at 8 and the read pointer at 5, a core reset
       alone returns the write pointer to 0. The host can sample a third Gray
       value, see 27 entries and replay stale records.
     - serious
     - Each reset is synchronized into both domains and clears both pointers
       and their synchronizers. ``tlm_valid`` stays low until both domains are
       out of reset.
     - ``test=reset_core``, ``test=reset_host``, ``test=reset_both``
   * - R3
     - A new flood flow misses on one shard in every cycle. Each sketch update
       reads its word before the previous writes land, so the count rises
       once in four or five packets, and two flows in one word lose
       increments.
     - serious
     - Each sketch row forwards its words in flight, newest first. The select
       and the saturating increment form a second one-cycle loop.
     - ``test=sketch``
   * - R4
     - Flow V is looked up in every cycle while flow F is moved into its slot.
       V's lookups match the old tag but take F's forwarded state, so V is
       charged to F's bucket and F later gets a second entry.
     - serious
     - Each move is a pipeline slot whose reads take forwarding of tag and
       meter word. The stash swap commits in the cycle of the bank write.
     - ``test=displace``
   * - R5
     - A flow idle across the 13-bit timestamp wrap is refilled only for the
       remainder, and swapped timestamps on two lanes give a negative elapsed
       time read as a near-full refill. A sketch epoch stamp of w bits takes a
       word idle for 2^w epochs as current.
     - serious
     - Timestamps are extended to a 16-bit time, a negative elapsed time counts
       as zero, and saturating ages per flow entry and sketch word cover
       longer idle times.
     - ``test=time``, ``test=sketch``
   * - R6
     - With ``tlm_ready`` low, or four counter reads in each cycle against
       0.625 replies drained, the fixed-latency pipeline cannot stall and
       replies are lost.
     - serious
     - A reply credit is taken at the arbiter before a configuration
       descriptor is issued. Without one the descriptor is refused.
     - ``test=backpressure``
   * - R7
     - The first lookups after reset read unwritten SRAM words. They look like
       resident flows, and verdicts and ``tlm_valid`` are unknown in
       four-state simulation.
     - serious
     - Each shard clears its tag and sketch SRAMs in 128 cycles after a core
       reset, and no lane is ready until all shards are done.
     - ``test=reset_core``, four-state simulation script
   * - R8
     - Packet A (time 100) of a flow is in its update while packet B (time
       101) follows. A refill from the SRAM word (last time 40) pays B for
       60 ticks that A has already used.
     - serious
     - The refill is formed outside the meter loop from the forwarded stored
       time, and the loop only selects. The newest write closes at the meter.
     - ``test=meter``, placed slack of the loop path
   * - R9
     - Counting the shards as blocks, the planned 536 x 286 um die is at
       (8 x 122 x 109 + 2,600) / (536 x 286) = 71% against the 52% target.
     - serious
     - The top core is sized to 52% with the shards as blocks, about
       648 x 324 um. The keep-out moves to about 130 um and the longest
       transit grows to about 565 um (about 0.77 ns).
     - floorplan check script at both levels, placed timing of the spine
       transits
   * - R10
     - ``core_rst_n`` falls 0.3 ns into a cycle with valid and ready high. The
       next edge both clears the logic and completes the transfer, so a port
       accepts while the logic behind it is in reset.
     - moderate
     - Each registered ready, and ``tlm_valid`` for the host reset, is ANDed
       next to its pin with the asynchronously asserted synchronizer output.
     - ``test=reset_core``
   * - R11
     - The ECO moved ``host_clk`` with the telemetry pins by over 100 um,
       which changes the insertion delay of the frozen host clock tree.
     - moderate
     - The ECO moves only ``tlm_valid``, ``tlm_ready`` and ``tlm_data``.
     - frozen clock-tree check of the ECO
   * - R12
     - The IR split gave the margin to the shard, whose own drop is small,
       while the top mesh carries all eight shards and 320 mW of SRAM power
       from bumps 50 um apart.
     - moderate
     - The shard gets 0.5% and the top 2.5%, and the bumps are at most 40 um
       apart on each rail.
     - ir check at both levels
   * - S1
     - A flow has stored time 1000, and B (time 900) is followed a cycle later
       by C (time 1010) from another lane. C's refill needs B's stored time
       before it is resolved, and B's timestamp in its place pays C for 110
       ticks instead of 10.
     - serious
     - The stored-time loop at stage 7 resolves the newest stored time ahead of
       the refill product at stage 8. Latency becomes 13 cycles.
     - ``test=meter``
   * - S2
     - Counter reads to shards 0 and 4 in one cycle meet at the single merge
       stage of column 0. With ``tlm_ready`` low a waiting flow record then
       blocks later replies, which are overwritten after their verdicts said
       executed.
     - serious
     - A four-entry reply queue per shard, separate reply and record channels
       in the merge chain, and flow records limited to 12 of the 16 FIFO
       entries.
     - ``test=backpressure``
   * - S3
     - After a core reset alone the top's time counter has an arbitrary offset
       from the packet buffer's. Near half the 13-bit range, two packets of a
       flow one tick apart extend 8,193 ticks apart and refill the bucket.
     - serious
     - The counter is loaded from the first policed descriptor after reset and
       each timestamp is extended to the nearest value. The tick and the
       2,048-cycle skew bound are specified.
     - ``test=time``
   * - S4
     - A missing flow's counter is 1000 at an epoch tick. The write already in
       flight carries the unhalved count and clears the age, so the word
       skips its halving at each epoch until it saturates.
     - serious
     - Each word in flight carries its epoch, a forwarded word is halved for
       the ticks since then, and the write-back stores the age still owed.
     - ``test=sketch``
   * - S5
     - A configuration read takes a credit and a short host reset follows,
       while its reply is still in the pipeline. Restoring all credits at the
       reset leaves one reply more than the reserved entries, and not
       restoring them leaks credits until every configuration is refused.
     - serious
     - For 64 core cycles after the host reset as seen in the core domain,
       configuration descriptors are refused and arriving replies discarded.
       All credits are then restored.
     - ``test=reset_host``

Findings from the first layouts
-------------------------------

The first routed shard, the first top clock tree and the first routed top
raised these findings. Each names the run that showed it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The SRAMs draw most of the shard's power (84 of 96 mW in the workload
       window) through thin M4 supply lines that the core grid's M5 straps,
       5.4 um apart, touch once or twice. The static drop was 1.34% against
       the 0.5% share (run ``shard_route_4``).
     - serious
     - Each SRAM gets M5 straps of its own, 0.216 um wide every 1.08 um.
       OpenROAD's drop estimate of the grid fell from 0.71% to 0.12%.
     - ir check of the shard
   * - L2
     - The tree builder reads the shard's insertion delay (0.21 to 0.34 ns at
       SS) from its timing view and converts it into wire length as delay over
       R x C per micron, which gave the top's registers 8.9 ns of latency in
       a trial on the placed shard's views.
     - serious
     - Fixed in run ``top_route_5``. The tree is built without the shards'
       clock pins, and each pin then hangs on a buffered branch from the
       trunk, ahead of the registers' mean by the views' mean insertion
       delay (266 ps at SS). After the tree the pins arrived at 328 to
       375 ps against a target of 354 ps (registers' mean 620 ps); in run
       ``top_route_4`` they came at 523 to 621 ps, level with the registers,
       so that the shards' registers ran about 0.27 ns late. The tree's delay
       buffers ahead of early port-register leaves went in twice on one
       path, and three lane-0 registers came 94.8 ps after the mean at SS
       (``so_top_full4``); the top's ECO takes the inner leaf's two delay
       buffers off, and port skew reads 50.8 ps (``so_top_full6``).
     - top clock-tree report ``4_cts.shard_clock.txt``, flat timing
   * - L3
     - The test ports stand on the west edge. A chain that ends in a shard
       of the east columns crosses about 700 um to its ``scan_out`` pin, and
       in ``func`` mode that pin is held to the 0.5 ns output budget of every
       port. With the shard's 0.47 ns from its clock pin to ``scan_out``, the
       east shards' chains missed by up to 0.19 ns at global route in a top
       trial.
     - moderate
     - Each chain ends in a pipeline flop of the top beside its
       ``scan_out`` buffer: the shards' 32 chains since run ``top_route_2``,
       and the top's own eight since run ``top_route_3``, after chain 38 had
       missed by 90 ps at global route. In run ``top_route_3`` no path to a
       ``scan_out`` port is under zero at global route or at sign-off.
     - slack of the top in ``func``
   * - L4
     - The flow leaves ``scan_en`` free so that shift paths get hold repair,
       and its input delay is taken from the core clock's mean arrival.
       Its paths to the host domain's scan enables fall under the 1.25 ns
       bound of the clock crossing, which leaves 0.56 ns to cross the die.
       At global route they were the only paths under zero (-76 ps, -40 ps
       after 40 minutes of repair, run ``top_route_3``).
     - minor
     - Fixed in the flow's constraints only (sign-off holds ``scan_en`` by
       case analysis in both modes, so none of it reaches sign-off):
       ``scan_en`` also gets an input delay on the host clock, and its paths
       from one clock through the port to the other are false. In run
       ``top_route_4`` global route took about eight minutes, and no path
       from ``scan_en`` is under zero.
     - the flow's global-route report
   * - L5
     - Detailed routing of the top ends with four markers: three signal
       wires too close to the power grid's via stacks on M3 (two of them the
       tie nets of the pipeline flops, which stand 40 in a cluster at the
       west edge) and one wire too close to a shard's obstruction on M6
       (run ``top_route_3``). Routing the marked nets again on the loaded
       database found 504 markers after two iterations and stopped on a pin
       without an access point (DRT-1231).
     - moderate
     - Fixed: the place step sets each pipeline flop and its tie a few
       microns inward of the port buffer, with padding on the ties, and the
       grid's stacks now end on M5 straps (L10). In run ``top_route_4``
       detailed route reached no marker in seven iterations, and sign-off's
       routing check (``so_top_full3``) finds none.
     - routing and drc checks of the top
   * - L6
     - In ``shift`` the reset synchronizers are bypassed, and the top's shift
       constraints bounded the resets by the functional 1.25 ns. Paths from
       ``core_rst_n`` across the die to the flops and to ``ing1_ready``
       missed by up to 4.1 ns in the first whole run of the top.
     - moderate
     - The shift constraints bound the resets by the shift clock's 10 ns
       period. The second whole run has no setup miss in ``shift``.
     - slack of the top in ``shift``
   * - L7
     - ``test_mode`` is held low in ``func``, so the flow never repaired its
       net: one port buffer (BUFx4) drives four gates and the eight shards'
       ``test_mode`` pins across the die, at 2.5 ns of slew against 0.32 ns
       (runs ``so_top_full1`` and ``so_top_full2``).
     - moderate
     - Fixed: the place step lifts ``test_mode``'s case analysis for
       ``repair_design`` and sets it again after. In run ``so_top_full3`` no
       pin of ``test_mode``'s net is over its limit; three other pins are
       (two BUFx2 repair buffers to ``u_shard2``'s ``request`` pins, 0.348
       and 0.321 ns against 0.32 ns at SS), listed under the top's
       electrical row.
     - electrical check of the top
   * - L8
     - The place step named each scan pipeline flop and its output net
       alike (``scan_pipe<k>``), and sign-off's netlist reader stopped on
       them in the first whole run of the top.
     - moderate
     - A names stage before fill gives each such net the suffix ``_q``.
     - every netlist check of the top
   * - L9
     - On the extracted wires the top misses hold at 34 endpoints at FF (up
       to -24.0 ps, ``scan_in[22]`` to ``u_shard5/scan_in[2]``; the top's
       flop ``grant[21]`` to ``u_shard5`` at -14.7 ps), and by 4.6 ps at SS
       on one scan path (``vrd0_verdict[7]`` to a FIFO word's scan input),
       in run ``so_top_full2``. The four worst end at ``u_shard5``, whose
       clock pin the tree put 636.5 ps after the edge, the latest of the
       eight and 27 ps after the top registers' mean. The tree's and global
       route's hold repair worked on estimated wires.
     - serious
     - Fixed in run ``top_eco_1``. In run ``top_route_4`` ``u_shard5``'s clock pin came at
       620.6 ps, and sign-off (``so_top_full3``) reads hold at FF of
       -7.7 ps over 8 endpoints, the worst two in the host chain's
       ``tlm_data`` flops, whose leaf has the worst clock slew, the others
       lane registers, a FIFO word and ``u_shard5`` (-0.7 ps); TT and SS
       pass. Larger
       repair margins (25 and 35 ps) gave chains of up to 16 hold buffers on
       lane inputs and -174 ps of setup at global route, and were taken
       back. The flow's hold repair at global route is undone by its second
       global route (+10.0 ps repaired, -8.9 ps read after it). Run
       ``top_route_5`` makes a hold pass on the second route's wires (34
       buffers, +10.1 ps after it), and sign-off (``so_top_full4``) reads
       -13.7 ps at FF over 22 endpoints, all of them scan inputs or
       ``credit_return``, and -20.1 ps at SS on two scan inputs fed from
       ``scan_in[36]``. The top's ECO (run ``top_eco_1``) repairs hold on
       its own extracted wires with 12 ps, read before the SDC (finding
       L15), and sign-off reads +4.5 ps at FF, +15.4 ps at TT and +23.9 ps
       at SS (``so_top_full6``); flat timing reads +4.2 ps at FF.
     - slack of the top, flat timing
   * - L10
     - The top's core grid joins the M2 rails to the M7 straps with
       pdngen's default via stacks. Their V6 cuts break the V6 spacing rule
       (81,076 markers) and their M4 landings the M4 width rule (12,655), in
       the first DRC of the top's GDS (run ``so_top_full2``). The shard grid
       under the M7 straps already uses a cut pitch.
     - serious
     - Fixed for V6: the core grid now steps from the M2 rails to M5 and M6
       straps, as the shard's does, and its M6 to M7 cuts take a pitch; run
       ``so_top_full3`` finds no V6 spacing marker. The 12,655 M4 width
       markers are not from the grid: they stand in the same count, every
       one inside a shard's SRAM columns, and are traced in finding L12.
     - drc check of the top
   * - L11
     - Sign-off's drop analysis of the top puts each shard's whole current
       (137 mA) into one node at the shard's centre on each of its M6
       straps: in run ``so_top_full2`` the M6 segments beside that centre
       carried up to 7.6 mA and the M6 to M7 cuts up to 5.7 mA, where the
       current spread over a shard's 433 cuts gives each about 0.3 mA. Its
       10.4% is worst at those points. The project's own analysis
       (``make check-ir-spread``) gives the same 10.41% with that lumped
       current and 5.95% with it spread over sink cells along the straps,
       on the same database. On run ``top_route_4`` it reads 7.37% (VDD) and
       5.20% (VSS) spread, against sign-off's 10.37% and 10.57%, worst in the
       core row along the shards' halo at y = 234.6 um, where the grid's
       straps stop, and at the lower shards' straps.
     - serious
     - Fixed in the design, open in sign-off. Run ``top_route_5`` has M7
       straps every 5.4 um, M8 every 5.2 um, two M9 straps a bump column,
       each bump's pad fed at three points a strap, and core straps that
       reach the rail under each north shard. The project's analysis reads
       1.55% (VDD) and 1.51% (VSS) with the current spread, and sign-off's
       lumped analysis 3.34% and 3.18% (``so_top_full4``). The lumped figure
       stands as a ``tool:`` row in signoff/pending, and finding L13 bears on
       it too.
     - ir check of the top; ``make check-ir-spread``
   * - L12
     - The top's DRC reports 12,655 M4.W.3 markers (M4 width an even multiple
       of the minimum) in run ``so_top_full3``. Every one lies on the M4
       landing of the shard grid's M4 to M5 via (0.216 x 0.096 um), which
       stands on an SRAM's M4 supply pin, in all three SRAM columns of every
       shard. The shard's own run draws the SRAMs' LEF pins into its windows,
       so each landing merges into its pin line and is not flagged. The top's
       run draws the pins of its own black boxes only, and the SRAMs inside
       the shards have empty cells, so the landings stand alone there.
     - moderate
     - Open, as a fault of the sign-off command's top-level deck run
       (``tool:`` row in signoff/pending). The shard's layout is the same
       inside the top, and the shard's own run passes on it. Tried again
       in release run 3 with sign-off 1.6d, in a scratch configuration of
       ``fpe_top_clear`` that names the SRAMs' LEF files in its
       ``[[macro]]`` entries: the window that the run cut over the SRAM
       column at x 336.9 to 346.7 um, y 87.7 to 98.7 um, read 58 M4.W.3
       markers under the run's own deck, so naming the LEF does not draw
       the pins inside the shards, and the row stands.
     - drc check of both levels
   * - L13
     - The requirements take 4 mW for each SRAM in the IR analysis. The
       locked limits gave ``macro_mw = 4.0`` for both SRAM types, which the
       sign-off command adds to the SRAM's Liberty power (4.44 mW in the
       workload window), so the drop analysis of both levels took 8.45 mW
       an SRAM: 84.5 of the shard's 96.0 mW (run ``so_shard_full4``).
     - moderate
     - Closed. The limits no longer add ``macro_mw``, and the Liberty power
       of 4.44 mW an SRAM stands for the 4 mW. The shard's whole run on its
       unchanged database reads 56.0 mW and passes (``so_shard_full5``),
       and the top's drop reads 1.95% against its 2.5% share
       (``so_top_ir7``, run ``top_eco_1``'s layout).
     - ir check of both levels
   * - L14
     - Wires from the top's ports and lane logic to the shards' pins can run
       the width of the die behind one cell. In run ``top_route_5`` a
       BUFx12f drove 500 um of M4 from ``scan_in[14]``'s port buffer to
       ``u_shard3/scan_in[2]`` (9.0 kohm, 1.71 ns of slew at the pin) and
       setup missed by 99.9 ps at SS (``so_top_full4``). After the ECO stage
       of run ``top_eco_1``, 604 shard pins still saw more than 150 ps and
       330 more than 200 ps, up to 666 ps at ``u_shard1/req_data[27]``
       behind a NAND2x1. The shard's timing view gave its input pins no
       slew limit, and the kit's Liberty limits only input pins of standard
       cells, so neither the flow's repair nor sign-off's slew check flagged
       such a wire.
     - serious
     - Fixed in the views and the flow. Each data input of the view carries
       the 320 ps limit, which the flow's repair and sign-off both read, and
       its setup and hold constraints are tabled by input slew (finding
       L17). The top splits wires longer than 200 um at placement, after
       the tree and at global route, so the ECO stage repairs only what the
       extracted wires show: 23 buffers on 29 nets in run ``top_route_6``,
       against 966. In that run global route's setup repair removed the
       four repeaters of the 518 um wire into ``u_shard3/scan_in[0]``
       (-131.1 ps at SS after the ECO), so it and the ECO's setup repair
       now keep buffers. Release run 1 (the flow of commit ``ab311c8``)
       passes sign-off's slack and electrical groups at every corner, with
       setup +60.5 ps at SS.
     - slack and slew of the top; ``make check-view-agreement``
   * - L15
     - The SDC gives each port's delays from the register nearest the
       clock's mean arrival (``at_mean_arrival``), chosen when the SDC is
       read. The flow's stages read it before any extracted wires, and with
       two corners loaded, so they can choose another register than
       sign-off does at each corner. In the first ECO round the choice fell
       33 ps later than sign-off's at FF, so that the ECO saw +8 ps of hold
       where sign-off read -13.8 ps (``scan_in[36]`` to a lane register's
       scan input).
     - serious
     - Fixed in the ECO: it reads the extracted wires before the SDC and
       repairs hold with 12 ps; sign-off then reads +4.5 ps of hold at FF
       (``so_top_full6``). The tree and global-route stages still choose on
       estimated wires.
     - slack of the top; runs/top_eco_1
   * - L16
     - After the ECO, the slew stage's session at SS read 157 pins over
       300 ps on nets whose names hold brackets (``request[176]`` and the
       like), where sign-off reported none, so the flow's SPEF round trip
       was taken to misread such names. It does not: the flow's SPEF equals
       sign-off's but for its date, and both read the same wires on every
       pin. The 157 pins are the drivers' outputs, which the kit's Liberty
       leaves without a slew limit. The flow did differ in its slack, by up
       to 31 ps on 689 endpoints, because it read the SDC before the wires
       and so chose each port's reference register on estimates.
     - moderate
     - Fixed. Every stage that extracts reads the wires ahead of the SDC
       (``flow/extraction.tcl``), and the slew stage judges only the pins
       that carry a limit. ``make check-spef-agreement`` counts pins whose
       slew and endpoints whose slack differ by more than 10 ps between the
       flow and sign-off: 0 and 0 on run ``top_eco_1``'s layout, 0 and 689
       with the former order.
     - ``make check-spef-agreement``
   * - L17
     - The shard's timing view is written by ``write_timing_model``, which
       leaves out the OCV derates, takes every input at the slew of an
       ideal driver and gives every corner the latest clock-to-output. On
       run ``top_eco_1`` the worst path into ``u_shard7`` (``grant[28]`` to
       ``policy_write_entry_s3[50]``, 178 ps of slew at the pin) read
       +57.0 ps through the view and -5.0 ps flat at SS: 43 ps of the gap
       came from the input slew and 20 ps from the derates. Paths into
       ``core_rst_n`` read up to 71.8 ps kinder than flat. Hold from the
       shards' outputs to the top's registers read up to 27.3 ps kinder
       than flat at FF (``u_shard1/rec_valid``).
     - serious
     - Fixed (``flow/views.tcl``, ``flow/view_tables.py``). Each input's
       setup and hold constraint is timed with the derates at eight input
       slews from 0 to 320 ps, and the fast view takes the earliest
       clock-to-output, timed at each external load and indexed as the
       model indexes its tables, with the wire inside the pin as pin
       capacitance. On run ``top_eco_1``'s layout, setup at SS is 2.8 to
       3.3 ps harsher than flat on every shard pin within 100 ps of
       failing, and hold at FF at most 3.8 ps kinder (``make
       check-view-agreement``). The slow and typical views hold the latest
       clock-to-output, so hold at SS behind the outputs reads up to 29 ps
       kinder than flat, which flat timing judges. Since finding L18 every
       corner's clock-to-output is timed on the extracted wires.
     - ``make check-view-agreement``; ``make check-flat-timing``
   * - L18
     - ``write_timing_model`` lumps each output's load at its driver, so the
       wire inside the shard from its last buffer to the pin does not slow
       the edge. The slow view gave ``scan_out[0]`` 20 ps of slew at no load
       outside and 98 ps at 69 fF, where the same session timed on the
       extracted wires gives 116 and 864 ps. The fast view, timed that way
       since finding L17, showed it first: in run ``top_route_6`` sign-off
       read 0.415 ns at FF at ``place15665/A`` behind ``u_shard5/scan_out[0]``
       and two more pins behind scan outputs, while SS and TT read no miss
       there. The shards' scan outputs have the steepest curves (5.5 to
       7.8 ps of slew for each fF outside, against at most 4.9 on any other
       output), and the top's ``repair_design`` does not buffer a net that a
       shard drives.
     - moderate
     - Fixed in the views and the top's placement. Release run 1 (the flow
       of commit ``ab311c8``) reads no slew or capacitance miss at any corner
       (sign-off's electrical group, 13 of 13). Every corner's clock-to-output and output slew are timed on the
       extracted wires at eleven loads (``flow/views.tcl``), the latest at
       SS and TT and the earliest at FF, and the top puts a buffer at each
       shard's scan output pin before its first repair
       (``flow/fpe_top.place.tcl``).
     - slew of the top; ``make check-view-agreement``
   * - L19
     - The router, run on the base's final database with nothing changed,
       finds 410 markers and clears none in two rounds (run ``eco_io_3``):
       metal spacing on M1 and M2, each beside one of the 92 nets under the
       clock tree's non-default rules (twice the spacing), mostly where the
       base's route laid a via on a level-4 clock buffer's input next to
       the rail. The technology's rules hold there, and sign-off's routing
       check, which applies them, passes the base. The I/O ECO's route,
       which starts from these markers, tore up clock nets that the ECO
       must not touch, stopped twice on pins without an access point
       (DRT-1231) and ended with 820 markers (release run 1).
     - serious
     - Fixed in the I/O ECO (``flow/fpe_top_eco_io.tcl``): the rules come off
       every net while the router works and go back after it, so the clock
       nets keep their wires and the new wires keep the technology's
       spacing; a fallback that routes every net again leaves the clock
       nets out. The same route on release run 1's base ends with 0 markers
       after two rounds. Why the base's own route left those vias at the
       technology's spacing was not traced. The base's own ECO stage
       (``flow/eco.tcl``), which routes on the freshly routed database,
       keeps its former fallback; its route in release run 1 ended with 0
       markers and no stop.
     - routing of ``fpe_top_eco``; runs/eco_io_3
   * - L20
     - The cause left open in L19, traced on the shard of release run 3
       (runs/l19_trace): the router, started again on the unchanged final
       shard, finds 497 markers at once and clears none, all metal spacing
       within 0.06 um of a VIA12 that a net under the clock tree's
       non-default rule has on a clock buffer's or clock gate's M1 pin.
       The router routes each such net's last stretch to a cell pin at the
       technology's spacing (tapering, on by default), writes those pieces
       to the database without the rule, and on reading the wires again
       takes every piece as under the rule. Sign-off's routing check,
       outside a routing worker, applies no rule spacing while tapering is
       on, so it passes the base.
     - moderate
     - The cause lies in the router, not in the ECO scripts. Every ECO route
       on a database of an earlier session takes the rules off every net
       while the router works and puts them back after it (the I/O ECO and
       the shard's clear ECO); with the rules off the unchanged shard routes
       with 0 markers in one round. Marking the rule nets' wires FIXED kept
       all 497 markers. The base top's post-route ECO stage ends with 0
       markers because it takes the wires off 83 of the top's 107 rule nets,
       which the router lays again with fresh tapering (9,325 markers after
       its first round, 0 after its fifth in release run 3); it keeps its
       former fallback.
     - runs/l19_trace; the shard ECO's route (0 markers, no DRT-1231)
   * - L21
     - The base top's post-route ECO stage reads its SPEF while 84 clock
       nets share a cell's name (``u_shardN_clock_N``, the leaf delay nets
       and six host clock nets), which the names stage renames only after
       it. Each read reports 1,527 pins not found (STA-1652) and drops 227
       internal nodes, so those nets lose their wire parasitics. Measured on
       release run 3's routed top (runs/spef_names): the stage saw the
       shards' clock pins 19 to 94 ps early at SS, setup -45.5 ps at SS
       against +14.7 ps with complete parasitics, and hold -32.3 ps at FF
       against -11.1 ps. It made 18 setup resizes that complete parasitics
       do not ask for, and 1,553 hold buffers where 806 would have served
       (1,582 cells added against 835).
     - moderate
     - The base is frozen and release 1.0's databases are kept byte for
       byte, so its stage stays as it is; its final database is timed by
       sign-off on complete parasitics and passes, and the cost is about
       750 extra hold buffers, not a miss. Every SPEF read of the new ECO
       stages stops on STA-1652 (``flow/strict_spef.tcl``), and the shard's
       ECO checks that no new net shares an instance's name. A rebuilt base
       would run the names stage ahead of the post-route ECO stage.
     - runs/spef_names; ``make check-strict-spef-bad``

Release 1.1: counters cleared on read
-------------------------------------

The change (interface specification, Counter clears) and its ECO plan
(implementation plan, The clear-on-read ECO) were given to a reviewer who
had no part in them and got only those two documents. Findings C1 to C13
are that reviewer's, each worked as a case through the two documents. C14
came from the ECO's own first trial.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Neither document said in which cycle opcode 5's reply reads the
       counter. If the reply read the cycle before the clear's, an insertion
       counted between them would be wiped by the clear and lost; if it
       read the cycle after, the whole count would be.
     - serious
     - No change to the design: the reply takes the counter's register in
       the slot's stage-10 cycle, and the clear is formed from the stage-10
       registers of the same cycle and takes effect at the next edge. The
       plan now states it.
     - ``+clear=directed`` (a lookup in the slot before and after a clear,
       an insertion in the clear's cycle), ``+clear=sustained`` (the sum on
       every counter)
   * - C2
     - The slot's ``read_counter`` bit is set on a lookup whose request bits
       7:4 read as opcode 6 (one lookup in 16), and on a refused clear.
     - moderate
     - No change: the same holds for opcode 5 in release 1.0, and every user
       of the bit, the clear included, is gated by ``execute[10]``, which
       only executed configuration descriptors set. The plan now says so.
     - ``+clear=sustained`` (random lookups beside clears, the sum on every
       counter), ``+clear=directed`` (refused clear)
   * - C3
     - The clear was ANDed with ``reset_n`` and its fan-out was placed on the
       late core reset's path to the counters, inside the 600 ps input
       budget, with the base's cells locked.
     - moderate
     - The clear now needs no reset term: it enters each bit's next-state
       AND at the input with the most setup slack, and bit 0's
       exclusive-OR goes ahead of its reset AND. The flow's worst setup at
       SS after the ECO is +12.6 ps (``core_rst_n`` to ``execute[5]``, a
       base path), against +20.7 ps in the base and +5.9 ps with the clear
       at the D pins.
     - sign-off timing of ``fpe_shard_clear``; flat timing of both top
       revisions
   * - C4
     - The stage-3 decode adds a load to each of request bits 23:4, which
       also feed the tag SRAMs' addresses, so those nets are routed again
       with their drivers locked.
     - minor
     - No change: one gate input a net, and the nets' timing is judged on
       the revised shard's extracted wires.
     - sign-off timing of ``fpe_shard_clear``
   * - C5
     - The verification plan had no test of the clear or of the sum rule.
     - moderate
     - Directed cases for every row of the specification's table and a
       sustained run that checks the sum on every counter of every shard
       were added to the patched testbench.
     - ``+clear=directed``, ``+clear=sustained``
   * - C6
     - The specification's host-down window and its edge counts for a
       clear near ``host_rst_n`` disagreed by a cycle, because the window
       was not defined at the shard's own register.
     - minor
     - The specification defines the window by the shard's registered copy
       of the host-down state and gives the latency from ``host_rst_n``.
     - ``+clear=directed`` (host reset with clears in flight)
   * - C7
     - The release note said that opcode 6 no longer returns the error bit,
       against the out-of-range rule, and that its reply is the same as
       opcode 5's, whose opcode field differs.
     - minor
     - Reworded: the same data and error bit for a counter address of 0 to
       8.
     - ``+clear=directed`` (out-of-range clear)
   * - C8
     - The sum rule ignored the 32-bit wrap. Counter 0 can wrap in 5.37 s.
     - minor
     - The sum is stated modulo 2^32, and a counter must be read or
       cleared at least once in 2^32 cycles.
     - specification
   * - C9
     - A reply from before a core reset can reach the host after the reset
       is asserted, since ``tlm_valid`` falls within three host cycles.
     - minor
     - The specification states that such a reply belongs to the run
       before the reset.
     - ``+clear=directed`` (core reset during a clear)
   * - C10
     - Rows of the new table were stated in internal cycles (an insertion
       counted in the clear's cycle), which a testbench cannot see at the
       ports.
     - minor
     - The rows are stated as a testbench sees them: for insertions and
       evictions near a clear only the sum is specified.
     - ``+clear=directed``, ``+clear=sustained``
   * - C11
     - The guidance to host software after a host reset could be read two
       ways, and "since the previous clear" was ambiguous after a clear that
       cleared nothing.
     - minor
     - Reworded: the previous clear is the previous one that took effect,
       and new totals include the first clear after the reset.
     - specification
   * - C12
     - The plan's cell count left out repair cells and did not say how the
       finish's fill is counted.
     - minor
     - The plan states the counting rule. Measured: 350 cells added (348
       of the edit and 2 of the repair), 0 moved, 0 resized, 0.78% of the
       base shard's 44,829 cells.
     - ``make check-eco-cells-clear`` and ``-bad``
   * - C13
     - The non-default rules come off every net during the ECO's route, so
       a new wire may run at the technology's spacing beside a clock wire,
       which then misses its rule's spacing and sees coupling that the tree
       was not timed with.
     - minor
     - No change to the route (the router cannot route the unchanged clock
       wires with the rules on, finding L19). The clock nets keep their
       wires, their timing is judged on the revised shard's extracted
       wires, and sign-off's routing check holds every net to the
       technology's spacing.
     - sign-off's clocks, slack and routing groups of ``fpe_shard_clear``
   * - C14
     - The ECO's first trial named each new net after its cell. The SPEF
       then gave those nets' nodes as pins of the cells, and the finish's
       read could not find 1,001 of them (STA-1652): those nets would have
       been timed on estimates.
     - moderate
     - New nets take their cell's name with ``_y`` after it, the ECO stops
       if a net shares an instance's name, and every SPEF read of the ECO's
       stages stops on STA-1652 (``flow/strict_spef.tcl``).
     - ``make check-strict-spef-bad``; the ECO's finish and views

Release 1.2: the top for area and power
---------------------------------------

The recovery plan (implementation plan, Release 1.2) and the interface
specification were given to a reviewer who had no part in the work and got
only those two documents, with the task of breaking the plan. Findings P1
to P13 are that reviewer's, each worked as a case through the two
documents; the reviewer marked where the documents did not give enough to
decide. The answers below name the change or the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The lane leaves are planned against the mean arrival, which moving
       them shifts, and nothing holds the absolute latency that the port
       budgets rest on. The set of registers behind the mean was not stated.
     - serious
     - The mean is that of every register of the clock (the SDC's
       ``at_mean_arrival``, over 5,661 flops), so moving the 548 lane
       registers' leaves moves it by a few ps, and the plan re-measures it in
       each of its rounds. The mean itself moves with the tree; sign-off
       judges the budgets and the port registers' skew against it at each
       corner, and the integration notes give the new figures.
     - sign-off's port and skew checks of both revisions; the integration
       notes' clock figures
   * - P2
     - The I/O ECO taken again loads SS and FF together, reads each lane
       input's hold about 35 ps worse than sign-off and would add hold cells
       on up to 548 inputs, against a 3% limit taken from an old count.
     - serious
     - The I/O ECO now repairs hold on the telemetry paths alone and holds
       the lane paths for it (``flow/fpe_top_eco.settings.tcl``); the lane
       ports keep the base's minimum delays. The limit is 3% of the new
       base's cells, counted by ``make check-eco-cells`` on the two final
       databases. The base's final SPEF comes after its names stage.
     - ``make check-eco-cells``; the I/O ECO's log of held objects
   * - P3
     - Nothing ties the ECO's pins and order, or the base floorplan, to
       release 1.1; the ECO's rules would allow a shard ECO.
     - serious
     - ``make check-pin-order`` writes the pin table of both 1.2 revisions
       and compares it line for line with the published table of 1.1
       (fails on a table with two pins swapped, ``make
       check-pin-order-bad``). The base's ``[frozen]`` start is the
       floorplan and grid database, whose sha256 is compared with release
       1.1's in the release record. The shard is 1.1's, checked by sha256;
       no shard ECO is taken in 1.2.
     - ``make check-pin-order``; the release record's sha256 table
   * - P4
     - Hold repair uses the kit's delay cells (HB*xp67), which the platform
       bars with every xp cell for pin access.
     - serious
     - They are allowed for hold repair alone and must route clean: the
       detailed route's markers, sign-off's routing, DRC and LVS on the 1.2
       revisions judge them. Should they not route, the hold repair goes
       back to BUF cells.
     - the 1.2 base's detailed route and sign-off run
   * - P5
     - The post-route hold repair at FF alone cannot see hold that only SS
       asks for, on paths out of the early lane leaves or at the shards.
     - moderate
     - Sign-off of run top_route_7 found no hold miss at SS. It found four
       at FF instead, on shift paths inside lane 3 (-8.3 ps), which the
       flow's own extraction read at +0.3 ps and a touch-up with SS and FF
       loaded on sign-off's extraction read as passing; a hold pass with FF
       alone on that extraction read -8.3 ps, as sign-off, and repaired
       them to +4.0 ps in its own view (7 insertions, 51 trims). Every hold
       repair of the top now runs with one corner loaded, the touch-up too
       (``flow/fpe_top.eco.tcl``). After its route, sign-off still reads
       the worst of those paths at -8.2 ps (one endpoint, against four).
       The cause was the repair's kept wire estimates (L22); the touch-up
       stage now lists hold in both modes at SS, TT and FF as sign-off
       times them, and run top_route_8's base reads +14.2 ps at SS, +6.2
       ps at TT and +1.4 ps at FF.
     - sign-off's hold at SS and FF in func and shift (runs/top_route_7,
       runs/top_route_8)
   * - P6
     - Scan shift gains skew boundaries at the lane leaves, with no lockup
       latch and thinner margins.
     - moderate
     - The chains and their order are the placement's, as in 1.1. Shift
       hold is timed by sign-off's shift mode at SS and FF, and the flow's
       repairs time the shift paths with scan enable free. Every lane leaf
       is on core_clk, so no hop crosses a clock and no lockup latch is
       needed; the scan shift simulation runs without delays and checks the
       chains' order and length only.
     - sign-off's shift mode; ``make check-scan-shift-final``
   * - P7
     - Base closure does not time the port paths against the ECO's tighter
       budgets.
     - moderate
     - The place stage reports the lane ports at the ECO's budgets
       (inputs +470.4 ps, outputs +26.9 ps on the 1.2 placement), and the
       I/O ECO repairs setup on them with its margin.
     - the I/O ECO's port report; sign-off of ``fpe_top_eco``
   * - P8
     - Registers that share a leaf with lane registers either keep the old
       lateness or are pulled early with them.
     - moderate
     - A leaf that clocks any register on an output's path is left as the
       tree made it; the leaves that are moved clock lane input registers
       and other registers off the port paths, whose hold the repair sees.
     - ``4_cts.lane_clock.txt`` of the tree stage
   * - P9
     - Trimmed hold cells and threshold swaps are judged at one corner and
       can lose hold on side loads.
     - moderate
     - The trim checks the worst path through the cell's output at the
       corner of its session, and the later SS and FF sessions repair what
       it leaves. The power stage loads SS and FF, holds every clock-network
       cell and fails if hold falls below its margin.
     - the power stage's log; sign-off's hold
   * - P10
     - The power stage can save at most the top's leakage, 0.057 mW of
       23.57 mW.
     - minor
     - Kept as a measured stage with its swaps listed; its gain is in the
       release record. The power target rests on the hold cells and the
       tree's dummy loads.
     - the release record's power table
   * - P11
     - The SLVT share may rise as hold cells are removed.
     - minor
     - ``make check-slvt`` on both 1.2 final databases.
     - ``make check-slvt``
   * - P12
     - Release 1.1's figures disagree with each other (added cells, dummy
       loads, cell area, 38,074 against 39,554).
     - minor
     - One count throughout, sign-off's ``placed_cells`` and
       ``cell_area_um2`` of the base revision; 38,074 was run top_eco_1's
       count in the README. 11,204 cells were added and one placed cell
       removed (28,351 - 1 + 11,204 = 39,554). The first trial tree had 557
       dummy loads, release 1.1 568.
     - runs/top_account_1
   * - P13
     - The plan's latency goal (14 cycles) and its telemetry budget differ
       from the specification's 13 cycles and 0.5 ns.
     - minor
     - Not part of release 1.2, whose RTL and testbench are locked. Listed
       for the next change of the function.
     - open

Findings of the 1.2 work
~~~~~~~~~~~~~~~~~~~~~~~~

Faults in the flow found while closing the 1.2 base, each traced on a
database of run top_route_7 or top_route_8.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - L22
     - ``repair_timing`` estimates the wires of every net that it tries a
       change on and keeps the estimate, even where a SPEF was read and the
       change was undone. On the second touch-up's database, with
       sign-off's SPEF at FF, the shift path
       ``g_lane[3].u_lane.input_desc[30]`` to ``input_desc[35]/SI`` read
       -8.23 ps; ``repair_timing -hold -max_buffer_percent 0`` inserted
       nothing and the path then read +9.87 ps, its net at 13.5 fF against
       the extraction's 7.6 fF. The post-route hold passes took such
       endpoints for mended, which is why the -8.2 ps miss outlived two
       touch-ups.
     - serious
     - A touch-up stage after the post-route passes
       (``flow/touchup.sh``) runs no repair command: it lists the endpoints
       short of 2 ps from sessions that only time, one mode and corner a
       session, and edits them by hand-sized delay cells, SLVT twins and
       repeaters, then routes, extracts in a session of its own and lists
       again, for up to three rounds.
     - the touch-up's round logs; sign-off's slack group
   * - L23
     - The kit's clock gate passes its clock edge only ``when (ENA) +
       (!ENA * SE)``. With scan enable held at 1 (the shift mode), OpenSTA
       passes no edge, so the flow's own timing of the shift mode leaves
       the gated registers untimed and out of the mean clock arrival that
       every port budget is referred to. On run top_route_7's second
       touch-up the shift mode's reference register came 9 ps early and 172
       endpoints read short of hold at FF, where sign-off, which times the
       gated registers, found one.
     - moderate
     - The touch-up's listing sessions read the kit's register views with
       that condition taken off the clock-to-output arcs, from copies made
       at run time in the stage's folder; they then list the same
       endpoints and slacks as sign-off (-8.23 ps and +1.87 ps at FF in
       both modes, -0.51 ps of setup at SS).
     - the listing sessions' logs on run top_route_7's database
   * - L24
     - The 0.5 ps setup miss at SS on ``scan_in[28]`` to ``u_shard7``
       runs through six SLVT BUFx12f already, so no threshold swap is left;
       its last wire takes 50 ps and reaches the shard's pin at 154 ps of
       slew, where the shard's setup time is read from its slew table.
     - moderate
     - The touch-up puts a repeater (BUFx12f, SLVT) halfway along the last
       hop of a failing setup path whose last wire takes 20 ps or more.
     - the touch-up's edit list; sign-off's slack group
   * - L25
     - The power pass (``repair_timing -recover_power 100 -setup_margin
       25``) does not hold each path at the margin. In its session the
       flow's constraints leave scan enable free, whose paths into the
       shards read -105.5 ps at SS, and that worst slack stayed as it was
       while the pass changed 8,520 cells. Routed (run top_route_8, on run
       top_route_7's slew-stage database), the touch-up's listing then read
       966 functional endpoints below 2 ps at SS, the worst -110.7 ps.
     - serious
     - The power session holds scan enable low, as sign-off's functional
       mode does, and after the recovery every change on a path that ends
       below the setup margin in that session goes back, the whole path at
       once, until none is left (``flow/fpe_top.power.tcl``).
     - the power stage's log; the touch-up's listing after it

Findings of the repaired RTL's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Faults in the flow and the checks found while laying out the repaired RTL
in release run 5, each traced on that run's databases
(runs/release_5.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - L26
     - The tree hung each SRAM's clock pins on the nearest flop leaf, up to
       48.6 um away (``u_tag_ram`` of way 0 on ``clknet_leaf_61``), so the
       leaves' flops saw up to 86.3 ps of clock slew at TT against 60, and
       the leaf buffers swapped to SLVT for it were the hottest points of
       the drop map.
     - serious
     - Each SRAM's clock pins take a BUFx12 tree buffer of their own beside
       them, fed from the net that feeds the nearest leaf
       (``flow/clock_tree.tcl``).
     - sign-off's clocks group on the revised shard
   * - L27
     - The drop peaked at the left end of the rows beside the two SRAMs
       placed back to back at x = 59.2 and 67.6 um, whose pins face x =
       78 um: 0.671% on VDD against 0.5%, at the filler cells there as much
       as at the buffer.
     - serious
     - The core grid's M5 straps every 2.7 um instead of 5.4 um
       (``flow/fpe_shard.pdn.tcl``): 0.322%.
     - sign-off's ir group on the revised shard
   * - L28
     - With 10 ps of hold margin at the tree, scan hops
       (``bank_time[72]`` to ``u_meter.bank_time_s6[12]/SI``) missed hold
       by 4.3 ps at FF on the routed shard, where the tree's repair had
       estimated +5.5 ps, and the shard has no hold repair after the route.
     - serious
     - The tree repairs hold with 20 ps of margin.
     - sign-off's slack group on the revised shard
   * - L29
     - With that margin the tree put a hold buffer (``hold14088``) on the
       core reset's buffer tree, for short reset paths into the counters,
       and the long path through the ten-gate OR chain into
       ``u_cfg.counters[1][31]`` shared its net. The clear ECO's gate at
       that bit's D then left the path -23.6 ps short of setup at SS. A
       minimum input delay on the reset, which kept the tree's repair off
       the path, is refused by sign-off's port budgets (at most 0).
     - serious
     - The clear ECO moves a reset load ahead of a hold buffer of the
       reset's tree where its setup stays below the ECO's margin and its
       hold keeps 10 ps (implementation plan, The clear-on-read ECO): one
       load moved, +26.5 ps estimated, +22.2 ps at sign-off.
     - the ECO's log; sign-off's slack group on the revised shard
   * - L30
     - The shard's RTL checks ran whenever its reset was high. At the top
       a shard's reset is the top's synchronized copy, which asserts at an
       edge after power-up, so every gate-level run of the top, where the
       shards are simulated as RTL, stopped at the first edge on the
       undefined power-up state (request during the SRAM clear, flow
       resident in a bank and in the stash, then the configuration unit's
       queue checks).
     - moderate
     - Every check block of the revised shard's RTL (shard, meter,
       insertion engine, configuration unit, sketch) runs once a flag has
       seen its reset asserted, as the arbiter's and the FIFO's do. The
       flag feeds only the checks, so it is a patch of the revised sources
       and the routed shard needs no edit.
     - sign-off's gatesim group on both tops
   * - L31
     - The I/O ECO's route on release 1.2's base kept 72 markers (65 with
       the neighbours' clock nets left alone, 198 with the signal nets
       within 10 um of the changed cells' connections torn up too), round
       the FIFO's read multiplexer, whose 64 telemetry data drivers stand
       in about 16 by 9 um and whose nets now leave for the east edge, and
       round the one repair buffer among the FIFO entries. The neighbour
       rule had also torn up 16 of the entries' clock leaves.
     - serious
     - The ECO routes every signal net again on its guides; clock nets
       keep their wires, a neighbour's among them. Rounds round any marker
       left follow, at most two.
     - the ECO's route log; sign-off's routing group on the I/O ECO
       revision
