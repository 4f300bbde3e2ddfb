# mtu_tile flow targets, included by the project's Makefile

FLOW_HOME ?= /opt/orfs/flow

TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT := $(abspath $(TILE_FLOW)/../..)
TILE_WORK ?= $(TILE_ROOT)/build/mtu_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/mtu_tile/base
TILE_SCAN_REPLACE := $(TILE_ROOT)/flow/scripts/scan_replace.tcl

# The platform sets DONT_USE_CELLS after the design's config, so ours goes on
# the command line. DFFHQx4 has no scan twin, so synthesis must not map flops
# to it. The platform's SDF* and ICG* entries are dropped, so that the
# resizer can size the clock gates and the scan flops that the scan step
# swaps in.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

# ORFS's stage rules leave side files (the stage SDCs) that later rules need,
# so its make runs serially even inside a parallel build.
TILE_MAKE = cd $(TILE_ROOT) && $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_FLOW)/config.mk WORK_HOME=$(TILE_WORK) DONT_USE_CELLS='$(TILE_DONT_USE)'

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-clean

tile-synth: $(TILE_RESULTS)/1_synth.odb

# ORFS decides whether synthesis is out of date.
$(TILE_RESULTS)/1_synth.odb: tile-always
	$(TILE_MAKE) synth

# Outline, pins and M6 bands; flops are counted at the size of the scan
# flops that replace them
$(TILE_WORK)/floorplan/floorplan.tcl: $(TILE_RESULTS)/1_synth.odb $(TILE_FLOW)/floorplan.py $(TILE_SCAN_REPLACE)
	openroad -python -exit $(TILE_FLOW)/floorplan.py --odb $< \
	  --tracks $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl \
	  --scan-twin DFFHQN SDFH --out $(dir $@)

tile-floorplan: $(TILE_WORK)/floorplan/floorplan.tcl
	$(TILE_MAKE) floorplan

# Placement runs at TILE_PLACE_CORES threads: four in the sign-off build,
# more in CI, which has the machine to itself.
TILE_PLACE_CORES ?= 4

tile-place: tile-floorplan
	$(TILE_MAKE) NUM_CORES=$(TILE_PLACE_CORES) place

# Clock tree, routing and the final database with GDS. Routing runs at
# fourteen threads, a fixed count, so that a rebuild repeats the same wires;
# it takes the machine's cores but one, so nothing else large runs beside it.
TILE_ROUTE_CORES := 14

tile-cts: tile-place
	$(TILE_MAKE) cts

tile-route: tile-cts
	$(TILE_MAKE) NUM_CORES=$(TILE_ROUTE_CORES) route

# The stock rules merge the GDS again at each call, with the time of the
# merge in it; the dates are set to a fixed one, so that the GDS that the
# top reads is the one that the tile's sign-off run read.
tile-final: tile-route
	$(TILE_MAKE) NUM_CORES=$(TILE_ROUTE_CORES) finish
	python3 $(TILE_ROOT)/scripts/gds_dates.py $(TILE_RESULTS)/6_final.gds

# Views for the top
# LEF, and Liberty at each corner from a session of its own, written from the
# clock tree stage (for an early start of the top) or from the final
# database with its extracted parasitics. The SDC loses the clock port's
# driving cell, which write_timing_model would count into every arc.
TILE_VIEWS_CTS := $(TILE_WORK)/views_cts
TILE_VIEWS := $(TILE_WORK)/views
TILE_CLOCK_DRIVER := ^set_driving_cell .*\[get_ports {clk}\]$$
TILE_CORNER_LIBS = $$($(TILE_MAKE) print-$(1)_NLDM_LIB_FILES | sed -n "s/^$(1)_NLDM_LIB_FILES: //p")

define tile_write_views
	rm -rf $(2) && mkdir -p $(2)
	grep -q '$(TILE_CLOCK_DRIVER)' $(1).sdc
	sed '/$(TILE_CLOCK_DRIVER)/d' $(1).sdc > $(2)/views.sdc
	for pair in slow:WC fast:BC typical:TC; do \
	  corner=$${pair%:*}; libs="$(call TILE_CORNER_LIBS,$${pair#*:})"; \
	  [ -n "$$libs" ]; \
	  MTU_VIEW_CORNER=$$corner MTU_VIEW_LIBS="$$libs" MTU_VIEW_ODB=$(1).odb \
	  MTU_VIEW_SDC=$(2)/views.sdc MTU_VIEW_SPEF=$(3) MTU_VIEW_OUT=$(2) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -exit -no_init $(TILE_FLOW)/write_views.tcl > $(2)/$$corner.log 2>&1 || \
	    { tail -20 $(2)/$$corner.log; exit 1; }; \
	done
	cp $(TILE_RESULTS)/scan_chains.txt $(2)/
endef

.PHONY: tile-views-cts tile-views

tile-views-cts: tile-cts
	$(call tile_write_views,$(TILE_RESULTS)/4_cts,$(TILE_VIEWS_CTS),)

tile-views: tile-final
	$(call tile_write_views,$(TILE_RESULTS)/6_final,$(TILE_VIEWS),$(TILE_RESULTS)/6_final.spef)
	cp $(TILE_RESULTS)/6_final.gds $(TILE_VIEWS)/mtu_tile.gds

tile-clean:
	rm -rf $(TILE_WORK)

tile-always:
