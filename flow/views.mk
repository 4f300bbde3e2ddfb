# Hand-off views of mtu_tile and mtu_top, written from the final databases

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Standalone use (make -f flow/views.mk views)
ifndef TILE_FLOW
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := views
include $(VIEWS_ROOT)/flow/mtu_tile/flow.mk
endif

TOP_FINAL_VARIANT ?= base
TOP_FINAL ?= build/mtu_top/results/asap7/mtu_top/$(TOP_FINAL_VARIANT)
VIEWS ?= build/views
VIEWS_TILE = $(abspath $(VIEWS))/mtu_tile
VIEWS_TOP = $(abspath $(VIEWS))/mtu_top
VIEWS_CORES := 2
VIEWS_CORNERS := slow:WC fast:BC typical:TC
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_SRAM_LIB = $(VIEWS_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: views views-tile views-top

views: views-tile views-top

# Inputs: $(1) the results folder, $(2) the files in it, $(3) the views folder
define views_inputs
	for file in $(2); do \
	  [ -s $(1)/$$file ] || { echo "views: no $(1)/$$file"; exit 1; }; \
	done
	{ echo "# sources of the views in this folder"; \
	  cd $(1) && sha256sum $(2) | sed "s|  |  $(abspath $(1))/|"; } > $(3)/sources.txt
endef

# GDS, netlist, SPEF, chain file and mode SDCs: $(1) the level, $(2) its results,
# $(3) the views folder
# ASAP7 has one set of extraction rules, so the SPEF that the flow's final
# report extracted serves every corner. The corner names are links to one copy.
# The mode SDCs are the project's constraints with the project files they
# source, under the same relative paths, so that they read from the views
# folder. Absolute sources (the sign-off installation's sdc.tcl) stay where
# they are and must exist.
define views_copy
	cp $(2)/6_final.gds $(3)/$(1).gds
	cp $(2)/6_final.v $(3)/$(1).v
	cp $(2)/6_final.spef $(3)/$(1)_slow.spef
	ln -f $(3)/$(1)_slow.spef $(3)/$(1)_fast.spef
	ln -f $(3)/$(1)_slow.spef $(3)/$(1)_typical.spef
	cp $(2)/scan_chains.txt $(3)/scan_chains.txt
	mkdir -p $(3)/constraints
	cp $(foreach mode,func shift capture,$(VIEWS_ROOT)/constraints/$(1)_$(mode).sdc) $(3)/constraints/
	cd $(VIEWS_ROOT) && for pass in 1 2; do \
	  for file in $(3)/constraints/*; do \
	    for source in $$(sed -n 's/^source \(\S\+\)$$/\1/p' $$file); do \
	      case $$source in \
	        /*) [ -s $$source ] || { echo "views: $$file sources $$source, which is missing"; exit 1; } ;; \
	        *) cp --parents $$source $(3)/ ;; \
	      esac; \
	    done; \
	  done; \
	done
endef

# Outputs: $(1) the views folder, $(2) the level
define views_outputs
	for file in $(2).gds $(2).lef $(2).v $(foreach corner,slow fast typical,$(2)_$(corner).lib $(2)_$(corner).spef) \
	  $(foreach mode,func shift capture,constraints/$(2)_$(mode).sdc); do \
	  [ -s $(1)/$$file ] || { echo "views: $(1)/$$file was not written"; exit 1; }; \
	done
	for corner in slow fast typical; do \
	  grep -q '^ *cell *( *"\?$(2)"\? *)' $(1)/$(2)_$$corner.lib || \
	    { echo "views: $(1)/$(2)_$$corner.lib has no cell $(2)"; exit 1; }; \
	done
	grep -q '^MACRO $(2)$$' $(1)/$(2).lef || { echo "views: $(1)/$(2).lef has no macro $(2)"; exit 1; }
endef

# Tile
# The tile's own view script writes each Liberty corner in a session of its
# own, and the LEF with the top's M6 bands free, as for the top's build.
views-tile:
	rm -rf $(VIEWS_TILE) && mkdir -p $(VIEWS_TILE)/logs
	$(call views_inputs,$(TILE_RESULTS),6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc scan_chains.txt,$(VIEWS_TILE))
	grep -q '$(TILE_CLOCK_DRIVER)' $(TILE_RESULTS)/6_final.sdc
	sed '/$(TILE_CLOCK_DRIVER)/d' $(TILE_RESULTS)/6_final.sdc > $(VIEWS_TILE)/logs/model.sdc
	for pair in $(VIEWS_CORNERS); do \
	  corner=$${pair%:*}; libs="$(call TILE_CORNER_LIBS,$${pair#*:})"; \
	  [ -n "$$libs" ]; \
	  MTU_VIEW_CORNER=$$corner MTU_VIEW_LIBS="$$libs" MTU_VIEW_ODB=$(TILE_RESULTS)/6_final.odb \
	  MTU_VIEW_SDC=$(VIEWS_TILE)/logs/model.sdc MTU_VIEW_SPEF=$(TILE_RESULTS)/6_final.spef \
	  MTU_VIEW_OUT=$(VIEWS_TILE) PLATFORM_DIR=$(VIEWS_PLATFORM) \
	    openroad -exit -no_init -threads $(VIEWS_CORES) $(TILE_FLOW)/write_views.tcl \
	    > $(VIEWS_TILE)/logs/$$corner.log 2>&1 || { tail -20 $(VIEWS_TILE)/logs/$$corner.log; exit 1; }; \
	done
	rm $(VIEWS_TILE)/mtu_tile.bloated.lef
	$(call views_copy,mtu_tile,$(TILE_RESULTS),$(VIEWS_TILE))
	$(call views_outputs,$(VIEWS_TILE),mtu_tile)

# Top
# One Liberty corner per session, as for the tile, with the tile's views of
# the same corner and the SRAM's typical view at every corner. The model's
# SDC is the flow's without the driving cells of the six clock ports, which
# write_timing_model would count into every arc. A final stage that runs
# the report alone writes no 6_final.sdc, and 6_1_fill.sdc and 5_route.sdc
# are the same copy of the route stage's SDC.
VIEWS_TOP_SDC = $(firstword $(wildcard $(addprefix $(TOP_FINAL)/,6_final.sdc 6_1_fill.sdc 5_route.sdc)) \
  $(TOP_FINAL)/6_final.sdc)
VIEWS_TOP_CLOCK_DRIVERS := ^set_driving_cell .*\[get_ports {\(core_clk\|fabric_clk\|scan_clk[0-3]\)}\]$$

define VIEWS_TOP_TCL
set corner $$::env(MTU_VIEW_CORNER)
set out $$::env(MTU_VIEW_OUT)
foreach lib $$::env(MTU_VIEW_LIBS) {
  read_liberty $$lib
}
read_db $$::env(MTU_VIEW_ODB)
read_sdc $$::env(MTU_VIEW_SDC)
read_spef $$::env(MTU_VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mtu_top_$$corner -cell_name mtu_top $$out/mtu_top_$$corner.lib

# Nothing routes over the top, so every layer that it uses is covered in full.
if { $$corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $$out/mtu_top.lef
}
endef

views-top: export MTU_VIEW_SCRIPT = $(VIEWS_TOP_TCL)
views-top: views-tile
	rm -rf $(VIEWS_TOP) && mkdir -p $(VIEWS_TOP)/logs
	$(call views_inputs,$(TOP_FINAL),6_final.odb 6_final.gds 6_final.v 6_final.spef $(notdir $(VIEWS_TOP_SDC)) scan_chains.txt,$(VIEWS_TOP))
	[ $$(grep -c '$(VIEWS_TOP_CLOCK_DRIVERS)' $(VIEWS_TOP_SDC)) -eq 6 ] || \
	  { echo "views: $(VIEWS_TOP_SDC) does not give each of the six clock ports a driving cell"; exit 1; }
	sed '/$(VIEWS_TOP_CLOCK_DRIVERS)/d' $(VIEWS_TOP_SDC) > $(VIEWS_TOP)/logs/model.sdc
	printf '%s\n' "$$MTU_VIEW_SCRIPT" > $(VIEWS_TOP)/logs/model.tcl
	for pair in $(VIEWS_CORNERS); do \
	  corner=$${pair%:*}; libs="$(call TILE_CORNER_LIBS,$${pair#*:})"; \
	  [ -n "$$libs" ]; \
	  MTU_VIEW_CORNER=$$corner MTU_VIEW_LIBS="$$libs $(VIEWS_SRAM_LIB) $(VIEWS_TILE)/mtu_tile_$$corner.lib" \
	  MTU_VIEW_ODB=$(abspath $(TOP_FINAL))/6_final.odb MTU_VIEW_SDC=$(VIEWS_TOP)/logs/model.sdc \
	  MTU_VIEW_SPEF=$(abspath $(TOP_FINAL))/6_final.spef MTU_VIEW_OUT=$(VIEWS_TOP) \
	    openroad -exit -no_init -threads $(VIEWS_CORES) $(VIEWS_TOP)/logs/model.tcl \
	    > $(VIEWS_TOP)/logs/$$corner.log 2>&1 || { tail -20 $(VIEWS_TOP)/logs/$$corner.log; exit 1; }; \
	done
	$(call views_copy,mtu_top,$(TOP_FINAL),$(VIEWS_TOP))
	$(call views_outputs,$(VIEWS_TOP),mtu_top)
