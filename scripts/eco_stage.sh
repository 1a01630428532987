#!/usr/bin/env bash
# ECO stage of one level

set -euo pipefail
cd "$(dirname "$0")/.."
level=$1
from=${ECO_FROM:-flow}
variant=${ECO_VARIANT:-eco}
base=build/flow/$level/results/asap7/$level/base
eco=build/flow/$level/results/asap7/$level/$variant
for file in "$base/6_final.odb" "$base/6_final.spef"; do
  if [ ! -s "$file" ]; then
    echo "eco_stage: missing $file" >&2
    exit 1
  fi
done

# Keep the flow's own final database and parasitics: promotion overwrites 6_final.*, and records
# the promoted database's digest in 6_final.promoted
final_sha=$(sha256sum "$base/6_final.odb" | cut -d' ' -f1)
if [ "$final_sha" != "$(cat "$base/6_final.promoted" 2>/dev/null)" ]; then
  cp "$base/6_final.odb" "$base/6_flow.odb"
  cp "$base/6_final.spef" "$base/6_flow.spef"
  echo "eco_stage: $level final layout is the flow's own, kept as 6_flow.odb and 6_flow.spef"
fi

# Pick the source: the flow's layout, or the final one with the sign-off run that judged it
case $from in
  flow)
    source_db=$PWD/$base/6_flow.odb
    spef=${ECO_SPEF:-$PWD/$base/6_flow.spef}
    ;;
  final)
    source_db=$PWD/$base/6_final.odb
    spef=${ECO_SPEF:-$PWD/build/signoff/$level/parasitics/SS.spef}
    if ! cmp -s "build/signoff/$level/layout/final.odb" "$base/6_final.odb"; then
      echo "eco_stage: the sign-off run in build/signoff/$level judged another layout than $base/6_final.odb" >&2
      exit 1
    fi
    ;;
  *)
    echo "eco_stage: ECO_FROM must be flow or final, not $from" >&2
    exit 1
    ;;
esac
for file in "$source_db" "$spef"; do
  if [ ! -s "$file" ]; then
    echo "eco_stage: missing $file; rerun the level's final stage" >&2
    exit 1
  fi
done

# Skip the ECO while its scripts, settings, database and parasitics are those of the kept result
level_args=${level^^}_ECO_ARGS
# (the block figures that the column step reads count by their content)
inputs=(flow/common/eco*.tcl "$source_db" "$spef")
if [[ "${!level_args:-}" =~ ECO_BLOCK_FIGURES=([^ ]+) ]]; then
  IFS=, read -r -a figures <<< "${BASH_REMATCH[1]}"
  for file in "${figures[@]}"; do
    if [ ! -s "$file" ]; then
      echo "eco_stage: missing $file" >&2
      exit 1
    fi
    inputs+=("$file")
  done
fi
# (the settings count without the checkout's own path, so that another clone keeps the result)
settings="$ECO_ARGS ${!level_args:-}"
settings=${settings//$PWD\//}
digest="$(cat "${inputs[@]}" | sha256sum | cut -d' ' -f1) $from $settings"
if [ -f "$eco/6_final.odb" ] && cmp -s "$eco/6_final.odb" "$base/6_final.odb" && \
  [ -f "$eco/eco_inputs.sha" ] && [ "$digest" = "$(cat "$eco/eco_inputs.sha")" ]; then
  echo "eco_stage: $level inputs unchanged, the ECO's layout is kept"
  exit 0
fi

# Run the ECO, then promote its layout to the level's final one
# (a pass that a stopped run with this digest finished is kept and not run again)
echo "eco_stage: $level ECO from $source_db with $spef"
export ECO_INPUTS_DIGEST=$digest
make --no-print-directory "$level-eco-run" ECO_SOURCE_DB="$source_db" ECO_SPEF="$spef"
for file in 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_1_merged.gds 6_final.gds; do
  cp "$eco/$file" "$base/$file"
done
sha256sum "$base/6_final.odb" | cut -d' ' -f1 > "$base/6_final.promoted"
echo "$digest" > "$eco/eco_inputs.sha"
echo "eco_stage: $level ECO layout promoted"
