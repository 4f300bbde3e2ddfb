# Hexham-MTU engine top: sign-off configuration
# The supply bumps are generated from the floorplan (make top-bumps).
include = ["signoff/mtu_top.limits.toml", "signoff/mtu_top.power.toml"]
design = "designs/mtu_top.json"
patience = 12

# The routed database and GDS come from the flow variant named by variant:
# base, unless a run names another flow variant.
[files]
synth = "build/mtu_top/results/asap7/mtu_top/base/1_2_yosys.v"
odb = "build/mtu_top/results/asap7/mtu_top/$variant/6_final.odb"
gds = "build/mtu_top/results/asap7/mtu_top/$variant/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# The hardened tile. Its views come from the top's own work area, written
# from the tile's placed database, unless tile_views names the tile's final
# views (make signoff-top passes -D tile_views=build/mtu_tile/views).
[vars]
tile_views = "build/mtu_top/tile_abstract"
variant = "base"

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
hold = { scan_en = 0, test_mode = 0, "mtu_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; the stitching drives each tile's scan_in, which the RTL ties low, from a top chain flop, and with scan_en at 0 the tile never reads it (the tile's own equiv and rtl checks)"

# Ports that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]", "ahb_hsize", "ahb_hburst", "ahb_hprot"]
reason = "Hexham-MTU interface, section AHB-Lite slave: registers are addressed by ahb_haddr[7:2] within the slave's select, a transfer is recognized by ahb_htrans[1] alone, every access is taken as a word access, and ahb_hburst and ahb_hprot are ignored"

[[allow]]
what = "constant_output"
names = ["rd_req_addr[0]", "rd_req_addr[1]", "rd_req_addr[2]", "rd_req_addr[3]", "rd_req_addr[4]", "rd_req_addr[5]", "rd_req_addr[40]", "rd_req_addr[41]", "rd_req_addr[42]", "rd_req_addr[43]", "rd_req_addr[44]", "rd_req_addr[45]", "rd_req_addr[80]", "rd_req_addr[81]", "rd_req_addr[82]", "rd_req_addr[83]", "rd_req_addr[84]", "rd_req_addr[85]", "rd_req_addr[120]", "rd_req_addr[121]", "rd_req_addr[122]", "rd_req_addr[123]", "rd_req_addr[124]", "rd_req_addr[125]", "wr_addr[0]", "wr_addr[1]", "wr_addr[2]", "wr_addr[3]", "wr_addr[4]", "wr_addr[5]", "wr_addr[40]", "wr_addr[41]", "wr_addr[42]", "wr_addr[43]", "wr_addr[44]", "wr_addr[45]", "wr_addr[80]", "wr_addr[81]", "wr_addr[82]", "wr_addr[83]", "wr_addr[84]", "wr_addr[85]", "wr_addr[120]", "wr_addr[121]", "wr_addr[122]", "wr_addr[123]", "wr_addr[124]", "wr_addr[125]"]
reason = "read and write addresses are byte addresses of 64-byte beats, so bits 5:0 of each channel's address are 0 (Hexham-MTU interface, section Top level ports)"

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

# Clock-domain crossings between the host (fabric_clk) and the core
# (core_clk), after the architecture plan's sections Top (resets) and
# Clocks and modes: a four-phase request and acknowledge handshake carries
# each descriptor in and each result out, every level in it passes a
# two-flop synchronizer, and the descriptor is held, qualified data.
[[crossing]]
scheme = "synchroniser"
from = ["ahb_regs.desc_req", "ahb_regs.result_ack", "job_ctrl.desc_ack", "job_ctrl.result_req", "job_ctrl.tag_error", "job_ctrl.core_alive"]
modes = ["func"]
reason = "handshake levels and the core's status levels, each into a two-flop synchronizer (mtu_sync) of the far domain"

[[crossing]]
scheme = "qualified"
from = ["ahb_regs.entry0"]
to = ["job_ctrl.job_src_base", "job_ctrl.job_dst_base", "job_ctrl.job_run_length", "job_ctrl.run_count"]
modes = ["func"]
reason = "the descriptor at the head of the host's queue is held while desc_req is high; the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["job_ctrl.result_code"]
to = ["ahb_regs.ahb_hrdata", "ahb_regs.done_count", "ahb_regs.events"]
modes = ["func"]
reason = "the result code is held while result_req is high; the host reads it only with the synchronized request (result_taken)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset_sync.stage1", "core_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["fabric_reset_sync.stage1", "fabric_reset_sync.stage2"]
modes = ["func"]
reason = "the host reset is asserted asynchronously and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["capture"]
reason = "in test mode the reset synchronizers are bypassed (test_mode selects the raw reset), so that the tester drives the resets directly and changes them only while capture_clk is still"
