Verification
============

The testbench ``fpe_tb`` holds one ``fpe_top`` and drives it only at its
ports. It sends descriptors on the four lanes, takes telemetry words with a
chosen pattern of ``tlm_ready``, pulses both resets, and hands every verdict,
reply and flow record to the transaction-level model ``fpe_model``, which
follows the interface specification. The model allows the timing freedom
that the specification leaves. The epoch tick of the sketch may fall up to 12
cycles either side of the cycle that the model assumes after each restart, and
an age step up to 160 cycles either side. Where that freedom could hide an
error, the testbench checks the outcome directly.

The shard is verified through the same testbench. In the sign-off of the
shard every instance of ``fpe_shard`` in the top carries the mutant, so a
change at a shard port counts only where it reaches a port of the top.

The RTL's own checks (the assertions of the shard, its meter, insertion
engine, configuration unit and sketch, and of the arbiter, the verdict
return and the telemetry FIFO) run from the first edge at which their reset
has been seen asserted. Before it the power-up state is undefined, and in
the top's gate-level runs, where the shards are simulated as RTL behind the
top's netlist, a shard's reset is the top's synchronized copy, which
asserts only at an edge. In the shard's units the flag that starts them is
a patch of the revised sources (``eco/clear``), since the base shard was
laid out from the RTL without it; synthesis reads the RTL without its
assertions, so the flag makes no gate.

Runs
----

Each run is one entry of the bench plusargs of both design files, and each
ends with ``BENCH PASS``. The twelve runs together must stay under 40 seconds
of simulation, because the gate-level and mutants groups repeat them.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus and checks
   * - ``+test=workload +seed=1``
     - four lanes to four different shards in every cycle, which gives the
       lookup rate, latency and power window
   * - ``+test=contention +seed=2``
     - lanes that meet at one shard, and the round-robin order
   * - ``+test=reset_core +seed=3``
     - core resets under traffic, with a reset in each cycle of a reply's way,
       verdicts due at the three edges after each assertion and a telemetry
       word held across it
   * - ``+test=reset_host +seed=4``
     - host resets while replies and flow records are in flight, and the
       credits that come back after them
   * - ``+test=reset_both +seed=5``
     - both resets at random offsets from each other
   * - ``+test=sketch +seed=6``
     - sketch increments, heavy flags, epoch halving of every word of both
       rows, and restarts of the epoch counter
   * - ``+test=displace +seed=7``
     - insertion into full slots, displacement, eviction and the full
       insertion queue, then insertion after a long wait behind a flood of
       the shard or a telemetry hold
   * - ``+test=time +seed=8``
     - the time counter, swapped timestamps and the 13-bit wrap
   * - ``+test=backpressure +seed=9``
     - reply credits while the host holds ``tlm_ready`` low
   * - ``+test=meter +seed=10``
     - refill, colours, backoff, every slot of every way, the exact cycle of
       the age step, and displacement chains whose moves are written at a
       step edge and away from one
   * - ``+test=config +seed=11``
     - every opcode and address bit, and configuration writes between lookups
   * - ``+test=random +seed=12``
     - random traffic, configuration and backpressure

Directed checks
---------------

The sketch run reads each of the 64 words of each row once, one epoch tick
after its last write. Shard 0 tests row 0 and shard 1 tests row 1. In each
word a flow of 4 misses and a flow of 8 misses share a counter of 12 in the
other row, so the tested row gives the smaller count. With a threshold of 5
the first flow must read 3 and stay below it, and the second must read 5. A
word that is not halved, or halved twice, turns one of them. Every read lies
well away from a tick, so the model judges the heavy flags.

The interface specification does not say whether a write of ``epoch_cycles``
that falls in the cycle of a tick still gives that tick. The design restarts
the count without it, and the testbench checks the heavy flag itself. Four
writes of an epoch of 64 cycles are sent exactly 64 cycles apart, so that each
lands on the tick that the one before set up. A flow of 64 misses must then
still be heavy against a threshold of 40 half an epoch after the last write.

The testbench has no cell delays, so a reset reaches the registers of each
domain at the third edge of its clock after the assertion, the clearing edge
(the interface specification, Resets, allows the fourth as well, and so
does the reset timing check below). The testbench asserts the core reset
between two edges, and the model keeps the core domain running until the
clearing edge. The verdicts due at the first three edges after the assertion,
for descriptors granted before it, are checked against the model like any
others. At the clearing edge the model drops the descriptors still in flight
and clears its state, so a verdict after it fails as a verdict with no
descriptor due. The reset_core run counts the verdicts at each of the three
edges and the telemetry words held across an assertion, and fails if any
count is zero. A word that the host holds at a core reset must stay on
``tlm_data`` up to the third ``host_clk`` edge after the assertion, and
``tlm_valid`` must be low from the fourth. A host edge at the very instant of
the assertion is not counted and lets the FIFO empty one edge sooner. Every
``ingL_ready`` must be low 1 ps after the core reset's pin falls, and
``tlm_valid`` 1 ps after the host reset's. In the core domain a host reset
refuses configuration descriptors granted from the fifth core edge after its
assertion. Those granted up to the
third are executed and their replies discarded, and one granted at the fourth
may be either, as the clearing edge is the fourth when the first flop of the
synchronizer resolves late.

An age step reaches every slot in the same cycle. The meter run reuses the
rate-0 flows that fill every slot, sweeps 400 of them across a step with one
read in each cycle, and takes the first read that finds a full bucket as the
step. Every read before it must find the bucket empty and every read from it
full. One step later, flows of age group 6 of way 2 in shards 4 to 7 are read
at the same offsets. These flows have age 2. The two reads before the step
must find the bucket empty and the two from it must find it full. One more
step later, four other flows of that group, of age 1, are read in the first
four cycles that see the step. They reach age 2, so all four must find the
bucket empty.

An age moves with its state and takes every step, also at the edge where the
state is written. The meter run checks this on moves. A new flow whose four
slots hold rate-0 flows makes the insertion engine displace them in a chain,
which ends in an eviction. The moved flows have an empty bucket and age 3, or
in two chains age 2, as they are read once more just after the third step
edge before the move. A move on a step edge adds that step, so after the chain
every flow of it must find a full bucket. The engine steps only in cycles in
which no descriptor enters the shard. The testbench therefore keeps the shard
busy with lookups of another flow and leaves one cycle in 16 free, so that
each step of the chain takes a known cycle. A step whose free cycle lies five
cycles before the first read that sees an age step writes its move at the
step edge. The engine takes its victims in turn from way 0, so the chain of a
new flow with the slots of the set goes round the set twice, and that of a new
flow of another fold goes round it once and leaves by the new flow's way 1
slot. The table gives the six chains.

.. list-table::
   :header-rows: 1

   * - shard
     - way and index of the move
     - age at the move
     - move written at
   * - 0
     - 2, 114
     - 3
     - the step edge one step after the sweep
   * - 1
     - 1, 17
     - 2
     - the step edge one step after the sweep
   * - 3
     - 3, 8
     - 2
     - the step edge one step after the sweep
   * - 0
     - 0, 95
     - 3
     - no step edge
   * - 2
     - 3, 40
     - 3
     - no step edge
   * - 0
     - 3, 127
     - 3
     - the step edge two steps after the sweep

The six slots are those of mutants 8, 102, 6, 107, 90 and 97 (Mutants).

An inserted flow's last time is the time of its request and its age counts
from the same moment, however long the insertion engine waited. The displace
run ends with both legal causes of a wait. A new flow of shard 2 misses at
edge 5 of a flood that leaves the shard no idle cycle until edge 40,005, so it
is inserted with a time about 40,000 ticks old. Then 32 new flows of shard 7
miss 60 cycles apart while the host holds ``tlm_ready`` low for 40,000 cycles.
The record entries of the telemetry FIFO fill, the engine waits, and the
requests queued behind it are carried out only when the host resumes. Every
flow has a rate of one byte per tick and a burst of 3,000 bytes, and is then
sent 64 bytes every 128 cycles, which is half its rate. The flooded flow is
sent during the hold, which changes none of its verdicts. Besides the model's
check of each verdict, the run counts the colours itself. All 200 verdicts of
the flooded flow must be green and none of the 1,920 verdicts of the 32 flows
may be red. At least one request must also have been dropped for a full queue
during the hold, which shows that the queued requests waited for the host.

Reset timing
------------

Zero-delay simulation clears every register of a domain at one edge, so it
cannot show where in the cycle a reset reaches them. ``make
check-reset-timing`` runs a delay model of the RTL under Icarus
(``tb/fpe_reset_timing_tb.sv`` and ``scripts/reset_timing_sim.sh``). It is
not a simulation of the netlist. The cells have no delays and every flop is
ideal. The script gives the register copy of each reset synchronizer
(``reset_out_n``) a transport delay to the registers, one for the assertion
and one for the release, which the bench sets per instance. The reset pins
reach the synchronizers' first flops and the port gates with no delay, so the
edges are counted from the fall as it arrives there.

A change of a register copy less than 40 ps before or 20 ps after an edge of
its clock fails, since it could leave a register metastable. These are the
setup and hold of ``DFFHQNx1`` at the typical corner and the slowest data
slew, rounded up. The synchronizers' first flops are ideal too, so they take
a fall 25 ps before an edge at that edge, and the bench then allows the
clearing edge to be the fourth.

Each run sweeps the core reset's fall over 13 offsets from 25 to 1,150 ps
before a core edge and over 21 offsets from 25 to 1,950 ps before a host edge.
In each of these 34 cases a counter reply waits in the telemetry FIFO with
``tlm_ready`` low, and each lane sends a lookup to its own shard in every
cycle, so four verdicts are due at every edge. The bench checks each verdict
at 13 cycles after its acceptance, the verdicts due at the first three core
edges after the assertion and none after them, ``ingL_ready`` low from the
first edge, the held word up to the third host edge and ``tlm_valid`` low
from the fourth, and an empty FIFO after the reset. The check ends with
``RESET TIMING PASS`` and takes about a minute.

The constraints bound the register copy as a register path, from a clock
edge to within the period less setup. The check runs three delays in each
domain, the hold time, the middle of that range and the period less setup.
``make check-reset-timing-bad`` runs the same bench on the RTL before the
synchronous assertion, whose register copy the pin cleared asynchronously.
That copy was bounded only by one core period from the pin, so the delays
there are 0, 625 and 1,250 ps in both domains, and the run must fail.

.. list-table:: Reset timing results (34 offsets per row)
   :header-rows: 1

   * - RTL
     - core and host delay (ps)
     - verdicts at core edges 1, 2 and 3 after the assertion
     - ``tlm_valid`` falls at host edge
     - offsets with a change in a window
     - result
   * - now
     - 20 and 20
     - 4, 4 and 4
     - 3
     - 0
     - pass
   * - now
     - 615 and 980
     - 4, 4 and 4
     - 3
     - 0
     - pass
   * - now
     - 1,210 and 1,960
     - 4, 4 and 4
     - 3
     - 0
     - pass
   * - before
     - 0 and 0
     - 4, 0 and 0
     - 1
     - 3
     - fail
   * - before
     - 625 and 625
     - 4, 0 and 0 at 17 offsets, 4, 4 and 0 at 17
     - 1 at 24 offsets, 2 at 10
     - 4
     - fail
   * - before
     - 1,250 and 1,250
     - 4, 4 and 0
     - 1 at 13 offsets, 2 at 21
     - 4
     - fail

With the longest delay the RTL before gave a verdict at the second edge for a
descriptor that was in flight at the assertion, at every offset, and with 625
ps the clearing edge moved with the offset. A delay of 1,230 ps on the
present RTL, beyond the register path's bound, fails at every offset.

The model does not delay the reset pins' own paths to the first flops and to
the ``ingL_ready`` and ``tlm_valid`` gates. The constraints bound each of
these to one core period from the clock edge less the clock's insertion delay
(about 0.55 ns at the slow corner). Counted from the pin, a later arrival at
the first flop can move the clearing edge to the fourth, as the interface
specification allows, and a later gate can leave ``ingL_ready`` high at the
first edge after a fall just before it. The host reset's timing in the
core domain is checked only by the zero-delay runs.

Mutants
-------

The numbers are the rows of the table that the mutants group writes into its
run folder (``mutants/mutants.csv``). A shard mutant lies in every shard, and
a top mutant lies in the flattened top, shards included. The table lists the
survivors of release 1.0 under the numbers of its draws, from mutant 3 to
mutant 12, and then the survivors of the draws on the present RTL, in which
every register that carries an age takes the step of the edge that loads it.
Top mutant 13 of the present draw is the change of release 1.0's mutant 12,
and shard mutants 3 and 27 are drawn again under the same numbers. A survivor
that no port can show is given the reason.

.. list-table::
   :header-rows: 1

   * - mutant
     - level
     - place and change
     - before
     - now
   * - 3
     - shard
     - ``fpe_shard_cfg``, ``first_data``: bit 28 of the parameter write's
       data stuck at 0 where it enters the reply entry
     - survived
     - survives, no port can differ (below)
   * - 27
     - shard
     - ``fpe_shard``, ``slot_free_s3``: ``!clearing`` stuck at 1
     - survived
     - survives, no port of the top can differ (below)
   * - 103
     - shard
     - ``fpe_sketch``, enable of the clock gate of age group 4 in row 1:
       ``epoch_tick | clear_active`` inverted
     - survived
     - caught by the sketch run (every word of both rows)
   * - 104
     - shard
     - ``fpe_sketch``, ``group_write`` of age group 4 in row 1: the group
       compare stuck at 1
     - survived
     - caught by the sketch run (every word of both rows)
   * - 105
     - shard
     - ``fpe_sketch``, age of word 59 in row 0: the increment of 1 inverted
       to 0
     - survived
     - caught by the sketch run (every word of both rows)
   * - 106
     - shard
     - ``fpe_sketch``, ``epoch_tick``: the restart condition stuck at 0, so
       a write of ``epoch_cycles`` on a tick still gives the tick
     - survived
     - caught by the sketch run (restarts on a tick)
   * - 4
     - top
     - ``fpe_lane`` of lane 0, ``ready``: the core reset stuck inactive
     - survived
     - survives, no port can differ (below)
   * - 12
     - top
     - ``fpe_way_bank`` of way 2 in shard 5, clock gate of age group 6:
       ``core_clk`` inverted at its clock pin
     - survived
     - drawn as mutant 13 (below)
   * - 6
     - shard
     - ``fpe_pkg``, ``age_after`` in the write of the age of way 3, index 8:
       bit 0 of the constant 1 inverted in ``age + 2'd1``
     - survived
     - caught by the meter run (a move at age 2 on a step edge)
   * - 102
     - shard
     - ``fpe_pkg``, ``age_after`` in the write of the age of way 1, index 17:
       ``age != 2'd3`` stuck at 0
     - survived
     - caught by the meter run (a move at age 2 on a step edge)
   * - 8
     - top
     - ``fpe_pkg``, ``age_after`` in the write of the age of way 2, index 114
       in shard 0: bit 1 of the constant 3 inverted in ``age != 2'd3``
     - survived
     - caught by the meter run (a move at age 3 on a step edge)
   * - 13
     - top
     - ``fpe_way_bank`` of way 2 in shard 5, clock gate of age group 6:
       ``core_clk`` inverted at its clock pin
     - survived
     - caught by the meter run (flows of age 1 read from the age step)
   * - 90
     - top
     - ``fpe_pkg``, ``age_after`` in the write of the age of way 3, index 40
       in shard 2: ``write_age[0]`` stuck at 0 on the input without a step
     - survived
     - caught by the meter run (a move at age 3 away from a step edge)
   * - 97
     - top
     - ``fpe_pkg``, ``age_after`` in the write of the age of way 3, index 127
       in shard 0: ``age != 2'd3`` inverted
     - survived
     - caught by the meter run (a move at age 3 on a step edge)
   * - 107
     - top
     - ``fpe_pkg``, ``age_after`` in the write of the age of way 0, index 95
       in shard 0: ``write_age[0]`` stuck at 0 on the input without a step
     - survived
     - caught by the meter run (a move at age 3 away from a step edge)

Mutant 3 changes only bit 28 of the data that a ``WRITE_PARAM`` stores in its
reply entry at stage 4. For every other opcode the bit is already zero, and a
``READ_POLICY`` takes its data through the other input of the mutated
multiplexer. The parameter write at stage 9 reads bits 23:0 of the entry. At
stage 10 the entry's data is replaced by the reply data of zero, in the same
cycle that marks the entry complete, and a reply leaves only from a complete
entry. No register that reaches a port ever reads the bit.

Mutant 27 makes a free slot of every cycle without a request, also during the
clear. The insertion engine takes a free slot only while it holds a request.
The clear follows every core reset, which empties the insertion queue and
returns the engine to idle, and requests come only from lookups. The top opens
its lanes only after every shard has cleared (``lanes_enabled`` follows
``init_done``), so no lookup reaches a shard during its clear and the engine
stays idle. Outside the clear the mutated term is 1 in the design as well. A
shard on its own could show the mutant only through a request during the
clear, which an assertion in the shard forbids.

Mutant 4 lets the ready flop of lane 0 take ``lanes_enabled`` and its queue
count at the clearing edge of a core reset instead of 0. ``lanes_enabled`` is
cleared at that same edge, so from the next edge on the flop holds 0 as in the
design. In the cycle between, the flop reaches ``ing0_ready`` only through its
gate with the core reset's gate copy, which falls with the pin, and inside the
lane it feeds only the next value of the flop. The gate copy stays low until
two edges after the release, at least 8 cycles after the assertion, so no
port can differ.

Mutant 13 moves the update of the 16 ages of that group to the falling edge
of ``core_clk``, half a cycle before the step edge. Writes of those ages are
already covered by the forwarding of the slot seven ahead. The read that
takes its age entry at the step edge, the third that sees the step, then adds
the step to an age that has already taken it. A flow of age 2 reads 3 either
way, so only a flow of age 1 shows the mutant, with a full bucket at age 3.

Mutants 6, 8, 97 and 102 change the age written into one slot only when the
write falls on a step edge, and mutants 90 and 107 only when it does not and
the age is odd. The meter run moves flows of age 2 or 3 into those slots, so
that a wrong age shows as an empty bucket at the next read.

.. list-table:: Mutants group results (caught of drawn)
   :header-rows: 1

   * - level
     - draw
     - release 1.0
     - now
   * - shard
     - all modules
     - 28 of 30
     - 28 of 30
   * - shard
     - control logic
     - 16 of 20
     - 20 of 20, and one more proved equivalent
   * - top
     - all modules
     - 28 of 30
     - 29 of 30
   * - top
     - control logic
     - 20 of 20
     - 20 of 20

Release 1.1
-----------

The testbench of release 1.1 is the patched copy (``make eco-clear-src``).
It keeps the twelve runs and adds the counter clears to two of them, so that
the runs still fit the 40 seconds.

.. list-table::
   :header-rows: 1

   * - run
     - added stimulus and checks
   * - ``+test=config +seed=11 +clear=directed``
     - a core reset 0 to 15 cycles after a clear; lookups in the slots either
       side of a clear of counters 0 to 4; slots swept across an insertion
       and an eviction so that the event falls in the clear's own cycle, with
       two clears in a row; dropped insertion requests either side of a
       clear; two clears in consecutive slots; a clear refused for want of a
       credit; clears near a host reset (lost, stopped, and counters 5 and 8
       with records dropped); a clear out of range
   * - ``+test=random +seed=12 +clear=sustained``
     - random traffic with clears of all nine counters in all eight shards,
       a host reset and a final ``READ_COUNTER`` of each, and the sum rule
       checked on every counter

The model predicts the replies of clears from the events that each counter
saw less what earlier clears took out. Counters 0 to 4 are predicted
exactly. Counters 5 to 8 are checked within the ranges that
``READ_COUNTER`` already allows, because the time of an insertion is free.
A clear near a host reset is taken as lost, stopped or either by its time
against the reset (interface specification, Counter clears). Each new check
was seen to fail on a deliberately broken copy of the patched RTL or of the
test, and no broken copy is kept.

Sign-off's function groups on the patched RTL pass: shard 28 of 30 and 20 of
20 mutants caught, top 29 of 30 and 20 of 20, with the survivors of the
table above and none in the new logic. A mutant in the new logic,
``counter_clear[0]`` stuck at 0, was proved equivalent: synthesis splits the
counter's clear and increment into two write enables, and the mutant reaches
only the increment's, which differs only for a lookup counted in the clear's
own cycle, which cannot happen.
