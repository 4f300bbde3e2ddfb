# Hexham-MTU engine top: sign-off configuration
include = "signoff/mtu_top.limits.toml"
design = "designs/mtu_top.json"
patience = 4

[files]
synth = "build/mtu_top/results/asap7/mtu_top/base/1_2_yosys.v"
odb = "build/mtu_top/results/asap7/mtu_top/base/6_final.odb"
gds = "build/mtu_top/results/asap7/mtu_top/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# The hardened tile, by the placement-stage views that the top's flow writes
[[macro]]
name = "mtu_tile"
lef = "build/mtu_top/tile_abstract/mtu_tile.lef"
lib = { slow = "build/mtu_top/tile_abstract/mtu_tile_slow.lib", fast = "build/mtu_top/tile_abstract/mtu_tile_fast.lib", typical = "build/mtu_top/tile_abstract/mtu_tile_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mtu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtu_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mtu_top_capture.sdc"]

# In func the scan outputs are live ports too, so they take the channels' budget
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
