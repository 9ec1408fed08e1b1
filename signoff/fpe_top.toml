include = ["signoff/fpe_top.limits.toml", "signoff/fpe_top.bumps.toml"]
design = "designs/fpe_top.json"
# the top reads eight shards flat, about ten times the shard, so every
# tool gets four times its time-out
patience = 4

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# the routed shard: its abstract and a timing view a corner, each written in
# a session of its own, and its GDS
[[macro]]
name = "fpe_shard"
lef = "build/fpe_shard/fpe_shard.lef"
gds = "build/fpe_shard_be/6_final.gds"
lib = { slow = "build/fpe_shard/fpe_shard_SS.lib", typical = "build/fpe_shard/fpe_shard_TT.lib", fast = "build/fpe_shard/fpe_shard_FF.lib" }

[files]
synth = "build/fpe_top/1_synth.v"
odb = "build/fpe_top_be/6_final.odb"
gds = "build/fpe_top_be/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/fpe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fpe_top.shift.sdc"]

# The sustained four-lane window of the workload run. The bumps, each rail's
# at most 40 um apart, are the feed points (power sources), generated from
# the power grid by scripts/bumps.tcl.
[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
