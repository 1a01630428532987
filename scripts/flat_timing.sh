#!/usr/bin/env bash
# Flat timing of the encoder in every mode and corner

set -uo pipefail
cd "$(dirname "$0")/.."

engine_out=${FLAT_ENGINE_OUT:-build/signoff/engine}
top_out=${FLAT_TOP_OUT:-build/signoff/encoder}
engine_netlist=${FLAT_ENGINE_NETLIST:-$engine_out/layout/final.v}
top_netlist=${FLAT_TOP_NETLIST:-$top_out/layout/final.v}
modes=${FLAT_MODES:-func shift capture bist}
corners=${FLAT_CORNERS:-slow fast}
out=${FLAT_OUT:-build/flat_timing}
no_spef=${FLAT_NO_SPEF:-0}
strict=${FLAT_STRICT:-0}
max_unannotated=${FLAT_MAX_UNANNOTATED:-0}

fail() {
  echo "flat_timing: FAIL: $*" >&2
  exit 1
}

# Check the tools
for tool in sta make python3; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME" ] || fail "FLOW_HOME is not set to OpenROAD-flow-scripts"
mkdir -p "$out/liberty" || fail "cannot write $out"

if [ "$no_spef" = 1 ]; then
  echo "flat_timing: ########################################################################"
  echo "flat_timing: FLAT_NO_SPEF=1: NO PARASITICS ARE READ. This run tests the script only."
  echo "flat_timing: ########################################################################"
fi

# Ask the flow for the kit's Liberty of one corner at both levels, and the SRAMs'
flow_variable() {
  local level=$1 name=$2
  make --no-print-directory -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/$level/config.mk" \
    PROJECT_DIR="$PWD" WORK_HOME="$out/flow" "print-$name" | sed -n "s/^$name: //p"
}
corner_libs() {
  local kit=$1
  {
    flow_variable engine ${kit}_NLDM_LIB_FILES
    flow_variable encoder ${kit}_NLDM_LIB_FILES
    flow_variable engine ADDITIONAL_LIBS
  } | tr ' ' '\n' | sed '/^$/d' | sort -u
}

# Mend the clock gate's arcs in a copy of the kit's sequential Liberty
# With ENA or SE held at 1 by case analysis (scan shift), the condition on the ICG's falling-only
# arc disables its default arc, and the gated registers would be left untimed.
mend_liberty() {
  local lib=$1 copy=$2
  python3 - "$lib" "$copy" <<'EOF'
import re
import sys

source, copy = sys.argv[1:]
text = open(source, errors="replace").read()
text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
if count == 0:
    sys.exit(f"flat_timing: no clock-gate arc condition found in {source}")
open(copy, "w").write(text)
print(f"flat_timing: mended {count} clock-gate arcs in {copy}")
EOF
}

# Collect each corner's Liberty
declare -A libs spef_name
spef_name[slow]=SS
spef_name[fast]=FF
for corner in $corners; do
  case $corner in
    slow) kit=WC ;;
    fast) kit=BC ;;
    *) fail "unknown corner $corner (slow or fast)" ;;
  esac
  list=$(corner_libs $kit) || fail "the flow did not list the $corner Liberty"
  [ -n "$list" ] || fail "the flow listed no $corner Liberty"
  mkdir -p "$out/liberty/$corner"
  files=""
  for lib in $list; do
    [ -r "$lib" ] || fail "missing Liberty $lib"
    case $(basename "$lib") in
      engine*) fail "$lib is the engine's timing view; the engine is read as its netlist" ;;
      *_SEQ_*)
        copy="$out/liberty/$corner/$(basename "$lib")"
        mend_liberty "$lib" "$copy" || fail "cannot mend $lib"
        files="$files $copy" ;;
      *) files="$files $lib" ;;
    esac
  done
  libs[$corner]=$files
done

# Check the netlists
for file in "$engine_netlist" "$top_netlist"; do
  [ -r "$file" ] || fail "missing netlist $file"
done

# Run one session a mode and corner
status=0
rows=()
for mode in $modes; do
  sdc=constraints/encoder_$mode.sdc
  [ -r "$sdc" ] || fail "missing constraints $sdc"
  for corner in $corners; do
    name=${mode}_$corner
    report=$out/$name.txt
    log=$out/$name.log
    rm -f "$report" "$log"
    top_spef=${FLAT_TOP_SPEF:-$top_out/parasitics/${spef_name[$corner]}.spef}
    engine_spef=${FLAT_ENGINE_SPEF:-$engine_out/parasitics/${spef_name[$corner]}.spef}
    if [ "$no_spef" != 1 ]; then
      for file in "$top_spef" "$engine_spef"; do
        [ -r "$file" ] || fail "missing parasitics $file"
      done
    fi
    echo "flat_timing: $name: session started, log $log"
    start=$SECONDS
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS="${libs[$corner]}" FLAT_SDC=$sdc \
      FLAT_ENGINE_NETLIST=$engine_netlist FLAT_TOP_NETLIST=$top_netlist \
      FLAT_TOP_SPEF=$top_spef FLAT_ENGINE_SPEF=$engine_spef FLAT_NO_SPEF=$no_spef \
      FLAT_MAX_UNANNOTATED=$max_unannotated FLAT_REPORT=$report \
      sta -no_init -exit scripts/flat_timing.tcl >"$log" 2>&1
    code=$?
    verdict=ok

    # Judge the session from its exit code and log
    # A netlist cell without Liberty becomes a black box with a warning only, and a SPEF name that
    # matches no net or pin is skipped with a warning only.
    black_boxes=$(grep -c "Creating black box" "$log")
    spef_warnings=$(grep -E "^Warning [0-9]+: .*\.spef" "$log" | sort -u | wc -l)
    result=$(sed -n 's/^RESULT //p' "$log" | tail -1)
    if [ $code -ne 0 ]; then
      verdict="FAIL: sta exited $code: $(grep -m1 '^Error' "$log")"
    elif [ "$black_boxes" -gt 0 ]; then
      verdict="FAIL: $black_boxes cells have no Liberty"
    elif [ -z "$result" ]; then
      verdict="FAIL: no result in the log"
    elif ! grep -qE "setup_wns=-?[0-9.]+\|.*hold_wns=-?[0-9.]+\|" <<<"$result"; then
      verdict="FAIL: cannot read the result line"
    elif [ "$no_spef" != 1 ] && [ "$spef_warnings" -gt "$max_unannotated" ]; then
      verdict="FAIL: $spef_warnings SPEF names match nothing in the netlist"
    elif [ "$no_spef" = 1 ]; then
      verdict="NO PARASITICS"
    fi
    case $verdict in FAIL*) status=1 ;; esac
    echo "flat_timing: $name: $verdict ($((SECONDS - start)) s)"
    rows+=("$name|$verdict|$spef_warnings|$result")
  done
done

# Write the summary table
summary=$out/summary.txt
get() {
  tr '|' '\n' <<<"$result" | sed -n "s/^$1=//p"
}
lowest() {
  python3 -c 'import sys; values = [float(v) for v in sys.argv[1:] if v not in ("", "none")]; print(f"{min(values):.1f}" if values else "none")' "$@"
}

# Read a level's own slack from its sign-off report, for comparison only
signoff_slack() {
  python3 - "$@" <<'EOF'
import json
import sys

folder, check, mode, corner = sys.argv[1:]
try:
    figures = json.load(open(f"{folder}/report.json")).get("figures", {})
except (OSError, ValueError):
    print("no report")
    sys.exit()
value = figures.get(f"{check}_slack_{mode}_{corner}_ns")
print(f"{1000 * value:.1f}" if isinstance(value, (int, float)) else "not run")
EOF
}
{
  echo "Flat timing of the encoder"
  echo
  echo "Engine netlist: $engine_netlist"
  echo "Top netlist: $top_netlist"
  if [ "$no_spef" = 1 ]; then
    echo "Parasitics: NONE (FLAT_NO_SPEF=1). These figures test the script and are no timing result."
  else
    echo "Top parasitics: ${FLAT_TOP_SPEF:-$top_out/parasitics/CORNER.spef}"
    echo "Engine parasitics, at every engine instance: ${FLAT_ENGINE_SPEF:-$engine_out/parasitics/CORNER.spef}"
  fi
  echo "Limit on unannotated drivers and unmatched SPEF names: $max_unannotated each"
  echo
  printf "%-14s %10s %6s %-40s %10s %6s %-40s %8s  %s\n" session "setup ps" viol "worst setup path" \
    "hold ps" viol "worst hold path" unannot verdict
  for row in "${rows[@]}"; do
    IFS='|' read -r name verdict spef_warnings result <<<"$row"
    printf "%-14s %10s %6s %-40s %10s %6s %-40s %8s  %s\n" "$name" "$(get setup_wns)" "$(get setup_violations)" \
      "$(get setup_where)" "$(get hold_wns)" "$(get hold_violations)" "$(get hold_where)" "$(get unannotated)" "$verdict"
  done
  echo
  echo "Worst slack by location, among the 1000 worst endpoints of each path group (ps)"
  printf "%-14s %10s %10s %10s %10s %10s %10s\n" session "setup eng" "setup top" "setup x" "hold eng" "hold top" "hold x"
  for row in "${rows[@]}"; do
    IFS='|' read -r name verdict spef_warnings result <<<"$row"
    printf "%-14s %10s %10s %10s %10s %10s %10s\n" "$name" "$(get setup_engine)" "$(get setup_top)" \
      "$(get setup_crossing)" "$(get hold_engine)" "$(get hold_top)" "$(get hold_crossing)"
  done
  echo
  echo "Against each level's own sign-off run (its setup_slack and hold_slack figures, ps)."
  echo "The flat engine columns are the worst paths from and to cells of one engine, the flat top"
  echo "columns the worst paths through the top among the 1000 worst endpoints of each path group."
  echo "A level alone also counts its port paths, against their budgets."
  printf "%-14s %12s %12s %12s %12s %12s %12s %12s %12s\n" session "setup eng" "eng alone" "setup top+x" "top alone" \
    "hold eng" "eng alone" "hold top+x" "top alone"
  for row in "${rows[@]}"; do
    IFS='|' read -r name verdict spef_warnings result <<<"$row"
    mode=${name%_*}
    corner=${spef_name[${name##*_}]}
    printf "%-14s %12s %12s %12s %12s %12s %12s %12s %12s\n" "$name" \
      "$(get setup_inside)" "$(signoff_slack "$engine_out" setup $mode $corner)" \
      "$(lowest "$(get setup_top)" "$(get setup_crossing)")" "$(signoff_slack "$top_out" setup $mode $corner)" \
      "$(get hold_inside)" "$(signoff_slack "$engine_out" hold $mode $corner)" \
      "$(lowest "$(get hold_top)" "$(get hold_crossing)")" "$(signoff_slack "$top_out" hold $mode $corner)"
  done
} >"$summary"
cat "$summary"

# Decide the exit code
if [ $status -ne 0 ]; then
  echo "flat_timing: FAIL: a session failed; see the table above and its log" >&2
  exit 1
fi
if [ "$strict" = 1 ] && grep -qE "_wns=-" <<<"${rows[*]}"; then
  echo "flat_timing: FAIL: negative slack with FLAT_STRICT=1" >&2
  exit 1
fi
if [ "$no_spef" = 1 ]; then
  echo "flat_timing: NO PARASITICS WERE READ (FLAT_NO_SPEF=1): this is no flat timing result" >&2
  exit 2
fi
echo "flat_timing: done, summary $summary"
