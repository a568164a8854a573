#!/usr/bin/env bash
# Full build of both levels to GDS, sign-off and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
step_prefix=signoff
step_logs=build/signoff_steps
source scripts/steps.sh

step tile_flow make --no-print-directory ipe_tile-views ipe_tile-route-report ipe_tile-route-image ipe_tile-image ipe_tile-check

# Sign off the tile beside the top's flow, which needs only the tile's views
background_step tile_signoff signoff run signoff/ipe_tile.toml -j 4 --record --out build/ipe_tile/signoff_full
step top_flow make --no-print-directory ipe_top-gds ipe_top-route-image ipe_top-image
wait_steps

# Sign off the top beside the checks that need only the final netlists
background_step top_signoff signoff run signoff/ipe_top.toml -j "$threads" --record --out build/ipe_top/signoff_full
step scan_flush_tile make --no-print-directory scan-flush-tile
step scan_flush_top make --no-print-directory scan-flush-top
step flat_timing make -k --no-print-directory flat-timing
step model_vs_flat make -k --no-print-directory model-vs-flat
wait_steps
step physical make --no-print-directory check-physical

finish
