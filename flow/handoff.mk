# Hand-off views of the engine

FLOW_HOME ?= /opt/orfs/flow

HANDOFF = build/handoff
HANDOFF_CORNERS = ss tt ff
HANDOFF_THREADS = 3
HANDOFF_TILE_DB = build/ipe_tile/6_final.odb
HANDOFF_TILE_VIEWS = build/ipe_tile/views
HANDOFF_TOP_DB = build/ipe_top/6_final.odb
MACRO_BUILD = build/ipe_top/macro

.PHONY: handoff handoff-run ipe_top-macro ipe_top-macro-lef $(addprefix ipe_top-macro-lib-,$(HANDOFF_CORNERS)) \
	handoff-lane-pins handoff-force
handoff-force:

# Rewrite a stamp only when the hash of its inputs changes
# The inputs are hashed in the recipe and are no prerequisites, so that a hand-off never starts a stage of either
# level's flow. A missing input fails the hash.
# $(1) stamp name, $(2) input files
define handoff_stamp
$(MACRO_BUILD)/stamps/$(1): handoff-force
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.inputs
	@sha256sum < $$@.inputs > $$@.new && rm -f $$@.inputs
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "handoff: $(1) inputs changed"; fi
endef

# Run a view script of the top on the final database: $(1) script name, $(2) thread count, $(3) log name
define macro_session
	@mkdir -p $(MACRO_BUILD)/logs
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_BUILD=build/ipe_top TOP_DB=$(HANDOFF_TOP_DB) TOP_SDC=$(TOP_SDC) \
	VIEWS_DIR=$(MACRO_BUILD) TOP_THREADS=$(2) \
	openroad -exit -no_init -threads $(2) -log $(MACRO_BUILD)/logs/$(3).log flow/scripts/$(1).tcl
endef

# The top as a macro
ipe_top-macro: ipe_top-macro-lef $(addprefix ipe_top-macro-lib-,$(HANDOFF_CORNERS))
ipe_top-macro-lef: $(MACRO_BUILD)/ipe_top.lef

$(eval $(call handoff_stamp,lef,$(HANDOFF_TOP_DB) flow/scripts/top_setup.tcl flow/scripts/top_views_lef.tcl))
$(MACRO_BUILD)/ipe_top.lef: $(MACRO_BUILD)/stamps/lef
	$(call macro_session,top_views_lef,1,top_views_lef)

# Timing model and parasitics at one corner, each in a session of its own
define macro_lib
ipe_top-macro-lib-$(1): $(MACRO_BUILD)/ipe_top_$(1).lib
$(eval $(call handoff_stamp,lib_$(1),$(HANDOFF_TOP_DB) $(HANDOFF_TILE_VIEWS)/ipe_tile_$(1).lib \
	$(HANDOFF_TILE_VIEWS)/ipe_tile_$(1)_min.lib $(TOP_SDC) flow/scripts/top_setup.tcl flow/scripts/model_sdc.tcl \
	flow/scripts/top_views_timing.tcl))
$(MACRO_BUILD)/ipe_top_$(1).lib: export VIEW_CORNER = $(1)
$(MACRO_BUILD)/ipe_top_$(1).lib: export SPEF_FILE = build/ipe_top/extract/ipe_top_$(1).spef
$(MACRO_BUILD)/ipe_top_$(1).lib: export TILE_LIB = $(HANDOFF_TILE_VIEWS)/ipe_tile_$(1).lib
$(MACRO_BUILD)/ipe_top_$(1).lib: export TILE_LIB_MIN = $(HANDOFF_TILE_VIEWS)/ipe_tile_$(1)_min.lib
$(MACRO_BUILD)/ipe_top_$(1).lib: $(MACRO_BUILD)/stamps/lib_$(1)
	$$(call macro_session,top_views_timing,$(HANDOFF_THREADS),top_views_timing_$(1))
build/ipe_top/extract/ipe_top_$(1).spef: $(MACRO_BUILD)/ipe_top_$(1).lib ;
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call macro_lib,$(corner))))

# Lane pins of both levels, from the physical checks
# Only the lane rows count here. The top's check also reads the sign-off IR results, which a copied build may
# lack, so its exit status is left to the hand-off script, which fails on a missing or failed lane row.
handoff-lane-pins: $(PHYSICAL_BUILD)/check_tile.log $(PHYSICAL_BUILD)/check_top.log

define lane_check
$(eval $(call handoff_stamp,lane_$(1),$(2) scripts/check_physical.tcl scripts/pin_abutment.tcl))
$(PHYSICAL_BUILD)/check_$(1).log: $(MACRO_BUILD)/stamps/lane_$(1)
	@mkdir -p $$(@D)
	CHECK_LEVEL=$(1) $$(PHYSICAL_INPUTS) \
	openroad -exit -no_init -no_splash -threads 1 -log $$@.new scripts/check_physical.tcl > /dev/null || true
	@grep -q '^check_physical $(1):' $$@.new || { tail $$@.new; echo "check_physical $(1) did not finish"; exit 1; }
	@grep -E '^(pass|FAIL) ' $$@.new
	@mv -f $$@.new $$@
endef
$(eval $(call lane_check,tile,$(HANDOFF_TILE_DB)))
$(eval $(call lane_check,top,$(HANDOFF_TOP_DB)))

# Gather the views, the reports and their manifest
handoff_view = --view $(1) $(2) $(3) $(4)
HANDOFF_VIEWS = \
	$(call handoff_view,ipe_tile,-,build/ipe_tile/6_final.gds,ipe_tile.gds) \
	$(call handoff_view,ipe_tile,-,$(HANDOFF_TILE_VIEWS)/ipe_tile.lef,ipe_tile.lef) \
	$(call handoff_view,ipe_tile,-,$(HANDOFF_TILE_VIEWS)/ipe_tile.v,ipe_tile.v) \
	$(foreach corner,$(HANDOFF_CORNERS), \
		$(call handoff_view,ipe_tile,$(corner),$(HANDOFF_TILE_VIEWS)/ipe_tile_$(corner).lib,ipe_tile_$(corner).lib) \
		$(call handoff_view,ipe_tile,$(corner),$(HANDOFF_TILE_VIEWS)/ipe_tile_$(corner)_min.lib,ipe_tile_$(corner)_min.lib) \
		$(call handoff_view,ipe_tile,$(corner),build/ipe_tile/extract/ipe_tile_$(corner).spef,ipe_tile_$(corner).spef)) \
	$(call handoff_view,ipe_tile,-,constraints/ipe_tile/func.sdc,ipe_tile_func.sdc) \
	$(call handoff_view,ipe_tile,-,constraints/ipe_tile/shift.sdc,ipe_tile_shift.sdc) \
	$(call handoff_view,ipe_top,-,build/ipe_top/6_final.gds,ipe_top.gds) \
	$(call handoff_view,ipe_top,-,$(MACRO_BUILD)/ipe_top.lef,ipe_top.lef) \
	$(call handoff_view,ipe_top,-,build/ipe_top/6_final.v,ipe_top.v) \
	$(foreach corner,$(HANDOFF_CORNERS), \
		$(call handoff_view,ipe_top,$(corner),$(MACRO_BUILD)/ipe_top_$(corner).lib,ipe_top_$(corner).lib) \
		$(call handoff_view,ipe_top,$(corner),build/ipe_top/extract/ipe_top_$(corner).spef,ipe_top_$(corner).spef)) \
	$(call handoff_view,ipe_top,-,constraints/ipe_top/func.sdc,ipe_top_func.sdc) \
	$(call handoff_view,ipe_top,-,constraints/ipe_top/shift.sdc,ipe_top_shift.sdc)

handoff-run:
	@test -n '$(RUN)' || { echo "handoff: name the run, e.g. make handoff RUN=r26"; exit 1; }

handoff: handoff-run ipe_top-macro handoff-lane-pins
	python3 scripts/handoff.py --out $(HANDOFF) --run '$(RUN)' $(HANDOFF_VIEWS) \
		--lane-pins $(PHYSICAL_BUILD)/check_tile.log $(PHYSICAL_BUILD)/check_top.log \
		--top-def build/ipe_top/6_final.def \
		$(foreach corner,ss ff,--model-vs-flat $(corner) $(FLAT_BUILD)/model_func_$(corner)/model_vs_flat.log \
			--flat-input $(FLAT_TOP_SPEF_$(corner)) --flat-input $(FLAT_TILE_LIB_$(corner)) \
			--flat-input $(FLAT_TILE_LIB_MIN_$(corner))) --flat-input $(FLAT_TOP_NETLIST) \
		$(foreach corner,$(HANDOFF_CORNERS),--top-model $(corner) $(MACRO_BUILD)/ipe_top_$(corner).lib)
