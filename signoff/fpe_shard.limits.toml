# Lightship-FPE shard partition, from the requirements (hand-off sheet)
kind = "block"
kit = "asap7"
cells = 52000

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at 52% utilization, from RTL freeze on
[[goal]]
figure = "die_area_um2"
max = 16500
