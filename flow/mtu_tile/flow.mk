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

.PHONY: tile-synth tile-floorplan tile-place tile-clean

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

tile-place: tile-floorplan
	$(TILE_MAKE) place

tile-clean:
	rm -rf $(TILE_WORK)

tile-always:
