# Hand-off views of the engine

FLOW_HOME ?= /opt/orfs/flow

HANDOFF_CORNERS = ss tt ff
HANDOFF_THREADS = 3
HANDOFF_TILE_VIEWS = build/ipe_tile/views
HANDOFF_TOP_DB = build/ipe_top/6_final.odb
MACRO_BUILD = build/ipe_top/macro

.PHONY: ipe_top-macro ipe_top-macro-lef $(addprefix ipe_top-macro-lib-,$(HANDOFF_CORNERS)) handoff-force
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
