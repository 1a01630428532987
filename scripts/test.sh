#!/usr/bin/env bash
# Project tests: model, benches, engine flow through placement, early sign-off

set -uo pipefail
cd "$(dirname "$0")/.."
started=$(date +%s)
failed=0
passed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local begin=$(date +%s)
  if "$@"; then
    echo "=== $name: passed in $(( $(date +%s) - begin )) s"
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED in $(( $(date +%s) - begin )) s"
    failed=$((failed + 1))
  fi
}

# Build folder of this checkout
mkdir -p build

# Reference model and the test cases it generates
step model-selftest python3 model/rwe_decoder.py --selftest
step cases-current python3 model/gen_cases.py --check

# Four-state reset simulation of the encoder
step xcheck make xcheck

# Sign-off of the sources, the benches and their mutants
step signoff-engine-bench signoff run signoff/engine.toml --only lock,design,bench,coverage,mutants
step signoff-encoder-bench signoff run signoff/encoder.toml --only lock,design,bench,coverage,mutants

# Encoder bench runs again with the grant-latency checker bound into every engine
step bench-bound make bench-bound

# Frames closed as every enabled engine's index fills (about 1.3 million cycles each, beyond sign-off's
# bench budget), on the bench that bench-bound built
step long-index-full make long-index-full
step long-index-full-last make long-index-full-last

# Engine flow through global placement and legalisation, with its own checks
placed=build/flow/engine/results/asap7/engine/base/3_6_place_repair_timing.odb
step engine-place make engine-views-placed FLOW_CORES=8
step engine-flow-checks bash scripts/check_flow.sh engine $placed
step engine-floorplan env CHECK_DB=$placed CHECK_LEVEL=engine CHECK_UTIL_MIN=45 CHECK_UTIL_MAX=56 \
  openroad -no_init -exit scripts/check_floorplan.tcl

# Early sign-off of both levels
step signoff-engine-early signoff run signoff/engine.toml --early $placed
step encoder-synth make encoder-synth FLOW_CORES=8
step signoff-encoder-early signoff run signoff/encoder.toml --early build/flow/encoder/results/asap7/encoder/base/1_2_yosys.v

echo "test: $passed passed, $failed failed in $(( $(date +%s) - started )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
