#!/usr/bin/env bash
# Hand-off views of both levels

# Collects, for each level, the GDS, abstract LEF, Liberty a corner, netlist, SPEF and the SDC of each
# mode as sign-off read it, into build/handoff/LEVEL/. The top's own views are written here from its
# routed database, one corner a session. Fails on any missing file.
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/handoff
flow_results() { echo "build/flow/$1/results/asap7/$1/base"; }

# Write the top's abstract and timing views
for corner in fast slow typical; do
  echo "handoff: encoder view at $corner"
  make --no-print-directory orfs-encoder-view CORNER_VIEW=$corner > build/handoff_encoder_$corner.log 2>&1
done

for level in engine encoder; do
  results=$(flow_results $level)
  target=$out/$level
  rm -rf "$target"
  mkdir -p "$target/sdc"
  for file in 6_final.gds 6_final.v 6_final.spef $level.lef ${level}_slow.lib ${level}_fast.lib ${level}_typical.lib; do
    if [ ! -f "$results/$file" ]; then
      echo "handoff: missing $results/$file"
      exit 1
    fi
    cp "$results/$file" "$target/"
  done
  for mode in func shift capture bist; do
    sdc=build/signoff/$level/timing/$mode/SS/effective.sdc
    if [ ! -f "$sdc" ]; then
      echo "handoff: missing $sdc (run sign-off first)"
      exit 1
    fi
    cp "$sdc" "$target/sdc/${level}_$mode.sdc"
  done
  echo "handoff: $target has $(ls "$target" | wc -l) files and $(ls "$target/sdc" | wc -l) mode constraints"
done
