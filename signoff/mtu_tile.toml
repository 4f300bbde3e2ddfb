# Hexham-MTU merge tile: sign-off configuration
include = "signoff/mtu_tile.limits.toml"
design = "designs/mtu_tile.json"

[files]
synth = "build/mtu_tile/results/asap7/mtu_tile/base/1_2_yosys.v"
odb = "build/mtu_tile/results/asap7/mtu_tile/base/6_final.odb"
gds = "build/mtu_tile/results/asap7/mtu_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mtu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtu_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mtu_tile_capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
