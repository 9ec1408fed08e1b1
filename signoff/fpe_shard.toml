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
odb = "build/fpe_shard_be/6_final.odb"
gds = "build/fpe_shard_be/6_final.gds"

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

# port budgets of the shard, derived from the spine transits in the plan
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["req_valid", "req_data*"]
modes = ["func"]
input_ns = [0.0, 0.85]

[[timing.port]]
name = ["vrd_*", "rep_valid", "rep_data*", "rec_valid", "rec_data*"]
modes = ["func"]
output_ns = [0.0, 0.85]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
