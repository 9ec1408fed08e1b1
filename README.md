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

The shard is signed off: its whole sign-off run says SIGNOFF PASS (run
`so_shard_full4`, runs/shard_route_5), and `make signoff` from a clean
checkout rebuilt it and passed again. The top is routed to GDS, repaired by
its ECO stage on the extracted wires, and its whole sign-off run says SIGNOFF
OPEN with 27 checks passed and two open, each a `tool:` row: IR drop and DRC
(`so_top_full6`, runs/top_eco_1). It is not signed off. The shard's figures
come from the flow of commit `d1197f8` and the RTL of commit `53f1d2f`,
unchanged since. The top's come from the flow of commit `5f59d4c` (run
top_eco_1: run top_route_5's layout, its ECO and slew stages), on that shard.

| target | specification | measured | run |
|---|---|---|---|
| lookups per cycle, four lanes on four shards | 4.0 | 4.00 | whole shard run, `so_shard_full4` |
| verdict latency without contention | at most 14 cycles | 13 | same |
| shard sign-off, whole | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `so_shard_full4`, runs/shard_route_5; again by `make signoff` on a clean checkout |
| shard setup / hold at sign-off (SS / FF, both modes) | 0 or better | +23.9 / +3.0 ps | `so_shard_full4` |
| shard clock-pin slew at TT | at most 60 ps | 56.3 ps (60.005 ps before six leaves took SLVT) | `so_shard_full4` (`so_shard_full2`) |
| shard routing, DRC, LVS trace | clean | 0 router violations, 0 opens, 0 shorts, 0 DRC violations (11,814 markers in rules that stock blocks break, not judged) | `so_shard_full4` |
| shard static IR drop | at most 0.5% | 0.44% | `so_shard_full4` |
| shard power (workload window, TT) | | 96.0 mW, 84.5 mW of it SRAMs (estimate) | `so_shard_full4` |
| top sign-off, whole | SIGNOFF PASS | SIGNOFF OPEN, 27 passed; open: IR, DRC, both `tool:` rows (below, and signoff/pending) | `so_top_full6`, runs/top_eco_1 |
| top power (workload window, TT) | | 791.4 mW, each shard with its own run's 96.0 mW | `so_top_full6` |
| top setup at sign-off, both modes (SS / TT / FF) | 0 or better | +44.3 / +199.2 / +289.0 ps (func; worst `scan_in[14]` into `u_shard3`) | `so_top_full6` |
| top hold at sign-off (FF / TT / SS) | 0 or better | +4.5 / +15.4 / +23.9 ps | `so_top_full6` |
| top clock-pin slew at TT, port-register skew at SS | 60 ps; 62.5 ps (core), 100 ps (host) | 43.4 ps; 50.8 ps (core) / 39.3 ps (host) | `so_top_full6` |
| top slew, capacitance, fanout | Liberty's limits (slew 0.32 ns) | pass, 0 pins over | `so_top_full6` |
| top static IR drop from bumps 40 um apart | at most 2.5% | 3.34% (VDD), 3.18% (VSS) with each shard's current lumped at its centre (tool: row); 1.56% / 1.51% with it spread along the shards' straps | `so_top_full6`; `make check-ir-spread` on it |
| top routing | clean | 0 router markers, no open, no short | `so_top_full6` |
| top DRC | clean | 11,890 M4.W.3 markers on the shard grid's via landings over SRAM pins, which the top's deck run draws without the SRAMs' pins (tool: row, finding L12) | `so_top_full6` |
| top testbench, gate level, equivalence, crossings, LVS trace, mutants, coverage | pass | pass (gate level 24 runs on the final top; crossings 7 of 7) | `so_top_full6` |
| flat timing, register to register (SS / FF) | 0 or better | setup -5.0 ps at SS (func, `grant[28]` into `u_shard7`); hold +4.2 ps at FF (func), +5.8 ps (shift); shift SS passes | `make check-flat-timing` on `so_top_full6` |
| utilization, shard / top (plan's definition) | 52% / 52% | 52.5% / 52.2% | floorplan checks (top: run top_route_5) |
| cells a shard (placed / routed, 8 policy classes) | about 26,000 | 39,224 / 44,829 | runs/shard_route_5 |
| cells at the top (placed / final, without fill) | about 16,000 | 27,329 / 38,074 | runs/top_route_5, `so_top_full6` |
| SRAMs | 80 | 80 (10 a shard) | synthesis |
| SLVT share, shard / top | at most 35% | 7.1% / 5.7% (top: run top_eco_1) | `make check-slvt` on the final databases |
| scan chains | at most 2,000 flops | shard: 4 chains of 1,710 at most; top: 40 chains of 1,711 at most; the shift simulation passes on both final netlists | `make check-scan-shift-final` |
| mutants caught, top / shard | 85% of 30, control 70% of 20 | 28 / 28 of 30, control 20 / 16 of 20 | top: the helper's run of commit `5d72975`; shard: `so_shard_full4` |
| coverage of lines / branches | 90% / 90% | 100% / 99.3% | `so_shard_full4` |


The shard's timing figures are estimates where they touch the SRAMs, which have
a typical-only Liberty view (derated by 10% at both corners), and its power and
IR figures rest on the SRAMs' Liberty power.

The cell counts are well above the hand-off sheet's estimates, with the sizing
parameter `POLICY_CLASSES` at its lowest allowed value of 8. The locked
sign-off limits give 52,000 cells a shard and 32,000 at the top, twice the
hand-off sheet's 26,000 and 16,000. Both levels are within either figure for
the size check (synthesized cells at most 1.5 times the planned count: 38,059
and 23,779 cells).

## RTL freeze

The RTL is frozen at the state of commit `53f1d2f`, unchanged since, and
tagged `rtl-freeze`. The shard was signed off on it. A later change to `rtl/`
needs a reason from a report, a review finding or a failing test, named in its
commit message.

## Closed and open

Closed: the specification, plan and review table (doc/); the reference model
and the self-checking testbench, whose twelve runs pass on RTL and on the
netlists of both levels; mutants and coverage at their bars; constraints by
mode for both levels; the shard from RTL to GDS, signed off (SIGNOFF PASS);
the top from RTL to GDS on the routed shard, with its ECO stage, and a whole
sign-off run (`so_top_full6`) in which setup, hold, clocks, electrical and
routing pass in both modes at every corner; the scan shift simulation on both
final netlists; the project's own drop analysis within the share; CI
(`.ci/run` passed on a clean clone of commit `3b2e382` with an empty HOME in
22 minutes; the later commits change a comment of the top's ECO script and
documents).

Open (each with its figure in signoff/pending):

- The top's IR drop in sign-off: 3.34% (VDD) and 3.18% (VSS) against the
  2.5% share, a `tool:` row. Sign-off puts each shard's current into one
  node at its centre on each strap; the project's own analysis with the
  current spread along the straps (`make check-ir-spread`) reads 1.56% and
  1.51% (finding L11). The locked SRAM power adds 4 mW to each SRAM's
  Liberty power, where the requirements take 4 mW in all (finding L13); at
  4 mW the lumped analysis read 1.79% on run top_route_4's placement with
  this grid.
- The top's DRC: 11,890 M4 width markers (M4.W.3) on the shard grid's via
  landings over the SRAMs' supply pins, a `tool:` row. The top's deck run
  does not draw the pins of the SRAMs inside the shards; the shard's own
  run, which draws them, passes (finding L12).
- Flat timing: register-to-register setup -5.0 ps at SS in func mode
  (`grant[28]` into `u_shard7`), where sign-off through the shard's view
  has +57.0 ps on that start point; func FF and both shift corners pass.
- The flow's own SPEF round trip reads nets whose names hold brackets with
  wrong wires (finding L16); the ECO's repair reads such a SPEF.
- `make signoff` from a clean checkout: a clone of commit `9593078` (the
  flow of run top_route_4) rebuilt both levels to GDS, the shard passed
  again (SIGNOFF PASS, 28 checks) and the top ended SIGNOFF OPEN (25
  passed). A clone of commit `f412c5a` rebuilt the shard and its views and
  the top to global route; its top route was killed for memory while other
  runs used the machine (runs/README.rst). It has not run on the flow with
  the top's ECO stage.
- The shard's ECO stage is off by default and has no finished run with the
  retry on DRT-1231.
- The ECO (telemetry pins to the east edge, tighter lane budgets) is not
  started.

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
| `make signoff` | every level to GDS, both whole sign-off runs and the project's own checks |
| `make check-floorplan`, `make check-floorplan-bad` | floorplan and scan targets, and the check's failing case |
| `make check-xcheck`, `make check-scan-shift-final`, `make check-slvt`, `make check-flat-timing`, `make check-bumps`, `make check-ir-spread` | the project's own checks (`check-ir-spread`: the top's drop with the shards' current spread along their straps, from the last sign-off run's power) |
| `.ci/run` | what CI runs |

Build products go to `build/`, which is not kept in the repository.

## Documents

- doc/interface.rst: the specification of ports, registers, formats and
  ordering
- doc/plan.rst: the implementation plan with floorplan, clocking and budgets
- doc/design_review.rst: the review table
- doc/integration.rst: integration notes
- runs/README.rst: the run table and run records
