include = "signoff/fpe_shard.limits.toml"
design = "designs/fpe_shard_clear.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# The revised shard of release 1.1, an ECO on the base shard's final
# database; equivalence is proved against the patched RTL's synthesis.
[files]
synth = "build/fpe_shard_clear_synth/1_synth.v"
odb = "build/fpe_shard_clear/6_final.odb"
gds = "build/fpe_shard_clear/6_final.gds"

# Held to the base shard's final database: every pin and its place in the
# edge's order, the outline, the clock tree and the place of every base
# cell, SRAMs and taps among them. The ECO adds gates and moves none.
[frozen]
start = "build/fpe_shard_be/6_final.odb"
keep = ["ports", "clock_tree", "outline", "pins", "pin_order", "placement"]
reason = "READ_CLEAR_COUNTER is added as gates beside the counters and the configuration decode of the routed shard; no register, pin or clock-tree cell is added, and the base's cells keep their places"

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
workload = "test=workload,seed=1"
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

# fixed fields of the telemetry word: a reply is type 3 with bits 51:48 zero,
# and a record's type (1 or 2) leaves bits 63:62 at zero
[[allow]]
what = "constant_output"
names = ["rep_data[63]", "rep_data[62]", "rep_data[61]", "rep_data[60]", "rep_data[51]", "rep_data[50]", "rep_data[49]", "rep_data[48]", "rec_data[63]", "rec_data[62]"]
reason = "fixed fields of the telemetry word (Interface specification, Telemetry): the reply type 3, the reply's zero bits 51:48, and the zero upper bits of the record types 1 and 2"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the shard has no asynchronous reset or clock mux for test_mode to bypass, and its clock gates take scan_en; the port stands in the shard's interface so that every level has the same test ports"
