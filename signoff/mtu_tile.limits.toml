# Hexham-MTU merge tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.0]

[[timing.clock]]
name = "capture_clk"
modes = ["capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.0]

[[goal]]
figure = "bench_sustained_rate"
min = 3.0

# Outline at RTL freeze: 2.5:1 at 52% starting utilization (die 203.90 x 83.16 um)
[[goal]]
figure = "die_area_um2"
min = 16800
max = 17100
