# Hexham-MTU build, test and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
CI_OUT ?= build/ci

include flow/mtu_tile/flow.mk
-include flow/mtu_top/flow.mk

.PHONY: ci lock model-test reset-xcheck gds-dates-test bench bench-tile bench-top early-tile early-top floorplan-check \
	signoff signoff-tile signoff-top checks checks-tile checks-top ir-maps

# Continuous integration: lock, sources, benches and mutants, tile placement,
# early checks. The tile is placed once, before anything that reads it, because
# two flows in one work area overwrite each other's files.
ci:
	$(MAKE) lock model-test reset-xcheck gds-dates-test
	$(MAKE) -j 3 bench-tile bench-top tile-place SIGNOFF_CORES=5 TILE_PLACE_CORES=6
	$(MAKE) -j 3 early-tile floorplan-check early-top

lock:
	$(SIGNOFF) lock

model-test:
	python3 model/mtu_model.py --self-test

# The GDS date setter that the final stages of both levels run
gds-dates-test:
	python3 scripts/gds_dates.py --self-test

# Four-state simulation of the top's RTL through both resets
reset-xcheck:
	python3 scripts/reset_xcheck.py

bench: bench-tile bench-top

bench-tile:
	$(SIGNOFF) run signoff/mtu_tile.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/tile_bench

bench-top:
	$(SIGNOFF) run signoff/mtu_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/top_bench

early-tile: tile-place
	$(SIGNOFF) run signoff/mtu_tile.toml -j $(SIGNOFF_CORES) --early $(TILE_RESULTS)/3_place.odb --out $(CI_OUT)/tile_early

early-top: top-synth
	$(SIGNOFF) run signoff/mtu_top.toml -j $(SIGNOFF_CORES) --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/top_early

floorplan-check: tile-place
	openroad -python -exit scripts/check_floorplan.py --level mtu_tile --odb $(TILE_RESULTS)/3_place.odb --config flow/mtu_tile/config.mk --self-test

# Sign-off
# Both levels from a clean checkout to GDS, the sign-off command on each,
# then the project's own checks. Every step runs even after a failure, and
# the target fails at the end if any of them did. The top's run reads the
# tile's, so the tile goes first.
signoff:
	status=0; \
	$(MAKE) signoff-tile || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

signoff-tile: tile-views
	$(SIGNOFF) run signoff/mtu_tile.toml -j $(SIGNOFF_CORES)

# The top's clock tree and routing read the views of the tile's clock tree
# stage, as in run R2, so that the top starts before the tile is routed;
# the final stage and sign-off read the tile's final views and GDS.
TOP_FINAL_VARIANT := base
TOP_FINAL := build/mtu_top/results/asap7/mtu_top/$(TOP_FINAL_VARIANT)

include flow/views.mk

signoff-top: tile-views
	$(MAKE) tile-views-cts
	$(MAKE) top-route MTU_TILE_VIEWS=$(TILE_VIEWS_CTS)
	$(MAKE) top-final MTU_TILE_VIEWS=$(TILE_VIEWS)
	$(SIGNOFF) run signoff/mtu_top.toml -j $(SIGNOFF_CORES) -D tile_views=$(TILE_VIEWS) \
	  -D variant=$(TOP_FINAL_VARIANT)

# Own checks, on the final databases and on the netlists and parasitics
# that the sign-off runs wrote
CHECKS_OUT := build/checks
TILE_SIGNOFF := build/signoff/mtu_tile
TOP_SIGNOFF := build/signoff/mtu_top

checks: checks-tile checks-top

checks-tile: tile-views
	mkdir -p $(CHECKS_OUT)
	openroad -python -exit scripts/check_floorplan.py --level mtu_tile --odb $(TILE_RESULTS)/6_final.odb \
	  --config flow/mtu_tile/config.mk
	python3 scripts/check_chains.py --tile $(TILE_VIEWS)/scan_chains.txt
	openroad -python -exit scripts/check_cells.py --odb $(TILE_RESULTS)/6_final.odb --level mtu_tile
	for corner in slow typical fast; do \
	  MTU_CORNER=$$corner MTU_ODB=$(TILE_RESULTS)/6_final.odb MTU_SPEF=$(TILE_RESULTS)/6_final.spef \
	    openroad -exit -no_init -threads 1 scripts/check_clocks.tcl || exit 1; \
	done
	python3 scripts/scan_flush.py --netlist $(TILE_RESULTS)/6_final.odb --top mtu_tile \
	  --chains $(TILE_VIEWS)/scan_chains.txt --work $(CHECKS_OUT)/scan_flush_tile
	python3 scripts/ir_maps.py --only tile --jobs 3 --tile-odb $(TILE_RESULTS)/6_final.odb \
	  --tile-spef $(TILE_RESULTS)/6_final.spef --out $(CHECKS_OUT)/ir_maps

checks-top: tile-views
	$(MAKE) top-final MTU_TILE_VIEWS=$(TILE_VIEWS)
	mkdir -p $(CHECKS_OUT)
	openroad -python -exit scripts/check_floorplan.py --level mtu_top --odb $(TOP_FINAL)/6_final.odb \
	  --config flow/mtu_top/config.mk --tile-odb $(TILE_RESULTS)/6_final.odb \
	  --tile-chains $(TILE_VIEWS)/scan_chains.txt
	python3 scripts/check_chains.py --tile $(TILE_VIEWS)/scan_chains.txt --top $(TOP_FINAL)/scan_chains.txt
	openroad -python -exit scripts/check_cells.py --odb $(TOP_FINAL)/6_final.odb --level mtu_top
	for corner in slow typical fast; do \
	  MTU_CORNER=$$corner MTU_ODB=$(TOP_FINAL)/6_final.odb MTU_SPEF=$(TOP_FINAL)/6_final.spef \
	  MTU_TILE_VIEWS=$(TILE_VIEWS) openroad -exit -no_init -threads 1 scripts/check_clocks.tcl || exit 1; \
	done
	python3 scripts/scan_flush.py --netlist $(TOP_FINAL)/6_final.odb --netlist $(TILE_RESULTS)/6_final.odb \
	  --top mtu_top --chains $(TOP_FINAL)/scan_chains.txt --block-chains mtu_tile=$(TILE_VIEWS)/scan_chains.txt \
	  --stub-liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
	  --jobs $(SIGNOFF_CORES) --work $(CHECKS_OUT)/scan_flush_top
	python3 scripts/reset_xcheck.py --netlist $(TOP_FINAL)/6_final.v --netlist $(TILE_RESULTS)/6_final.v
	python3 scripts/flat_timing.py -j $(SIGNOFF_CORES) --out $(CHECKS_OUT)/flat_timing
	$(MAKE) ir-maps

# Static IR drop of the functional and scan shift workloads at both levels
# and combined, with maps, on the final databases
ir-maps: tile-views
	$(MAKE) top-final MTU_TILE_VIEWS=$(TILE_VIEWS)
	mkdir -p $(CHECKS_OUT)
	python3 scripts/ir_maps.py --jobs 3 \
	  --tile-odb $(TILE_RESULTS)/6_final.odb --tile-spef $(TILE_RESULTS)/6_final.spef \
	  --top-odb $(TOP_FINAL)/6_final.odb --top-spef $(TOP_FINAL)/6_final.spef \
	  --tile-lib $(TILE_VIEWS)/mtu_tile_typical.lib --out $(CHECKS_OUT)/ir_maps
