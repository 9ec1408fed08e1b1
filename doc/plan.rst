Lightship-FPE implementation plan
=================================

Lightship-FPE is built in ASAP7 as two levels. The shard holds one eighth of
the flow table with its meter, sketch and insertion engine, and is hardened
once and placed eight times. The top holds the lane logic, the request
crossbar, the verdict return and the telemetry bus. What is seen at the ports
is given in the interface specification. This plan gives the implementation,
its floorplan and its clocking.

Figures that depend on synthesis (cell counts and areas, outlines derived from
them, wire and path delays) are estimates until the first synthesis and
placement measure them, and are marked as estimates where they appear.

Levels and names
----------------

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
   * - top after the ECO
     - ``fpe_top_eco``
     -
   * - partition after the ECO
     - ``fpe_shard_eco``, built only if a shard port path fails
     - ``u_shard0`` to ``u_shard7``

The shard has no parameter override at the top, so its identity comes in on
``shard_id``. Shard k stands in column k mod 4, counted from the west, of the
north row for k below 4 and of the south row otherwise.

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - clocks (ports and SDC clocks)
     - ``core_clk`` 1.25 ns, ``host_clk`` 2.0 ns, asynchronous
   * - resets
     - ``core_rst_n``, ``host_rst_n``, active low
   * - modes
     - ``func``, ``shift`` (both clocks at 10 ns)
   * - sizing parameter
     - ``POLICY_CLASSES``, 8 to 24, 8 in this build
   * - sign-off configurations
     - ``signoff/fpe_top.toml`` and ``signoff/fpe_shard.toml``, which include
       the locked ``signoff/fpe_top.limits.toml`` and
       ``signoff/fpe_shard.limits.toml``

Pipeline
--------

A descriptor is accepted at an edge where ``ingL_valid`` and ``ingL_ready`` are
both high. Each lane has a queue of four entries ahead of the arbiters, and
``ingL_ready`` is registered from the free count of that queue. A lane that
loses arbitration therefore keeps the descriptors it has already accepted. From
the queue head onwards each descriptor takes the same number of cycles, which
keeps verdicts in lane order without a reorder buffer.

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
     - SRAM read of the eight way macros
     - shard
   * - 5
     - SRAM data register, merge of the writes that have left the meter, tag
       compare
     - shard
   * - 6
     - compare with the tag written by the slot ahead, hit way, address
       compares
     - shard
   * - 7
     - stored-time loop: newest stored time, maximum with ``T``, sketch SRAM
       read
     - shard
   * - 8
     - refill product, merges of the writes ahead in the meter and in the
       sketch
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

Without contention the queue is bypassed, and the verdict leaves the stage 12
register 12 edges after acceptance. That is a latency of 13 cycles, one below
the specification's limit of 14. Stages 7 and 8 were added for finding S1 of
the design review, because the refill product of a descriptor needs the stored
time that the previous descriptor of the same flow is still resolving.

Stage 1 hashes the key into the shard number, the base index, the 48-bit tag
and the two sketch indices, and derives the four way indices from the base
index and the tag. Each hash bit is the parity of about 13 key bits, because
every mask bit is the AND of three generator words. The same stage extends the
timestamp to the 16-bit time ``T``. Stage 2 holds one round-robin arbiter for
each shard, choosing among the lane queue heads, and takes a reply credit for
each configuration descriptor that is granted. In stage 3 the four lane request
buses run east along the spine, and at each column a 4:1 select passes the
granted lane's request to the shard.

Shard units
-----------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - way bank (4)
     - ``fpe_way_bank``
     - tag and meter SRAM pair, forwarding of the tag and meter word from the
       writes in flight to the bank
   * - meter
     - ``fpe_meter``
     - hit select, stored-time loop, elapsed-time refill, saturating token
       update, multiplicative rate backoff
   * - sketch
     - ``fpe_sketch``
     - two rows of 256 16-bit counters with their own forwarding,
       heavy-hitter flag, lazy halving at each epoch
   * - insertion
     - ``fpe_insert``
     - request queue with tag dedupe, bounded displacement, one-entry stash
   * - policy table
     - ``fpe_policy``
     - ``POLICY_CLASSES`` entries in flops
   * - configuration
     - ``fpe_shard_cfg``
     - table and parameter writes, counters, reply queue, flow records

Meter
~~~~~

Because a flow can hit the same bank in consecutive cycles, the forward
compare, the forwarded-state select and the saturating token update form a loop
that must close in one cycle. Everything that does not depend on the forwarded
tokens and backoff is computed ahead of it. At stage 5 each bank merges into
its SRAM word every write that has left the meter, and compares its address
with the four writes still in the meter. Stage 6 selects the hit way, stage 7
resolves the flow's stored time, stage 8 forms the refill and the thresholds,
and the meter loop at stage 9 is left with the update itself. The stash is
merged in the same way at stage 6.

The stored-time loop at stage 7 selects the newest stored time of the flow.
That is the new last time just made at stage 7 for the previous descriptor when
it was the same flow, and otherwise the value from the SRAM word, an older
write or the stash. It compares that time with ``T`` and keeps the later one as
the new last time. The elapsed time is their difference when positive and zero
otherwise. This loop is a 2:1 select and a 16-bit compare, much shorter than
the meter loop.

Stage 8 multiplies the elapsed time by the flow's rate, forms the full-bucket
value for an age of 3, and computes the thresholds ``L * 256`` and ``(L +
yellow) * 256`` so that both conformance compares can run in parallel on the
refilled tokens. Stages 7 and 8 also take the tokens, backoff and streak of the
writes two to four ahead as the meter makes them, and only the newest write
closes at the meter loop. The multiplier counts in the shard's size.

The meter loop then holds a one-hot select of the forwarded state, a select
among the eight shifts of the refill by the forwarded backoff, one add
saturating at ``burst * 256``, the two threshold compares, one subtract, and
the streak and backoff update.

Sketch
~~~~~~

Only a miss changes a counter, and a miss is known after the tag compare at
stage 6. The sketch therefore reads both rows at stage 7, and only for a miss.
The word that is read lacks the writes of the three slots ahead, because the
third lands on the read edge. Stage 8 merges the writes of the second and third
when they go to the same word, and stage 9 forwards the write of the first, so
a flow that misses in each cycle is counted once per packet. That select and
the saturating increment are the second one-cycle loop, timed like the meter
loop.

Halving takes no read cycles. Each word has a 4-bit epoch age in flops (two
rows of 64 words, 512 flops), stepped at each epoch tick and saturating at 15.
A word read with a nonzero age is shifted right by that age, counter by
counter, before use, and a word of age 15 reads as zero. Each word in flight
carries the epoch in which it was read. A forwarded word is shifted for each
tick since then, and the write-back stores the ticks still owed as the word's
age instead of zero. Because ``epoch_cycles`` is at least 16 and a word is in
flight for fewer cycles than that, at most one tick falls during its flight.

Insertion
~~~~~~~~~

The insertion engine uses only the cycles in which no descriptor enters the
shard. Each move is a pipeline slot, and its reads take forwarding like a
lookup. A displaced flow is held in the stash until it is written to its next
way. A move is decided at its stage 6, where the stash tag changes and the
written tag starts to be forwarded, so both take effect for the same later
slots, and the states follow with the write-back. Lookups compare the stash as
a fifth way and update it like a bank. A flow is therefore never missed or
resident twice while it moves. A flow in the stash that finds no empty slot
after eight displacements is evicted and reported. Under full load insertion starves, as the
interface specification states.

A request may wait in the queue and the engine without limit, while the 16-bit
last time only covers half its range. Each queue entry and the engine
therefore count the age steps since the request, saturating at 3, and the
meter writes that count as the new flow's age. The age of every state in
flight (the way banks' read and write registers, the meter's stages and the
stash) takes the age step of the edge that loads it, so no step is lost
between the read of a state and its write, whether it is updated, moved or
held in the stash.

Configuration and initialization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration unit executes the opcodes in slot order. A write takes effect
at the stage where lookups read its target, and a counter read samples after
the last stage that counts. Each then sees the earlier slots and none of the
later ones. Replies enter the shard's reply queue (see `Telemetry path`_).

After a core reset each shard clears its tag and sketch SRAMs in 128 cycles and
then raises ``init_done``. No lane is ready until all eight shards have raised
it, which keeps lookups away from unwritten words.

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

Request word
~~~~~~~~~~~~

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

A refused configuration descriptor still travels to its shard, which returns
its verdict with the refused bit and produces no reply.

Telemetry path
--------------

Each shard keeps a reply queue of four entries, one for each credit, and a
reply leaves the shard pipeline into it without waiting. Replies and flow
records travel east on separate channels of a merge chain with one stage per
column, and the last stage of the chain writes the telemetry FIFO (16 entries).
Replies have priority there and always find a slot, because flow records may
fill at most 12 entries. A flow record waiting for space holds up only the
record channel and not the replies. This is the fix for finding S2 of the
design review. A credit returns when the host takes the reply and the FIFO read
pointer has crossed back into the core domain.

While ``host_down`` is high the last stage of the chain discards replies and
holds flow records, and the shards drop new flow records and count them. The
window covers the host reset as seen in the core domain and 64 core cycles
after it, after which all credits are restored. Each shard registers
``host_down`` before it gates the record handshake and the counters, because
the signal arrives at the end of a spine transit. A shard therefore starts and
stops dropping records one cycle after the window, which the last stage of the
chain covers by holding records. A reply whose credit was taken
before the reset needs about 20 cycles at most (estimate) to reach the last
stage of the chain (eight pipeline stages, its reply queue, four merge stages
and at most three other replies ahead of it). It is therefore discarded before
the credits return.

Memories
--------

Each way has a tag SRAM and a meter SRAM, both ``fakeregfile_128x64`` (8.36 x
33.6 um) behind the wrapper ``fpe_ram_128x64``. The sketch rows use two
``fakeregfile_64x64`` (8.36 x 28.0 um) behind ``fpe_ram_64x64``. That gives ten
macros and 2,715 um2 in each shard, and 80 macros in all. Both ports of every
macro are clocked by ``core_clk``.

The kit's simulation models of these macros have one port, which does not match
the 1R1W pins of their LEF and Liberty views, and they OR the write data into
the stored word. The project therefore writes a model of each macro with the
macro's name and pins. A read of the word being written in the same cycle is
undefined in that model, and the forwarding logic never depends on it.

The Liberty views are typical only (0.7 V, 25 C). Timing at both corners
applies a 10% derate to the macros, which puts read data at about 240 ps after
the clock (218 ps typical). Each input pin has a 50 ps setup and hold
requirement, so the inputs need hold buffers next to the pin edge of the macro.
Timing figures that rest on these views are estimates.

All signal pins of both macros are on their west edge, on M4, and the supply
pins are horizontal M4 bars across the macro.

Clocks, resets and test
-----------------------

``core_clk`` clocks everything except the host side of the telemetry FIFO and
the telemetry port registers, which run on ``host_clk``. The only crossings are
that FIFO and the reset synchronizers. The FIFO passes Gray-coded pointers
through two-flop synchronizers, and the crossing paths are bounded by a maximum
delay of 1.25 ns, one core period.

Each reset is asserted asynchronously at its pin and synchronized into both
domains, which makes four synchronizers. The logic behind them uses synchronous
resets, because no ASAP7 scan flop has an asynchronous reset. Each synchronizer
samples its pin with two plain flops, and their output is the synchronous
reset of every register of the domain, so the assertion, like the release,
reaches the registers just after a clock edge and its paths are ordinary
register paths. The clearing edge of each domain is given in the Resets
table of the interface specification. Either reset clears both FIFO pointers
and their synchronizers, and ``tlm_valid`` stays low until both domains are
out of reset. Each registered ``ingL_ready``, and ``tlm_valid`` for the
host reset, is ANDed next to its pin with a second copy of its reset, from a two-flop chain with an
asynchronous clear in the core synchronizer of the core reset and the host
synchronizer of the host reset. That AND is the only gate between a port
register and its pin, and it stops a transfer at the edge where the reset
starts. ``vrdL_valid`` has no gate, so verdicts still leave at the edges before
the clearing edge. The effect and the minimum length of each reset are
given in the interface specification, section Resets.

Clock gates use the ICG cell behind ``fpe_clock_gate``, with ``scan_en`` on its
test enable. Yosys maps all flops to non-scan cells (``DFFHQx4`` is excluded
because it has no scan twin), and a project script swaps them for ``SDFH`` scan
flops and stitches the chains by location.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - contents
   * - shard
     - 4
     - all shard flops
   * - top
     - 40
     - 0 to 31 the shards' (chain ``4*k + c`` is chain c of shard k), each
       ending in a pipeline flop of the top beside its ``scan_out`` buffer; 32
       to 38 the core-domain logic of the top, 39 the host-domain logic

The test ports stand on the west edge, and a chain of an east shard would
otherwise cross about 700 um of the die to its pin within the 0.5 ns output
budget that ``func`` gives every port. The pipeline flop takes D and SI from
the chain with SE tied low, so it shifts in both modes and adds one flop to
the chain. No chain is longer than 2,000 flops, which allows 8,000 flops in a
shard. The
host chain shifts on ``host_clk`` and all others on ``core_clk``, both at 100
MHz. The synchronizers' flops with an asynchronous clear are not scanned, and
in ``test_mode`` every synchronizer is bypassed so that the reset pins act
directly. A chain never ends on a synchronizer's first flop.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - shard
     - top
   * - cells, hand-off sheet (estimate)
     - 26,000
     - 16,000
   * - cells, placed (see `Measured size`_)
     - 39,224
     - 27,329
   * - standard-cell area (estimate)
     - 3,900 um2
     - 2,600 um2
   * - macros
     - 10 SRAMs, 2,715 um2
     - 8 shards
   * - outline (estimate)
     - about 122 x 109 um
     - about 648 x 324 um
   * - signal layers
     - M1 to M6
     - M1 to M7
   * - supply layers
     - M1 rails, M5 and M6 straps, pins on M6
     - M7, M8, M9
   * - static IR drop share
     - 0.5%
     - 2.5%

Utilization is the area of standard cells and macros (at the top, the shard
outlines) over the core area less the keep-out, measured on the placed scan
netlist before timing repair. Both levels are sized to 52%.

The first placements at full size measured more than these estimates. With
``POLICY_CLASSES`` at 8, the shard placed 39,219 cells (6,838 flops) in
5,524 um2, and the flow sized its core to 132.95 x 118.80 um inside an outline
of 139.59 x 124.74 um (run ``shard_place_4``). The top synthesized to 23,779
cells (5,677 flops), and with the measured shard its core came out at
722.4 x 360.7 um in a die of 724.6 x 362.9 um (run ``top_place_2``). The floorplan scripts size both
outlines from the measured scan netlist, so the derivations below hold with
these figures in place of the estimates.

Measured size
~~~~~~~~~~~~~

The hand-off sheet estimated about 26,000 cells a shard and 16,000 at the top,
224,000 in all. With ``POLICY_CLASSES`` at 8, the lowest value that the
interface specification allows, the design is half as large again at
placement and 1.77 times as large at the final stage. The counts below are of
standard cells, without taps, fill, SRAMs or shard blocks. All counts are of
the frozen RTL (commit ``53f1d2f``).

.. list-table:: Cells by level and stage
   :header-rows: 1

   * - level
     - hand-off sheet (estimate)
     - synthesis
     - placement
     - final
   * - shard
     - 26,000
     - 38,059
     - 39,224
     - 44,829
   * - top
     - 16,000
     - 23,574
     - 27,329
     - 38,074
   * - all (eight shards and the top)
     - 224,000
     - 328,046
     - 341,121
     - 396,706
   * - all, against the sheet
     - 1.00
     - 1.46
     - 1.52
     - 1.77

The synthesis counts are read from the statistics of the flat synthesis
(``build/fpe_shard/1_synth.stat.txt`` and ``build/fpe_top/1_synth.stat.txt``),
less the ten SRAMs and the eight shard boxes. They are the ``synth_cells``
figures of sign-off. The placement counts are those of run ``shard_route_5``
after detailed placement and of run ``top_route_5`` after its place step. The
final counts are the instances of the final netlists of run ``shard_route_5``
(signed off as ``so_shard_full4``) and run ``top_eco_1`` (``so_top_full6``),
less taps and macros. The final stage summaries count the fill cells as well
(102,070 and 456,729) and are not used here.

The synthesized netlist is flat, because ``read_slang`` elaborates the design
into one module and ``synth`` runs with ``-flatten``. The counts by unit
therefore come from a second synthesis of the same RTL by ``flow/synth.tcl`` in
``build/size/``, changed only to keep the hierarchy
(``read_slang --keep-hierarchy``, and ``synth`` without ``-flatten``). That
run maps each unit on its own and counts 40,754 cells in the shard and 24,021 at the top,
7.1% and 1.9% more than the flat netlists, which are optimized across unit
boundaries. The shares are of these totals. Clock gates are counted with the
unit that holds them.

.. list-table:: Shard cells by unit (hierarchical synthesis in ``build/size/``)
   :header-rows: 1

   * - unit
     - module
     - cells at synthesis
     - share
   * - way bank (4)
     - ``fpe_way_bank``
     - 14,620
     - 35.9%
   * - sketch
     - ``fpe_sketch``
     - 8,029
     - 19.7%
   * - meter
     - ``fpe_meter``
     - 5,875
     - 14.4%
   * - configuration
     - ``fpe_shard_cfg``
     - 4,530
     - 11.1%
   * - insertion
     - ``fpe_insert``
     - 3,418
     - 8.4%
   * - pipeline registers and selects of the shard itself
     - ``fpe_shard``
     - 2,536
     - 6.2%
   * - policy table
     - ``fpe_policy``
     - 1,746
     - 4.3%
   * - shard
     -
     - 40,754
     - 100%

.. list-table:: Top cells by unit (hierarchical synthesis in ``build/size/``)
   :header-rows: 1

   * - unit
     - module
     - cells at synthesis
     - share
   * - lane (4), without its hash
     - ``fpe_lane``
     - 9,960
     - 41.5%
   * - telemetry merge chain
     - ``fpe_tlm_merge``, ``fpe_merge_stage``
     - 3,762
     - 15.7%
   * - telemetry FIFO
     - ``fpe_async_fifo``, ``fpe_sync``
     - 3,508
     - 14.6%
   * - hash (4)
     - ``fpe_hash``
     - 2,880
     - 12.0%
   * - spine drop-off select (8)
     - ``fpe_spine_drop``
     - 2,088
     - 8.7%
   * - verdict return
     - ``fpe_verdict_return``
     - 667
     - 2.8%
   * - arbiters
     - ``fpe_arbiter``
     - 597
     - 2.5%
   * - time extension
     - ``fpe_time``
     - 467
     - 1.9%
   * - host window, reset synchronizers and the top itself
     - ``fpe_host_window``, ``fpe_reset_sync``, ``fpe_top``
     - 92
     - 0.4%
   * - top
     -
     - 24,021
     - 100%

The sheet's estimates predate the design review, whose fixes add logic that
they could not count: the lane queues (finding R1), the forwarding of words in
flight in the banks and the sketch rows (R3, R4 and S4), and stages 7 and 8
(S1). The sheet also left out the back end, which adds about 1,200 cells a
shard at placement and 5,600 more with the clock tree and its repairs (3,800
and 10,700 at the top).

Shard
~~~~~

The shard's cells and macros take about 3,900 + 2,715 = 6,615 um2 (estimate),
which at 52% needs a core of about 12,700 um2. A column of three 128x64 macros
is 100.8 um high, and with about 2 um between the macros and at the edges it
sets the height at about 109 um. The area alone then asks for a width of about
117 um. The outline is carried at about 122 x 109 um (13,300 um2), which is 52%
for 4,200 um2 of cells, 8% above the present estimate. It is set from the
measured area of the first scan netlist, and the top is derived again from it.

Three 128x64 SRAMs stand in a column on the west edge and three on the east
edge, pins facing inward. Because the macro pins are on the macro's west edge,
the west column is placed MY and the east column R0. The other two 128x64 and
both 64x64 stand back to back in two columns at the centre of the north edge,
each with a 128x64 above a 64x64. Their pins face outward. The western one is
placed R0 and the eastern one MY. The logic fills the U between the columns.
The meter and sketch loops and the request and verdict registers sit at the
centre of the south edge next to the pins, and each bank's forwarding logic
sits beside its SRAMs.

All 297 signal and clock pins of the shard are on its south edge, near its
centre. North-row shards are placed R0 and south-row shards MX, which turns the
pins of each shard to the spine.

Top
~~~

Counted as blocks, the eight shards take 8 x 13,300 = 106,400 um2, and the
top's own cells about 2,600 um2 more (estimate). At 52% that needs a core of
about 209,600 um2 beside the 900 um2 keep-out. A 2:1 rectangle of that area is
about 648 x 324 um.

The shards stand in two rows of four with 12 um channels between columns. The
two rows take 218 um of the height, which leaves about 94 um for the spine
between them and about 6 um between each row and the die edge. The four columns
and three channels take 524 um of the width, which leaves about 60 um for each
of the west and east ends.

The keep-out for the process and voltage monitor is 30 x 30 um. Its west edge
lies at a fifth of the die width (about 130 um), and it is centred on the
spine, beside shard column 0. It takes no cells and no signal wires, and only
M8 and M9 straps cross it. That leaves corridors of about 32 um above and below
it. The four lane request buses (about 530 wires) and the verdict and telemetry
returns of column 0 (about 160 more) pass it there, about 350 wires in each
corridor. That is about 30% of the M4 and M6 tracks in a corridor (about 670
and 500).

The lane inputs, queues, hash units and arbiters sit west of the keep-out. The
lane request buses run east along the spine with a drop-off select at each
column. The verdict returns run east to the return registers in the east part
of the spine and on to the verdict output registers at the east end. The
telemetry FIFO and the host-domain logic sit in the north part of the east end,
close to both the base pins (north edge, above the east end) and the ECO pins
(east edge, north of the verdicts).

The longest spine transits are from the arbiters to column 3 and from column 0
back to the return registers. The second runs from column 0's pins, about 123
um from the west edge, along about 520 um of spine, with about 47 um between a
shard's pins and the spine's centre line, about 565 um in all. Each is
estimated at about 0.77 ns with flops, uncertainty and OCV, which leaves about
0.48 ns of the 1.25 ns period. This must hold without an added stage, because
the latency limit leaves none to reach around the keep-out.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - base
     - after the ECO
   * - west
     - ``ingL_valid``, ``ingL_ready``, ``ingL_desc``, ``core_clk``,
       ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - unchanged
   * - east
     - ``vrdL_valid``, ``vrdL_verdict``, at the spine
     - verdicts unchanged, telemetry north of them
   * - north
     - ``tlm_valid``, ``tlm_ready``, ``tlm_data``, ``host_clk``,
       ``host_rst_n``, above the east end
     - ``host_clk`` and ``host_rst_n`` only

Power grid
~~~~~~~~~~

The shard grid has M1 rails, M5 vertical straps every 2.7 um that also reach
the macros' M4 supply bars, and M6 horizontal straps, which are its supply
pins. The M5 pitch is set by the row ends beside the SRAM pins, which are fed
from one side only. The top grid
has M9 vertical and M8 horizontal straps fed from a regular bump pattern at
most 40 um apart on each rail, given to the IR analysis as ``power.sources``.
M7 vertical straps join M8 to the shards' M6 straps and to the top's rails, and
they stop short of the keep-out.

Because the drops of the two levels add, the requirement's 3% is shared out as
0.5% in the shard and 2.5% at the top. The larger share is at the top because
its M8 and M9 mesh carries the current of all eight shards, including the 80
SRAMs at 4 mW each (320 mW), while the shard grid carries only its cells and
ten macros.

Budgets and timing
------------------

.. list-table::
   :header-rows: 1

   * - port
     - base
     - after the ECO
   * - ``ingL_desc``, ``ingL_valid`` input delay
     - 450 ps
     - 600 ps
   * - ``vrdL_*``, ``ingL_ready`` output delay
     - 500 ps
     - 680 ps
   * - ``tlm_*`` input and output delay (``host_clk``)
     - 900 ps
     - 900 ps
   * - every port in ``shift`` (10 ns)
     - 4.0 ns
     - 4.0 ns

``ingL_ready`` is held to the verdict output budget, because the packet buffer
receives it. Every lane input, ready output and verdict output is registered
next to its pin behind one port buffer. Budgets count from the mean clock
arrival at the port registers. An input then has 1,250 - 450 - 35 = 765 ps in
the base and 615 ps after the ECO for the buffer, the wire and setup, and an
output has 715 ps and 535 ps for clock to output, the buffer and the wire. A
ready formed from the lane's valid would need 600 + 680 + 35 = 1,315 ps after
the ECO, more than the period, which is why it is registered.

Timing is checked at SS (0.63 V, 100 C), which sets the period, and at FF (0.77
V), with hold closed at both. Each corner has 5% OCV on cells and nets, 35 ps
setup and 8 ps hold uncertainty. The SRAMs carry the 10% derate of their
typical-only views. At most 35% of the cells at each level may be SLVT.

Each spine transit must fit in one cycle with its repeaters and the keep-out
detour, because the latency limit leaves no stage for it. The shard's port
budgets are derived from these transits, and a flat timing script checks them
against the placed top.

The shard registers its requests and its verdicts, replies and records next to
its pins, so its own part of a transit is a port buffer and a few microns of
wire, about 0.1 ns on each side. Its data ports are budgeted at 850 ps outside,
which leaves 1,250 - 850 - 35 = 365 ps inside. The top thus has 850 ps for the
flop, the repeated spine and the drop-off select, against the 0.77 ns transit
less its share of uncertainty. The ready inputs come from the merge stage one
column east and are budgeted at 600 ps. The reset, the epoch tick, the host
window, the shard number and the test inputs fan out to many registers inside
the shard, so they are budgeted at 600 ps as well, which leaves 615 ps for
their buffer trees.

.. list-table:: Shard port budgets
   :header-rows: 1

   * - ports
     - ``func``
     - ``shift``
   * - ``req_valid``, ``req_data`` input delay
     - 850 ps
     - 4.0 ns
   * - ``vrd_*``, ``rep_valid``, ``rep_data``, ``rec_valid``, ``rec_data``
       output delay
     - 850 ps
     - 4.0 ns
   * - ``rep_ready``, ``rec_ready`` input delay
     - 600 ps
     - 4.0 ns
   * - ``core_rst_n``, ``age_step``, ``host_down``, ``shard_id``,
       ``scan_en``, ``test_mode``, ``scan_in`` input delay
     - 600 ps
     - 4.0 ns
   * - ``init_done``, ``scan_out`` output delay
     - 600 ps
     - 4.0 ns

The ECO
-------

The base is built and signed off first. The ECO moves ``tlm_valid``,
``tlm_ready`` and ``tlm_data[63:0]`` to the east edge, north of the verdict
pins, and tightens the ingress and verdict budgets to those above. ``host_clk``
and ``host_rst_n`` stay on the north edge, because the host clock tree is
frozen.

The frozen design's RTL and scripts stay as they are, and make rebuilds the
base database from them. The ECO is a script on the routed base database. It
moves the pins, buffers the affected nets and repairs timing. It then routes
every signal net again on its global-route guides, while the clock tree keeps
its wires: the telemetry data nets leave the FIFO's read multiplexer, whose
64 drivers stand in about 16 by 9 um, and with only the affected nets and
their neighbours torn up the router left markers there (design review,
L31). Any RTL or test change is a patch in ``eco/`` that
make applies to a copy, and the ECO netlist must be proved equivalent to the
unchanged RTL. The ECO has a sign-off configuration of its own with the same
limits, the ECO port budgets and a ``[frozen]`` table for the clock tree, SRAM
and shard placement, the shard outlines and all other pins.

At most 3% of the top's cells may be added or moved, about 1,140 of the 38,074
in the final top of run ``top_eco_1``. A script compares the ECO database with
the base and counts each instance that is new or whose master, location or
orientation has changed. Removed instances are not counted. A shard is touched
only if one of its port paths fails in the ECO's flat timing, and it is then
held to 3% of its own cells by the same count. The new pin order is published
in the integration notes.

The clear-on-read ECO
---------------------

Release 1.1 adds ``READ_CLEAR_COUNTER`` (opcode 6) to the shard as an ECO on
the routed shard of release 1.0. The RTL, model and testbench changes are
patches in ``eco/clear/`` that make applies to a copy, and the base stages
still rebuild release 1.0. The ECO script runs on a copy of the base shard's
final database and its extracted wires, and the revised shard then goes
through the base's finish, stream and view stages. Both top revisions keep
their 1.0 databases, and their GDS is the 1.0 layout streamed with the revised
shard.

The clear adds no register. Opcode 6 shares the reply path of opcode 5, so the
only new state is the decision at stage 10, and that decision reads the
opcode that the slot's reply entry already holds (bit 17 of the entry's head
is opcode bit 1, which is 1 for opcode 6 and 0 for opcode 5). The entry is
written at stage 4 and stays allocated until its reply is taken, after stage
10. The gates are added at four places, and every register keeps its cell,
place and clock:

.. list-table::
   :header-rows: 1

   * - stage
     - change
     - gates
   * - 3
     - ``error_s4`` falls for opcode 6 with a counter below 9, as for opcode
       5: the register's old D is ANDed with the inverse of that term, which
       reads the request register's inverted outputs (request bits 23:4)
     - 8
   * - 4
     - the slot's ``read_counter`` bit (stage-5 register, bit 4 of the slot
       pipeline) is ORed with ``!error_s4`` and opcode 6, from the stage-4
       opcode registers
     - 3
   * - 10
     - ``clear = execute[10] & read_counter & opcode[1] & !host_down_q``,
       with opcode bit 1 selected from the four entries' heads by the slot's
       entry field, and one select a counter from the slot's address
     - 33
   * - counters
     - bits 31:1 of counter c take ``!(clear & select_c)`` into their
       next-state AND, so they load zero on a clear, and bit 0 takes
       ``q0 & clear & select_c`` exclusive-ORed into the input of its AND
       that is not the reset, which gives the counter's event of that cycle
     - 304

In the base netlist each counter bit's next state is an AND of the core reset
with the rest of the bit's logic for 243 of the 288 bits, and the reset
arrives late from its port (the shard's worst setup path runs from
``core_rst_n``). The clear of bits 31:1 enters the input of that AND with the
most setup slack, which is the reset's own input where the bit's logic is the
later one. The other 45 bits (AO21 and NOR2 gates) take the clear at their D
pin, where the base's next state is zero in reset. Bit 0 is an AND of the
reset with one or two inputs, and its exclusive-OR goes ahead of them, so the
clear needs no reset term of its own.

A clear gate at D lengthens the reset's path into that bit. The tree's hold
repair (20 ps of margin) puts hold buffers on the reset's buffer tree for
the short reset paths, and a long path that shares such a buffer's net
pays its delay too. After the new cells' repair, each load of a hold buffer
on the reset's tree whose setup stays below the ECO's setup margin of 30 ps
takes the buffer's input net instead, if its hold then keeps 10 ps at every
corner on the estimated wires of the two nets (otherwise the move is taken
back); the buffer keeps its other loads, and no cell is added, moved or
resized by it. The ECO's log lists each move with its setup and hold before
and after.

About 350 cells are added, under 1% of the shard's cells, against the limit
of 3% (about 1,345). The ECO's cell count (``make check-eco-cells-clear``)
counts every cell that is new, resized or moved against the base shard's
final database, repair buffers included and fill cells left out, so the
refill at the finish is not counted. The counters have no clock gate, so no gate enable
changes. The clear's fan-out to the 32 bits of each counter is buffered by the
ECO's design repair where it needs it, and ``host_down_q`` is taken from its
register's inverted output.

Every other cell and net is held while the new cells are repaired, and the
base's cells stay locked while the new cells are legalized, so that no base
cell moves. The nets of the new cells, the nets whose connections changed
and the signal nets of cells within 2 um of a new cell lose their wires and
are routed again incrementally. Clock nets keep their wires, because the tree
is frozen. As in the I/O ECO, the non-default rules come off every net while
the router works and go back after it. Every SPEF read in the ECO's stages
stops on a pin that the reader cannot find (STA-1652), so that no net is
timed without its parasitics.

The sign-off configuration of the revised shard proves equivalence against
the patched RTL's synthesis, and holds the ports, outline, pins and pin order,
the clock tree and the placement of every base cell to the base shard's final
database in ``[frozen]``. Those of the two top revisions hold the top's own
cells, placement and routing to their 1.0 databases.

Release 1.2: the top for area and power
---------------------------------------

Release 1.2 places, clocks and routes the top again on the revised shard of
release 1.1, to recover area and power where the back end, not the
function, sets them. The RTL, the testbench and the shard of 1.1 with its
database and views stay as they are. The top's floorplan and power grid are
release 1.0's, made by the same stages (on the base shard's abstract, which
the revised shard's equals byte for byte), so the outline, every pin and the
pin order, the shards' and the keep-out's places and the straps are those of
release 1.1. From placement on, the top's stages read the revised shard's
views (``flow/fpe_top12.overrides.tcl``, named in ``FLOW_OVERRIDES``). The
I/O ECO is then taken again on the new base by the same script and rules
(see `The ECO`_).

Where release 1.1's cells go
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's top (runs/top_account_1) grew from 28,351 cells (4,440.7 um2)
at placement to 39,554 (5,466.6 um2) at the end, as sign-off counts them.
Of the 11,204 cells added, 9,633 (702.2 um2) are hold buffers and 1,444
(293.6 um2) the clock tree, 568 of them the tree builder's dummy loads. Half
the hold buffers (4,821) sit behind the lane inputs, 3,227 on the scan
chains' shift paths and 904 behind shard outputs. The top's own power is
23.57 mW at the workload window: 5.67 mW clock network, 6.61 mW registers,
9.36 mW logic, 1.88 mW hold buffers and 0.057 mW leakage.

Causes and fixes
~~~~~~~~~~~~~~~~

Each idea was judged on trial trees of the placed top before a detailed
route (runs/top_place_3).

.. list-table::
   :header-rows: 1

   * - class
     - cause
     - fix
   * - hold behind the lane inputs
     - A lane input's minimum input delay counts from the register nearest
       the mean arrival (the SDC's ``at_mean_arrival``). Hold at FF then asks
       for the OCV derates on 400 ps of clock latency (about 40 ps, with no
       reconvergence credit), the uncertainty and the hold time, less the
       input buffer, beyond any lateness of the capture register. Release
       1.1's lane registers came 31 ps after the mean at FF. The flow's
       sessions loaded SS and FF together, and the register nearest the mean
       at both came 37 ps before the mean at FF, so the flow read each lane
       input about 35 ps worse at FF than sign-off, which times one corner
       at a time.
     - The tree's hold repair runs in a session with FF alone and then one
       with SS alone (``flow/fpe_top.hold_repair.tcl``), and the post-route
       stage repairs hold with FF alone. The leaves that clock only lane
       input registers are planned for -8 ps from the mean at FF, and no
       earlier than -45 ps at SS against sign-off's 62.5 ps. Hold repair may
       use the kit's delay cells (HB4xp67 gives 37.8 ps at FF in 0.102 um2,
       BUFx2 16.7 ps in 0.073 um2), and each cell that it adds is then
       trimmed to the smallest that keeps the margin.
   * - hold on the scan chains
     - A shift path runs from one flop's ``QN`` to the next flop's ``SI``.
       Release 1.1 repaired every hold path with 10 ps at the tree, 10 ps at
       global route and 12 ps after routing, each on its own estimate; most
       of its shift-path buffers sit between neighbours on one clock leaf
       and keep 18 ps of slack.
     - 3 ps at the tree and 4 ps after routing, no hold repair at global
       route, and 8 ps more only at the clock pins where a path meets a
       shard (``flow/fpe_top.hold.tcl``), where flat timing of 1.1 read hold
       up to 3.9 ps worse than the shard's view.
   * - hold behind shard outputs
     - Repaired at the tree on placement estimates with 10 ps and never
       taken back; they keep 71.8 ps of hold slack on average.
     - As above.
   * - clock tree
     - The tree builder balanced its leaves with 557 dummy loads (large
       clock inverters, 91.9 um2), which switch with the clock.
     - No dummy loads. The trial tree without them needed fewer hold cells
       (2,221 against 2,737) and kept the shards' clock pins as near their
       target.
   * - post-route ECO
     - Its SPEF read dropped the parasitics of 84 clock nets that shared a
       cell's name (L21), so it added 1,553 hold buffers where 806 would have
       served, and its route kept the fallback of routing every net again
       (L20).
     - The names stage runs ahead of it, every SPEF read stops on a pin
       that it cannot find (STA-1652), and its route takes the non-default
       rules off while it works and has no fallback.
   * - global placement's buffers
     - Its timing-driven passes keep the buffers of their repair (4,807
       cells in 1.1's final layout).
     - Kept. With the passes only weighting nets and ``repair_design`` on
       the placed netlist instead, the placed top grew to 30,844 cells and
       5,281.8 um2 against 28,198 and 4,411.6 um2.
   * - the repair's reading against sign-off's
     - On run top_route_7 a shift path in lane 3 failed sign-off's hold by
       8.3 ps after two post-route hold passes had taken it for mended. The
       flow's extraction is sign-off's (the two SPEF files differ only in
       their date); ``repair_timing`` estimates the wires of every net that
       it tries a change on and keeps the estimate (13.5 fF against 7.6 fF
       on that path's net), so it read the path as passing with nothing
       inserted (design review L22). The flow's own timing of the shift
       mode also left the gated registers untimed (L23).
     - A touch-up stage after the power pass (``make top-touchup``,
       ``flow/touchup.sh``; the I/O ECO revision gets the same after its
       route): in rounds, the wires are extracted in a session of their own,
       six sessions (func and shift, SS, TT and FF) list the endpoints short
       of 2 ps as sign-off times them, and one ECO pass edits them without a
       repair command, a delay cell sized to the shortfall for hold (where
       setup at SS keeps 10 ps after it), SLVT twins and a repeater halfway
       along a long last hop for setup. The functional sessions also list
       the port registers that come within 8 ps of sign-off's skew limit
       (5% of the period from the clock's mean arrival): the leaf buffer
       and the buffers ahead of it that drive nothing else take their SLVT
       twins, with no new routing. Up to three rounds; what is left is
       written out for sign-off to judge.
   * - power after closure
     - Cells on paths with setup to spare stay in the flavour that repair
       gave them.
     - A post-route ECO pass after closure (``flow/fpe_top.power.tcl``,
       ``ECO_PASS=power``) swaps them toward RVT and downsizes them, with
       the clock network and the slew swaps held, lists each change and
       routes the resized cells' nets again. Its session holds scan enable
       low, as sign-off's functional mode does, and puts back every change
       on a path that ends below 25 ps of setup at SS, and every change
       whose estimated slew passes 260 ps: ``repair_timing
       -recover_power`` keeps only the worst slack that it finds, and its
       first routed run left 966 endpoints below 2 ps (design review L25).
       Routed on run top_route_7's slew-stage database (run top_route_8):
       7,678 cells changed (5,982 in flavour alone, 1,696 resized), 1,036
       put back for setup, area 4,927.8 to 4,888.6 um2, and no hold
       endpoint left below 2 ps.

Every figure of release 1.1 is held: setup and hold at sign-off in every
mode and corner, the port budgets of both revisions and their skew at the
port registers, the telemetry budgets, the SLVT share, the drop, flat
timing, view agreement, scan shift and the four-state simulation. The
targets of release 1.2, each measured as release 1.1's was, are the top's
own final cells and cell area each at least 10% lower than 1.1's 39,554
cells and 5,466.4 um2 (sign-off's ``placed_cells`` and ``cell_area_um2``),
and the top's own power lower than 1.1's 23.57 mW.

Verification and sign-off
-------------------------

The interface specification and a transaction-level SystemVerilog model
(``model/``) come first. The self-checking top-level testbench is written from
the specification by someone other than the RTL's author and uses the model as
its scoreboard. Each run is selected by a plusarg.

.. list-table::
   :header-rows: 1

   * - run
     - traffic and checks
   * - ``test=workload``
     - four lanes on four different shards, sustained, gives the throughput
       figure and the activity for power
   * - ``test=contention``
     - two to four lanes on one shard every cycle, verdicts checked in lane
       order
   * - ``test=reset_core``
     - core reset alone at its minimum length, in mid-traffic, in each cycle of
       a FIFO transfer and at random points in a cycle with valid high, from a
       random start state, with an access in the first cycle after it ends
   * - ``test=reset_host``
     - the same for the host reset, with configuration descriptors before,
       during and after the 64-cycle window
   * - ``test=reset_both``
     - both resets together and overlapping
   * - ``test=sketch``
     - a new flow on one shard every cycle, two flows in one word, a word
       untouched for more epochs than its age counts, epoch ticks with words
       in flight
   * - ``test=displace``
     - displacement of flows that are sent every cycle, tokens checked and no
       flow resident twice
   * - ``test=time``
     - an idle flow across the timestamp wrap, swapped timestamps on two
       lanes, arrival skew up to 2,048 cycles against a free-running packet
       buffer counter
   * - ``test=backpressure``
     - ``tlm_ready`` held low under counter reads from several shards of one
       column, each read answered by a reply or a refused verdict
   * - ``test=meter``
     - one flow every cycle with distinct timestamps, and one flow spread over
       lanes with timestamps out of order
   * - ``test=config``
     - each opcode and out-of-range address, writes next to lookups of the
       same class
   * - ``test=random``
     - random traffic, classes and configuration against the model

The testbench prints two figures. ``FIGURE lookups_per_cycle`` is the number of
verdicts in a fixed window of the workload divided by the window's cycles, and
becomes the goal ``bench_lookups_per_cycle`` (at least 4.0). ``FIGURE
latency_cycles`` is the largest number of core cycles from acceptance to
verdict in a run. Each run whose traffic does not send two lanes to one shard
prints it, and runs with contention do not. It becomes
``bench_max_latency_cycles`` (at most 14).

Sign-off is ``signoff run`` on the shard, the top and the ECO configurations.
Scripts of the project cover the rest: a scan shift simulation through every
chain, a short four-state simulation (Icarus) in which no control output is
unknown after reset, flat timing across the hierarchy, the floorplan check
(utilization, keep-out, pin sides, macro orientation, chains, routing layers),
the ECO's cell count and the SLVT share. CI runs ``signoff run --only
lock,design,bench``, the shard flow through global placement, ``signoff run
--early`` on each level and the floorplan check. ``make signoff`` rebuilds both
levels from a clean checkout, the ECO included, and runs outside CI. Results
are recorded in ``runs/`` and the README.
