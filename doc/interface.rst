Lightship-FPE interface specification
=====================================

Lightship-FPE is the ingress per-flow policing engine. Four lanes deliver
packet descriptors. Each descriptor is hashed to one of eight shards, looked
up in that shard's flow table, metered by a token bucket, and answered by a
12-bit verdict on the same lane, in the order of acceptance. Configuration
descriptors travel the same path and are answered on the telemetry bus, which
also carries flow insertion and eviction records.

This document gives everything that can be seen at the ports. It is the
reference for the transaction-level model (``model/``) and for the testbench.
The implementation plan, floorplan and clocking are in the plan document.

Clocks and time
---------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - clocks
   * - ``core_clk``
     - 1.25 ns
     - lanes, verdicts, shards, SRAMs, core side of the telemetry FIFO
   * - ``host_clk``
     - 2.0 ns
     - host side of the telemetry FIFO and the telemetry port

The two clocks are asynchronous.

The timestamp tick is one ``core_clk`` cycle. The packet buffer stamps each
descriptor with the low 13 bits of a counter that runs on ``core_clk``, so the
timestamp wraps every 8,192 cycles. A descriptor reaches the ingress port at
most 2,048 cycles after it was stamped, and two descriptors on different lanes
may arrive out of timestamp order by at most that amount.

Extended time
~~~~~~~~~~~~~

The engine keeps a 16-bit time counter ``C`` that steps by one every core
cycle. After a core reset the counter is loaded from the first policed
descriptor (class other than 31) that reaches the hash stage. In that cycle
``C`` is set to ``{3'b000, timestamp}`` of the lowest-numbered lane that holds
a policed descriptor, and every lane in that cycle is extended against the
loaded value.

Each policed descriptor is given the extended time ``T``, the 16-bit value
whose low 13 bits equal its timestamp and which lies nearest to ``C`` in the
cycle in which the descriptor is in the hash stage (one cycle after
acceptance)::

   d = (timestamp - C[12:0]) mod 8192, read as a signed value in [-4096, 4095]
   T = (C + d) mod 65536

Because ``C`` starts from a real timestamp, its offset from the packet buffer's
counter is the first descriptor's waiting time, which is within 2,048 cycles,
so every later timestamp extends to the right value.

Descriptor
----------

``ingL_desc[135:0]`` (L = 0 to 3):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - policed descriptor
     - configuration descriptor (class 31)
   * - 135:104
     - ``src_ip``
     - key
     - write data [63:32]
   * - 103:72
     - ``dst_ip``
     - key
     - write data [31:0]
   * - 71:56
     - ``src_port``
     - key
     - address
   * - 55:40
     - ``dst_port``
     - key
     - request identifier, returned in the reply
   * - 39:32
     - ``protocol``
     - key
     - [7:4] opcode, [3] zero, [2:0] target shard
   * - 31:18
     - ``length``
     - packet length in bytes
     - ignored
   * - 17:13
     - ``class``
     - policy class 0 to 30
     - 31
   * - 12:0
     - ``timestamp``
     - arrival tick
     - ignored

The key is the 104-bit value ``desc[135:32]``. A policed descriptor whose
class is ``POLICY_CLASSES`` or more (and not 31) is policed as class 0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``host_clk``
     - in
     - 1
     -
     - host clock
   * - ``host_rst_n``
     - in
     - 1
     - async
     - host reset, active low
   * - ``ingL_valid``
     - in
     - 1
     - core
     - descriptor valid, lane L
   * - ``ingL_ready``
     - out
     - 1
     - core
     - lane L can accept
   * - ``ingL_desc``
     - in
     - 136
     - core
     - descriptor
   * - ``vrdL_valid``
     - out
     - 1
     - core
     - verdict valid, lane L (no ready)
   * - ``vrdL_verdict``
     - out
     - 12
     - core
     - verdict
   * - ``tlm_valid``
     - out
     - 1
     - host
     - telemetry word valid
   * - ``tlm_ready``
     - in
     - 1
     - host
     - host takes the word
   * - ``tlm_data``
     - out
     - 64
     - host
     - telemetry word
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also opens every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 40
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 40
     -
     - scan chain outputs

A transfer on a lane takes place at a rising edge of ``core_clk`` at which
``ingL_valid`` and ``ingL_ready`` are both high. A telemetry word is
transferred at a rising edge of ``host_clk`` at which ``tlm_valid`` and
``tlm_ready`` are both high. ``ingL_desc`` must be stable while
``ingL_valid`` is high and ``ingL_ready`` is low only if the sender wishes the
same descriptor to be taken; the engine never takes a descriptor without
ready. ``tlm_valid`` and ``tlm_data`` hold until the word is taken.

Scan chains 0 to 31 belong to the shards (chain ``4*k + c`` is chain ``c`` of
shard ``k``), chains 32 to 38 to the core-domain logic of the top, and chain
39 to the host-domain logic. In functional mode ``scan_en`` and ``test_mode``
are low.

Verdict
-------

Every accepted descriptor produces exactly one verdict on its own lane.
Verdicts leave each lane in the order in which the descriptors were accepted.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - policed descriptor
     - configuration descriptor
   * - 0
     - pass
     - packet may pass
     - 0
   * - 1
     - mark
     - packet is marked
     - 0
   * - 2
     - drop
     - packet is dropped
     - 0
   * - 4:3
     - color
     - 0 green, 1 yellow, 2 red, 3 not metered (miss)
     - 3
   * - 5
     - hit
     - flow resident in the shard
     - 0
   * - 6
     - config
     - 0
     - 1
   * - 7
     - refused
     - 0
     - 1 when no reply credit was available
   * - 10:8
     - shard
     - shard that handled it
     - target shard
   * - 11
     - heavy
     - sketch flagged a heavy hitter (miss only)
     - 0

Pass and drop are never both set.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Without contention, the verdict of a descriptor accepted at edge ``n`` is
driven from edge ``n + 12``, so it is first sampled valid at edge ``n + 13``:
a latency of 13 core cycles. Every descriptor is delayed by the same amount
from the moment it reaches the head of its lane queue.

Each shard takes one descriptor per cycle. Four lanes that send to four
different shards never see ``ingL_ready`` fall, which gives four verdicts per
cycle.

Flow table
----------

Hash
~~~~

Each key is hashed by a fixed binary matrix. Bit ``j`` of the hash ``H`` is
the parity of ``key & M[j]``. The 104-bit masks come from this xorshift
generator, written in C notation on 64-bit unsigned values::

   s = 0x9E3779B97F4A7C15
   next(): s ^= s << 13; s ^= s >> 7; s ^= s << 17; return s
   for j = 0 to 73:
       a = next(); b = next(); c = next()
       d = next(); e = next(); f = next()
       M[j][63:0]   = a & b & c
       M[j][103:64] = (d & e & f)[39:0]

.. list-table::
   :header-rows: 1

   * - hash bits
     - use
   * - ``H[2:0]``
     - shard number
   * - ``H[9:3]``
     - base index ``B`` (7 bits)
   * - ``H[57:10]``
     - tag (48 bits)
   * - ``H[65:58]``
     - sketch index, row 0
   * - ``H[73:66]``
     - sketch index, row 1

A configuration descriptor goes to the shard in ``protocol[2:0]`` and is not
hashed.

Way indices
~~~~~~~~~~~

Each shard holds four ways of 128 entries. The index of way ``w`` is
``B ^ g(tag, w)``, where ``F`` folds the tag to 7 bits::

   F = tag[6:0] ^ tag[13:7] ^ tag[20:14] ^ tag[27:21]
       ^ tag[34:28] ^ tag[41:35] ^ {1'b0, tag[47:42]}
   g(tag, 0) = 0
   g(tag, 1) = F
   g(tag, 2) = rotl7(F, 2) ^ 7'h2A
   g(tag, 3) = rotl7(F, 4) ^ 7'h55

``rotl7(x, n)`` rotates a 7-bit value left by ``n``. A flow at way ``w``,
index ``i`` therefore has base ``i ^ g(tag, w)`` and can be moved to any other
way without its key.

A flow is resident when its tag is stored in one of its four slots, or when it
is held in the shard's stash during a move. A flow is never resident twice in
one shard.

Meter
-----

A resident flow's meter state is:

.. list-table::
   :header-rows: 1

   * - field
     - width
     - unit
   * - tokens
     - 28
     - 1/256 byte (20 integer bits, 8 fraction bits)
   * - rate
     - 12
     - 1/256 byte per tick
   * - last time
     - 16
     - extended time of the last update
   * - backoff
     - 3
     - rate shift
   * - streak
     - 2
     - consecutive red packets, modulo 4
   * - age
     - 2
     - age steps since the last time was recorded, saturating at 3

An age step occurs every 8,192 core cycles, counted from the end of the core
reset. A lookup granted 8,192 k - 2 or more core cycles after the first
``core_clk`` edge after the release of ``core_rst_n`` sees the k-th age step,
and one granted earlier does not. The age is the number of age steps after the
edge at which the state's last time was recorded, saturating at 3. That edge
is the fifth ``core_clk`` edge after the grant of the lookup that last updated
the state or, for a state written by insertion, the ninth edge after the grant
of the miss that requested it. The age moves with the state, and no later step
is lost while the state waits, moves, is held in the stash or is written.

A policed descriptor with length ``L`` and extended time ``T`` that hits a
flow updates its state from the state left by the previous update of the same
flow, in this order:

1. Refill. If the age is 3, the bucket is full: ``tokens_r = burst * 256`` and
   the new last time is ``T``. Otherwise let ``d`` be ``T - last`` modulo
   65,536, read as a signed 16-bit value. If ``d <= 0``, the elapsed time
   ``e`` is 0 and the last time is kept; otherwise ``e = d`` and the new last
   time is ``T``. Then
   ``tokens_r = min(tokens + ((e * rate) >> backoff), burst * 256)``.
2. Conformance. If ``tokens_r >= L * 256`` the packet conforms and the new
   tokens are ``tokens_r - L * 256``. Its color is yellow when the new tokens
   are below ``yellow * 256``, and green otherwise. If not, the packet is red
   and the tokens stay at ``tokens_r``.
3. Backoff. A red packet adds one to the streak. A red packet that finds the
   streak at 3 also raises the backoff by one, to at most 7. A green or yellow
   packet clears the streak, and lowers the backoff by one (not below 0) when
   ``tokens_r`` equals ``burst * 256``.

``burst`` and ``yellow`` come from the policy entry of the descriptor's class
at the time of the lookup. ``rate`` is the flow's own, set when it was
inserted.

Green packets pass. Yellow packets pass and are marked. Red packets follow the
class's exceed action: 0 drop, 1 pass and mark, 2 pass, 3 drop.

A policed descriptor that misses is not metered. It follows the class's miss
action: 0 pass, 1 pass and mark, 2 or 3 drop. Its color is 3.

Sketch and insertion
--------------------

Each shard counts the packets of flows that are not resident in a count-min
sketch of two rows of 256 16-bit counters. A policed descriptor that misses
adds one, saturating at 65,535, to counter ``H[65:58]`` of row 0 and counter
``H[73:66]`` of row 1. A hit changes no counter. The descriptor is a heavy
hitter when the smaller of its two counters, after the increment, is at least
the shard's threshold and the threshold is not zero. The verdict's heavy bit
reports this.

Counters are stored four to a 64-bit word: counter ``x`` of a row lives in
word ``x[7:2]``, bits ``16*x[1:0] + 15`` to ``16*x[1:0]``. Every
``epoch_cycles`` core cycles (an epoch tick) each counter is halved. A word
that has not been written for 15 or more epoch ticks reads as zero. The value
of a counter is therefore the value last written into its word, shifted right
by the number of epoch ticks since that write, or zero after 15 ticks. The
epoch counter starts when the SRAM clear ends and restarts when
``epoch_cycles`` is written. After a core reset, a miss granted
``epoch_cycles`` + 123 or more core cycles after the first ``core_clk`` edge
after the release sees the first tick, and one granted earlier does not. After
a write, a miss granted ``epoch_cycles`` + 3 or more core cycles after the
grant of the write sees the first tick of the new period, and one granted
earlier does not. A tick of the old period is given only if a miss granted two
core cycles after the write would see it.

A heavy hitter whose class has ``insert_enable`` set requests its insertion.
The request carries the tag, the way indices, the extended time, and the
class's rate and burst at that moment. A request is dropped when the same tag
is already queued or being inserted, and is then not counted, even when the
queue is full. A request that finds the four-entry queue full is dropped and
counted. The insertion engine takes the oldest request from the queue as soon
as it is idle, also when it has no free cycle, so that up to five requests
wait under full load.

The insertion engine works on one request at a time and uses only the cycles
in which no descriptor enters the shard. Under full load, insertion starves.
Each step reads the slots like a lookup and sees every update before it.

- If the flow is already resident, the request ends without effect.
- If one of the flow's four slots is empty, the flow is written into the
  lowest such way and an insertion record is sent. Its state is: tokens
  ``burst * 256``, the requested rate, last time the requested ``T``, age the
  number of age steps since the request (at most 3), backoff 0, streak 0.
- Otherwise the flow displaces the resident of one slot, which moves to the
  stash and is placed next, at one of its own other ways. A flow in the stash
  stays resident: lookups hit it and update it.
- If the flow in the stash finds none of its other slots empty after eight
  displacements, it is evicted, and an eviction record is sent.

Every flow's state moves with it. A flow that is looked up while it is moved
is metered from its latest state.

Policy table and registers
--------------------------

Each shard has ``POLICY_CLASSES`` policy entries (8 in this build) in
flip-flops, reset to zero.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - ``rate``, 1/256 byte per tick, given to flows of the class at insertion
   * - 31:12
     - ``burst``, bytes
   * - 51:32
     - ``yellow``, bytes
   * - 53:52
     - ``exceed_action``
   * - 55:54
     - ``miss_action``
   * - 56
     - ``insert_enable``
   * - 63:57
     - zero

Bits 63:57 are not stored. A ``WRITE_POLICY`` ignores them and a
``READ_POLICY`` of the upper half returns them as zero.

.. list-table:: Shard parameters
   :header-rows: 1

   * - address
     - name
     - width
     - reset
   * - 0
     - ``threshold``
     - 16
     - 64
   * - 1
     - ``epoch_cycles``
     - 24
     - 65,536 (values below 16 act as 16 and read back as written)

``WRITE_PARAM`` keeps the low 16 or 24 bits of its data and ignores the rest,
with no error.

.. list-table:: Shard counters (32 bits, wrapping, reset to zero)
   :header-rows: 1

   * - address
     - counts
   * - 0
     - policed descriptors
   * - 1
     - hits
   * - 2
     - verdicts with pass
   * - 3
     - verdicts with mark
   * - 4
     - verdicts with drop
   * - 5
     - insertions
   * - 6
     - evictions
   * - 7
     - insertion requests dropped because the queue was full
   * - 8
     - flow records dropped during a host reset

A counter is read with ``READ_COUNTER``. From release 1.1 it can also be read
and restarted from zero with ``READ_CLEAR_COUNTER`` (see Counter clears).

Configuration
-------------

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - address
     - reply data
     - release
   * - 1
     - ``WRITE_POLICY``
     - class
     - 0
     - 1.0
   * - 2
     - ``READ_POLICY``
     - [4:0] class, [5] upper half
     - entry bits [31:0], or [63:32] when address[5] is set
     - 1.0
   * - 3
     - ``WRITE_PARAM``
     - parameter
     - 0
     - 1.0
   * - 4
     - ``READ_PARAM``
     - parameter
     - value
     - 1.0
   * - 5
     - ``READ_COUNTER``
     - counter
     - value
     - 1.0
   * - 6
     - ``READ_CLEAR_COUNTER``
     - counter
     - value, and the counter restarts from zero
     - 1.1

Any other opcode, or an address out of range (a class of ``POLICY_CLASSES``
or more, other address bits set, a parameter above 1, a counter above 8), has
no effect and returns a reply with the error bit set and data zero.

Ordering with lookups: the shard takes descriptors one per cycle in a fixed
order (its slots). A configuration write takes effect for every later slot and
for no earlier one. A read returns the value after every earlier slot.

Reply credits
~~~~~~~~~~~~~

Every executed configuration descriptor produces one reply. There are four
reply credits. When a configuration descriptor is granted its shard, it takes a
credit. When none is left it is not executed, its verdict has the refused bit,
and it produces no reply. When several configuration descriptors are granted in
one cycle, credits go to them in order of shard number. A credit returns after
the host takes the reply. A configuration descriptor granted at the sixth or a
later ``core_clk`` edge after the ``host_clk`` edge at which the host takes a
reply can use that reply's credit. Replies are never lost while the host is out
of reset. With ``tlm_ready`` high, a reply is valid on the port at most 38 core
cycles after its descriptor's grant.

Counter clears
~~~~~~~~~~~~~~

``READ_CLEAR_COUNTER`` is added in release 1.1. It takes the address of
``READ_COUNTER`` and returns the same data and error bit, the counter's value
after every earlier slot (the reply's opcode field carries 6). In the same
cycle the counter restarts from zero. An event that the counter counts in
that cycle is kept in the new count, because the reply does not include it.
Each clear therefore returns the events counted since the previous clear of
the counter that took effect (or since the core reset), and no event is lost
or counted twice.

Over any run, the values returned by the clears of a counter, plus a final
``READ_COUNTER``, add up to the events that the counter saw, modulo 2^32
since the counters wrap. A counter must be read or cleared at least once in
2^32 core cycles (5.3 s at 800 MHz) for each value to be unambiguous. The sum
starts at the last core reset, which zeroes every counter and discards the
replies still in flight. A reply that the host takes after ``core_rst_n`` is
asserted, before ``tlm_valid`` falls, belongs to the run before the reset.

A clear with an address out of range behaves as a ``READ_COUNTER`` out of
range. It returns the error bit and data zero, and clears nothing. A clear
that is refused, for want of a reply credit or while the host is down, is not
executed and clears nothing.

A host reset is the one exception to the sum. A clear that took effect before
the host reset reached the shard, and whose reply is then discarded, has still
restarted its counter, so the count that it carried is lost to the host. Only
a clear that holds a reply credit can be lost this way, which makes at most
four lost clears per host reset. Whether a clear near a host reset takes
effect is decided in its last pipeline cycle by the host-down state as the
shard registers it, which follows ``host_rst_n`` by a few core cycles, and not
by the window of the Resets table. Counting core clock edges from a clear's
grant (two edges after its acceptance if it does not wait) to the last edge
before ``host_rst_n`` falls, a clear has taken effect when the count is 5 or
more, and has cleared nothing when it is 3 or less. At a count of 4 either
can happen, as ``host_rst_n`` reaches the core domain's registers at the
third or the fourth ``core_clk`` edge after its fall. A clear that clears
nothing this way has its reply discarded.

Host software cannot tell which of its unanswered clears took effect, so it
should treat a host reset as the restart of its totals. For example, it can
close its totals at the reset and start new ones that include the value of
the first clear of each counter after it. That value holds the events since
the last clear that took effect before the reset, the flow records dropped
during the host reset among them.

Telemetry
---------

.. list-table:: Telemetry word
   :header-rows: 1

   * - bits
     - insertion record (type 1), eviction record (type 2)
     - reply (type 3)
   * - 63:60
     - type
     - type
   * - 59:57
     - shard
     - shard
   * - 56
     - way [1]
     - error
   * - 55
     - way [0]
     - opcode [3]
   * - 54:52
     - index [6:4]
     - opcode [2:0]
   * - 51:48
     - index [3:0]
     - zero
   * - 47:32
     - tag [47:32]
     - request identifier
   * - 31:0
     - tag [31:0]
     - data

An insertion record gives the flow's first slot. An eviction record gives the
slot that the evicted flow had last left. Replies from one shard leave in
slot order. Flow records of one shard leave in the order in which the shard
makes them. Between shards, and between records and replies, the order is
free. Flow records use at most 12 of the 16 FIFO entries. When those are
taken, the insertion engine waits.

Resets
------

Each reset is asserted asynchronously. In each clock domain its assertion and
its release reach the registers through a two-flop synchronizer, so the domain
is cleared at the third or the fourth edge of its clock after the assertion,
as the assertion falls early or late in the cycle. Registers work normally at
the edges before. Only ``ingL_ready`` and ``tlm_valid`` fall with the pin,
within one core cycle. At power-up the registers hold no defined value until
the clearing edge, which is the third, so ``vrdL_valid`` must be ignored at the
first three ``core_clk`` edges after power-up with ``core_rst_n`` asserted,
while ``ingL_ready`` and ``tlm_valid`` are held low by their gates.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 8 core cycles
     - Clears the core domain. A verdict driven before the clearing edge is
       valid at the edge after it is driven: one driven before the assertion
       or at the first two ``core_clk`` edges after it (three, when the
       clearing edge is the fourth) is given, for a descriptor accepted before
       the assertion. ``vrdL_valid`` is low from the clearing edge on, and the
       descriptors still in flight then are lost with no verdict. Every
       ``ingL_ready`` falls as the reset is asserted and stays low while the
       shards clear their tag and sketch SRAMs. It is first high again at the
       133rd or the 134th ``core_clk`` edge after the release, as the release
       falls early or late in the cycle, and every other count from the
       release moves with it. The telemetry FIFO is emptied, and
       ``tlm_valid`` falls, at the clearing edge of the host domain.
   * - ``host_rst_n``
     - 4 host cycles
     - Clears the host domain and empties the telemetry FIFO. ``tlm_valid``
       falls as the reset is asserted. After the core domain's clearing edge,
       while the reset is asserted and for 64 core cycles after its release
       there, every configuration descriptor granted is refused, replies still
       in flight are discarded, and flow records produced by the shards are
       dropped and counted (counter 8). A record made before this time is either delivered after it or
       dropped and counted, unless it is already in the telemetry FIFO, where
       it is lost and not counted. All reply credits are restored at the end
       of those 64 cycles.

After either reset, ``tlm_valid`` stays low until both domains are out of
reset. Verdicts and lanes are not affected by a host reset.

The lengths cover the other clock: eight core cycles are five host cycles,
and four host cycles are six core cycles, so each reset is seen by three or
more cycles of both synchronizers.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - One flow on consecutive cycles
     - Each update starts from the state of the one before, in slot order.
   * - One flow on two lanes, timestamps out of order
     - Both are metered in slot order. The later one gets no refill and the
       last time stays at the newer time.
   * - Two lanes to one shard in one cycle
     - Round-robin: priority starts at the lane after the one granted last by
       that shard (lane 0 first after reset). The loser waits in its queue.
       Its verdict is later by the wait, and lane order holds.
   * - Lookup of a flow being moved or displaced
     - The lookup hits and is metered from the flow's latest state.
   * - Configuration write and a lookup of that class
     - The slot order decides. A lookup in a later slot sees the new entry.
   * - Two flows in one sketch word
     - Both increments count, in slot order.
   * - Counter read under telemetry backpressure
     - The read takes a credit or is refused. Its reply waits for the host.
   * - Epoch tick and a sketch update in flight
     - The tick halves every counter, including those being updated.

From release 1.1, a counter clear meets other events as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Insertion or eviction near a clear
     - Insertions and evictions are not tied to slots, so one counted near a
       clear falls either in the clear's value or in the next read or clear
       of the counter, never in both and never in neither. Only the sum is
       specified.
   * - Lookup, or insertion request dropped because the queue was full, in
       the slot next to a clear
     - These are counted in slot order and never in a clear's own cycle. One
       in the slot before the clear is in its reply, and one in the slot after
       is in the new period.
   * - Flow record dropped during a host reset, and a clear of counter 8
     - Records are dropped and counted only while the host is down, when no
       clear takes effect, so the two never meet. The first clear of counter 8
       after the host reset includes the records dropped in it.
   * - Two clears of one counter in consecutive slots
     - The first returns the count. No slot lies between them, so the second
       returns zero, or one for counter 5 or 6 when an insertion or eviction
       was counted between the two.
   * - Clear refused for want of a reply credit
     - The clear is not executed and clears nothing. Its verdict has the
       refused bit and it has no reply.
   * - Clear whose reply is discarded by a host reset
     - If the clear took effect before the host reset reached the shard, its
       count is lost to the host. Otherwise it cleared nothing. See Counter
       clears for the cycles.
   * - Core reset during a clear
     - Every counter is zeroed and the clear's reply, if still in flight, is
       discarded. Counting and the sum of clears restart at the reset.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - release
     - change
   * - 1.0
     - First release.
   * - 1.1
     - ``READ_CLEAR_COUNTER`` (opcode 6) reads a shard counter and restarts it
       from zero (Configuration, Counter clears), and the second table of
       Requests that meet gives the cases in which a clear meets other
       events. With a counter address of 0 to 8, opcode 6 now returns the
       counter's value without the error bit. Out of range it returns the
       error bit and data zero, as any opcode does. Nothing else changes.
