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

The top after placement: shards in two rows facing the spine, the monitor
keep-out (red) a fifth of the way in from the west edge, lane logic at the west
end, verdict and telemetry logic at the east end.

## Status

The design is not signed off. Both levels are placed at full size; the shard
is being taken through the clock tree and routing, and the top has not yet had
a clock tree or routing. Every figure below names its run. All of these runs were made on the RTL of
commit `53f1d2f`, which is unchanged since, and each run record names the
commit of its flow.

| target | specification | measured | run |
|---|---|---|---|
| lookups per cycle, four lanes on four shards | 4.0 | 4.00 | `signoff run signoff/fpe_top.toml --only bench`, workload run |
| verdict latency without contention | at most 14 cycles | 13 | same, runs workload, meter, displace |
| shard placed WNS at SS, `func`, 5% OCV | -62 ps or better | +52.0 ps | runs/shard_place_4 |
| top placed WNS at SS, `func`, 5% OCV | -62 ps or better | +27.0 ps | runs/top_place_2 |
| utilization, shard / top (plan's definition) | 52% / 52% | 52.5% / 52.0% | runs/shard_place_4, runs/top_place_2 |
| shard WNS / hold after clock tree, at global route (SS / FF) | 0 or better | +23.9 / +5.2 ps | runs/shard_route_3 |
| cells a shard (placed, 8 policy classes) | about 26,000 | 39,219 | runs/shard_place_4 |
| cells at the top (placed) | about 16,000 | 27,296 | runs/top_place_2 |
| cells at all levels (8 shards and top, placed) | about 224,000 | 341,048 | runs/shard_place_4, runs/top_place_2 |
| SRAMs | 80 | 80 (10 a shard) | synthesis |
| SLVT share, shard / top | at most 35% | 7.4% / 4.4% | `make check-slvt` on the placed databases |
| scan chains, shard | at most 2,000 flops | 4 chains of 1,710 at most, shift simulation passes | `make check-scan-shift` |
| mutants caught (top bench) | 26 of 30 | 26 of 30 | `signoff run --only mutants` |
| coverage of lines / branches | 90% / 90% | 100% / 98.9% | `signoff run --only coverage` |
| lane ports at the ECO's 600 / 680 ps budgets, placed top | met | +456.2 / +22.6 ps | runs/top_place_2 |
| static IR drop, shard / top | 0.5% / 2.5% | not run | |
| routed timing, DRC, LVS, antennas | pass | not run | |

All timing figures are estimates: the SRAMs have a typical-only Liberty view
(derated by 10% at both corners), placed figures use estimated wires and ideal
clocks, and the top's paths into the shards use the shard's views written from
its placed database.

The cell counts are well above the hand-off sheet's estimates, with the sizing
parameter `POLICY_CLASSES` at its lowest allowed value of 8. No breakdown of
the shard's cells by unit has been made yet. The locked sign-off limits
give 52,000 cells a shard and 32,000 at the top, twice the hand-off sheet's
26,000 and 16,000. Both levels are within either figure for the size check
(synthesized cells at most 1.5 times the planned count: 38,069 and 23,779 cells).

## Closed and open

Closed: the specification, plan and review table (doc/); the reference model
and the self-checking testbench, whose twelve runs pass; mutants at the bar;
coverage in CI; constraints by mode for both levels; the flow through detailed placement for
both levels, with the floorplan, power grid, scan swap and stitch; CI.

Open:

- Clock tree, routing, GDS and a whole sign-off run at both levels, the flat
  timing across the hierarchy on final databases, IR at both levels, and the
  RTL freeze.
- The shard's timing view at the top rests on its placed database (estimate).
- The ECO (telemetry pins to the east edge, tighter lane budgets) is not
  started. The placed top is timed to the ECO's lane budgets in the flow.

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
| `make shard-final` | shard clock tree, routing, fill, GDS |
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
