include = ["signoff/fpe_top.limits.toml", "signoff/fpe_top.bumps.toml"]
design = "designs/fpe_top_clear.json"
# the top reads eight shards flat, about ten times the shard, so every
# tool gets four times its time-out
patience = 4

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# the revised shard of release 1.1, as in the base: its abstract and a timing view a corner,
# each written in a session of its own, and its GDS
[[macro]]
name = "fpe_shard"
lef = "build/fpe_shard_clear/fpe_shard.lef"
gds = "build/fpe_shard_clear/6_final.gds"
lib = { slow = "build/fpe_shard_clear/fpe_shard_SS.lib", typical = "build/fpe_shard_clear/fpe_shard_TT.lib", fast = "build/fpe_shard_clear/fpe_shard_FF.lib" }

# The ECO changes no RTL, so the synthesized netlist is the base's.
[files]
synth = "build/fpe_top/1_synth.v"
odb = "build/fpe_top_eco/6_final.odb"
gds = "build/fpe_top_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/fpe_top_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fpe_top_eco.shift.sdc"]

# The ECO's budgets (Lightship-FPE requirements, Late change). They bind in
# the functional mode ahead of the locked entry for every port.
[[timing.port]]
name = ["ing*_valid", "ing*_desc"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["vrd*_valid", "vrd*_verdict", "ing*_ready"]
modes = ["func"]
output_ns = [0.0, 0.68]

# Held to the base's final database: the clock trees, the outline, and every
# pin but the telemetry bus's.
[frozen]
start = "build/fpe_top_be/6_final.odb"
keep = ["ports", "clock_tree", "outline", "pins", "pin_order"]
except = [
  # moved from the north edge to the east edge
  "tlm_valid",
  "tlm_ready",
  "tlm_data",
  # stays in place, but its western neighbour on the north edge was tlm_ready
  "host_rst_n",
]
reason = "The ECO moves tlm_valid, tlm_ready and tlm_data from the north edge to the east edge, north of the verdict pins. host_rst_n keeps its pin, but tlm_ready stood next to it on the north edge, so its place in the edge's order changes; its shape is held by make check-eco-cells."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops at the floorplan, are stitched into chains after global placement, and each chain's end takes a pipeline flop at placement"

# Clock-domain crossings and asynchronous inputs, as in the base (Lightship-FPE
# interface specification, Resets and Telemetry)
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.sample_first", "u_core_reset_host.sample_first", "u_core_reset.g_gate.first", "u_core_reset.g_gate.second"]
modes = ["func"]
reason = "the core reset is asserted asynchronously; in each domain a two-flop synchronizer gives the registers their copy, asserted and released on an edge, and in the core domain a two-flop chain with an asynchronous clear gives the ingL_ready gate its copy"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_host_reset.sample_first", "u_host_reset_core.sample_first", "u_host_reset.g_gate.first", "u_host_reset.g_gate.second"]
modes = ["func"]
reason = "the host reset is asserted asynchronously; in each domain a two-flop synchronizer gives the registers their copy, asserted and released on an edge, and in the host domain a two-flop chain with an asynchronous clear gives the tlm_valid gate its copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray", "u_fifo.u_write_sync.source"]
reason = "the telemetry FIFO's Gray-coded read and write pointers, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].word"]
to = ["tlm_data"]
reason = "FIFO words are read in the host domain only once the synchronized write pointer covers them"

[[crossing]]
scheme = "static"
from = ["u_shard*.rep_data[63]", "u_shard*.rep_data[62]", "u_shard*.rep_data[61]", "u_shard*.rep_data[60]", "u_shard*.rep_data[51]", "u_shard*.rep_data[50]", "u_shard*.rep_data[49]", "u_shard*.rep_data[48]", "u_shard*.rec_data[63]", "u_shard*.rec_data[62]"]
to = ["u_merge.g_column[*].u_reply.data", "u_merge.g_column[*].u_reply.tail_word", "u_merge.g_column[*].u_record.data", "u_merge.g_column[*].u_record.tail_word"]
reason = "the shard ties these ten bits, rep_data[63:60], rep_data[51:48] and rec_data[63:62], to the fixed fields of the telemetry word (listed as constant outputs at the shard's level); a constant output has no timing arc in the shard's view"

# The sustained four-lane window of the workload run, fed from the base's
# bumps: the ECO leaves the power grid as it is.
[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
