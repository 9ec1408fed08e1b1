Run crossings_1: the top's crossing entries on the mended RTL
=============================================================

The sign-off crossing check (``signoff run --only crossings``) was run on
the base top of release run 5 after its placement, before the top was
routed, to judge the crossing entries of the top's configuration against
the new reset synchronizers and the narrowed static entry. The check reads
the netlist, its modes and the shards' timing views, which placement does
not change in structure; the clock tree, hold buffers and routing that
follow add no crossing. It ran from a copy of ``signoff/fpe_top.toml``
outside the project whose paths point at copies of that run's synthesized
netlist, power grid and placed database (``3_place.odb``) and of the
revised shard's abstract and views as they stood at 15:47 (the shard's ECO
was then repeated with a larger setup margin, which changes the views'
delays but not their arcs). The I/O ECO revision had not been built, so
``fpe_top_eco`` was not judged in this run.

The first try failed on the reset entries, which still named the second
flops of the new synchronizers, where the raw reset no longer goes:

::

    FAIL  crossings    5 of 7 items passed, 31 s
            fail reset/core_rst_n: u_core_reset.sample_second, u_core_reset_host.sample_second: matches no crossing that an earlier entry has not taken

With the entries naming only the first flops and the gate chains' flops
(both configurations), the check passed:

::

    PASS  crossings    7 of 7 items passed, 30 s
            note: listed with a reason, and not verified: static/u_shard*.rep_data[63]

.. list-table:: Crossings found, by the entry that took them
   :header-rows: 1

   * - entry
     - crossings
   * - ``qualified``, the FIFO words
     - 1,024
   * - ``reset``, ``core_rst_n``: ``u_core_reset.sample_first``, ``u_core_reset_host.sample_first``, ``u_core_reset.g_gate.first`` and ``.second``
     - 4
   * - ``reset``, ``host_rst_n``: ``u_host_reset.sample_first``, ``u_host_reset_core.sample_first``, ``u_host_reset.g_gate.first`` and ``.second``
     - 4
   * - ``synchroniser``, the FIFO pointers
     - 10
   * - ``static``, the ten constant bits of ``rep_data`` and ``rec_data``
     - 144 (18 a shard: each of the ten bits into the merge stage's data
       and tail words)

Every crossing that the static entry took starts at one of the ten bits that
it names (``rep_data[63:60]``, ``rep_data[51:48]``, ``rec_data[63:62]`` of
each shard). No crossing was found on another bit of the two buses, and
nothing was left unlisted. The whole sign-off runs of both top revisions
judge the entries again on their final databases.
