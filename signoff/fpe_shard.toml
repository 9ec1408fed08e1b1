include = "signoff/fpe_shard.limits.toml"
design = "designs/fpe_shard.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[files]
synth = "build/fpe_shard/1_synth.v"
odb = "build/fpe_shard/6_final.odb"
gds = "build/fpe_shard/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/fpe_shard.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fpe_shard.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops at the floorplan and are stitched into chains after global placement"

# the sustained four-lane window of the workload run
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
