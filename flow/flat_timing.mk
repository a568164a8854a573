# Flat timing of the engine and the tile models against it

FLOW_HOME ?= /opt/orfs/flow

FLAT_BUILD ?= build/flat_timing
FLAT_THREADS ?= 3
FLAT_TOP_DB ?= build/ipe_top/6_final.odb
FLAT_TOP_NETLIST ?= build/ipe_top/6_final.v
FLAT_TOP_SPEF_ss ?= build/ipe_top/6_final.spef
FLAT_TOP_SPEF_ff ?= build/ipe_top/6_final.spef
FLAT_TILE_NETLIST ?= build/ipe_tile/views/ipe_tile.v
FLAT_TILE_SPEF_ss ?= build/ipe_tile/extract/ipe_tile_ss.spef
FLAT_TILE_SPEF_ff ?= build/ipe_tile/extract/ipe_tile_ff.spef
FLAT_TILE_LIB_ss ?= build/ipe_tile/views/ipe_tile_ss.lib
FLAT_TILE_LIB_ff ?= build/ipe_tile/views/ipe_tile_ff.lib
FLAT_TILE_LIB_MIN_ss ?= build/ipe_tile/views/ipe_tile_ss_min.lib
FLAT_TILE_LIB_MIN_ff ?= build/ipe_tile/views/ipe_tile_ff_min.lib
FLAT_ABUTTED_SPEF ?= $(FLAT_BUILD)/abutted.spef
FLAT_MODES ?= func shift

# Set FLAT_NO_TOP_SPEF=1 only to try the scripts on a top that is not yet extracted. Such a run is not sign-off.
FLAT_NO_TOP_SPEF ?= 0
FLAT_ABUTTED = $(if $(filter 1,$(FLAT_NO_TOP_SPEF)),,flat-abutted)

.PHONY: flat-timing flat-timing-ss flat-timing-ff model-vs-flat model-vs-flat-ss model-vs-flat-ff flat-abutted

flat-timing: flat-timing-ss flat-timing-ff

# Write the lane hops between abutted tiles, which the extractor leaves out
# The SPEF is written afresh for every run, so that it matches the top's database. The database is not a
# prerequisite, because a flat run must never start a rebuild of the top.
flat-abutted:
	@mkdir -p $(FLAT_BUILD)
	env ABUTTED_DB=$(FLAT_TOP_DB) ABUTTED_SPEF=$(FLAT_ABUTTED_SPEF) \
	openroad -exit -no_init -no_splash -threads 1 -log $(FLAT_BUILD)/abutted_nets.log scripts/abutted_nets.tcl

# Run one mode at one corner: $(1) corner, $(2) mode
define flat_run
	@mkdir -p $(FLAT_BUILD)/$(2)_$(1)
	env FLAT_CORNER=$(1) FLAT_MODE=$(2) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) TOP_ABUTTED_SPEF=$(FLAT_ABUTTED_SPEF) \
	TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF_$(1)) \
	FLAT_SDC=constraints/ipe_top/$(2).sdc FLAT_OUT=$(FLAT_BUILD)/$(2)_$(1) FLAT_NO_TOP_SPEF=$(FLAT_NO_TOP_SPEF) \
	sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/$(2)_$(1)/flat_timing.log 2>&1 \
	|| { grep -E '^(MISS|ERROR|FIGURE|FLAT)' $(FLAT_BUILD)/$(2)_$(1)/flat_timing.log; exit 1; }
	@grep -E '^(FIGURE|FLAT|NOT)' $(FLAT_BUILD)/$(2)_$(1)/flat_timing.log

endef

# Each mode at each corner is a target of its own, so that make -k runs the shift mode after a miss in func
define flat_target
.PHONY: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2): $(FLAT_ABUTTED)
$(call flat_run,$(1),$(2))
endef
$(foreach corner,ss ff,$(foreach mode,$(FLAT_MODES),$(eval $(call flat_target,$(corner),$(mode)))))

flat-timing-ss: $(foreach mode,$(FLAT_MODES),flat-timing-ss-$(mode))

flat-timing-ff: $(foreach mode,$(FLAT_MODES),flat-timing-ff-$(mode))

# Compare the top on the tile's Liberty views with the flat run of the same corner
define model_run
	@mkdir -p $(FLAT_BUILD)/model_func_$(1)
	env FLAT_CORNER=$(1) FLAT_MODE=func PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) TOP_ABUTTED_SPEF=$(FLAT_ABUTTED_SPEF) \
	TILE_LIB=$(FLAT_TILE_LIB_$(1)) TILE_LIB_MIN=$(FLAT_TILE_LIB_MIN_$(1)) \
	FLAT_SDC=constraints/ipe_top/func.sdc FLAT_PINS=$(FLAT_BUILD)/func_$(1)/tile_pins.tsv \
	MODEL_OUT=$(FLAT_BUILD)/model_func_$(1) FLAT_NO_TOP_SPEF=$(FLAT_NO_TOP_SPEF) \
	sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/model_vs_flat.tcl \
	> $(FLAT_BUILD)/model_func_$(1)/model_vs_flat.log 2>&1 \
	|| { grep -E '^(ERROR|FIGURE|MODEL|  worst|[0-9]+ pin)' $(FLAT_BUILD)/model_func_$(1)/model_vs_flat.log; exit 1; }
	@grep -E '^(FIGURE|MODEL|NOT|  worst|[0-9]+ pin)' $(FLAT_BUILD)/model_func_$(1)/model_vs_flat.log

endef

model-vs-flat: model-vs-flat-ss model-vs-flat-ff

model-vs-flat-ss: $(FLAT_ABUTTED)
	$(call model_run,ss)

model-vs-flat-ff: $(FLAT_ABUTTED)
	$(call model_run,ff)
