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

<img src="doc/images/fpe_top_route.png" width="480" alt="routed top level, release run 1">

The routed top of release run 1 (`make -j3 signoff` from a clean clone,
drawn by `make top-route-image`): shards in two rows facing the spine, lane
logic at the west end, the monitor keep-out a fifth of the way in, verdict
and telemetry logic at the east end.

## Status

Figures below come from release run 1 (runs/release_1.rst): `make -j3
signoff` in a clone with an empty build folder, which builds every level
and revision from the committed files and signs each off. The run is the
one that a clean checkout of commit `ab311c8` gives (the clone was advanced
twice, each time before any stage that reads a changed file had started).
`make` stopped after the top's sign-off run failed (its wrapper ran under
bash's `-e`, fixed in commit `5c087ea`), so the project's own checks were
run by hand on its databases with the same make targets, and the I/O ECO
revision was not signed off.

- **Shard (`fpe_shard`): signed off.** SIGNOFF PASS, 28 passed; the
  database is byte-identical to that of `so_shard_full5`.
- **Top (`fpe_top`): SIGNOFF OPEN on its `tool:` row only, not yet from
  one `make signoff`.** The run that make started ended `SIGNOFF FAIL
  fpe_top: 27 passed; failed: record; open: drc`: runs/signoff.csv held run
  top_eco_1's cell area and power (791.4 mW under the former limits,
  finding L13). With them renewed from this run's databases (commit
  `34b56ce`), a whole run on the same databases (`so_top_rel1b`, started by
  hand) says `SIGNOFF OPEN fpe_top: 28 passed; open: drc`. DRC is open on
  its `tool:` row only (below), with its stand-in passing on this layout.
  Every other group passed: slack, clocks, electrical, corners, routing,
  ir, lvs, equiv, gatesim, mutants, bench, coverage, record and the rest.
  Run top_route_6's misses are gone.
- **Own checks on it, all eleven passed** (run by hand with the same make
  targets): flat timing (both modes at SS and FF), view agreement, SPEF
  agreement, the DRC stand-in, the spread IR drop (1.28% / 1.46%), SLVT
  share, bumps, both floorplan checks, the four-state simulation and the
  scan shift simulation.
- **I/O ECO revision (`fpe_top_eco`): not signed off.** On the clean run's
  base it changed 68 cells (the lane ports already met the ECO's budgets),
  but its route stopped twice on pins without access points and then,
  routing every net again, ended with 820 router markers (metal spacing
  between gated clock roots and the rails on M1 and M2). Its finish, GDS,
  sign-off and cell count have not run.
- `.ci/run` passed on a clean clone of commit `1131548` with an empty HOME
  in 26.7 minutes; the commits after it change only the README and run
  records.

| target | specification | base (`fpe_top`, release run 1, `ab311c8`) | ECO revision (`fpe_top_eco`) |
|---|---|---|---|
| shard sign-off, whole | SIGNOFF PASS | SIGNOFF PASS, 28 passed | the same shard |
| top sign-off, whole | SIGNOFF PASS, or OPEN on `tool:` rows | SIGNOFF OPEN, 28 passed, open: drc (`tool:` row) on the renewed record (`so_top_rel1b`); the run that make started: FAIL on the stale record figures, 27 passed | not run: its route ended with 820 router markers |
| setup at sign-off, func (SS / TT / FF) | 0 or better | +60.5 / +192.7 / +272.3 ps | not run |
| hold at sign-off, func (SS / TT / FF) | 0 or better | +18.8 / +14.9 / +9.1 ps | not run |
| setup / hold at sign-off, shift | 0 or better | +820.6 ps at SS; hold as func | not run |
| lane input / verdict output budgets | 450 / 500 ps base; 600 / 680 ps ECO | met (slack passes) | +36.5 ps on the lane inputs at SS at 600 ps, global route |
| core port-register skew (SS / TT / FF) | at most 62.5 ps | 41.3 / 43.6 / 46.0 ps | not run |
| clock-pin slew at TT | at most 60 ps | 36.3 ps | not run |
| slew, capacitance, fanout | the Liberty's and views' limits | pass, 0 pins over | not run |
| static IR drop from the bumps | at most 2.5% (the top's share) | pass (sign-off); 1.28% VDD / 1.46% VSS with the shards' current spread (`make check-ir-spread`) | not run |
| routing, LVS trace | clean | pass, 0 router markers | 820 router markers after the ECO route |
| DRC | clean | 11,979 M4.W.3 markers, the `tool:` row (below); stand-in `make check-drc-sram-pins` passes on this GDS | not run |
| equivalence, gate level, testbench, mutants, coverage | pass | pass (equiv 6 of 6, gatesim 24 of 24, bench 16 of 16, mutants 2 of 2, coverage 3 of 3) | not run |
| flat timing across the hierarchy, register to register | 0 or better at SS and FF, both modes | func SS setup +84.0 / hold +18.8 ps; func FF hold +4.2 ps; shift SS hold +24.1, FF +5.8 ps: pass | not run |
| power (workload window, TT) | | 471.8 mW, each shard at its own run's 56.0 mW | |
| cells added or moved by the ECO | at most 3% of the top's | | 68 changed at global route; `make check-eco-cells` not run |
| shard die area / top die area | 16,500 / 264,000 um2 | 16,343 / 262,933 um2 | the same outline |
| cells a shard (placed / routed) and at the top (placed / final) | about 26,000 and 16,000 | 39,224 / 44,829; top 28,351 / 39,554 | |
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
release run 1 and in `so_shard_full5`); the top's IR drop on the present
limits; the flow's own extraction read as sign-off reads it (`make
check-spef-agreement`, finding L16); the shard's views timed on its
extracted wires at every corner (findings L17, L18; `make
check-view-agreement` passes on release run 1's layout); flat timing, SPEF agreement and the other own checks on release run 1; the base top's sign-off groups on release run 1, all but the DRC `tool:` row; CI.

Open:

- **The top's DRC, a `tool:` row** (signoff/pending, and `fpe_top_eco:drc`
  for the ECO revision). The top's deck run draws the LEF pins of the top's
  own black boxes but not those of the SRAMs inside the shards, so the
  shard grid's M4 landings on the SRAMs' supply pins stand alone there:
  11,890 M4.W.3 markers in `so_top_full6` (finding L12). Tried again
  in this session: a window over an SRAM column of run top_route_6's GDS, cut
  by sign-off and run by hand with its deck, reads 58 M4.W.3 markers, as the
  window over the same place did in `so_top_full6`. The project's stand-in, `make
  check-drc-sram-pins`, runs the flow's deck on a copy of the top's GDS
  whose SRAM cells hold their LEF pins, over the 80 SRAM windows: no M4.W.3
  and no rule beyond a stock block's on run top_eco_1's GDS, against 81,600
  M4.W.3 markers on the same windows without the pins. Release run 1's top
  reads 11,979 M4.W.3 markers, and the stand-in passes on its GDS.
- **One clean `make signoff` with every verdict in one piece**: release
  run 1 stopped after the top's run (wrapper bug, fixed), and its top run
  failed on stale record figures (renewed). The top's OPEN verdict and the
  own checks come from runs started by hand on its databases. A clean
  `make -j3 signoff` on the present main should give them in one run; its
  base part took about 5.5 hours here.
- **The I/O ECO revision `fpe_top_eco`**: its route on release run 1's base
  ended with 820 router markers (runs/release_1.rst). Its finish, sign-off,
  equivalence on its netlist, `make check-eco-cells`, its own checks, the
  pin table in doc/integration.rst and the hand-off views (`make handoff`)
  have not run on it.
- Release 1.0 is not tagged: the top and the ECO revision are not signed
  off.
- The shard's ECO stage is off by default and has no finished run with the
  retry on DRT-1231.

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
| `make -j3 signoff` | both levels and both revisions of the top to GDS, the three whole sign-off runs and the project's own checks on each; a level's sign-off runs while the next is built (in release run 1 the shard's GDS was written 52 minutes in, its sign-off ended at 1 h 31 min, and the base top's GDS was written at 3 h 31 min; the whole run takes longer than a session's six working hours) |
| `make check-floorplan`, `make check-floorplan-bad` | floorplan and scan targets, and the check's failing case |
| `make check-xcheck`, `make check-scan-shift-final`, `make check-slvt`, `make check-flat-timing`, `make check-bumps`, `make check-ir-spread` | the project's own checks (`check-ir-spread`: the top's drop with the shards' current spread along their straps, from the last sign-off run's power) |
| `make check-view-agreement`, `make check-spef-agreement`, `make check-drc-sram-pins` | the shard's views against flat timing, the flow's extraction against sign-off's, and the top's DRC in the SRAM windows with the SRAMs' pins drawn (the `tool:` row's stand-in); each has a `-bad` target that must fail |
| `make top-eco-io`, `make check-eco-cells`, `make handoff` | the I/O ECO revision on the base's final database, its added and moved cells against 3% of the top's, and the hand-off views of every level and revision in build/handoff |
| `.ci/run` | what CI runs |

Build products go to `build/`, which is not kept in the repository.

## Documents

- doc/interface.rst: the specification of ports, registers, formats and
  ordering
- doc/plan.rst: the implementation plan with floorplan, clocking and budgets
- doc/design_review.rst: the review table
- doc/integration.rst: integration notes
- runs/README.rst: the run table and run records
