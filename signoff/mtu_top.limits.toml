# Hexham-MTU engine top: limits from the specification
kind = "block"
kit = "asap7"
# Planned size of the top's own logic, corrected after its first synthesis
# (about 100,000 cells with the tiles and SRAMs as instances, against
# 15,000 in the requirements); the setting is twice that.
cells = 200000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.0]

[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.0]

[[timing.clock]]
name = "capture_clk"
modes = ["capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.0]

[[timing.port]]
name = ["rd_*", "wr_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_sustained_rate"
min = 3.0
