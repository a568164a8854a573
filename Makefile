# Naos-IPE build and check targets

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
BUILD := build

.PHONY: help model-test bench bench-tile bench-top mutants ci signoff ipe_tile-gates

include flow/ipe_tile.mk
include flow/ipe_top.mk
include model/murphi/model.mk
include tests/unit.mk
include flow/scan_flush.mk
include flow/flat_timing.mk
include flow/physical_checks.mk
include flow/handoff.mk

help:
	@echo "make ipe_tile-place, ipe_tile-check, ipe_top-place, ipe_top-check   flow stages and floorplan checks"
	@echo "make model      Murphi models of the update order (outside CI)"
	@echo "make ci          checks that run on every landing (the README's test command)"
	@echo "make signoff     both levels from RTL to GDS, signoff on each and the project's checks"
	@echo "make model-test  reference model against the hand-worked cases"
	@echo "make bench       signoff's design and bench checks on both levels"
	@echo "make mutants     mutants and bench on the top's RTL"
	@echo "make handoff RUN=rNN  both levels' views, the checks' reports and their manifest in build/handoff"

# Reference model
model-test:
	$(PYTHON) -m pytest -q tests

# Testbench through signoff
bench: bench-tile bench-top

bench-tile:
	signoff run signoff/ipe_tile.toml --only lock,design,bench --out $(BUILD)/ci/ipe_tile.bench

bench-top:
	signoff run signoff/ipe_top.toml --only lock,design,bench --out $(BUILD)/ci/ipe_top.bench

mutants:
	signoff run signoff/ipe_top.toml -j $(THREADS) --only lock,design,bench,mutants --out $(BUILD)/ci/ipe_top.mutants

# Flow gates on the placed tile
ipe_tile-gates: $(TILE_BUILD)/3_place.odb $(TILE_BUILD)/settings.tcl
	INPUT_DB=$(TILE_BUILD)/3_place.odb FLOW_SETTINGS=$(TILE_BUILD)/settings.tcl SDC_FILE=constraints/ipe_tile/func.sdc \
	openroad -exit -no_init -threads $(TILE_THREADS) -log $(TILE_BUILD)/logs/gates.log flow/scripts/gates.tcl
	INPUT_DB=$(TILE_BUILD)/3_place.odb FLOW_SETTINGS=$(TILE_BUILD)/settings.tcl SDC_FILE=constraints/ipe_tile/shift.sdc \
	openroad -exit -no_init -threads $(TILE_THREADS) -log $(TILE_BUILD)/logs/gates_shift.log flow/scripts/gates.tcl

# Landing checks
ci:
	THREADS=$(THREADS) scripts/ci_steps.sh

# Full build and sign-off
signoff:
	THREADS=$(THREADS) scripts/signoff_steps.sh
