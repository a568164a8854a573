# Engine top, synthesis to placement

FLOW_HOME ?= /opt/orfs/flow

TOP_BUILD = build/ipe_top
TOP_CONFIG = flow/ipe_top/config.mk
TOP_THREADS = 8
# The detailed router and the route ECO run alone on the machine
TOP_ROUTE_THREADS = 14
TOP_RTL = $(filter-out rtl/ipe_tile.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC = constraints/ipe_top/func.sdc
# The top is built on the routed tile's views. CI sets TOP_VIEWS to the early views, which come from the tile's
# placed database with its chains stitched.
TOP_VIEWS ?= build/ipe_tile/views
TOP_EARLY_VIEWS = $(TOP_BUILD)/views
TOP_TILE_DB = build/ipe_tile/3_2_chains.odb
TOP_SOURCES = flow/ipe_top/power_sources.toml

# Keep DFFHQx4 out, because it has no scan twin. The platform sets this list, so it is given in full on make's command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	WORK_HOME=$(abspath $(TOP_BUILD))/synth \
	NUM_CORES=$(TOP_THREADS) \
	TILE_VIEWS=$(abspath $(TOP_VIEWS)) \
	SDC_FILE=$(abspath $(TOP_SDC)) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_ORFS_RESULTS = $(TOP_BUILD)/synth/results/asap7/ipe_top/base

TOP_CHAINS = flow/ipe_top/scan_chains.tsv

.PHONY: ipe_top-chains ipe_top-cts ipe_top-grt ipe_top-route ipe_top-eco ipe_top-timing-eco ipe_top-clock-eco ipe_top-final ipe_top-gds ipe_top-route-image
.PHONY: ipe_top-views ipe_top-synth ipe_top-scan ipe_top-floorplan ipe_top-pins ipe_top-pdn ipe_top-place \
	ipe_top-timing ipe_top-sources ipe_top-check ipe_top-image top-force
ipe_top-views: $(TOP_EARLY_VIEWS)/ipe_tile.lef $(TOP_EARLY_VIEWS)/ipe_tile_ss.lib $(TOP_EARLY_VIEWS)/ipe_tile_tt.lib \
	$(TOP_EARLY_VIEWS)/ipe_tile_ff.lib
ipe_top-synth: $(TOP_BUILD)/1_synth.v
ipe_top-scan: $(TOP_BUILD)/top_0_scan.odb
ipe_top-floorplan: $(TOP_BUILD)/top_1_floorplan.odb
ipe_top-pins: $(TOP_BUILD)/top_2_pins.odb
ipe_top-pdn: $(TOP_BUILD)/top_3_pdn.odb
ipe_top-place: $(TOP_BUILD)/top_4_place.odb
ipe_top-timing: $(TOP_BUILD)/reports/top_5_timing.rpt
ipe_top-sources: $(TOP_SOURCES)
ipe_top-image: $(TOP_BUILD)/reports/top_place.png
top-force:

# Rewrite a stamp only when the hash of its inputs changes, so that make's dates follow content.
# $(1) stamp name, $(2) input files, $(3) settings text
define top_stamp
$(TOP_BUILD)/stamps/$(1): $(2) top-force
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "ipe_top: $(1) inputs changed"; fi
endef

# Run one of the top's stages: $(1) script name, $(2) log name, $(3) thread count if not TOP_THREADS
define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_BUILD=$(TOP_BUILD) TOP_THREADS=$(or $(3),$(TOP_THREADS)) \
	TOP_SDC=$(TOP_SDC) TILE_LEF=$(TOP_VIEWS)/ipe_tile.lef TILE_LIB=$(TOP_VIEWS)/ipe_tile_ss.lib \
	TILE_LIB_FF=$(TOP_VIEWS)/ipe_tile_ff.lib $(TOP_MIN_VIEWS) CHAINS_FILE=$(TOP_CHAINS) \
	TOP_DONT_USE='$(TOP_DONT_USE)' \
	openroad -exit -no_init -threads $(or $(3),$(TOP_THREADS)) -log $(TOP_BUILD)/logs/$(2).log flow/scripts/$(1).tcl
endef

TOP_STAGE_SCRIPTS = flow/scripts/top_setup.tcl

# The routed tile's min views, for the top's min paths; the early views have none
TOP_MIN_VIEWS = $(if $(filter $(TOP_EARLY_VIEWS),$(TOP_VIEWS)),,\
	TILE_LIB_MIN=$(TOP_VIEWS)/ipe_tile_ss_min.lib TILE_LIB_FF_MIN=$(TOP_VIEWS)/ipe_tile_ff_min.lib)

# Tile views from the tile's placed database, with its chains stitched
# Each timing view is written in a session of its own with only its corner loaded.
$(eval $(call top_stamp,views,$(TOP_TILE_DB) constraints/ipe_tile/func.sdc flow/scripts/top_setup.tcl flow/scripts/tile_views.tcl \
	flow/scripts/model_sdc.tcl))
define top_view_lib
$(TOP_EARLY_VIEWS)/ipe_tile_$(1).lib: $(TOP_BUILD)/stamps/views
	@mkdir -p $(TOP_BUILD)/logs
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_BUILD=$(TOP_BUILD) TILE_DB=$(TOP_TILE_DB) VIEWS_DIR=$(TOP_EARLY_VIEWS) \
	VIEW_CORNER=$(1) TOP_THREADS=$(TOP_THREADS) \
	openroad -exit -no_init -threads $(TOP_THREADS) -log $(TOP_BUILD)/logs/tile_views_$(1).log flow/scripts/tile_views.tcl
endef
$(foreach corner,ss tt ff,$(eval $(call top_view_lib,$(corner))))

$(eval $(call top_stamp,abstract,$(TOP_TILE_DB) flow/scripts/top_setup.tcl flow/scripts/top_tile_abstract.tcl))
$(TOP_EARLY_VIEWS)/ipe_tile.lef: $(TOP_BUILD)/stamps/abstract
	@mkdir -p $(TOP_BUILD)/logs
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_BUILD=$(TOP_BUILD) TILE_DB=$(TOP_TILE_DB) VIEWS_DIR=$(TOP_EARLY_VIEWS) \
	TOP_THREADS=$(TOP_THREADS) \
	openroad -exit -no_init -threads $(TOP_THREADS) -log $(TOP_BUILD)/logs/tile_abstract.log flow/scripts/top_tile_abstract.tcl

# Synthesis with the tiles as black boxes
$(eval $(call top_stamp,synth,$(TOP_RTL) $(TOP_SDC) flow/common.mk $(TOP_CONFIG) flow/scripts/top_synth_arrays.tcl \
	$(TOP_VIEWS)/ipe_tile.lef $(TOP_VIEWS)/ipe_tile_ss.lib,$(TOP_DONT_USE) $(SYNTH_ARGS)))
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

# Scan flops in place of the plain flops, before the floorplan sizes anything
$(eval $(call top_stamp,scan,$(TOP_BUILD)/1_synth.v $(TOP_VIEWS)/ipe_tile.lef $(TOP_VIEWS)/ipe_tile_ss.lib $(TOP_STAGE_SCRIPTS) flow/scripts/top_scan.tcl flow/scripts/cell_mix.tcl))
$(TOP_BUILD)/top_0_scan.odb: $(TOP_BUILD)/stamps/scan
	$(call top_stage,top_scan,top_0_scan)

# Floorplan and macro placement
$(eval $(call top_stamp,floorplan,$(TOP_BUILD)/top_0_scan.odb $(TOP_STAGE_SCRIPTS) flow/scripts/top_floorplan.tcl))
$(TOP_BUILD)/top_1_floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	$(call top_stage,top_floorplan,top_1_floorplan)

# Pins
$(eval $(call top_stamp,pins,$(TOP_BUILD)/top_1_floorplan.odb $(TOP_STAGE_SCRIPTS) flow/scripts/top_pins.tcl))
$(TOP_BUILD)/top_2_pins.odb: $(TOP_BUILD)/stamps/pins
	$(call top_stage,top_pins,top_2_pins)

# Power grid
$(eval $(call top_stamp,pdn,$(TOP_BUILD)/top_2_pins.odb $(TOP_STAGE_SCRIPTS) flow/scripts/top_pdn.tcl))
$(TOP_BUILD)/top_3_pdn.odb: $(TOP_BUILD)/stamps/pdn
	$(call top_stage,top_pdn,top_3_pdn)

# Bump feed points for the IR-drop analysis
$(eval $(call top_stamp,sources,$(TOP_BUILD)/top_3_pdn.odb $(TOP_STAGE_SCRIPTS) flow/scripts/top_bumps.tcl))
$(TOP_SOURCES): $(TOP_BUILD)/stamps/sources
	$(call top_stage,top_bumps,top_bumps)

# Placement
$(eval $(call top_stamp,place,$(TOP_BUILD)/top_3_pdn.odb $(TOP_SDC) $(TOP_STAGE_SCRIPTS) flow/scripts/top_place.tcl))
$(TOP_BUILD)/top_4_place.odb: $(TOP_BUILD)/stamps/place
	$(call top_stage,top_place,top_4_place)

# Placed timing at the slow corner
$(eval $(call top_stamp,timing,$(TOP_BUILD)/top_4_place.odb $(TOP_SDC) $(TOP_STAGE_SCRIPTS) flow/scripts/top_timing.tcl))
$(TOP_BUILD)/reports/top_5_timing.rpt: $(TOP_BUILD)/stamps/timing
	$(call top_stage,top_timing,top_5_timing)

# Floorplan targets on the placed top
ipe_top-check: $(TOP_BUILD)/top_4_place.odb
	TOP_DB=$(TOP_BUILD)/top_4_place.odb TOP_CONFIG=$(TOP_CONFIG) \
	openroad -exit -no_init -log $(TOP_BUILD)/logs/check_floorplan.log scripts/check_top_floorplan.tcl

# Picture of the placed top, about 700 pixels wide
# It is drawn four times larger and then shrunk, because the viewer leaves out cells smaller than a pixel.
$(TOP_BUILD)/reports/top_place.png: $(TOP_BUILD)/top_4_place.odb flow/scripts/save_image.tcl
	@mkdir -p $(@D) $(TOP_BUILD)/logs
	INPUT_DB=$< IMAGE_FILE=$(TOP_BUILD)/reports/top_place_full.png IMAGE_HEIGHT=1320 QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -log $(TOP_BUILD)/logs/save_image.log flow/scripts/save_image.tcl
	convert $(TOP_BUILD)/reports/top_place_full.png -resize 700x $@

# Scan chains, stitched by place
# The chain table is kept with the sources, because the scan shift simulation predicts each output from it.
ipe_top-chains: $(TOP_BUILD)/top_5_chains.odb
$(eval $(call top_stamp,chains,$(TOP_BUILD)/top_4_place.odb $(TOP_STAGE_SCRIPTS) flow/scripts/top_chains.tcl))
$(TOP_BUILD)/top_5_chains.odb: $(TOP_BUILD)/stamps/chains
	$(call top_stage,top_chains,top_5_chains)
$(TOP_CHAINS): $(TOP_BUILD)/top_5_chains.odb ;

# Clock trees and repair
ipe_top-cts: $(TOP_BUILD)/top_6_cts.odb
$(eval $(call top_stamp,cts,$(TOP_BUILD)/top_5_chains.odb $(TOP_SDC) $(TOP_VIEWS)/ipe_tile_ff.lib $(TOP_STAGE_SCRIPTS) \
	flow/scripts/top_clock_tree.tcl flow/scripts/top_clock_report.tcl flow/scripts/cell_mix.tcl))
$(TOP_BUILD)/top_6_cts.odb: $(TOP_BUILD)/stamps/cts
	$(call top_stage,top_clock_tree,top_6_cts)

# Global route and repair
ipe_top-grt: $(TOP_BUILD)/top_7_grt.odb
$(eval $(call top_stamp,grt,$(TOP_BUILD)/top_6_cts.odb $(TOP_SDC) $(TOP_STAGE_SCRIPTS) flow/scripts/top_global_route.tcl \
	flow/scripts/top_clock_report.tcl))
$(TOP_BUILD)/top_7_grt.odb: $(TOP_BUILD)/stamps/grt
	$(call top_stage,top_global_route,top_7_grt)

# Detailed route
ipe_top-route: $(TOP_BUILD)/top_8_route.odb
$(eval $(call top_stamp,route,$(TOP_BUILD)/top_7_grt.odb $(TOP_STAGE_SCRIPTS) flow/scripts/top_detail_route.tcl))
$(TOP_BUILD)/top_8_route.odb: $(TOP_BUILD)/stamps/route
	$(call top_stage,top_detail_route,top_8_route,$(TOP_ROUTE_THREADS))

$(TOP_BUILD)/reports/top_route_drc.rpt: $(TOP_BUILD)/top_8_route.odb ;

# Route ECO: cells off the grid's via stacks, and the last violations routed again
ipe_top-eco: $(TOP_BUILD)/top_8_eco.odb
$(eval $(call top_stamp,eco,$(TOP_BUILD)/top_8_route.odb $(TOP_BUILD)/reports/top_route_drc.rpt $(TOP_STAGE_SCRIPTS) \
	flow/scripts/top_route_eco.tcl))
$(TOP_BUILD)/top_8_eco.odb: $(TOP_BUILD)/stamps/eco
	$(call top_stage,top_route_eco,top_8_eco,$(TOP_ROUTE_THREADS))

# Timing ECO: cells on paths that routing left short are resized in place
ipe_top-timing-eco: $(TOP_BUILD)/top_8_timing.odb
$(eval $(call top_stamp,timing_eco,$(TOP_BUILD)/top_8_eco.odb $(TOP_SDC) $(TOP_STAGE_SCRIPTS) flow/scripts/top_timing_eco.tcl))
$(TOP_BUILD)/top_8_timing.odb: $(TOP_BUILD)/stamps/timing_eco
	$(call top_stage,top_timing_eco,top_8_timing,$(TOP_ROUTE_THREADS))

# Clock ECO: drivers of clock pins over the slew target at TT, and late clock branches at SS, swapped to SLVT in place
ipe_top-clock-eco: $(TOP_BUILD)/top_8_clock.odb
$(eval $(call top_stamp,clock_eco,$(TOP_BUILD)/top_8_timing.odb $(TOP_SDC) $(TOP_VIEWS)/ipe_tile_tt.lib \
	$(TOP_STAGE_SCRIPTS) flow/scripts/top_clock_eco.tcl flow/scripts/top_clock_skew.tcl))
$(TOP_BUILD)/top_8_clock.odb: $(TOP_BUILD)/stamps/clock_eco
	$(call top_stage,top_clock_eco,top_8_clock,$(TOP_ROUTE_THREADS))

# Fillers, final database, DEF, netlist and parasitics
ipe_top-final: $(TOP_BUILD)/6_final.odb
$(eval $(call top_stamp,final,$(TOP_BUILD)/top_8_clock.odb $(TOP_STAGE_SCRIPTS) flow/scripts/top_final.tcl))
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/stamps/final
	$(call top_stage,top_final,top_9_final)
# The empty recipe makes make read the files' new dates after the stage, so that what takes them is redone in
# the same run; without it, r24's tile stages left the GDS at its old date
$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb ;

# Stream the layout with the tile's own GDS
# The SRAMs have only an abstract, so their cells stay empty in the stream.
ipe_top-gds: $(TOP_BUILD)/6_final.gds
# The tile's settings name the LVT cell library alone; the top also places RVT and SLVT cells.
$(TOP_BUILD)/klayout.lyt: build/ipe_tile/settings.tcl flow/ipe_top.mk
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(shell sed -n 's/^set KLAYOUT_TECH_FILE {\(.*\)}$$/\1/p' $<) \
		--output $@ \
		--lef-files $(shell sed -n 's/^set \(TECH_LEF\|SC_LEF\) {\(.*\)}$$/\2/p' $<) \
			$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
			$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
			$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
			$(abspath $(TOP_VIEWS)/ipe_tile.lef) \
		--reference-dir $(TOP_BUILD)
# The top's own vias get a prefix, since a via cell of the same name in the tile's GDS would be replaced by the top's
# (VIA45_1_2_58_58 in run r16). The copy stays beside the DEF, because the layer file finds its LEFs from there.
# The database is named too, since make did not remake the copy after the DEF alone in run r18.
$(TOP_BUILD)/6_final_stream.def: $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.odb flow/scripts/def_prefix_vias.py
	python3 flow/scripts/def_prefix_vias.py $< $@ ipe_top_
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final_stream.def $(TOP_BUILD)/klayout.lyt build/ipe_tile/6_final.gds
	GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=ipe_top -rd in_def=$< \
		-rd in_files="$(shell sed -n 's/^set GDS_FILES {\(.*\)}$$/\1/p' build/ipe_tile/settings.tcl) $(abspath build/ipe_tile/6_final.gds)" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail $(TOP_BUILD)/logs/gds.log; exit 1; }
	@if grep -i "warn" $(TOP_BUILD)/logs/gds.log | grep -v "DEF UNITS" | grep -qv "Matches GDS_ALLOW_EMPTY"; then \
		grep -i "warn" $(TOP_BUILD)/logs/gds.log | head; rm -f $@; exit 1; fi

# Picture of the routed top
ipe_top-route-image: $(TOP_BUILD)/reports/top_route.png
$(TOP_BUILD)/reports/top_route.png: $(TOP_BUILD)/6_final.odb flow/scripts/save_image.tcl
	@mkdir -p $(@D) $(TOP_BUILD)/logs
	INPUT_DB=$< IMAGE_FILE=$(TOP_BUILD)/reports/top_route_full.png IMAGE_HEIGHT=1320 QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -log $(TOP_BUILD)/logs/save_route_image.log flow/scripts/save_image.tcl
	convert $(TOP_BUILD)/reports/top_route_full.png -resize 700x $@
