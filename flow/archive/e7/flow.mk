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
# flops and clock gates.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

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
# twelve, each count fixed so that a rebuild repeats the same wires.
# Detailed routing took about 41 GB in its first pass at eight threads and
# about the same at twelve (run R1), so nothing else of that size may run
# beside it: with the tile's detailed routing (18 GB) at the same time, run
# R2 went into swap and both slowed to a crawl.
# Detailed routing stops after pass TOP_DRT_END_ITER, counted from zero:
# with 1, run R2's router ran two passes. The first took 88 minutes at
# twelve threads after 15 to 20 minutes of pin access and left 42,020
# violations, the second 75 minutes and 4,246. The top's routed database
# keeps the violations of its last pass for now, and sign-off's DRC lists
# them. The
# default of 64 passes routes it clean, at a cost of many hours that has
# not been measured.
MTU_TILE_VIEWS ?= $(TOP_TILE_VIEWS)
TOP_CTS_CORES := 4
TOP_ROUTE_CORES := 8
TOP_DRT_CORES := 12
TOP_DRT_END_ITER := 1
TOP_STAGE_MAKE = cd $(TOP_ROOT) && $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) \
	MTU_TILE_VIEWS=$(abspath $(MTU_TILE_VIEWS)) DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-cts top-route top-final top-eco top-eco2 top-eco3 top-eco4 top-eco5 top-eco6

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/pre_cts.tcl $(TOP_FLOW)/post_cts.tcl \
  $(TOP_FLOW)/clock_groups.tcl $(TOP_FLOW)/cts_repair.tcl $(TOP_FLOW)/mtu_top_flow.sdc
	$(TOP_STAGE_MAKE) NUM_CORES=$(TOP_CTS_CORES) do-4_1_cts do-4_cts

top-cts: top-place
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/flow.mk $(TOP_RESULTS)/4_cts.odb

# Global and detailed routing are separate targets, so that detailed
# routing, which takes hours here, restarts from the saved global route.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW)/pre_global_route.tcl \
  $(TOP_FLOW)/post_global_route.tcl $(TOP_FLOW)/config.mk
	$(TOP_STAGE_MAKE) NUM_CORES=$(TOP_ROUTE_CORES) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_STAGE_MAKE) NUM_CORES=$(TOP_DRT_CORES) DETAILED_ROUTE_END_ITERATION=$(TOP_DRT_END_ITER) do-5_2_route
	$(TOP_STAGE_MAKE) NUM_CORES=$(TOP_ROUTE_CORES) do-5_3_fillcell do-5_route do-5_route.sdc

top-route: top-cts
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/flow.mk $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_FLOW)/pre_final_report.tcl \
  $(TOP_FLOW)/post_final_report.tcl
	$(TOP_STAGE_MAKE) NUM_CORES=$(TOP_ROUTE_CORES) do-finish
	$(TOP_STAGE_MAKE) NUM_CORES=$(TOP_ROUTE_CORES) do-gds

top-final: top-route
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/flow.mk $(TOP_RESULTS)/6_final.gds

# ECO on the routed top
# A round repairs the final database of the variant before it on its own
# extracted parasitics and routes it again, in a variant of its own, whose
# final stage and GDS follow as in the base. The round eco starts from the
# base: it delays the early groups' clocks behind their muxes, buffers
# clock pins of high slew (eco_clocks.tcl), repairs slew and hold, and routes
# every net again in detail along its guides, with as many passes as the
# base route (TOP_DRT_END_ITER) at the same thread count.
TOP_ECO_CORES := 8
TOP_ECO_DRT_CORES := $(TOP_DRT_CORES)
TOP_ECO_DRT_END_ITER := $(TOP_DRT_END_ITER)
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/mtu_top/eco

# $(1) variant, $(2) the variant it starts from, $(3) the clock step
# (MTU_ECO_CLOCKS in eco.tcl: balance, trim or none), $(4) the test modes
# whose hold gets a session of its own after the functional repair
# (eco_test_hold.tcl), $(5) empty, or the start masters of the round whose
# hold buffers leave the paths that miss setup (eco_unbuffer.tcl), $(6) 1
# to keep the functional hold repair off the nets of those paths (and the
# test-mode sessions off the nets within 25 ps of missing setup), $(7) 1 to
# keep the wires of the nets that the round did not touch
# (MTU_ECO_KEEP_WIRES in eco_route.tcl)
define top_eco_round
$(TOP_WORK)/results/asap7/mtu_top/$(1)/5_eco_placed.odb: $(TOP_WORK)/results/asap7/mtu_top/$(2)/6_final.gds \
  $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/extract.tcl $(TOP_FLOW)/eco_clocks.tcl $(TOP_FLOW)/eco_place.tcl \
  $(TOP_FLOW)/eco_test_hold.tcl $(TOP_FLOW)/eco_unbuffer.tcl $(5)
	mkdir -p $$(@D)
	cp $(TOP_WORK)/results/asap7/mtu_top/$(2)/6_final.odb $$(@D)/5_eco_start.odb
	cp $(TOP_WORK)/results/asap7/mtu_top/$(2)/6_1_fill.sdc $$(@D)/5_eco_start.sdc
	cp $(TOP_WORK)/results/asap7/mtu_top/$(2)/scan_chains.txt $$(@D)/scan_chains.txt
	$$(TOP_STAGE_MAKE) FLOW_VARIANT=$(1) NUM_CORES=$$(TOP_ECO_CORES) MTU_ECO_CLOCKS=$(3) MTU_ECO_UNBUFFER=$(5) MTU_ECO_PROTECT=$(6) \
	  RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_eco run
	$(foreach mode,$(4),$$(TOP_STAGE_MAKE) FLOW_VARIANT=$(1) NUM_CORES=$$(TOP_ECO_CORES) MTU_ECO_MODE=$(mode) MTU_ECO_PROTECT=$(6) \
	  RUN_SCRIPT=$(TOP_FLOW)/eco_test_hold.tcl RUN_LOG_NAME_STEM=5_eco_$(mode) run &&) true
	test -s $$@

$(TOP_WORK)/results/asap7/mtu_top/$(1)/6_1_fill.odb: $(TOP_WORK)/results/asap7/mtu_top/$(1)/5_eco_placed.odb \
  $(TOP_FLOW)/eco_route.tcl $(TOP_FLOW)/extract.tcl
	$$(TOP_STAGE_MAKE) FLOW_VARIANT=$(1) NUM_CORES=$$(TOP_ECO_CORES) \
	  MTU_ECO_DRT_CORES=$$(TOP_ECO_DRT_CORES) MTU_ECO_DRT_END_ITER=$$(TOP_ECO_DRT_END_ITER) MTU_ECO_KEEP_WIRES=$(7) \
	  RUN_SCRIPT=$(TOP_FLOW)/eco_route.tcl RUN_LOG_NAME_STEM=5_eco_route run
	test -s $$@

$(call top_eco_final,$(1))
endef

# The final report (with its extraction) and GDS of a round's variant $(1)
define top_eco_final
$(TOP_WORK)/results/asap7/mtu_top/$(1)/6_final.gds: $(TOP_WORK)/results/asap7/mtu_top/$(1)/6_1_fill.odb \
  $(TOP_FLOW)/pre_final_report.tcl $(TOP_FLOW)/post_final_report.tcl
	$$(TOP_STAGE_MAKE) FLOW_VARIANT=$(1) NUM_CORES=$$(TOP_ROUTE_CORES) do-6_report
	$$(TOP_STAGE_MAKE) FLOW_VARIANT=$(1) NUM_CORES=$$(TOP_ROUTE_CORES) do-gds
endef

$(eval $(call top_eco_round,eco,base,balance,))

top-eco: top-final
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/flow.mk $(TOP_ECO_RESULTS)/6_final.gds

# The round eco2 starts from eco: it trims the chains that eco built, whose
# delays came out longer than estimated, repairs hold in the functional
# mode and then in shift and capture as sign-off reads them, and routes
# every net again as eco did.
TOP_ECO2_RESULTS := $(TOP_WORK)/results/asap7/mtu_top/eco2
$(eval $(call top_eco_round,eco2,eco,trim,shift capture))

top-eco2: top-eco
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/flow.mk $(TOP_ECO2_RESULTS)/6_final.gds

# The round eco3 starts from eco2 (run E3), whose shift and capture sessions
# put up to six hold buffers a path on the wr_ready inputs, the functional
# mode's tightest setup paths. It takes the hold buffers that eco2 added off
# the paths that miss setup, leaves the group clocks as they are, repairs
# setup and then hold in the functional mode, which sees those paths, and
# runs no test-mode session. Routing is as in eco2.
TOP_ECO3_RESULTS := $(TOP_WORK)/results/asap7/mtu_top/eco3
$(eval $(call top_eco_round,eco3,eco2,none,,$(TOP_ECO2_RESULTS)/5_eco_start_masters.txt))

top-eco3: top-eco2
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/flow.mk $(TOP_ECO3_RESULTS)/6_final.gds

# The round eco4 starts from eco3 (run E4), whose functional hold repair put
# four buffers back on the wr_ready[0] trunk, where setup then missed by
# 98.3 ps after routing. It takes eco3's hold buffers off the paths that
# miss setup again, and keeps the hold repair off every net of those paths,
# so that it delays only the branches whose endpoints miss hold. Hold in
# shift and capture (E4: -2.0 and -7.6 ps at FF) gets sessions of its own
# that keep off the nets within 25 ps of missing functional setup. Every
# net is routed again as in eco3: with the wires of the untouched nets
# kept (MTU_ECO_KEEP_WIRES = 1, 2,727 nets to route), the router's first
# pass counted 1.59 million violations at a tenth of the die and filled
# the machine's memory (47 GB), as in run E1, and was stopped.
TOP_ECO4_RESULTS := $(TOP_WORK)/results/asap7/mtu_top/eco4
$(eval $(call top_eco_round,eco4,eco3,none,shift capture,$(TOP_ECO3_RESULTS)/5_eco_start_masters.txt,1))

top-eco4: top-eco3
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/flow.mk $(TOP_ECO4_RESULTS)/6_final.gds

# The round eco5 starts from eco4 (run E5), whose shift session put three
# hold buffers back on the wr_ready[0] trunk: the trunk's nets had lost
# their wires to eco4's unbuffering, looked 38 ps clear of setup after the
# functional repairs and so were not among the nets that the test-mode
# sessions kept off (setup -77.5 ps after routing). It takes eco4's hold
# buffers off the paths that miss setup, as eco4 did with eco3's. The
# functional hold repair keeps off the nets of those paths but for each
# endpoint's own input net (MTU_ECO_PROTECT = 2, free_endpoint_nets in
# eco_unbuffer.tcl), and the test-mode sessions keep off the nets found on
# the routed extraction before the repairs as well (eco.tcl). Routing is
# as in eco4.
TOP_ECO5_RESULTS := $(TOP_WORK)/results/asap7/mtu_top/eco5
$(eval $(call top_eco_round,eco5,eco4,none,shift capture,$(TOP_ECO4_RESULTS)/5_eco_start_masters.txt,2))

top-eco5: top-eco4
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/flow.mk $(TOP_ECO5_RESULTS)/6_final.gds

# Threshold-voltage round on the routed database (eco_vt.tcl): $(1)
# variant, $(2) the variant it starts from. Cells on the paths that miss
# setup take their super-low threshold twin, whose footprint and pins are
# the same, unless a hold path in func, shift or capture then falls under
# its margin. The sessions that extract write only the list of swaps; a
# last one makes them on the start database, whose wires stay as routed.
# The final report extracts again and the GDS is written anew.
define top_vt_round
$(TOP_WORK)/results/asap7/mtu_top/$(1)/5_eco_placed.odb: $(TOP_WORK)/results/asap7/mtu_top/$(2)/6_final.gds \
  $(TOP_FLOW)/eco_vt.tcl $(TOP_FLOW)/extract.tcl $(TOP_FLOW)/eco_unbuffer.tcl $(TOP_FLOW)/eco_place.tcl
	mkdir -p $$(@D)
	cp $(TOP_WORK)/results/asap7/mtu_top/$(2)/6_final.odb $$(@D)/5_eco_start.odb
	cp $(TOP_WORK)/results/asap7/mtu_top/$(2)/6_1_fill.sdc $$(@D)/5_eco_start.sdc
	cp $(TOP_WORK)/results/asap7/mtu_top/$(2)/scan_chains.txt $$(@D)/scan_chains.txt
	$$(TOP_STAGE_MAKE) FLOW_VARIANT=$(1) NUM_CORES=$$(TOP_ECO_CORES) MTU_ECO_VT_STEP=swap \
	  RUN_SCRIPT=$(TOP_FLOW)/eco_vt.tcl RUN_LOG_NAME_STEM=5_eco_vt run
	$(foreach mode,shift capture,$$(TOP_STAGE_MAKE) FLOW_VARIANT=$(1) NUM_CORES=$$(TOP_ECO_CORES) MTU_ECO_VT_STEP=check \
	  MTU_ECO_MODE=$(mode) RUN_SCRIPT=$(TOP_FLOW)/eco_vt.tcl RUN_LOG_NAME_STEM=5_eco_vt_$(mode) run &&) true
	$$(TOP_STAGE_MAKE) FLOW_VARIANT=$(1) NUM_CORES=$$(TOP_ECO_CORES) MTU_ECO_VT_STEP=apply \
	  RUN_SCRIPT=$(TOP_FLOW)/eco_vt.tcl RUN_LOG_NAME_STEM=5_eco_vt_apply run
	test -s $$@

$(TOP_WORK)/results/asap7/mtu_top/$(1)/6_1_fill.odb: $(TOP_WORK)/results/asap7/mtu_top/$(1)/5_eco_placed.odb
	cp $$< $$@
	cp $(TOP_WORK)/results/asap7/mtu_top/$(1)/5_eco_start.sdc $(TOP_WORK)/results/asap7/mtu_top/$(1)/6_1_fill.sdc

$(call top_eco_final,$(1))
endef

# The round eco6 starts from eco5 (run E6), which met hold everywhere and
# missed functional setup at the slow corner by 125.8 ps behind hold
# buffers that its sessions had added on views where changed nets had no
# wires; on E6's extraction those paths keep 26 to 100 ps of hold slack at
# FF in func and capture.
TOP_ECO6_RESULTS := $(TOP_WORK)/results/asap7/mtu_top/eco6
$(eval $(call top_vt_round,eco6,eco5))

top-eco6: top-eco5
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/flow.mk $(TOP_ECO6_RESULTS)/6_final.gds

# Bumps as feed points on the M9 straps, for the drop analysis
# Sign-off reads them from a committed copy, signoff/mtu_top.power.toml.
top-bumps: $(TOP_RESULTS)/2_floorplan.odb
	openroad -python -exit $(TOP_ROOT)/scripts/bump_sources.py --odb $< --out $(TOP_WORK)/power
	cp $(TOP_WORK)/power/power_sources.toml $(TOP_ROOT)/signoff/mtu_top.power.toml

top-clean:
	rm -rf $(TOP_WORK)
