#!/usr/bin/env bash
# Full build and sign-off of both levels

set -uo pipefail
cd "$(dirname "$0")/.."
started=$(date +%s)
failed=()

# --from STEP resumes a run at STEP: the steps before it are skipped and said so
from=""
if [ "${1:-}" = "--from" ]; then
  from=$2
fi
skipping=0
skipped=()
[ -n "$from" ] && skipping=1

step() {
  local name=$1
  shift
  if [ $skipping -eq 1 ] && [ "$name" != "$from" ]; then
    echo "=== $name: skipped (resuming at $from)"
    skipped+=("$name")
    return
  fi
  skipping=0
  echo "=== $name: $*"
  local begin=$(date +%s)
  if "$@"; then
    echo "=== $name: passed in $(( $(date +%s) - begin )) s"
  else
    echo "=== $name: FAILED in $(( $(date +%s) - begin )) s"
    failed+=("$name")
  fi
}

# Steps that run beside others write their output to build/signoff-steps/NAME.log and their exit
# status to NAME.rc, and are collected by finish
steps=build/signoff-steps
rm -rf "$steps"
mkdir -p "$steps"
background() {
  local name=$1
  shift
  if [ $skipping -eq 1 ] && [ "$name" != "$from" ]; then
    echo "=== $name: skipped (resuming at $from)"
    skipped+=("$name")
    echo 0 > "$steps/$name.rc"
    : > "$steps/$name.log"
    return
  fi
  skipping=0
  ( step "$name" "$@" > "$steps/$name.log" 2>&1; grep -q "=== $name: passed" "$steps/$name.log"
    echo $? > "$steps/$name.rc" ) &
}
finish() {
  wait
  local name
  for name in "$@"; do
    cat "$steps/$name.log"
    if [ "$(cat "$steps/$name.rc" 2>/dev/null)" != "0" ]; then
      failed+=("$name")
    fi
  done
}

# Build the engine to GDS, repair its last misses by the ECO stage and write its views from that
# layout. The engine's sign-off then runs beside the top's flow, which reads only those views and
# the engine's layout. Thread counts are fixed (the flow's FLOW_CORES, sign-off's -j), so that a
# run repeats exactly.
step engine-gds make engine-gds
step engine-eco make engine-eco
step engine-views make engine-views
background signoff-engine signoff run -j 4 signoff/engine.toml
step encoder-gds make encoder-gds
step encoder-eco make encoder-eco
finish signoff-engine

# Sign-off of the top beside the simulations, which read only the final netlists, and beside the
# engine's power and IR under its other workload. The own checks (the BIST cycle counts of
# sign-off's bench logs), flat timing, the IR report and the hand-off read the top's sign-off run,
# so they come after it.
# Both sign-off runs compare their figures with runs/signoff.csv (the record check), which is renewed
# by hand with --record after a change that moves them, and committed.
# RECORD=1 renews runs/signoff.csv from this run of the top (sign-off's --record), for a change that
# moves the top's recorded figures; the renewed file is then committed by hand
record=()
[ "${RECORD:-0}" = 1 ] && record=(--record)
background signoff-encoder signoff run -j 8 signoff/encoder.toml "${record[@]}"

# Run lvs with the engine's other workload, because only a run that hashed the engine's GDS is taken
# as that engine's power at the top
background signoff-engine-bist signoff run -j 4 --only power,ir,lvs -D workload=test=bist,seed=3 \
  --out build/signoff/engine-bist signoff/engine.toml
step scan-handoff make scan-handoff
background scan-sim bash tests/scan/run.sh
background bist-sim make bist-sim
finish signoff-encoder signoff-engine-bist scan-sim bist-sim

# Power and IR of the top under its other workload, with each engine at the power of its own run
# of that workload
# Flat timing (one thread, its eight sessions one after another) reads only the two sign-off runs'
# netlists and parasitics, so it runs beside the steps below. It is part of the verdict: negative
# slack in any session fails the step.
background flat-timing env FLAT_STRICT=1 make flat-timing
step signoff-encoder-bist signoff run -j 8 --only power,ir -D workload=test=bist,seed=7 \
  -D engine_run=build/signoff/engine-bist --out build/signoff/encoder-bist signoff/encoder.toml
step targets bash scripts/check_targets.sh
step ir-report make ir-report
step handoff make handoff
finish flat-timing

if [ $skipping -eq 1 ]; then
  echo "signoff.sh: no step named $from"
  failed+=("--from $from")
fi
[ ${#skipped[@]} -gt 0 ] && echo "signoff.sh: skipped ${skipped[*]}"
echo "signoff.sh: ${#failed[@]} failed (${failed[*]:-none}) in $(( $(date +%s) - started )) s"
[ "${#failed[@]}" -eq 0 ]
