# mtu_top flow targets, included by the project's Makefile

FLOW_HOME ?= /opt/orfs/flow

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)
TOP_WORK ?= $(TOP_ROOT)/build/mtu_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/mtu_top/base
TOP_TILE_VIEWS := $(TOP_WORK)/tile_abstract

# The tile's placed database, from the tile's own flow
TOP_TILE_WORK ?= $(TOP_ROOT)/build/mtu_tile
TOP_TILE_PLACED := $(TOP_TILE_WORK)/results/asap7/mtu_tile/base/3_place.odb

# The platform sets DONT_USE_CELLS after the design's config, so ours goes on
# the command line. DFFHQx4 has no scan twin, so synthesis must not map flops
# to it. SDF* and ICG* stay usable, so that the resizer can size the scan
# flops and clock gates. The platform's *xp* pattern would also bar the delay
# cells HB1xp67 to HB4xp67, which the hold repair needs: with BUFx2 alone it
# strung chains of three on each side of every rd_ret_data port buffer
# (R3: 12,283 of 22,272 hold buffers), and at the tree R4 left hold at
# -27.7 ps with 24,536 buffers where R5, with the delay cells, met it with
# 11,937. The other xp cells stay barred by name.
TOP_DONT_USE := *x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp5_ASAP7* *xp75_ASAP7* *xp2_ASAP7* \
  AOI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* OAI31xp67_ASAP7* DFFHQx4_ASAP7_75t_*

TOP_MAKE = cd $(TOP_ROOT) && $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) \
	MTU_TILE_VIEWS=$(TOP_TILE_VIEWS) DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-tile-abstract top-synth top-floorplan top-place top-bumps top-clean

# Tile abstract
# The top starts from views of the tile's placed database, written as the
# tile's own views are (flow/mtu_tile/write_views.tcl): the LEF is the same
# at every stage of the tile, and the Liberty is replaced for the clock tree
# and sign-off by MTU_TILE_VIEWS.
ifndef TILE_FLOW
include $(TOP_ROOT)/flow/mtu_tile/flow.mk
endif

$(TOP_TILE_PLACED):
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/mtu_tile/flow.mk tile-place

$(TOP_TILE_VIEWS)/mtu_tile.lef: $(TOP_TILE_PLACED) $(TILE_FLOW)/write_views.tcl
	$(call tile_write_views,$(TILE_RESULTS)/3_place,$(TOP_TILE_VIEWS),)

top-tile-abstract: $(TOP_TILE_VIEWS)/mtu_tile.lef

# Synthesis, with the tile and the SRAMs as black boxes
# Synthesis keeps the hierarchy, which gives the unit counts and keeps unit
# names on every cell. OpenROAD would keep it as well, and the scan swap
# needs a flat block, so the netlist is flattened before the database is
# written. The hierarchical netlist stays beside it. Later stages run ORFS's
# do- targets, so that an edit to the RTL never slips an unflattened netlist
# in behind this step.
TOP_NETLIST := $(TOP_RESULTS)/1_2_yosys.v

# ORFS doesn't count the canonicalize hook among synthesis inputs, so an
# edit to it clears the stage's result here.
top-synth: $(TOP_TILE_VIEWS)/mtu_tile.lef
	if [ $(TOP_FLOW)/synth_canonicalize.tcl -nt $(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil ]; then \
	  rm -f $(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil; fi
	$(TOP_MAKE) $(TOP_NETLIST)
	if [ $$(grep -c '^module' $(TOP_NETLIST)) -gt 1 ]; then \
	  cp -p $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys_hier.v && \
	  yosys -q -l $(TOP_WORK)/logs/asap7/mtu_top/base/1_3_flatten.log -p \
	    "read_verilog $(TOP_RESULTS)/1_2_yosys_hier.v; hierarchy -top mtu_top; \
	     setattr -mod -unset keep_hierarchy; flatten; hierarchy -top mtu_top; \
	     write_verilog -noattr -nohex -nodec $(TOP_NETLIST)"; \
	fi
	[ $(TOP_RESULTS)/1_synth.odb -nt $(TOP_NETLIST) ] || { $(TOP_MAKE) do-1_synth; }

# Floorplan
# The die, macros, pins and channels come from the synthesized netlist. Flops
# are counted at the size of the scan flops that replace them.
$(TOP_WORK)/floorplan/floorplan.tcl: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOW)/floorplan.py
	openroad -python -exit $(TOP_FLOW)/floorplan.py --odb $< \
	  --tracks $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl \
	  --scan-twin DFFHQN SDFH --out $(dir $@)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_WORK)/floorplan/floorplan.tcl $(TOP_FLOW)/pdn.tcl \
  $(TOP_FLOW)/post_floorplan.tcl $(TOP_FLOW)/post_tapcell.tcl
	$(TOP_MAKE) do-floorplan

top-floorplan: top-synth
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/flow.mk $(TOP_RESULTS)/2_floorplan.odb

# Placement
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW)/post_global_place_skip_io.tcl \
  $(TOP_FLOW)/scan_enable_tree.tcl $(TOP_FLOW)/pre_resize.tcl $(TOP_FLOW)/pre_detail_place.tcl \
  $(TOP_FLOW)/post_detail_place.tcl
	$(TOP_MAKE) do-place

top-place: top-floorplan
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/flow.mk $(TOP_RESULTS)/3_place.odb

# Clock tree, routing and the final database with GDS
# These stages take the tile's views from MTU_TILE_VIEWS on make's command
# line: first the views of the tile's clock tree, then its final views with
# mtu_tile.gds for the merge. The tree and its repair run on four threads,
# global routing and the final stage on eight, and detailed routing on
# fourteen, each count fixed so that a rebuild repeats the same wires.
# Detailed routing took about 41 GB in its first pass at eight threads and
# about the same at twelve (run R1), so nothing else of that size may run
# beside it: with the tile's detailed routing (18 GB) at the same time, run
# R2 went into swap and both slowed to a crawl.
# Detailed routing runs until no violation is left, or for at most
# TOP_DRT_END_ITER passes. Runs R2 and R3 stopped after two passes, as
# then set: the first took 88 minutes at twelve threads after 15 to 20
# minutes of pin access and left 42,020 violations, the second 75 minutes
# and 4,246.
MTU_TILE_VIEWS ?= $(TOP_TILE_VIEWS)
TOP_CTS_CORES := 4
TOP_ROUTE_CORES := 8
TOP_DRT_CORES := 14
TOP_DRT_END_ITER := 64
TOP_STAGE_MAKE = cd $(TOP_ROOT) && $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) \
	MTU_TILE_VIEWS=$(abspath $(MTU_TILE_VIEWS)) DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-cts top-route top-final

# Hold in shift and capture, after each stage's functional repair, in a
# session for each mode (test_hold.tcl): $(1) the stage, cts or grt
define top_test_hold
$(foreach mode,shift capture,$(TOP_STAGE_MAKE) NUM_CORES=$(TOP_CTS_CORES) MTU_TEST_STAGE=$(1) MTU_TEST_MODE=$(mode) \
  RUN_SCRIPT=$(TOP_FLOW)/test_hold.tcl RUN_LOG_NAME_STEM=$(1)_hold_$(mode) run &&) true
endef

TOP_TEST_HOLD_INPUTS := $(TOP_FLOW)/test_hold.tcl $(TOP_FLOW)/protect.tcl $(TOP_FLOW)/clock_groups.tcl \
  $(TOP_ROOT)/constraints/mtu_top_shift.sdc $(TOP_ROOT)/constraints/mtu_top_capture.sdc \
  $(TOP_ROOT)/constraints/mtu_top_common.tcl

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/pre_cts.tcl $(TOP_FLOW)/post_cts.tcl \
  $(TOP_FLOW)/cts_repair.tcl $(TOP_FLOW)/mtu_top_flow.sdc $(TOP_ROOT)/constraints/mtu_top_func.sdc \
  $(TOP_TEST_HOLD_INPUTS)
	$(TOP_STAGE_MAKE) NUM_CORES=$(TOP_CTS_CORES) do-4_1_cts
	$(call top_test_hold,cts)
	$(TOP_STAGE_MAKE) NUM_CORES=$(TOP_CTS_CORES) do-4_cts

top-cts: top-place
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/flow.mk $(TOP_RESULTS)/4_cts.odb

# Global and detailed routing are separate targets, so that detailed
# routing, which takes hours here, restarts from the saved global route.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW)/pre_global_route.tcl \
  $(TOP_FLOW)/post_global_route.tcl $(TOP_FLOW)/grt_clocks.tcl $(TOP_FLOW)/group_balance.tcl \
  $(TOP_FLOW)/config.mk $(TOP_TEST_HOLD_INPUTS)
	$(TOP_STAGE_MAKE) NUM_CORES=$(TOP_ROUTE_CORES) do-5_1_grt
	$(TOP_STAGE_MAKE) NUM_CORES=$(TOP_CTS_CORES) RUN_SCRIPT=$(TOP_FLOW)/grt_clocks.tcl RUN_LOG_NAME_STEM=grt_clocks run
	$(TOP_STAGE_MAKE) NUM_CORES=$(TOP_CTS_CORES) MTU_TEST_STAGE=grt MTU_TEST_MODE=func \
	  RUN_SCRIPT=$(TOP_FLOW)/test_hold.tcl RUN_LOG_NAME_STEM=grt_repair_func run
	$(call top_test_hold,grt)

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_STAGE_MAKE) NUM_CORES=$(TOP_DRT_CORES) DETAILED_ROUTE_END_ITERATION=$(TOP_DRT_END_ITER) do-5_2_route
	$(TOP_STAGE_MAKE) NUM_CORES=$(TOP_ROUTE_CORES) do-5_3_fillcell do-5_route do-5_route.sdc

top-route: top-cts
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/flow.mk $(TOP_RESULTS)/5_route.odb

# ECO on the routed database (eco.tcl): the last violations, one mode a
# session, and a detailed route of the changed nets alone (eco_route.tcl),
# which writes the database that the final report reads.
TOP_ECO_INPUTS := $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_extract.tcl $(TOP_FLOW)/eco_common.tcl \
  $(TOP_FLOW)/spef_drop.py $(TOP_FLOW)/protect.tcl $(TOP_FLOW)/clock_groups.tcl \
  $(TOP_ROOT)/constraints/mtu_top_shift.sdc $(TOP_ROOT)/constraints/mtu_top_capture.sdc
TOP_ECO_DRT_END_ITER := 5

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_route.odb $(TOP_ECO_INPUTS)
	$(TOP_STAGE_MAKE) NUM_CORES=$(TOP_ROUTE_CORES) RUN_SCRIPT=$(TOP_FLOW)/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_extract run
	$(TOP_STAGE_MAKE) NUM_CORES=$(TOP_CTS_CORES) MTU_ECO_MODE=func RUN_SCRIPT=$(TOP_FLOW)/eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_func run
	$(foreach mode,shift capture,python3 $(TOP_FLOW)/spef_drop.py $(TOP_RESULTS)/5_4_eco.spef \
	  $(TOP_RESULTS)/5_4_eco_changed_nets.txt $(TOP_RESULTS)/5_4_eco_kept.spef && \
	  $(TOP_STAGE_MAKE) NUM_CORES=$(TOP_CTS_CORES) MTU_ECO_MODE=$(mode) RUN_SCRIPT=$(TOP_FLOW)/eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_$(mode) run &&) true

$(TOP_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/5_4_eco.odb $(TOP_FLOW)/eco_route.tcl
	$(TOP_STAGE_MAKE) NUM_CORES=$(TOP_ROUTE_CORES) MTU_ECO_DRT_CORES=$(TOP_DRT_CORES) \
	  MTU_ECO_DRT_END_ITER=$(TOP_ECO_DRT_END_ITER) RUN_SCRIPT=$(TOP_FLOW)/eco_route.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_route run
	test -s $@

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_1_fill.odb $(TOP_FLOW)/pre_final_report.tcl \
  $(TOP_FLOW)/post_final_report.tcl
	$(TOP_STAGE_MAKE) NUM_CORES=$(TOP_ROUTE_CORES) do-6_final.sdc do-6_report
	$(TOP_STAGE_MAKE) NUM_CORES=$(TOP_ROUTE_CORES) do-gds
	python3 $(TOP_ROOT)/scripts/gds_dates.py $@

top-final: top-route
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/flow.mk $(TOP_RESULTS)/6_final.gds

# Bumps as feed points on the M9 straps, for the drop analysis
# Sign-off reads them from a committed copy, signoff/mtu_top.power.toml.
top-bumps: $(TOP_RESULTS)/2_floorplan.odb
	openroad -python -exit $(TOP_ROOT)/scripts/bump_sources.py --odb $< --out $(TOP_WORK)/power
	cp $(TOP_WORK)/power/power_sources.toml $(TOP_ROOT)/signoff/mtu_top.power.toml

top-clean:
	rm -rf $(TOP_WORK)
