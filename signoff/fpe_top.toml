include = "signoff/fpe_top.limits.toml"
design = "designs/fpe_top.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fpe_shard"
lef = "build/fpe_shard/fpe_shard.lef"

[files]
synth = "build/fpe_top/1_synth.v"

[[mode]]
name = "func"
sdc = ["flow/constraints/fpe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fpe_top.shift.sdc"]

# the sustained four-lane window of the workload run
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
