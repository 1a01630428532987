#!/usr/bin/env bash
# ECO stage of one level

set -euo pipefail
cd "$(dirname "$0")/.."
level=$1
base=build/flow/$level/results/asap7/$level/base
eco=build/flow/$level/results/asap7/$level/${ECO_VARIANT:-eco}
for file in "$base/5_route.odb" "$base/6_final.odb" "$base/6_final.spef"; do
  if [ ! -s "$file" ]; then
    echo "eco_stage: missing $file" >&2
    exit 1
  fi
done

# Keep the flow's own parasitics of the routed database: promotion overwrites 6_final.spef
promoted=0
if [ -f "$eco/6_final.odb" ] && cmp -s "$eco/6_final.odb" "$base/6_final.odb"; then
  promoted=1
else
  cp "$base/6_final.spef" "$base/6_flow.spef"
fi
spef=${ECO_SPEF:-$PWD/$base/6_flow.spef}
if [ ! -s "$spef" ]; then
  echo "eco_stage: no parasitics for the routed database ($spef); rerun the level's final stage" >&2
  exit 1
fi

# Skip the ECO while its script, settings, database and parasitics are those of the kept result
digest="$(cat flow/common/eco.tcl "$base/5_route.odb" "$spef" | sha256sum | cut -d' ' -f1) $ECO_ARGS"
if [ $promoted -eq 1 ] && [ -f "$eco/eco_inputs.sha" ] && [ "$digest" = "$(cat "$eco/eco_inputs.sha")" ]; then
  echo "eco_stage: $level inputs unchanged, the ECO's layout is kept"
  exit 0
fi

# Run the ECO on the routed database, then promote its layout to the level's final one
make --no-print-directory "$level-eco-run" ECO_SPEF="$spef"
for file in 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_1_merged.gds 6_final.gds; do
  cp "$eco/$file" "$base/$file"
done
echo "$digest" > "$eco/eco_inputs.sha"
echo "eco_stage: $level ECO layout promoted"
