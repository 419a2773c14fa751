#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : landing checks with a pass and fail count
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

source scripts/step.sh

# function, both levels
step top-function signoff run signoff/tcm_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top
step tile-function signoff run signoff/tcm_tile.toml --only lock,design,bench --out build/signoff/ci_tile

# every run of tb/runs.txt, those beyond sign-off's bench list included
step bench make bench

# tile flow through global placement
step tile-place make tile-place
step tile-place-gate make tile-place-checks
step tile-floorplan-targets make tile-check

# top synthesis against the placed tile's views
step top-synth make top-synth

# early sign-off on every level
step tile-early signoff run signoff/tcm_tile.toml --early build/tcm_tile/4_place.odb
step top-early signoff run signoff/tcm_top.toml --early build/tcm_top/1_synth.v

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
