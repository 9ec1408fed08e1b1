Lightship-FPE implementation plan
=================================

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
   * - top
     - ``fpe_top``
     -
   * - partition
     - ``fpe_shard``
     - ``u_shard0`` to ``u_shard7``

The shard is hardened once and placed eight times. It has no parameter
override at the top, so its identity comes in on ``shard_id``.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - place
   * - 0
     - lane input register
     - top, west
   * - 1
     - hash, time extension, queue write (bypassed when empty)
     - top, west
   * - 2
     - eight round-robin arbiters on the queue heads, reply credits, grants
     - top, west
   * - 3
     - spine transit, drop-off select, shard input register, policy read
     - spine, shard
   * - 4
     - SRAM read of ten macros
     - shard
   * - 5
     - SRAM data register
     - shard
   * - 6
     - tag compare with forwarded tags, hit way, address compares
     - shard
   * - 7
     - stored-time loop: newest stored time, maximum with ``T``
     - shard
   * - 8
     - refill product, merge of older writes beside the banks
     - shard
   * - 9
     - meter loop and sketch loop
     - shard
   * - 10
     - verdict and SRAM write-back register
     - shard
   * - 11
     - spine return register
     - spine, east
   * - 12
     - lane verdict output register
     - top, east

Shard ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset from the top's synchronizer, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains (outputs tied low in the RTL)
   * - ``shard_id``
     - in
     - 3
     - shard number, tied at the top
   * - ``req_valid``
     - in
     - 1
     - request in this cycle
   * - ``req_data``
     - in
     - 131
     - request (below)
   * - ``vrd_valid``
     - out
     - 1
     - verdict valid (stage 10 register)
   * - ``vrd_lane``
     - out
     - 2
     - lane of the verdict
   * - ``vrd_verdict``
     - out
     - 12
     - verdict
   * - ``rep_valid``, ``rep_data``, ``rep_ready``
     - out, out, in
     - 1, 64, 1
     - reply channel
   * - ``rec_valid``, ``rec_data``, ``rec_ready``
     - out, out, in
     - 1, 64, 1
     - flow record channel
   * - ``age_step``
     - in
     - 1
     - one-cycle pulse every 8,192 cycles
   * - ``host_down``
     - in
     - 1
     - host reset, or its drain window, as seen in the core domain
   * - ``init_done``
     - out
     - 1
     - SRAM clear finished

.. list-table:: Request word ``req_data``
   :header-rows: 1

   * - bits
     - policed descriptor
     - configuration descriptor
   * - 1:0
     - lane
     - lane
   * - 2
     - 0
     - 1
   * - 3
     - 0
     - refused
   * - 31:4
     - way indices, way 0 in [10:4] to way 3 in [31:25]
     - [7:4] opcode, [23:8] address, [31:24] request identifier [7:0]
   * - 79:32
     - tag
     - [39:32] request identifier [15:8], [103:40] data [63:0]
   * - 87:80
     - sketch index, row 0
     - (data)
   * - 95:88
     - sketch index, row 1
     - (data)
   * - 109:96
     - length
     - [103:96] data, [109:104] zero
   * - 114:110
     - class
     - zero
   * - 130:115
     - extended time ``T``
     - zero

Telemetry path
--------------

Each shard keeps a reply queue of four entries, as many as there are credits,
so a reply never waits inside the shard pipeline. Replies and flow records
travel east on separate channels of a merge chain, one stage per column, and
the chain's last stage writes the telemetry FIFO (16 entries). Replies have
priority there and always find a slot, because flow records may fill at most
12 entries. A flow record therefore never blocks a reply.

While ``host_down`` is high the chain's last stage discards replies and holds
flow records, and the shards drop new flow records and count them.
