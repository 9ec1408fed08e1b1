# Lightship-FPE top level, from the requirements (hand-off sheet)
kind = "block"
kit = "asap7"
cells = 32000

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# scan shift: every port, both clocks at 10 ns
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# telemetry bus on host_clk
[[timing.port]]
name = ["tlm_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# ingress lanes in, verdicts and lane ready out; the entries above bind first
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_lookups_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# outline at 52% utilization, from RTL freeze on
[[goal]]
figure = "die_area_um2"
max = 264000
