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

<img src="doc/images/fpe_top_place.png" width="480" alt="placed top level">
<img src="doc/images/fpe_shard_route.png" width="240" alt="routed shard">

The top after placement (left): shards in two rows facing the spine, the monitor
keep-out (red) a fifth of the way in from the west edge, lane logic at the west
end, verdict and telemetry logic at the east end. The routed shard (right):
SRAM columns on the west and east edges and in the centre, pins on the south
edge.

## Status

The shard is signed off: its whole sign-off run says SIGNOFF PASS on the
present limits (run `so_shard_full5`, on the database of runs/shard_route_5),
and `make signoff` from a clean checkout rebuilt it and passed before. The
top's last whole sign-off run says SIGNOFF OPEN with 27 checks passed and two
open, IR drop and DRC (`so_top_full6`, run top_eco_1, flow of commit
`5f59d4c`). On the present limits its drop passes (`so_top_ir7`), and DRC
stays a `tool:` row with the project's stand-in passing. It is not signed
off: flat timing misses by 5.0 ps on that layout, and the shard's timing
views were found kinder than flat timing (finding L17). The views were
corrected, and the top was built again on them from its floorplan (run
top_route_6, flow of commit `b31dc76`, the fast view of `1a028ad` from its
ECO stage on): sign-off's timing groups on it (`so_top_r6`) miss setup by
131.1 ps on one scan input wire into `u_shard3`, hold by 9.9 ps on two lane
endpoints at FF, slew on three pins and port skew at FF by 3.3 ps, and it has
no whole run. The table below gives run top_eco_1's figures unless a row
names another run. The shard's figures come from the flow of commit
`d1197f8` and the RTL of commit `53f1d2f`, unchanged since.

| target | specification | measured | run |
|---|---|---|---|
| lookups per cycle, four lanes on four shards | 4.0 | 4.00 | whole shard run, `so_shard_full4` |
| verdict latency without contention | at most 14 cycles | 13 | same |
| shard sign-off, whole | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `so_shard_full5` on the database of runs/shard_route_5; `so_shard_full4` before the limits changed, and again by `make signoff` on a clean checkout |
| shard setup / hold at sign-off (SS / FF, both modes) | 0 or better | +23.9 / +3.0 ps | `so_shard_full4` |
| shard clock-pin slew at TT | at most 60 ps | 56.3 ps (60.005 ps before six leaves took SLVT) | `so_shard_full4` (`so_shard_full2`) |
| shard routing, DRC, LVS trace | clean | 0 router violations, 0 opens, 0 shorts, 0 DRC violations (11,814 markers in rules that stock blocks break, not judged) | `so_shard_full4` |
| shard static IR drop | at most 0.5% | 0.44% | `so_shard_full4` |
| shard power (workload window, TT) | | 56.0 mW, 44.4 mW of it SRAMs (estimate) | `so_shard_full5` |
| shard die area | at most 16,500 um2 | 16,343 um2 | `so_shard_full5` |
| top sign-off, whole | SIGNOFF PASS | SIGNOFF OPEN, 27 passed; open: IR, DRC, both `tool:` rows (below, and signoff/pending) | `so_top_full6`, runs/top_eco_1 |
| top power (workload window, TT) | | 791.4 mW, each shard with its own run's 96.0 mW under the former limits (finding L13) | `so_top_full6` |
| top setup at sign-off, both modes (SS / TT / FF) | 0 or better | +44.3 / +199.2 / +289.0 ps (func; worst `scan_in[14]` into `u_shard3`) | `so_top_full6` |
| top hold at sign-off (FF / TT / SS) | 0 or better | +4.5 / +15.4 / +23.9 ps | `so_top_full6` |
| top clock-pin slew at TT, port-register skew at SS | 60 ps; 62.5 ps (core), 100 ps (host) | 43.4 ps; 50.8 ps (core) / 39.3 ps (host) | `so_top_full6` |
| top slew, capacitance, fanout | Liberty's limits (slew 0.32 ns) | pass, 0 pins over | `so_top_full6` |
| top static IR drop from bumps 40 um apart | at most 2.5% | 1.95% (VDD) / 1.85% (VSS), with each shard at its run's 56.0 mW | `so_top_ir7` on run top_eco_1's layout |
| top die area | at most 264,000 um2 | 262,933 um2 | `so_top_full6` |
| top routing | clean | 0 router markers, no open, no short | `so_top_full6` |
| top DRC | clean | 11,890 M4.W.3 markers on the shard grid's via landings over SRAM pins, which the top's deck run draws without the SRAMs' pins (tool: row, finding L12); the stand-in with the pins drawn finds no rule beyond a stock block's in the 80 SRAM windows (81,600 M4.W.3 without them) | `so_top_full6`; `make check-drc-sram-pins` on run top_eco_1's GDS |
| top testbench, gate level, equivalence, crossings, LVS trace, mutants, coverage | pass | pass (gate level 24 runs on the final top; crossings 7 of 7) | `so_top_full6` |
| flat timing, register to register (SS / FF) | 0 or better | setup -5.0 ps at SS (func, `grant[28]` into `u_shard7`); hold +4.2 ps at FF (func), +5.8 ps (shift); shift SS passes | `make check-flat-timing` on `so_top_full6` |
| flat timing on the rebuilt top (SS / FF) | 0 or better | func SS setup +84.0 ps, hold +16.2 ps; func FF hold -9.9 ps (lane 3, inside the top); shift passes at both | `make check-flat-timing` on `so_top_r6`, run top_route_6 |
| utilization, shard / top (plan's definition) | 52% / 52% | 52.5% / 52.2% | floorplan checks (top: run top_route_5) |
| cells a shard (placed / routed, 8 policy classes) | about 26,000 | 39,224 / 44,829 | runs/shard_route_5 |
| cells at the top (placed / final, without fill) | about 16,000 | 27,329 / 38,074 | runs/top_route_5, `so_top_full6` |
| SRAMs | 80 | 80 (10 a shard) | synthesis |
| SLVT share, shard / top | at most 35% | 7.1% / 5.7% (top: run top_eco_1) | `make check-slvt` on the final databases |
| scan chains | at most 2,000 flops | shard: 4 chains of 1,710 at most; top: 40 chains of 1,711 at most; the shift simulation passes on both final netlists | `make check-scan-shift-final` |
| mutants caught, top / shard | 85% of 30, control 70% of 20 | 28 / 28 of 30, control 20 / 16 of 20 | top: a mutants run on commit `5d72975`; shard: `so_shard_full4` |
| coverage of lines / branches | 90% / 90% | 100% / 99.3% | `so_shard_full4` |


The shard's timing figures are estimates where they touch the SRAMs, which have
a typical-only Liberty view (derated by 10% at both corners), and its power and
IR figures rest on the SRAMs' Liberty power.

With the sizing parameter `POLICY_CLASSES` at its lowest allowed value of 8,
a shard synthesizes to 38,059 cells, places at 39,224 and is routed at
44,829, and the top's own logic comes to 23,574, 27,329 and 38,074 cells,
which makes 396,706 cells in all at the final stage against the hand-off
sheet's 224,000 (doc/plan.rst, section Measured size, with the cells by
unit). The locked sign-off limits of 52,000 cells a shard and 32,000 at the
top are twice the sheet's 26,000 and 16,000, and both synthesized counts are
within 1.5 times the sheet's figures, as the size check requires.

## RTL freeze

The RTL is frozen at the state of commit `53f1d2f`, unchanged since, and
tagged `rtl-freeze`. The shard was signed off on it. A later change to `rtl/`
needs a reason from a report, a review finding or a failing test, named in its
commit message.

## Closed and open

Closed: the specification, plan and review table (doc/); the reference model
and the self-checking testbench, whose twelve runs pass on RTL and on the
netlists of both levels; mutants and coverage at their bars; constraints by
mode for both levels; the shard from RTL to GDS, signed off (SIGNOFF PASS,
`so_shard_full5`, on the present limits); the top from RTL to GDS on the
routed shard, with its ECO stage, and a whole sign-off run (`so_top_full6`)
in which setup, hold, clocks, electrical and routing pass in both modes at
every corner; the top's drop on the present limits (1.95%, `so_top_ir7`);
the scan shift simulation on both final netlists; the flow's own extraction
read as sign-off reads it (`make check-spef-agreement`, finding L16); CI
(`.ci/run` passed on a clean clone of commit `662573c` with an empty HOME in
25 minutes; the later commits change documents, run records, pictures and
signoff/pending).

Open (each with its figure in signoff/pending):

- The top's DRC: 11,890 M4 width markers (M4.W.3) on the shard grid's via
  landings over the SRAMs' supply pins, a `tool:` row. The top's deck run
  does not draw the pins of the SRAMs inside the shards (finding L12). The
  project's stand-in (`make check-drc-sram-pins`) runs the flow's deck on a
  copy of the top's GDS whose SRAM cells hold their LEF pins, over the 80
  SRAM windows, and finds no rule beyond a stock block's, against 81,600
  M4.W.3 markers on the same windows without the pins.
- Run top_route_6, the top on the corrected views: setup -131.1 ps at SS
  on `scan_in[12]` into `u_shard3/scan_in[0]` with 0.380 ns of slew at the
  pin, a wire that placement and global route did not split and the ECO
  stage split with BUFx2; hold -9.9 ps at FF on two endpoints in lane 3;
  0.415 ns of slew at FF on `place15665/A`; core port skew 65.8 ps at FF
  (`so_top_r6`, slack, clocks and electrical only). Its ECO stage's wire
  repair shrank from 966 buffers to 23, and its hold repair grew to 2,077
  buffers on the fast view's earliest clock-to-output.
- Flat timing: register-to-register setup -5.0 ps at SS in func mode
  (`grant[28]` into `u_shard7`) on run top_eco_1's layout, where the views
  then read +57.0 ps. With the corrected views the same layout reads -7.8 ps
  through them (`make check-view-agreement` passes: setup at SS 2.8 to
  3.3 ps harsher than flat, hold at FF at most 3.8 ps kinder). On run
  top_route_6 flat timing passes func SS (setup +84.0 ps, hold +16.2 ps)
  and both shift corners, and misses hold at FF by 9.9 ps on the lane-3 path
  that sign-off also reports.
- `make -j3 signoff` from a clean checkout has not run on the present flow;
  in a row its parts take about seven hours on this machine. A
  clone of commit `9593078` (the flow of run top_route_4) rebuilt both
  levels to GDS, and a clone of commit `f412c5a` was killed for memory at
  the top's detailed route (runs/README.rst).
- The I/O ECO revision `fpe_top_eco`: its script, constraints, sign-off
  configuration, cell-delta check and pin table are written and were tried
  up to the incremental global route on run top_eco_1's database (no
  repair needed, 66 cells moved, 0 added, 0.17% of 38,074). A run on run
  top_route_6's database (runs/eco_io_1) reached its detailed route, with
  the lane inputs at +10.4 ps of setup at SS on the 600 ps budget after
  repair; its route had not ended when this was written. Its sign-off,
  equivalence, cell count and hand-off views have not run.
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
| `make -j3 signoff` | both levels and both revisions of the top to GDS, the three whole sign-off runs and the project's own checks on each; a level's sign-off runs while the next is built (about seven hours in a row) |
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
