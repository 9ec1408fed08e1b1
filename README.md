# Lightship-FPE

Lightship-FPE is the ingress per-flow policing engine of a DDoS-scrubbing line
card. Four lanes of packet descriptors are hashed to eight shards, each flow is
found in a four-way cuckoo table, metered by a token bucket with multiplicative
rate backoff, and given a verdict on its own lane, in order. A count-min sketch
flags heavy hitters for insertion, and configuration descriptors write the
policy tables and read counters over a 64-bit telemetry bus on the host clock.

The design is built in ASAP7 at 800 MHz as two levels: the shard `fpe_shard`
(ten SRAMs, hardened once and placed eight times as `u_shard0` to `u_shard7`)
and the top `fpe_top`. Measured size (implementation plan, Measured size),
in standard cells without taps, fill, SRAMs or shard blocks: 39,224 placed
per shard and 27,329 at the top, 341,121 in all (396,706 final: 44,829 a
shard and 38,074 at the top), against the hand-off sheet's 26,000, 16,000
and 224,000. Release 1.1's ECO adds 350 cells to the shard, 2,800 over the
eight copies.

<img src="doc/images/fpe_top_route.png" width="480" alt="routed base top of release 1.2 on the repaired RTL, release run 5">

The routed base top of release 1.2 on the repaired RTL (release run 5,
`make top-route-image`): shards in two rows facing the spine, lane logic at
the west end, the monitor keep-out a fifth of the way in, verdict and
telemetry logic at the east end. The I/O ECO revision `fpe_top_eco`
(doc/images/fpe_top_eco_route.png, `make top-eco-io-route-image`, release
run 5) has the telemetry pins on the east edge. The revised shard of release run 5 is
doc/images/fpe_shard_clear_route.png (`make shard-eco-clear-route-image`).

## Releases

| release | commit | delivers | signed off by |
|---|---|---|---|
| RTL freeze | `53f1d2f` | the RTL of release 1.0 | |
| 1.0 | `ee06325` (README at `45840cc`) | the shard `fpe_shard`, the base top `fpe_top` and the I/O ECO revision `fpe_top_eco` | release run 2 (runs/release_2.rst): `SIGNOFF PASS fpe_shard`, both tops SIGNOFF OPEN on their DRC `tool:` rows alone; `make signoff-1.0` at `fb5a2b3` repeats its sign-off runs |
| 1.1 | `fb5a2b3` (README at `99ffde6`) | `READ_CLEAR_COUNTER` as an ECO on the routed shard: the revised shard `fpe_shard_clear` and both top revisions on it, `fpe_top_clear` and `fpe_top_eco_clear` | release run 3 (runs/release_3.rst): `SIGNOFF PASS fpe_shard_clear`, both tops SIGNOFF OPEN on their DRC `tool:` rows alone, all seventeen own checks passed; `make -j3 signoff` at `fb5a2b3` repeats it |
| 1.2 | `ee12d26` (README at `ff28eb5`) | the repaired insertion age and resets on every level, and the top placed, clocked and routed again on the revised shard for area and power: the revised shard `fpe_shard_clear`, `fpe_top` and its I/O ECO revision `fpe_top_eco` | release run 5 (runs/release_5.rst): `SIGNOFF PASS fpe_shard_clear`, both tops SIGNOFF OPEN on their DRC `tool:` rows alone, all nineteen own checks passed; `make -j3 signoff` at `ee12d26` repeats it |

The repository's tags (`v1.0`, `rtl-freeze`) are not published, so the
table names each release by its commit. Releases 1.0 and 1.1 are built from
their own commits. From release 1.2 on, main's make files build release 1.2
only: the base shard from the repaired RTL and its clear ECO, then the top
on the revised shard with release 1.2's flow, so the targets
that built the top revisions of 1.0 and 1.1 on main are gone (`make
signoff-1.0`, `make handoff-1.0`, `TOP_ECO=0`, and the sign-off
configurations `fpe_top_clear` and `fpe_top_eco_clear`).

## Status

### Release 1.2 (main; not signed off while the DRC `tool:` rows stand)

Main holds the RTL of the present interface specification on every level.
An inserted flow's age counts from its request (Meter, Sketch and
insertion), and each reset reaches the registers of its domain through two
plain flops, with an asynchronously cleared chain only at the `ingL_ready`
and `tlm_valid` gates (Resets; implementation plan, Clocks, resets and
test).

What runs on this RTL:

- The testbench's twelve runs pass (`signoff run signoff/fpe_top.toml
  --only bench`: 16 of 16 items; runs so_bench2 to so_bench4). The displace
  run ends with a flow inserted after a 40,005-cycle flood (200 of 200
  green verdicts) and 32 flows inserted around a 40,000-cycle telemetry
  hold (no red verdict). The reset runs check the verdicts at the edges
  before the clearing edge against the model. The same 16 items pass in
  each top's whole sign-off run of release run 5 (below).
- `make check-reset-timing` passes. It is a delay model of the RTL with each
  synchronizer's register copy at the longest delay that its constraint
  allows and the core reset's fall swept over 34 offsets, not a netlist
  simulation (verification document, Reset timing). Its failing case,
  `make check-reset-timing-bad`, fails.
- `.ci/run` passed on clean clones with an empty HOME at nice 10: on
  `ee12d26` in 1,207 s, beside release run 5's sign-off runs, and on
  `baec3db` in 1,056 s.

#### Layout of release 1.2 (release run 5, runs/release_5.rst)

`make -j3 signoff` in release run 5's fourth build folder, in its fourth
session (clone at `6a376b2`, then `ee12d26`, which changes documents only),
found every stage up to date and made all three whole sign-off runs and
every own check, with the record in build/checks/signoff-1.2. The stages
were built on `ca3c1d3` (revised shard), `1a30cb0` (base top) and `bd43414`
(I/O ECO revision); no later commit changes a file that a stage reads.

| figure | specification | revised shard `fpe_shard_clear` | base top `fpe_top` | I/O ECO revision `fpe_top_eco` |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | `SIGNOFF PASS: 29 passed` | `SIGNOFF OPEN: 29 passed; open: drc` | `SIGNOFF OPEN: 29 passed; open: drc` |
| setup, worst over modes and corners | 0 or better | +22.2 ps | +9.5 ps (func SS) | +19.0 ps (func SS) |
| hold, worst over modes and corners | 0 or better | +3.7 ps | +4.4 ps (func FF) | +4.1 ps (func FF) |
| port skew (host clock) | at most 100 ps | | 96.8 ps | 98.4 ps |
| IR drop at sign-off | 0.5% shard, 2.5% top | 0.322% | 1.95% | 1.95% |
| spread IR drop (`make check-ir-spread`, VDD / VSS) | 2.5% | | 1.63% / 1.43% | 1.66% / 1.43% |
| power, workload window | | 56.16 mW | 470.43 mW | 470.43 mW |
| gate-level runs | every run | 24 of 24 | 24 of 24 | 24 of 24 |
| routing markers | 0 | 0 | 0 | 0 |
| DRC | no rule beyond a stock block's | 3 of 3 | 12,132 M4.W.3, the `tool:` row; stand-in passes | 12,132 M4.W.3, the `tool:` row; stand-in passes |
| ECO cells added, moved or resized | at most 3% | 348 added, 0 moved (0.71% of 48,901) | | 2 added, 66 moved, 1 resized (0.21%) |
| flat timing, register to register (func SS setup / func FF hold) | 0 or better | | +24.7 / +3.7 ps | +26.5 / +3.7 ps |

The other own checks passed in the same run: the shard views
against flat timing (kinder by at most 2.6 ps on judged pins, against
5 ps), the flow's extraction against sign-off's (0 of 111,330 pins and 0 of
18,358 endpoints more than 10 ps apart), SLVT share 2.9%, bumps, both
floorplans, pin order, the scan shift and four-state runs of both
revisions, and the DRC stand-in on both GDS. Equivalence is 6 of 6 at
every level, frozen 6 of 6 in the revised shard and the I/O ECO revision
and 4 of 4 in the base top, crossings 7 of 7 in both tops, and mutants 2 of
2 at every level (survivors 3 and 27 in the shard, 4 at the top).

The release 1.2 goals against release 1.1's base top (`fpe_top_clear`,
release run 3), from the base top's whole run:

| figure (the base top's own cells, as sign-off counts them) | release 1.1 | release 1.2 (release run 5) | change |
|---|---|---|---|
| standard cells, final | 39,554 | 32,506 | -17.8% |
| standard-cell area, final | 5,466.4 um2 | 4,893.5 um2 | -10.48% (target: at least -10%, at most 4,919.7: met) |
| the top's own power at the workload window (sign-off's 470.43 mW less eight revised shards at 56.16 mW) | 23.57 mW | 21.11 mW | -10.4% (target: lower, met) |
| setup / hold, worst over modes and corners at sign-off | +55.5 / +9.1 ps | +9.5 / +4.4 ps | |
| IR drop | 1.95% / 1.85% | 1.95% | |
| SLVT share | 5.5% | 2.9% (933 of 32,506, `make check-slvt`, final database) | |

### Release 1.1 (signed off)

Figures below come from release run 3 (runs/release_3.rst), which built
release 1.1 in a clone with an empty build folder from the committed files
(the base stages from a clean checkout of release 1.0's commit, the clone
then advanced to later commits before any stage that reads a changed file
had started, and `make -j3 signoff` of release 1.1 resumed on its build
folder over two sessions, ending at commit `fb5a2b3` with status 0). Where
a figure comes from another run, the row names it.

- **Revised shard (`fpe_shard_clear`): signed off.** `SIGNOFF PASS
  fpe_shard_clear: 29 passed`, with equivalence proved against the patched
  RTL's synthesis (6 of 6) and the frozen group (ports, clock tree,
  outline, pins, pin order, placement of every base cell) 6 of 6. The ECO
  added 350 cells (0.78% of the base shard's 44,829, against 3%), moved,
  resized and removed none, and added no register, so no scan chain
  changes (`make check-eco-cells-clear`). Setup +15.9 ps and hold +2.9 ps
  over all modes and corners (release 1.0's shard: +23.9 / +3.0 ps), 56.0
  mW.
- **Base top on the revised shard (`fpe_top_clear`) and I/O ECO revision on
  it (`fpe_top_eco_clear`): SIGNOFF OPEN on their DRC `tool:` rows alone.**
  Each whole run: `29 passed; open: drc`. Frozen 24 of 24 against the 1.0
  DEF (ports, netlist, clock tree, placement, pins, pin order, outline and
  the wires on M1 to M9), equivalence 6 of 6, rtl 7 of 7, gate-level
  simulation 24 of 24, routing with 0 markers, LVS, IR (1.95% / 1.85%
  against 2.5%), power 471.9 mW, mutants on the patched RTL (29 of 30, 20
  of 20), levels (the revised shard's PASS), goals and record. DRC reads
  release 1.0's 11,979 M4.W.3 markers, first at (347.20, 93.88) um, in
  each: the `tool:` row, tried again with sign-off 1.6d and with the SRAMs'
  LEF named at the top (design review, L12), whose stand-in passes on both
  GDS.
- **Own checks in release run 3:** all seventeen passed: the ECO's cell
  count (350 added, 0 moved), the I/O ECO's (2 added, 66 moved), SLVT
  share, bumps, both floorplans, the four-state simulation and the scan
  shift simulation through every chain of both revisions' netlists with
  the revised shard, the DRC stand-in on both revisions' GDS, flat timing
  of both revisions on the revised shard in all four sessions (func SS
  setup +79.9 ps and hold +18.8 ps register to register; func FF hold
  +4.2 ps; shift SS setup +1,108.5 ps, shift FF hold +5.8 ps; as in 1.0),
  the revised shard's views against flat timing (where judged, func SS
  setup and func FF hold on pins within 100 ps, no view kinder than flat
  by more than 3.9 ps, against 5 ps), and the spread IR drop of both
  revisions (1.28% on VDD, 1.46% on VSS, against 2.5%).
- **Hand-off views of 1.1:** `make handoff` wrote the three levels' views
  in release run 3, each checked against the GDS that its sign-off run
  judged.
- **Surviving mutants:** shard survivors 103 to 106 and top survivor 12
  are now caught by new tests; survivors 3, 27 (28 in the patched RTL's
  draw) and 4 cannot change any port, for the reasons in the verification
  document's mutant table. Shard 28 of 30 and 20 of 20, top 29 of 30 and 20
  of 20 (doc/verification.rst).
- **CI:** `.ci/run` passed on commit `fb5a2b3` as landed in 1,219 s, and on
  a clean clone of `0dbdd52` with an empty HOME in 1,476 s at nice 5 beside
  release run 3's last own checks; it runs the testbench, mutants and
  coverage of both release 1.0's RTL and the patched RTL of 1.1.
- **Slow host:** `make signoff` of 1.1 cannot end within six hours on a
  host of the slower kind (an estimate of about 7 h 10 min from release
  run 2's stage times and that host's detailed routes; runs/release_3.rst).
  It resumes from its build folder without redoing a finished stage or run.

| target | specification | revised shard (`fpe_shard_clear`) | base top on it (`fpe_top_clear`) | I/O ECO revision on it (`fpe_top_eco_clear`) |
|---|---|---|---|---|
| sign-off, whole | SIGNOFF PASS, or OPEN on `tool:` rows | SIGNOFF PASS, 29 passed | SIGNOFF OPEN, 29 passed; open: drc (`tool:` row) | SIGNOFF OPEN, 29 passed; open: drc (`tool:` row) |
| setup at sign-off, func (worst over corners) | 0 or better | +15.9 ps (1.0: +23.9) | +55.5 ps (1.0: +60.5) | +41.8 ps (1.0: +41.8) |
| hold at sign-off (worst over modes and corners) | 0 or better | +2.9 ps (1.0: +3.0) | +9.1 ps (1.0: +9.1) | +9.1 ps (1.0: +9.1) |
| equivalence | proved | with the patched RTL's synthesis, 6 of 6; rtl 6 of 6 | 6 of 6; rtl 7 of 7 | 6 of 6; rtl 7 of 7 |
| frozen against the 1.0 database | unchanged | ports, clock tree, outline, pins, pin order, placement: 6 of 6 | 24 of 24 against the 1.0 DEF | 24 of 24 against the 1.0 DEF |
| cells added, moved or resized by the ECO | at most 3% | 350 added, 0 moved, 0 resized (0.78% of 44,829; `make check-eco-cells-clear`) | none of the top's own | none of the top's own; the I/O ECO's 2 added and 66 moved stand (`make check-eco-cells`) |
| power (workload window) | | 56.0 mW | 471.9 mW | 471.9 mW |
| IR drop at sign-off (VDD / VSS) | at most 2.5% at the top | 0.44% | 1.95% / 1.85% | 1.95% / 1.85% |
| DRC | clean | pass (3 of 3) | 11,979 M4.W.3 markers, the `tool:` row; stand-in passes (`make check-drc-sram-pins-clear`) | 11,979 M4.W.3 markers, the `tool:` row; stand-in passes (`make check-drc-sram-pins-eco-clear`) |
| SLVT share | at most 35% | 7.1% (3,192 of 45,179) | 5.5% | 5.5% |

The shard's timing figures are estimates where they touch the SRAMs, which
have a typical-only Liberty view (derated by 10% at both corners), and its
power and IR figures rest on the SRAMs' Liberty power.

### What sign-off's notes leave unproved

Sign-off passes these groups with notes that limit what a figure proves.
The runs of release 1.1 print the same notes as those of 1.0.

| note | where | what it leaves unproved, and why |
|---|---|---|
| `rtl`: not a full proof, 68 of 18,180 compare points rest on 20,000 random cycles (`g_lane[0].u_lane.entry[11]` and 67 more) | top | Those points are bits of the lanes' queue entries that hold the hash's way indices and tag. Each hash bit is a parity tree of about 13 key bits, and each way index is XORed again with a function of the tag; synthesis rebuilds these trees with shared sub-trees, and the prover does not decide such XOR cones within its time, so they are compared by simulation only. The final netlist's equality with the synthesized netlist (`equiv`) is proved in full; what rests on random cycles is synthesis's mapping of the hash. |
| `routing`: nets with a non-default rule were held to the LEF's spacing, not to that rule's | shard, top | The clock nets' double spacing is not checked after routing. The router lays each clock net's last stretch to a pin at the technology's spacing by design (tapering, finding L20), and the ECO routes take the rules off while they route (finding C13). The extra coupling is in the extracted wires, so timing includes it; the rule's margin itself is unproved. |
| `drc`: the deck ran on 37 of the shard's 182 windows | shard | The shard's DRC samples windows; the other windows are not checked. The top's own run is the DRC `tool:` row. |
| `lvs`: no LVS deck for ASAP7, metal and vias traced to the cells' pins, no device extracted | shard, top | Connectivity is proved, device-level extraction is not. |
| `equiv`: compared only with `scan_en = 0` and `test_mode = 0`, scan outputs not compared | shard, top | Scan paths are proved by the project's scan shift simulation, not by equivalence. |
| `crossings`: mode shift only shifts scan chains, and was not searched | top | Crossings are checked in the functional mode only. |
| `power`: activity from a run without cell delays, glitch power left out; SRAM power only as Liberty states | shard, top | The power figure has no glitch power, and the SRAMs' share is an estimate. |
| `slack`: paths through the SRAMs are estimates, their views are typical only | shard, top | The SRAM paths' slack is derated from typical views, not timed at the corners. |
| `corners`: one set of RC rules serves the slow and the fast corner | shard, top | Wire RC does not vary between corners. |
| `structure`: Gray coding, pulse widths and the data's stability are left to the bench | top | The telemetry FIFO's crossing is proved in structure only. |

## Closed and open

Closed: the specification, plan and review table (doc/); the reference model
and the self-checking testbench, whose twelve runs pass on RTL and on the
netlists of both levels; mutants and coverage at their bars, with every
survivor of release 1.0 either caught by a new test or shown unable to change
a port (doc/verification.rst); release 1.0 (the shard, the base top and the
I/O ECO revision, release run 2); release 1.1 (release run 3): its
specification rows, patches, tests, review (findings C1 to C14), the ECO on
the routed shard with its cells within 3%, the revised shard signed off,
both top revisions on it SIGNOFF OPEN on their DRC `tool:` rows alone,
every own check passed and its hand-off views written; the cause of
finding L19 (L20, runs/l19_trace) and the cost of the base top's ECO stage
reading its SPEF without 84 clock nets' parasitics (L21, runs/spef_names),
with every SPEF read of the new ECO stages stopping on that warning; the
interface specification's rules against the present RTL; the top's static
crossing entry, narrowed to the ten constant bits in both top
configurations (crossings 7 of 7 on both final top databases, 144 static
crossings, all from those bits, run crossings_2); release 1.2 (release
run 5): the repaired RTL on every level, the revised shard signed off, both
top revisions SIGNOFF OPEN on their DRC `tool:` rows alone, all nineteen
own checks passed in one `make -j3 signoff`, the base top at the goals of
Status (-17.8% cells, -10.48% area, 21.11 mW of own power against 23.57)
and the three levels' hand-off views written (`make handoff`); CI.

Open:

- **Surviving mutants:** shard survivors 3 and 27 and top survivor 4
  (shard 28 of 30 and 20 of 20, top 29 of 30 and 20 of 20). They cannot
  change a port, for the reasons in the verification document's mutant
  table. The checks that catch the others depend on when the insertion
  engine takes its victims and free cycles, as that document says.
- **The top's DRC, a `tool:` row for each revision** (signoff/pending), as in
  release 1.0: the top's deck run draws the LEF pins of the top's own black
  boxes but not those of the SRAMs inside the shards, so the shard grid's M4
  landings on the SRAMs' supply pins stand alone there. Tried again with
  sign-off 1.6d in release run 5's third and fourth sessions, on both
  revisions: 12,132 M4.W.3 markers in each (11,979 in release runs 2 and
  3). Naming the
  SRAMs' LEF at the top does not change it (design review, L12). The
  stand-in (`make check-drc-sram-pins`, `make check-drc-sram-pins-eco`)
  passed on both GDS of release run 5: no rule beyond a stock block's over
  the 80 SRAM windows.
- **Six hours on a slower host:** not met and not measured; by the
  estimate in runs/release_3.rst, `make signoff` of 1.1 needs about 7 h 10
  min on a host whose detailed routes take 75 and 83 min, and resumes
  from its build folder after an interruption. On a machine of this kind
  with 47 GB, the two top sign-off runs side by side exceeded its memory
  (release run 5), so make runs them one after the other.
- Release 1.1's base top's post-route ECO stage kept its former fallback
  and read its SPEF without 84 clock nets' parasitics (finding L21); the
  1.2 flow runs the names stage ahead of it and routes with the rules off
  and without the fallback.

## Running

The project needs these tools on the PATH: `signoff` (the sign-off command,
which judges every level), `yosys` with `read_slang`, `openroad`, `sta`,
`verilator`, `iverilog` and KLayout's Python module, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`).

| command | what it does |
|---|---|
| `signoff run signoff/fpe_top.toml --only lock,design,bench,mutants,coverage` | the README's test command: lock, design, testbench, mutants and coverage of release 1.1's RTL, which release 1.2 keeps (after `make eco-clear-src`) |
| `make shard-place`, `make top-place` | synthesis, floorplan, power grid, scan, placement of each level (the top from placement on the revised shard's views) |
| `make shard-final`, `make shard-eco-clear` | the base shard to GDS, and the revised shard of release 1.1 from it (edit, repair, incremental route, finish, GDS and views) |
| `make top-final` | the top's tree with its hold sessions a corner, global and detailed route, names, the post-route ECO in two passes, the slew and power stages, the touch-up (`make top-touchup`: endpoints and slews short of their margins, listed as sign-off times them and edited without a repair command, in up to three rounds), fill and GDS with the revised shard; the I/O ECO revision gets the same touch-up after its route (`make top-eco-io-touchup`) |
| `make -j3 signoff` | release 1.2 from the committed files: the base shard, its clear ECO, the top, its I/O ECO, the whole sign-off runs of the revised shard and both top revisions and the project's own checks on each; each sign-off run and check is kept with its status in build/checks/signoff-1.2 and is not run again while its inputs stay the same, so an interrupted run resumes where it stopped |
| `make top-account` | the top's cells by class, hold buffers by endpoint group and its own power by class (runs/top_account_1) |
| `make shard-clear-synth`, `make eco-clear-src`, `make check-eco-cells-clear`, `make check-strict-spef-bad` | the patched RTL's synthesis, the patched sources in build/eco_clear/src, the shard ECO's added, moved and resized cells against 3% (with its `-bad` copy), and the strict SPEF read's failing case |
| `make check-floorplan`, `make check-floorplan-bad` | floorplan and scan targets, and the check's failing case |
| `make check-xcheck`, `make check-xcheck-final`, `make check-scan-shift-final`, `make check-slvt`, `make check-flat-timing`, `make check-bumps`, `make check-ir-spread` | the project's own checks (`check-ir-spread`: the top's drop with the shards' current spread along their straps, from the last sign-off run's power) |
| `make check-reset-timing`, `make check-reset-timing-bad` | the core reset falling late in a cycle while verdicts are in flight, on a delay model of the RTL (verification document, Reset timing), and the same on the former RTL, which must fail |
| `make check-view-agreement`, `make check-spef-agreement`, `make check-drc-sram-pins` | the shard's views against flat timing, the flow's extraction against sign-off's, and the top's DRC in the SRAM windows with the SRAMs' pins drawn (the `tool:` row's stand-in); each has a `-bad` target that must fail |
| `make top-eco-io`, `make check-eco-cells`, `make check-pin-order`, `make handoff` | the I/O ECO revision on the base's final database, its added and moved cells against 3% of the base's, both revisions' pins against the published pin order (with its `-bad` case), and the hand-off views of release 1.2's three levels in build/handoff (GDS, LEF, Liberty and SPEF a corner, netlist, SDC a mode, database, setup and hold reports, IR reports and the sign-off verdict; each folder is checked against the GDS that its sign-off run judged) |
| `make check-drc-sram-pins-eco`, `make pin-table`, `make top-eco-io-route-image` | the DRC stand-in on the ECO revision's GDS, the pin order page of both revisions, and the ECO revision's picture |
| `.ci/run` | what CI runs |

Build products go to `build/`, which is not kept in the repository.

## Documents

- doc/interface.rst: the specification of ports, registers, formats and
  ordering
- doc/plan.rst: the implementation plan with floorplan, clocking and budgets
- doc/design_review.rst: the review table
- doc/integration.rst: integration notes
- doc/verification.rst: the testbench runs and the mutant table
- runs/README.rst: the run table and run records
