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
`so_shard_full4`, runs/shard_route_5). The top is being routed and is not
signed off. Every figure below names its run, and
the shard's figures come from the flow of commit `d1197f8` and the RTL of
commit `53f1d2f`, which is unchanged since. The testbench gained checks for
mutants and a reset edge at power-up in this pass.

| target | specification | measured | run |
|---|---|---|---|
| lookups per cycle, four lanes on four shards | 4.0 | 4.00 | whole shard run, `so_shard_full4` |
| verdict latency without contention | at most 14 cycles | 13 | same |
| shard sign-off, whole | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `so_shard_full4`, runs/shard_route_5 |
| shard setup / hold at sign-off (SS / FF, both modes) | 0 or better | +23.9 / +3.0 ps | `so_shard_full4` |
| shard clock-pin slew at TT | at most 60 ps | 56.3 ps (60.005 ps before six leaves took SLVT) | `so_shard_full4` (`so_shard_full2`) |
| shard routing, DRC, LVS trace | clean | 0 router violations, 0 opens, 0 shorts, 0 DRC violations (11,814 markers in rules that stock blocks break, not judged) | `so_shard_full4` |
| shard static IR drop | at most 0.5% | 0.44% | `so_shard_full4` |
| shard power (workload window, TT) | | 96.0 mW, 84.5 mW of it SRAMs (estimate) | `so_shard_full4` |
| top placed WNS at SS, `func` | -62 ps or better | +23.0 ps | runs/top_route_2 |
| top WNS / hold at global route, after repair | 0 or better | -90.0 / -6.4 ps | runs/top_route_2 |
| utilization, shard / top (plan's definition) | 52% / 52% | 52.5% / 52.0% | floorplan checks |
| cells a shard (placed / routed, 8 policy classes) | about 26,000 | 39,224 / 44,829 | runs/shard_route_5 |
| cells at the top (placed) | about 16,000 | 27,356 | runs/top_route_2 |
| SRAMs | 80 | 80 (10 a shard) | synthesis |
| SLVT share, shard | at most 35% | 7.1% | `make check-slvt` on the routed shard |
| scan chains, shard | at most 2,000 flops | 4 chains of 1,710 at most, shift simulation passes on the final netlist | `scripts/scan_shift_sim.sh` |
| mutants caught, top / shard | 85% of 30, control 70% of 20 | 28 / 28 of 30, control 20 / 16 of 20 | top: the helper's run of commit `5d72975`; shard: `so_shard_full4` |
| coverage of lines / branches | 90% / 90% | 100% / 99.3% | `so_shard_full4` |
| top routing, DRC, LVS, IR, whole run | pass | not run: detailed route at 6 markers at this stop | runs/top_route_2 |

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
and the self-checking testbench, whose twelve runs pass on RTL and on both
netlists of the shard; mutants and coverage at their bars; constraints by mode
for both levels; the shard from RTL to GDS, signed off (SIGNOFF PASS); CI.

Open:

- The shard's ECO stage (clock leaves resized, hold with margin) stops in the
  router on a pin without an access point (DRT-1231), and is off by default.
- The top: its tree and global route are made (run `top_route_2`, no
  overflow), and detailed routing was still iterating at 6 router markers at
  this stop. Its placement used the shard's views from before the leaf swap,
  and its back end the final views. The top's GDS, whole sign-off run, flat
  timing, IR from the bumps and the top's scan shift simulation have not run.
- At global route the top's own chain 38 misses the 0.5 ns `func` budget at
  `scan_out[38]` by 90 ps (review finding L3), and hold is -6.4 ps before
  detailed routing.
- `make signoff` is written but has not been run from a clean checkout. CI
  passed on a clean clone of commit `3f0c2e5` with an empty HOME in about 20
  minutes.
- The ECO (telemetry pins to the east edge, tighter lane budgets) is not
  started.

signoff/pending lists each known miss with its figure.

## Running

The project needs these tools on the PATH: `signoff` (the sign-off command,
which judges every level), `yosys` with `read_slang`, `openroad`, `sta`,
`verilator`, `iverilog` and KLayout's Python module, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`).

| command | what it does |
|---|---|
| `signoff run signoff/fpe_top.toml --only lock,design,bench,mutants,coverage` | the README's test command: lock, design, testbench, mutants and coverage |
| `make shard-place`, `make top-place` | synthesis, floorplan, power grid, scan, placement of each level |
| `make shard-final`, `make top-final` | clock tree, routing, fill, GDS of each level (the top on the shard's views) |
| `make signoff` | every level to GDS, both whole sign-off runs and the project's own checks |
| `make check-floorplan`, `make check-floorplan-bad` | floorplan and scan targets, and the check's failing case |
| `make check-xcheck`, `make check-scan-shift`, `make check-slvt`, `make check-flat-timing` | the project's own checks |
| `.ci/run` | what CI runs |

Build products go to `build/`, which is not kept in the repository.

## Documents

- doc/interface.rst: the specification of ports, registers, formats and
  ordering
- doc/plan.rst: the implementation plan with floorplan, clocking and budgets
- doc/design_review.rst: the review table
- doc/integration.rst: integration notes
- runs/README.rst: the run table and run records
