# Lightship-FPE

Lightship-FPE is the ingress per-flow policing engine of a DDoS-scrubbing line
card. Four lanes of packet descriptors are hashed to eight shards, each flow is
found in a four-way cuckoo table, metered by a token bucket with multiplicative
rate backoff, and given a verdict on its own lane, in order. A count-min sketch
flags heavy hitters for insertion, and configuration descriptors write the
policy tables and read counters over a 64-bit telemetry bus on the host clock.

The design is built in ASAP7 at 800 MHz as two levels: the shard `fpe_shard`
(ten SRAMs, hardened once and placed eight times as `u_shard0` to `u_shard7`)
and the top `fpe_top`.

<img src="doc/images/fpe_top_route.png" width="480" alt="routed top level, release run 2">

The routed top (`make top-route-image`): shards in two rows facing the
spine, lane logic at the west end, the monitor keep-out a fifth of the way
in, verdict and telemetry logic at the east end. The I/O ECO revision
`fpe_top_eco` (doc/images/fpe_top_eco_route.png, `make
top-eco-io-route-image`) has the telemetry pins on the east edge.

## Status

Figures below come from release run 2 (runs/release_2.rst): `make -j3
signoff` in a clone with an empty build folder, started at the session's
start, which builds every level and both revisions of the top from the
committed files and signs each off. It is the run that a clean checkout of
commit `ee06325` gives (the clone was advanced twice, each time before any
stage that reads a changed file had started). Where a figure comes from
another run, the row names it.

Only the shard is signed off (SIGNOFF PASS). Each top revision is SIGNOFF
OPEN: its one open item is the DRC `tool:` row, whose stand-in passes.
Release 1.0 is tagged `v1.0`. The run shared the machine with the I/O
ECO's trials (run eco_io_3) and a CI run for part of its time, so its wall
time is longer than the run alone would take.

- **Shard (`fpe_shard`): signed off.** `SIGNOFF PASS fpe_shard: 28
  passed`.
- **Base top (`fpe_top`): SIGNOFF OPEN on its `tool:` row only.** `SIGNOFF
  OPEN fpe_top: 28 passed; open: drc`, from the make run. DRC reads 11,979
  M4.W.3 markers at the shard grid's landings on the SRAM pins (the
  `tool:` row, below); its stand-in passes. Every other group passed.
- **ECO revision (`fpe_top_eco`): SIGNOFF OPEN on its `tool:` row only.** `SIGNOFF
  OPEN fpe_top_eco: 29 passed; open: drc`, from the make run, with the
  ECO's budgets (inputs at 600 ps, verdicts and lane ready at 680 ps). The
  ECO added 2 cells and moved 66 (0.17% of the base top's 39,554, against
  3%), routed 225 nets again with 0 router markers, and left the clock
  tree, the outline and every other pin unchanged (sign-off's frozen group,
  6 of 6). Equivalence with the unchanged RTL passes (6 of 6).
- **Own checks:** on the base, all eleven passed in the make run: flat timing
  (both modes at SS and FF), view agreement (SS setup at most 2.9 ps harsher through the views, FF hold at most 3.9 ps kinder), SPEF agreement, the DRC
  stand-in, the spread IR drop (1.28% / 1.46%), SLVT share, bumps, both
  floorplan checks, the four-state simulation and the scan shift
  simulation. On the ECO revision, all five of the make run passed: the cell
  count, flat timing, the scan shift simulation and the four-state
  simulation on its netlist, and the spread IR drop; its DRC stand-in,
  added after the run's commit, passed when run by hand on the run's GDS.
  The whole `make -j3 signoff` took 5 h 26 min and ended with status 0.
- `.ci/run` passed on a clean clone of commit `5d85664` with an empty HOME
  in 24 minutes; the commits after it change only the README and run
  records.

| target | specification | base (`fpe_top`, release run 2, `ee06325`) | ECO revision (`fpe_top_eco`, release run 2, `ee06325`) |
|---|---|---|---|
| shard sign-off, whole | SIGNOFF PASS | SIGNOFF PASS, 28 passed | the same shard |
| top sign-off, whole | SIGNOFF PASS, or OPEN on `tool:` rows | SIGNOFF OPEN, 28 passed, open: drc (`tool:` row) | SIGNOFF OPEN, 29 passed, open: drc (`tool:` row) |
| setup at sign-off, func (SS / TT / FF) | 0 or better | +60.5 / +192.7 / +272.3 ps | +41.8 / +167.1 / +214.1 ps (worst: `ing0_desc[59]` on the 600 ps budget) |
| hold at sign-off, func (SS / TT / FF) | 0 or better | +18.8 / +14.9 / +9.1 ps | +18.8 / +14.9 / +9.1 ps |
| setup at sign-off, shift (SS) | 0 or better | +820.6 ps; hold as func | +820.1 ps; hold as func |
| lane input / verdict and lane ready output budgets | 450 / 500 ps base; 600 / 680 ps ECO | met (sign-off's slack group) | met (sign-off's slack group); worst output setup +71.6 ps at SS (`ing0_ready`) |
| core port-register skew (SS / TT / FF) | at most 62.5 ps | 41.3 / 43.6 / 46.0 ps | 41.3 / 43.6 / 46.0 ps |
| clock-pin slew at TT | at most 60 ps | 36.3 ps | 35.9 ps |
| slew, capacitance, fanout | the Liberty's and views' limits | pass, 0 pins over | pass, 0 pins over |
| static IR drop from the bumps (VDD / VSS) | at most 2.5% (the top's share) | 1.95% / 1.85% (sign-off); 1.28% / 1.46% with the shards' current spread along their straps (`make check-ir-spread`) | 1.95% / 1.85% (sign-off); 1.28% / 1.46% with the shards' current spread (`make check-ir-spread-eco`) |
| routing, LVS trace | clean | pass, 0 router markers | pass, 0 router markers |
| DRC | clean | 11,979 M4.W.3 markers, the `tool:` row; stand-in passes on this GDS (`make check-drc-sram-pins`) | 11,979 M4.W.3 markers, the `tool:` row; stand-in passes on its GDS (`make check-drc-sram-pins-eco`, run by hand on the make run's GDS) |
| equivalence, gate level, testbench, mutants, coverage | pass | pass (equiv 6 of 6, gatesim 24 of 24, bench 16 of 16, mutants 2 of 2, coverage 3 of 3) | pass (equiv 6 of 6 against the unchanged RTL, gatesim 24 of 24, bench 16 of 16, mutants 2 of 2, coverage 3 of 3) |
| frozen: clock tree, outline, other pins | unchanged | | unchanged (frozen 6 of 6: ports, clock tree, outline, pins, pin order) |
| flat timing across the hierarchy, register to register | 0 or better at SS and FF, both modes | func SS setup +84.0 / hold +18.8 ps; func FF hold +4.2 ps; shift SS hold +24.1, FF +5.8 ps: pass | func SS setup +84.0 / hold +18.8 ps; func FF hold +4.2 ps; shift SS hold +24.1, FF +5.8 ps: pass (`make check-flat-timing-eco`) |
| power (workload window, TT) | | 471.8 mW, each shard at its own run's 56.0 mW | 471.8 mW |
| cells added or moved by the ECO | at most 3% of the top's | | 2 added, 66 moved, 0 resized (0.17%; sign-off's figures); `make check-eco-cells` passes (68 of 1,186 allowed) and fails on each of its three bad copies (`make check-eco-cells-bad`) |
| shard die area / top die area | 16,500 / 264,000 um2 | 16,343 / 262,933 um2 | the same outline |
| cells a shard (placed / routed) and at the top (placed / final) | about 26,000 and 16,000 | 39,224 / 44,829; top 28,351 / 39,554 | top 39,556 final |
| SLVT share, shard / top | at most 35% | 7.1% / 5.5% | |
| SRAMs | 80 | 80 (10 a shard) | the same |

The hand-off sheet's cell estimates are too low for the specification's
smallest configuration (8 policy classes): a shard places at about 39,200
cells and the top at about 28,300 (doc/plan.rst, section Measured size,
with the cells by unit). No cell was added or removed to reach a size.

The shard's timing figures are estimates where they touch the SRAMs, which
have a typical-only Liberty view (derated by 10% at both corners), and its
power and IR figures rest on the SRAMs' Liberty power.

## RTL freeze

The RTL is frozen at the state of commit `53f1d2f`, unchanged since, and
tagged `rtl-freeze`. The shard was signed off on it. A later change to `rtl/`
needs a reason from a report, a review finding or a failing test, named in its
commit message.

## Closed and open

Closed: the specification, plan and review table (doc/); the reference model
and the self-checking testbench, whose twelve runs pass on RTL and on the
netlists of both levels; mutants and coverage at their bars; constraints by
mode for both levels; the shard from RTL to GDS, signed off (SIGNOFF PASS in
release runs 1 and 2); the base top and the I/O ECO revision through one
clean `make signoff` (release run 2), each SIGNOFF OPEN on its DRC `tool:`
row alone, with every other group passing; the I/O ECO's route (finding
L19, run eco_io_3); the ECO's added and moved cells within 3%; the pin
order of both revisions (doc/pin_order.rst, `make pin-table`); the hand-off
views of every level and revision (`make handoff`, built from release run
2's databases and sign-off runs into build/handoff); CI.

Open:

- **The top's DRC, a `tool:` row for each revision** (signoff/pending:
  `fpe_top:drc`, `fpe_top_eco:drc`). The top's deck run draws the LEF pins
  of the top's own black boxes but not those of the SRAMs inside the
  shards, so the shard grid's M4 landings on the SRAMs' supply pins stand
  alone there: 11,979 M4.W.3 markers in both revisions in release run 2
  (first at 347.20, 93.88 um; finding L12). The shard's own run draws those
  pins and passes DRC. The project's stand-in runs the flow's deck on a
  copy of the top's GDS whose SRAM cells hold their LEF pins, over the 80
  SRAM windows: no M4.W.3 and no rule beyond a stock block's on each revision's GDS of release run 2 (`make check-drc-sram-pins`, and `make check-drc-sram-pins-eco` run by hand, since that target came after the run's commit), while without the pins the same windows break M4.W.3 (`make check-drc-sram-pins-bad`).
- **Mutants that survive** sign-off's mutants group, which passes its bars
  (top 28 of 30 caught, shard 28 of 30 and control 16 of 20): survivors 4
  and 12 of the top (a reset of `u_merge`'s record column stuck inactive in
  lane 0's ready logic; a tail clock gate's clock inverted), and six of the
  shard (among them survivor 3, bit 28 of `first_data` stuck at 0, and
  survivor 27, `!clearing` stuck at 1 in `slot_free_s3`). No better test has
  been written for them yet.
- The shard's ECO stage is off by default and has no finished run with the
  retry on DRT-1231. The base's ECO stage (`flow/eco.tcl`) keeps its former
  fallback, which would route the clock nets again (finding L19); its route
  in both release runs ended with 0 markers and no stop.
- Why the base's own route left the clock nets' pin vias at the
  technology's spacing rather than their non-default rule's (finding L19)
  was not traced.

## Running

The project needs these tools on the PATH: `signoff` (the sign-off command,
which judges every level), `yosys` with `read_slang`, `openroad`, `sta`,
`verilator`, `iverilog` and KLayout's Python module, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`).

| command | what it does |
|---|---|
| `signoff run signoff/fpe_top.toml --only lock,design,bench,mutants,coverage` | the README's test command: lock, design, testbench, mutants and coverage |
| `make shard-place`, `make top-place` | synthesis, floorplan, power grid, scan, placement of each level |
| `make shard-final`, `make top-final` | clock tree, routing, fill, GDS of each level (the top on the shard's views, with its ECO and slew stages; `TOP_ECO=0` leaves the ECO out) |
| `make -j3 signoff` | both levels and both revisions of the top to GDS, the three whole sign-off runs and the project's own checks on each; a level's sign-off runs while the next is built (release run 2: the shard signed off 1 h 18 min in, the base top's GDS was written at 3 h 02 min and the ECO revision's at 3 h 27 min, and the two top verdicts came at 4 h 33 min and 4 h 53 min; with the sixteen own checks the whole run took 5 h 26 min) |
| `make check-floorplan`, `make check-floorplan-bad` | floorplan and scan targets, and the check's failing case |
| `make check-xcheck`, `make check-scan-shift-final`, `make check-slvt`, `make check-flat-timing`, `make check-bumps`, `make check-ir-spread` | the project's own checks (`check-ir-spread`: the top's drop with the shards' current spread along their straps, from the last sign-off run's power) |
| `make check-view-agreement`, `make check-spef-agreement`, `make check-drc-sram-pins` | the shard's views against flat timing, the flow's extraction against sign-off's, and the top's DRC in the SRAM windows with the SRAMs' pins drawn (the `tool:` row's stand-in); each has a `-bad` target that must fail |
| `make top-eco-io`, `make check-eco-cells`, `make handoff` | the I/O ECO revision on the base's final database, its added and moved cells against 3% of the top's, and the hand-off views of every level and revision in build/handoff (GDS, LEF, Liberty and SPEF a corner, netlist, SDC a mode, database, setup and hold reports, IR reports and the sign-off verdict; each folder is checked against the GDS that its sign-off run judged) |
| `make check-drc-sram-pins-eco`, `make pin-table`, `make top-eco-io-route-image` | the DRC stand-in on the ECO revision's GDS, the pin order page of both revisions, and the ECO revision's picture |
| `.ci/run` | what CI runs |

Build products go to `build/`, which is not kept in the repository.

## Documents

- doc/interface.rst: the specification of ports, registers, formats and
  ordering
- doc/plan.rst: the implementation plan with floorplan, clocking and budgets
- doc/design_review.rst: the review table
- doc/integration.rst: integration notes
- runs/README.rst: the run table and run records
