Run crossings_2: the crossing check on both final top databases
===============================================================

The sign-off crossing check on the final databases of release run 5's
fourth build folder (``/var/cache/fpe-r14``), with the static entry
narrowed to the ten constant bits:

- the base top, in its first whole sign-off run (``signoff run
  signoff/fpe_top.toml -j 4``, from 23:21 on 2026-12-27, on the database
  of 23:19, before the touch-up's port-register swaps, which change only
  threshold flavours of ten clock buffers);
- the I/O ECO revision, alone (``signoff run signoff/fpe_top_eco.toml -j 2
  --only crossings --out build/signoff/eco_cross``, 01:18 on 2026-12-28,
  on its final database of 01:08). That database is not signed off: its
  route ended with 72 router markers (release run 5).

Both gave the same items:

::

    PASS  crossings    7 of 7 items passed
            note: listed with a reason, and not verified: static/u_shard*.rep_data[63]

.. list-table:: Crossings found, by the entry that took them (each revision)
   :header-rows: 1

   * - item
     - result
   * - ``clocked/func``
     - 0 registers whose clock pin can switch and takes no clock of the SDC
   * - ``unlisted/func``
     - 0 crossings with no entry
   * - ``reset/core_rst_n``
     - 4 crossings
   * - ``reset/host_rst_n``
     - 4 crossings
   * - ``synchroniser/u_fifo.read_gray``
     - 10 crossings
   * - ``qualified/u_fifo.g_entry[*].word``
     - 1,024 crossings
   * - ``static/u_shard*.rep_data[63]`` (the ten constant bits)
     - 144 crossings

No other bit of the shards' ``rep_data`` and ``rec_data`` crosses into the
merge stages (the unlisted item is 0), so the narrowed entry is as wide as
its reason. The static entry is taken on its reason and printed as not
verified, as sign-off does for every static entry.
