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
TOP_TILE_CHAINS := $(TOP_TILE_WORK)/results/asap7/mtu_tile/base/scan_chains.txt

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
# LEF and one Liberty view per corner, the typical one for sign-off's typical
# corner, each written in a session of its own from a copy of the tile's
# placed database. The copy's constraints lose the clock port's driving cell,
# which write_timing_model would otherwise count into every arc of the view.
TOP_ABSTRACT_WORK := $(TOP_TILE_VIEWS)/work
TOP_ABSTRACT_RESULTS := $(TOP_ABSTRACT_WORK)/results/asap7/mtu_tile/base
TOP_ABSTRACT_MAKE = cd $(TOP_ROOT) && $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_ROOT)/flow/mtu_tile/config.mk WORK_HOME=$(TOP_ABSTRACT_WORK) \
	ABSTRACT_SOURCE=3_place

$(TOP_TILE_PLACED):
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/mtu_tile/flow.mk tile-place

TOP_CLOCK_DRIVER := ^set_driving_cell .*\[get_ports {clk}\]$$

$(TOP_TILE_VIEWS)/mtu_tile.lef: $(TOP_TILE_PLACED)
	rm -rf $(TOP_ABSTRACT_WORK)
	mkdir -p $(TOP_ABSTRACT_RESULTS)
	cp $(TOP_TILE_PLACED) $(TOP_TILE_CHAINS) $(TOP_ABSTRACT_RESULTS)/
	grep -q '$(TOP_CLOCK_DRIVER)' $(<D)/3_place.sdc
	sed '/$(TOP_CLOCK_DRIVER)/d' $(<D)/3_place.sdc > $(TOP_ABSTRACT_RESULTS)/3_place.sdc
	$(TOP_ABSTRACT_MAKE) CORNERS=slow do-generate_abstract
	$(TOP_ABSTRACT_MAKE) CORNERS=fast do-generate_abstract
	$(TOP_ABSTRACT_MAKE) CORNERS=typical TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' do-generate_abstract
	cp $(foreach corner,slow fast typical,$(TOP_ABSTRACT_RESULTS)/mtu_tile_$(corner).lib) $(TOP_TILE_VIEWS)/
	cp $(TOP_ABSTRACT_RESULTS)/scan_chains.txt $(TOP_TILE_VIEWS)/
	cp $(TOP_ABSTRACT_RESULTS)/mtu_tile.lef $@

top-tile-abstract: $(TOP_TILE_VIEWS)/mtu_tile.lef

# Synthesis, with the tile and the SRAMs as black boxes
# Synthesis keeps the hierarchy, which gives the unit counts and keeps unit
# names on every cell. OpenROAD would keep it as well, and the scan swap
# needs a flat block, so the netlist is flattened before the database is
# written. The hierarchical netlist stays beside it. Later stages run ORFS's
# do- targets, so that an edit to the RTL never slips an unflattened netlist
# in behind this step.
TOP_NETLIST := $(TOP_RESULTS)/1_2_yosys.v

top-synth: $(TOP_TILE_VIEWS)/mtu_tile.lef
	$(TOP_MAKE) $(TOP_NETLIST)
	if [ $$(grep -c '^module' $(TOP_NETLIST)) -gt 1 ]; then \
	  cp -p $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys_hier.v && \
	  yosys -q -l $(TOP_WORK)/logs/asap7/mtu_top/base/1_3_flatten.log -p \
	    "read_verilog $(TOP_RESULTS)/1_2_yosys_hier.v; hierarchy -top mtu_top; \
	     setattr -mod -unset keep_hierarchy; flatten; hierarchy -top mtu_top; \
	     write_verilog -noattr -nohex -nodec $(TOP_NETLIST)"; \
	fi
	[ $(TOP_RESULTS)/1_synth.odb -nt $(TOP_NETLIST) ] || $(TOP_MAKE) do-1_synth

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

# Bumps as feed points on the M9 straps, for the drop analysis
top-bumps: $(TOP_RESULTS)/2_floorplan.odb
	openroad -python -exit $(TOP_ROOT)/scripts/bump_sources.py --odb $< --out $(TOP_WORK)/power

top-clean:
	rm -rf $(TOP_WORK)
