Clock nets named like cells in the top's ECO SPEF
=================================================

The top's post-route ECO stage (``flow/eco.tcl``, make target ``top-eco``)
repairs the routed top on extracted wires. Its first script,
``flow/eco_clock_slew.tcl``, extracts ``5_route_detail.odb`` into
``5_route_eco.in.spef`` and reads it at TT to pick slow clock leaf drivers.
The stage's second script reads the same SPEF at SS and FF, each corner
twice (ahead of the SDC and after it, as ``read_extracted`` in
``flow/extraction.tcl`` does), and repairs slew, setup and hold on it. In
the routed top, 84 clock nets share their name with an instance (24
``u_shardN_clock_N``, 44 ``clkbuf_leaf_N_core_clk_delayN``, 10
``clkbuf_leaf_N_core_clk_partN_delayN`` and 6 host clock delay nets). The
names stage (``flow/fpe_top.names.tcl``) gives them the suffix ``_q``, but
it runs after the ECO stage.

OpenSTA's SPEF reader resolves a node ``NAME:SUFFIX`` as an instance's pin
whenever an instance called NAME exists (``SpefReader::findParasiticNode``).
Every internal node ``NET:N`` of these 84 nets is thus taken for a pin that
does not exist, reported as STA-1652, and dropped with the resistors and
capacitors that touch it.

Runs
----

All figures are from release run 3's routed top (``5_route_detail.odb``
and the stage's own ``5_route_eco.in.spef``, copied to a scratch folder)
and its stage log ``5_route_eco.log``. The sessions loaded the views as the
stage does, 8 threads each, about 2 to 3 GB each.

Session ``A`` read the stage's SPEF at SS and FF together, as the stage
does, and ``A_tt`` read it at TT alone, as the driver pick does. The worst
slacks of ``A`` match the stage's own report ``5_route_eco_before``
exactly (setup -45.5 ps, TNS -135.3 ps, hold -32.3 ps).

Session ``B`` renamed the 84 nets in memory as the names stage renames
them, extracted the database again with ``extract_wires`` and read the new
SPEF in the same order (``B_tt`` likewise at TT). The new SPEF differs from
the stage's only in its date and in the 84 names of its name map, so every
resistor and capacitor is the same. Its reads gave no STA-1652.

Sessions ``RA`` and ``RB`` ran the stage's repair steps (driver swaps, port
skew edits, slew repair of ``test_mode``, setup repair and hold repair),
copied from ``flow/eco.tcl`` up to its hold repair, on the read of ``A``
and of ``B``, without legalization or route. ``RA`` reproduces the stage
log's counts exactly.

Warnings
--------

The count was made from the SPEF. Each node of a clashing net that a
``*CAP`` or ``*RES`` line names gives one warning. The first 1,000 warnings
of the stage log match the first 1,000 counted references one for one, each
given with the number of the line after the one that names the node.

.. list-table::
   :header-rows: 1

   * - nets
     - nets with internal nodes
     - warnings a read
   * - ``u_shardN_clock_N``
     - 24
     - 610
   * - ``clkbuf_leaf_N_core_clk_delayN``
     - 43
     - 689
   * - ``clkbuf_leaf_N_core_clk_partN_delayN``
     - 9
     - 159
   * - host clock delay nets
     - 6
     - 69
   * - all
     - 82
     - 1,527

A read drops 227 distinct internal nodes. The stage reads the SPEF six
times (twice at TT, twice at SS, twice at FF), so it raises 9,162 STA-1652
warnings in all. The message limit of 1,000 a session let 2,000 of them
into the log.

Clock arrivals and slacks
-------------------------

The nets to the shards' clock pins lose their wires in the stage's read,
so the stage saw each shard's clock up to 94 ps early. The delay-buffer
nets of the register tree are short, and their registers moved by 1 ps at
most (17 of 5,567 core registers by more than 1 ps at SS, none at FF).

.. list-table::
   :header-rows: 1

   * - arrival (ps)
     - SS late, stage
     - SS late, complete
     - FF early, stage
     - FF early, complete
   * - ``u_shard0/core_clk``
     - 241.8
     - 314.5
     - 158.4
     - 212.3
   * - ``u_shard1/core_clk``
     - 282.3
     - 306.6
     - 176.9
     - 195.3
   * - ``u_shard2/core_clk``
     - 281.0
     - 302.0
     - 176.0
     - 191.8
   * - ``u_shard3/core_clk``
     - 241.9
     - 315.2
     - 158.4
     - 213.3
   * - ``u_shard4/core_clk``
     - 241.8
     - 335.5
     - 158.3
     - 228.8
   * - ``u_shard5/core_clk``
     - 282.7
     - 302.0
     - 177.3
     - 191.7
   * - ``u_shard6/core_clk``
     - 281.0
     - 301.7
     - 176.0
     - 191.6
   * - ``u_shard7/core_clk``
     - 242.0
     - 311.3
     - 158.5
     - 210.1
   * - core registers, mean
     - 581.61
     - 581.63
     - 391.34
     - 391.35
   * - host registers, mean
     - 472.19
     - 472.31
     - 329.86
     - 329.96

The register means are midway between early and late, as the SDC's
``at_mean_arrival`` takes them. The core clock's reference register stays
the same, and the host clock's moves from ``tlm_data[37]`` to ``tlm_data[25]``.

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - stage's read
     - complete
   * - setup SS
     - -45.5 (``u_shard7/scan_en``)
     - +14.7 (``u_shard7/scan_en``)
   * - setup FF
     - +202.7
     - +212.1
   * - hold SS
     - -2.4
     - +18.1
   * - hold FF
     - -32.3 (from ``u_shard0``)
     - -11.1 (within the top)
   * - hold TT
     - -14.9
     - +11.5
   * - setup TNS
     - -135.3
     - 0.0
   * - endpoints under the hold margin of 12 ps, FF
     - 1,039 (194 negative)
     - 713 (2 negative)
   * - endpoints under the setup margin of 10 ps, SS
     - 6 (5 negative)
     - 0

The worst hold path of the stage's read starts at ``u_shard0``, whose
clock the stage saw 54 ps early at FF, so its data seemed to arrive that
much sooner.

Repairs
-------

.. list-table::
   :header-rows: 1

   * - step
     - stage (log, and ``RA``)
     - complete (``RB``)
   * - clock leaf drivers over 52 ps at TT
     - 0
     - 0
   * - slew repair of ``test_mode``
     - 27 nets, 29 buffers
     - 27 nets, 29 buffers
   * - setup repair
     - 6 endpoints, 18 resizes, 3 left violating
     - no violation found
   * - hold repair
     - 1,041 endpoints, 1,553 buffers
     - 714 endpoints, 806 buffers
   * - cells added
     - 1,582
     - 835
   * - after repair: setup WNS, TNS, hold
     - -45.5, -92.8, +12.0
     - +14.7, 0.0, +12.0

So the stage made 18 setup resizes that a complete read would not have
asked for and 747 more hold buffers than a complete read asks for (1,553
against 806), and it ended believing that setup failed by
45.5 ps at ``u_shard7/scan_en``, which the complete read passes by 14.7 ps.
Its route then took the wires off 19,741 nets, those of the 1,616 cells
that it changed and of the 16,340 cells beside them.

Not checked
-----------

Only the repair steps were rerun on the complete read. Legalization, the
incremental route and the later stages were not, so the effect on the
final database's timing and wires is not measured here. Which hold buffers
of the two repairs coincide was not compared. A replay of the
legalization on the complete read, for the count of nets that it would
route again, was ended early to keep the machine's memory free, so that
count is not known. The fix itself, renaming the
nets before the stage extracts its SPEF, was not tried in the flow.
