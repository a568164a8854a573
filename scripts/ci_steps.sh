#!/usr/bin/env bash
# Landing checks in three groups of steps side by side, with a closing count
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
step_prefix=ci
step_logs=build/ci
source scripts/steps.sh

# Three groups side by side, each a chain of steps that share no build folder: the benches, the model
# and unit tests, and the flow (the top's early views come from the placed tile)
bench_steps() {
  step tile_bench signoff run signoff/ipe_tile.toml --only lock,design,bench --out build/ci/ipe_tile.bench
  step top_bench signoff run signoff/ipe_top.toml -j "$threads" --only lock,design,bench,coverage,mutants --out build/ci/ipe_top.bench
}
test_steps() {
  step model_test python3 -m pytest -q tests
  step unit_tests make --no-print-directory unit-tests
  step four_state make --no-print-directory four-state
}
flow_steps() {
  step tile_place make --no-print-directory ipe_tile-place ipe_tile-chains
  step tile_gates make --no-print-directory ipe_tile-gates
  step tile_floorplan make --no-print-directory ipe_tile-check
  step tile_early signoff run signoff/ipe_tile.toml --early build/ipe_tile/3_2_chains.odb --out build/ci/ipe_tile.early
  step top_synth make --no-print-directory ipe_top-views ipe_top-synth TOP_VIEWS=build/ipe_top/views
  step top_early signoff run signoff/ipe_top.toml -D tile_views=build/ipe_top/views -D tile_fast_view=ipe_tile_ff.lib --early build/ipe_top/1_synth.v --out build/ci/ipe_top.early
}

background_group benches bench_steps
background_group tests test_steps
background_group flow flow_steps
wait_groups

finish
