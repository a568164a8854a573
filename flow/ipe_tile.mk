# Relaxation tile, synthesis to placement

FLOW_HOME ?= /opt/orfs/flow

TILE_BUILD = build/ipe_tile
TILE_CONFIG = flow/ipe_tile/config.mk
TILE_THREADS = 8

# Take the tile's own sources from its design file, so that a change to the top's RTL leaves the tile alone
TILE_RTL := $(shell python3 -c 'import json; print(*json.load(open("designs/ipe_tile.json"))["files"])')
ifeq ($(strip $(TILE_RTL)),)
$(error ipe_tile: no RTL files read from designs/ipe_tile.json)
endif

# Keep DFFHQx4 out, because it has no scan twin. The platform sets this list, so it is given in full on make's command line.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) \
	WORK_HOME=$(abspath $(TILE_BUILD))/orfs \
	NUM_CORES=$(TILE_THREADS) \
	VERILOG_FILES='$(abspath $(TILE_RTL))' \
	DONT_USE_CELLS='$(TILE_DONT_USE)'
TILE_ORFS_RESULTS = $(TILE_BUILD)/orfs/results/asap7/ipe_tile/base

TILE_SETTINGS = PLATFORM_DIR LIB_FILES BC_NLDM_LIB_FILES TAP_CELL_NAME PLACE_SITE MAKE_TRACKS SET_RC_TCL \
	DONT_USE_CELLS CORE_UTILIZATION TILE_ASPECT_RATIO CORE_MARGIN TAP_DISTANCE LANE_PIN_LAYER \
	CONTROL_PIN_LAYER M6_FREE_BAND M6_STRAP_PITCH M5_STRAP_PITCH PLACE_DENSITY MIN_ROUTING_LAYER \
	MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER TC_NLDM_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS GDS_FILES \
	KLAYOUT_TECH_FILE RCX_RULES

.PHONY: ipe_tile-synth ipe_tile-floorplan ipe_tile-place ipe_tile-check ipe_tile-image tile-force \
	ipe_tile-chains ipe_tile-cts ipe_tile-grt ipe_tile-route ipe_tile-eco ipe_tile-hold-eco ipe_tile-fill ipe_tile-final ipe_tile-gds \
	ipe_tile-route-image ipe_tile-route-report ipe_tile-views ipe_tile-lef ipe_tile-lib-ss ipe_tile-lib-tt ipe_tile-lib-ff \
	ipe_tile-spef ipe_tile-sdc ipe_tile-netlist
ipe_tile-synth: $(TILE_BUILD)/1_synth.odb
ipe_tile-floorplan: $(TILE_BUILD)/2_4_grid.odb
ipe_tile-place: $(TILE_BUILD)/3_place.odb
ipe_tile-image: $(TILE_BUILD)/reports/tile_place.png
ipe_tile-chains: $(TILE_BUILD)/3_2_chains.odb
ipe_tile-cts: $(TILE_BUILD)/4_cts.odb
ipe_tile-grt: $(TILE_BUILD)/5_1_grt.odb
ipe_tile-route: $(TILE_BUILD)/5_2_route.odb
ipe_tile-eco: $(TILE_BUILD)/5_2_eco.odb
ipe_tile-hold-eco: $(TILE_BUILD)/5_2_hold.odb
ipe_tile-fill: $(TILE_BUILD)/5_3_fill.odb
ipe_tile-final: $(TILE_BUILD)/6_final.odb
ipe_tile-gds: $(TILE_BUILD)/6_final.gds
ipe_tile-route-image: $(TILE_BUILD)/reports/tile_route.png
ipe_tile-route-report: $(TILE_BUILD)/reports/route_setup_paths.rpt
tile-force:

# Rewrite a stamp only when the hash of its inputs changes, so that make's dates follow content.
# $(1) stamp name, $(2) input files, $(3) settings text
define tile_stamp
$(TILE_BUILD)/stamps/$(1): $(2) tile-force
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "ipe_tile: $(1) inputs changed"; fi
endef

# Run one of the flow's own stages: $(1) script name, $(2) input database, $(3) output database
define tile_stage
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	INPUT_DB=$(2) OUTPUT_DB=$(3) FLOW_SETTINGS=$(TILE_BUILD)/settings.tcl REPORTS_DIR=$(TILE_BUILD)/reports \
	SDC_FILE=constraints/ipe_tile/func.sdc \
	openroad -exit -no_init -threads $(TILE_THREADS) -log $(TILE_BUILD)/logs/$(1).log flow/scripts/$(1).tcl
endef

# Synthesis
$(eval $(call tile_stamp,synth,$(TILE_RTL) constraints/ipe_tile/func.sdc flow/common.mk $(TILE_CONFIG),$(TILE_DONT_USE) $(SYNTH_ARGS) $(SYNTH_HIERARCHICAL)))
$(TILE_BUILD)/1_synth.odb: $(TILE_BUILD)/stamps/synth
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth
	cp $(TILE_ORFS_RESULTS)/1_2_yosys.v $(TILE_BUILD)/1_synth.v
	cp $(TILE_ORFS_RESULTS)/1_synth.odb $@

# Settings for the own stages, from the platform and the tile's configuration
$(eval $(call tile_stamp,settings,flow/common.mk $(TILE_CONFIG),$(TILE_DONT_USE) $(TILE_SETTINGS)))
$(TILE_BUILD)/settings.tcl: $(TILE_BUILD)/stamps/settings
	$(TILE_ORFS) -s $(addprefix print-,$(TILE_SETTINGS)) | sed -E 's/^([A-Z0-9_]+): (.*)$$/set \1 {\2}/' > $@.new
	mv -f $@.new $@

# Scan flops
$(eval $(call tile_stamp,scan,$(TILE_BUILD)/1_synth.odb $(TILE_BUILD)/settings.tcl flow/scripts/scan.tcl flow/scripts/cell_mix.tcl))
$(TILE_BUILD)/2_1_scan.odb: $(TILE_BUILD)/stamps/scan
	$(call tile_stage,scan,$(TILE_BUILD)/1_synth.odb,$@)

# Floorplan
$(eval $(call tile_stamp,floorplan,$(TILE_BUILD)/2_1_scan.odb $(TILE_BUILD)/settings.tcl flow/scripts/floorplan.tcl))
$(TILE_BUILD)/2_2_floorplan.odb: $(TILE_BUILD)/stamps/floorplan
	$(call tile_stage,floorplan,$(TILE_BUILD)/2_1_scan.odb,$@)

# Pins
$(eval $(call tile_stamp,pins,$(TILE_BUILD)/2_2_floorplan.odb $(TILE_BUILD)/settings.tcl flow/scripts/pins.tcl))
$(TILE_BUILD)/2_3_pins.odb: $(TILE_BUILD)/stamps/pins
	$(call tile_stage,pins,$(TILE_BUILD)/2_2_floorplan.odb,$@)

# Power grid
$(eval $(call tile_stamp,grid,$(TILE_BUILD)/2_3_pins.odb $(TILE_BUILD)/settings.tcl flow/scripts/grid.tcl))
$(TILE_BUILD)/2_4_grid.odb: $(TILE_BUILD)/stamps/grid
	$(call tile_stage,grid,$(TILE_BUILD)/2_3_pins.odb,$@)

# Placement
$(eval $(call tile_stamp,place,$(TILE_BUILD)/2_4_grid.odb $(TILE_BUILD)/settings.tcl flow/scripts/place.tcl flow/scripts/cell_mix.tcl constraints/ipe_tile/func.sdc))
$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/stamps/place
	$(call tile_stage,place,$(TILE_BUILD)/2_4_grid.odb,$@)

# Floorplan targets on the placed tile
ipe_tile-check: $(TILE_BUILD)/3_place.odb
	TILE_DB=$(TILE_BUILD)/3_place.odb TILE_CONFIG=$(TILE_CONFIG) \
	openroad -exit -no_init -log $(TILE_BUILD)/logs/check_floorplan.log scripts/check_tile_floorplan.tcl

# Picture of the placed tile
$(TILE_BUILD)/reports/tile_place.png: $(TILE_BUILD)/3_place.odb flow/scripts/save_image.tcl
	@mkdir -p $(@D) $(TILE_BUILD)/logs
	INPUT_DB=$< IMAGE_FILE=$@ IMAGE_HEIGHT=600 QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -log $(TILE_BUILD)/logs/save_image.log flow/scripts/save_image.tcl

# Scan chains, stitched by place
# The chain table is kept with the sources, because the scan shift simulation predicts each output from it.
TILE_CHAINS = flow/ipe_tile/scan_chains.tsv
$(eval $(call tile_stamp,chains,$(TILE_BUILD)/3_place.odb $(TILE_BUILD)/settings.tcl flow/scripts/scan_chains.tcl))
$(TILE_BUILD)/3_2_chains.odb: export CHAINS_FILE = $(TILE_CHAINS)
$(TILE_BUILD)/3_2_chains.odb: $(TILE_BUILD)/stamps/chains
	$(call tile_stage,scan_chains,$(TILE_BUILD)/3_place.odb,$@)
$(TILE_CHAINS): $(TILE_BUILD)/3_2_chains.odb ;

# Clock tree and repair
$(eval $(call tile_stamp,cts,$(TILE_BUILD)/3_2_chains.odb $(TILE_BUILD)/settings.tcl flow/scripts/clock_tree.tcl flow/scripts/tile_timing.tcl flow/scripts/cell_mix.tcl constraints/ipe_tile/func.sdc))
$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/stamps/cts
	$(call tile_stage,clock_tree,$(TILE_BUILD)/3_2_chains.odb,$@)

# Global route
$(eval $(call tile_stamp,grt,$(TILE_BUILD)/4_cts.odb $(TILE_BUILD)/settings.tcl flow/scripts/global_route.tcl flow/scripts/tile_timing.tcl constraints/ipe_tile/func.sdc))
$(TILE_BUILD)/5_1_grt.odb: $(TILE_BUILD)/stamps/grt
	$(call tile_stage,global_route,$(TILE_BUILD)/4_cts.odb,$@)

# Detailed route
$(eval $(call tile_stamp,route,$(TILE_BUILD)/5_1_grt.odb $(TILE_BUILD)/settings.tcl flow/scripts/detail_route.tcl))
$(TILE_BUILD)/5_2_route.odb: $(TILE_BUILD)/stamps/route
	$(call tile_stage,detail_route,$(TILE_BUILD)/5_1_grt.odb,$@)

# Slew repair on the routed tile
# A search session lists the nets whose loads pass the target after extraction, and a fresh session splits them
# and routes again, because extraction drops the router's patches from the database it runs on.
TILE_SLEW_TARGET = 290
TILE_SLEW_NETS = $(TILE_BUILD)/reports/slew_nets.tsv
$(eval $(call tile_stamp,slew_find,$(TILE_BUILD)/5_2_route.odb $(TILE_BUILD)/settings.tcl flow/scripts/slew_find.tcl flow/scripts/tile_timing.tcl constraints/ipe_tile/func.sdc,$(TILE_SLEW_TARGET)))
$(TILE_SLEW_NETS): export NETS_FILE = $(TILE_SLEW_NETS)
$(TILE_SLEW_NETS): export SLEW_TARGET = $(TILE_SLEW_TARGET)
$(TILE_SLEW_NETS): $(TILE_BUILD)/stamps/slew_find
	$(call tile_stage,slew_find,$(TILE_BUILD)/5_2_route.odb,)

$(eval $(call tile_stamp,slew_eco,$(TILE_BUILD)/5_2_route.odb $(TILE_SLEW_NETS) $(TILE_BUILD)/settings.tcl flow/scripts/slew_eco.tcl))
$(TILE_BUILD)/5_2_eco.odb: export NETS_FILE = $(TILE_SLEW_NETS)
$(TILE_BUILD)/5_2_eco.odb: $(TILE_BUILD)/stamps/slew_eco
	$(call tile_stage,slew_eco,$(TILE_BUILD)/5_2_route.odb,$@)

# Lane-group and hold ECO on the routed tile: the leaf buffers at both ends of the lane skew group, then the cells
# of paths that routing left short of hold, move to another threshold voltage in place, from extracted timing, and
# the swaps are applied to a fresh copy of the database
$(eval $(call tile_stamp,hold_eco,$(TILE_BUILD)/5_2_eco.odb $(TILE_BUILD)/settings.tcl flow/scripts/hold_eco.tcl flow/scripts/tile_timing.tcl constraints/ipe_tile/func.sdc))
$(TILE_BUILD)/5_2_hold.odb: $(TILE_BUILD)/stamps/hold_eco
	$(call tile_stage,hold_eco,$(TILE_BUILD)/5_2_eco.odb,$@)

# Fillers
$(eval $(call tile_stamp,fill,$(TILE_BUILD)/5_2_hold.odb $(TILE_BUILD)/settings.tcl flow/scripts/fill.tcl))
$(TILE_BUILD)/5_3_fill.odb: $(TILE_BUILD)/stamps/fill
	$(call tile_stage,fill,$(TILE_BUILD)/5_2_hold.odb,$@)

# Final database, DEF and netlist
$(eval $(call tile_stamp,final,$(TILE_BUILD)/5_3_fill.odb $(TILE_BUILD)/settings.tcl flow/scripts/final.tcl $(TILE_CHAINS)))
$(TILE_BUILD)/6_final.odb: export CHAINS_FILE = $(TILE_CHAINS)
$(TILE_BUILD)/6_final.odb: export DEF_FILE = $(TILE_BUILD)/6_final.def
$(TILE_BUILD)/6_final.odb: export NETLIST_FILE = $(TILE_BUILD)/6_final.v
$(TILE_BUILD)/6_final.odb: $(TILE_BUILD)/stamps/final
	$(call tile_stage,final,$(TILE_BUILD)/5_3_fill.odb,$@)
# The empty recipe makes make read the files' new dates after the stage, so that what takes them is redone in
# the same run; without it, r24's tile stages left the GDS at its old date
$(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.v: $(TILE_BUILD)/6_final.odb ;

# Stream the layout
# KLayout finds the LEFs named in its technology file relative to the DEF's folder, and a DEF read with wrong
# paths streams without its vias and with only a warning, so the technology file is written next to the DEF.
$(TILE_BUILD)/klayout.lyt: $(TILE_BUILD)/settings.tcl
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(shell sed -n 's/^set KLAYOUT_TECH_FILE {\(.*\)}$$/\1/p' $<) \
		--output $@ \
		--lef-files $(shell sed -n 's/^set \(TECH_LEF\|SC_LEF\|ADDITIONAL_LEFS\) {\(.*\)}$$/\2/p' $<) \
		--reference-dir $(TILE_BUILD)
$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.def $(TILE_BUILD)/klayout.lyt
	klayout -zz -rd design_name=ipe_tile -rd in_def=$< \
		-rd in_files="$(shell sed -n 's/^set GDS_FILES {\(.*\)}$$/\1/p' $(TILE_BUILD)/settings.tcl)" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(TILE_BUILD)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(TILE_BUILD)/logs/gds.log 2>&1 || { tail $(TILE_BUILD)/logs/gds.log; exit 1; }
	@if grep -i "warn" $(TILE_BUILD)/logs/gds.log | grep -qv "DEF UNITS"; then \
		grep -i "warn" $(TILE_BUILD)/logs/gds.log | head; rm -f $@; exit 1; fi

# Timing of the routed tile at both corners, from extracted parasitics
$(TILE_BUILD)/reports/route_setup_paths.rpt: $(TILE_BUILD)/6_final.odb flow/scripts/route_report.tcl flow/scripts/tile_timing.tcl constraints/ipe_tile/func.sdc
	$(call tile_stage,route_report,$<,)

# Picture of the routed tile
$(TILE_BUILD)/reports/tile_route.png: $(TILE_BUILD)/6_final.odb flow/scripts/save_image.tcl
	INPUT_DB=$< IMAGE_FILE=$@ IMAGE_HEIGHT=600 QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -log $(TILE_BUILD)/logs/save_route_image.log flow/scripts/save_image.tcl

# Hand-off views
# Each timing view is written in a session of its own with only its corner loaded.
TILE_VIEWS = $(TILE_BUILD)/views
ipe_tile-views: ipe_tile-lef ipe_tile-lib-ss ipe_tile-lib-tt ipe_tile-lib-ff ipe_tile-spef ipe_tile-sdc ipe_tile-gds ipe_tile-netlist
ipe_tile-lef: $(TILE_VIEWS)/ipe_tile.lef
ipe_tile-spef: $(TILE_VIEWS)/ipe_tile.spef
ipe_tile-sdc: $(TILE_VIEWS)/ipe_tile.sdc
ipe_tile-netlist: $(TILE_VIEWS)/ipe_tile.v

$(TILE_VIEWS)/ipe_tile.lef: $(TILE_BUILD)/6_final.odb flow/scripts/views_lef.tcl
	INPUT_DB=$< FLOW_SETTINGS=$(TILE_BUILD)/settings.tcl VIEWS_DIR=$(TILE_VIEWS) \
	openroad -exit -no_init -log $(TILE_BUILD)/logs/views_lef.log flow/scripts/views_lef.tcl

define tile_view_lib
ipe_tile-lib-$(1): $(TILE_VIEWS)/ipe_tile_$(1).lib $(TILE_VIEWS)/ipe_tile_$(1)_min.lib
$(TILE_VIEWS)/ipe_tile_$(1).lib: $(TILE_BUILD)/6_final.odb flow/scripts/views_timing.tcl constraints/ipe_tile/func.sdc
	@mkdir -p $(TILE_BUILD)/extract
	INPUT_DB=$$< FLOW_SETTINGS=$(TILE_BUILD)/settings.tcl VIEWS_DIR=$(TILE_VIEWS) VIEW_CORNER=$(1) \
	SDC_FILE=constraints/ipe_tile/func.sdc SPEF_FILE=$(TILE_BUILD)/extract/ipe_tile_$(1).spef \
	openroad -exit -no_init -threads $(TILE_THREADS) -log $(TILE_BUILD)/logs/views_$(1).log flow/scripts/views_timing.tcl
$(TILE_BUILD)/extract/ipe_tile_$(1).spef $(TILE_VIEWS)/ipe_tile_$(1)_min.lib: $(TILE_VIEWS)/ipe_tile_$(1).lib ;
endef
$(foreach corner,ss tt ff,$(eval $(call tile_view_lib,$(corner))))

# The kit has one set of extraction rules, so the slow corner's parasitics serve every corner.
$(TILE_VIEWS)/ipe_tile.spef: $(TILE_BUILD)/extract/ipe_tile_ss.spef
	cp $< $@
$(TILE_VIEWS)/ipe_tile.sdc: constraints/ipe_tile/func.sdc
	@mkdir -p $(@D)
	cp $< $@
$(TILE_VIEWS)/ipe_tile.v: $(TILE_BUILD)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
