ECO clear 1: the clear-on-read ECO on the routed shard
======================================================

Trials of the shard's ECO stage (``flow/fpe_shard_eco_clear.tcl``) in the
work tree, each on a copy of the base shard's final database and SPEF from
release run 3's clone (the database that a clean checkout builds), at 4
threads and 8 routing threads, followed by the base's finish, the stream
and the three views by hand with the make targets' commands. The machine
was shared with release run 3's base build and the helpers' simulations.

Edit
----

The ECO adds READ_CLEAR_COUNTER as gates only (implementation plan, The
clear-on-read ECO). The first trial put the clear of every counter bit at
the register's D pin and tapped the core reset for the clear. It closed at
the flow's finish with +5.9 ps of setup at SS, on ``core_rst_n`` through the
base's reset AND and the new AND into ``u_cfg.counters[8][1]``::

     24   20.9  134.0   92.0 1340.3 ^ place5454/Y (BUFx2_ASAP7_75t_L)
      1    1.8   37.3   78.1 1418.3 ^ _60537_/Y (AND3x1_ASAP7_75t_R)
      1    2.0   25.6   29.8 1448.1 ^ eco_clear_counter8_d1/Y (AND2x2_ASAP7_75t_L)
                               5.9   slack (MET)

In the base netlist 243 of the 288 counter bits end in an AND of the reset
with the rest of the bit's logic. The second trial puts the clear into that
AND's input with the most setup slack at SS, read from the base's timing
before the edit (the reset's own input where the bit's logic is later, as
for ``u_cfg.counters[7][30]``), and bit 0's exclusive-OR ahead of its reset
AND, so the reset tap is gone. The first trial also named each new net after
its cell, and the finish's SPEF read stopped on 1,001 pins that it could not
find (STA-1652, design review C14); the nets now end in ``_y``.

.. list-table::
   :header-rows: 1

   * - trial
     - cells added
     - flow setup at SS after the edit / at the finish
     - flow hold at FF (finish)
   * - clear at D, reset tapped
     - 341
     - +11.6 ps / +5.9 ps
     - +2.9 ps
   * - clear at the slackest input of the reset AND
     - 350 (348 of the edit, 2 of the repair)
     - +18.5 ps / +12.6 ps
     - +2.9 ps
   * - base
     -
     - +20.7 ps
     - +3.0 ps

The second trial's worst path at the finish is a base path, ``core_rst_n`` to
``u_cfg.execute[5]``, 8.1 ps slower than in the base: the reset tree's nets
that gained or changed a load were routed again.

Route
-----

Legalization moved no base cell (the new cells moved at most 4.2 um). The
nets of the new cells, the nets whose pins changed and the signal nets of
2,009 cells within 2 um of a new cell lost their wires: 2,896 nets. The
non-default rules came off 163 clock nets for the route (finding L20).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2361.
   ...
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

No DRT-1231. The route took about 17 minutes at 8 threads, with a peak of
17.7 GB.

Checks
------

``scripts/eco_cell_delta.tcl`` against the base shard::

   cells of the level in the base: 44829, limit 1344 added, moved or resized (3.0%)
   added 350, moved 0, resized in place 0, together 350 (0.78%)
   removed 0
   hardened blocks, SRAMs, taps and clock-tree cells changed: 0
   pins moved: 0 free (), 0 others
   ECO CELLS PASS

A whole sign-off run of ``signoff/fpe_shard_clear.toml`` with ``--record``
on these databases (``build/signoff/fpe_shard_clear``) passed 28 groups,
among them equivalence with the patched RTL's synthesis (6 of 6), rtl (6 of
6), the gate-level simulation (24 of 24), DRC, LVS, routing and timing:
setup +15.9 ps and hold +2.9 ps, worst over modes and corners, and 56.0 mW.
Its frozen group failed because the work tree's build folder had no copy of
the base shard's database at the run's start; with the copy in place, a run
of that group alone passed 6 of 6 (ports, clock tree, outline, pins, pin
order, placement). The run wrote the revision's 16 figures to
runs/signoff.csv.

The synthesis of the patched RTL, for the equivalence check and for
reference, gives 37,915 cells against the base's 38,069: ABC's mapping moves
more than the change adds.

Not done here: the top revisions on the revised shard, which release run 3
signs off.
