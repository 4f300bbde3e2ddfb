# Hexham-MTU engine top: sign-off configuration
# The supply bumps are generated from the floorplan (make top-bumps).
include = ["signoff/mtu_top.limits.toml", "signoff/mtu_top.power.toml"]
design = "designs/mtu_top.json"
patience = 4

[files]
synth = "build/mtu_top/results/asap7/mtu_top/base/1_2_yosys.v"
odb = "build/mtu_top/results/asap7/mtu_top/base/6_final.odb"
gds = "build/mtu_top/results/asap7/mtu_top/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# The hardened tile. Its views come from the top's own work area, written
# from the tile's placed database, unless tile_views names the tile's final
# views (make signoff-top passes -D tile_views=build/mtu_tile/views).
[vars]
tile_views = "build/mtu_top/tile_abstract"

[[macro]]
name = "mtu_tile"
lef = "$tile_views/mtu_tile.lef"
gds = "$tile_views/mtu_tile.gds"
lib = { slow = "$tile_views/mtu_tile_slow.lib", fast = "$tile_views/mtu_tile_fast.lib", typical = "$tile_views/mtu_tile_typical.lib" }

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

# Coverage exclusions
[[coverage.exclude]]
module = "mtu_drain"
text = ["if (half_alone) begin"]
reason = "An end beat opens a write beat on its own only when the tile's record count is not a multiple of 8. The job control refuses run lengths that are not multiples of 8, so every tile's count is, and its end beat either carries no records or completes a pair."

[[coverage.exclude]]
module = "mtu_job_ctrl"
text = ["end else if (&channel_ready) begin"]
reason = "CHECK follows IDLE by one cycle and IDLE takes a descriptor only with every channel ready. A channel leaves ready only on job_start, which CHECK issues itself, or on a core reset, which resets the job control in the same cycle, so CHECK never waits."

[[coverage.exclude]]
module = "mtu_job_ctrl"
text = ["default: begin"]
reason = "The state register has six codes in three bits and the two spare codes are never entered from reset."
