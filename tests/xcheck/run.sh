#!/usr/bin/env bash
# Encoder reset X check in Icarus Verilog

set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${XCHECK_RTL:-rtl}
work=build/xcheck
log_compile=$work/compile.log
log_sim=$work/sim.log
image=$work/encoder_xcheck.vvp

fail() {
  echo "xcheck: FAILED: $*"
  exit 1
}

# Check the tools and inputs
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the ASAP7 cell models cannot be read"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "missing $cells"
for folder in common engine top; do
  ls "$rtl/$folder"/*.sv >/dev/null 2>&1 || fail "no sources in $rtl/$folder"
done
ls tb/macros/*.v >/dev/null 2>&1 || fail "no SRAM models in tb/macros"

mkdir -p "$work"
rm -f "$image" "$log_compile" "$log_sim"

# Compile the bench with the RTL, the SRAM models and the ASAP7 sequential cells
echo "xcheck: compiling $rtl with iverilog -g2012"
iverilog -g2012 -s encoder_xcheck_tb -o "$image" \
  "$cells" tb/macros/*.v "$rtl"/common/*.sv "$rtl"/engine/*.sv "$rtl"/top/*.sv \
  tests/xcheck/encoder_xcheck_tb.sv >"$log_compile" 2>&1
compile_status=$?

# Two kinds of "sorry" are harmless here: a wider sensitivity list for always_comb and the specify paths
# of the cell models, which this untimed run ignores. Any other message means that Icarus may have built
# something other than the source, so it fails the check.
harmless=(-e 'sorry: constant selects in always_\* processes are not fully supported'
  -e 'sorry: ifnone with an edge-sensitive path is not supported')
unexpected=$(grep -v "${harmless[@]}" "$log_compile")
if [ "$compile_status" -ne 0 ] || [ -n "$unexpected" ] || [ ! -f "$image" ]; then
  echo "xcheck: Icarus cannot build the bench and the design (exit $compile_status)"

  # Elaborate each module alone too, because Icarus stops at its first internal assertion
  {
    echo "$unexpected"
    for source in "$rtl"/common/*.sv "$rtl"/engine/*.sv "$rtl"/top/*.sv tests/xcheck/encoder_xcheck_tb.sv; do
      iverilog -g2012 -s "$(basename "$source" .sv)" -o /dev/null "$cells" tb/macros/*.v \
        "$rtl"/common/*.sv "$rtl"/engine/*.sv "$rtl"/top/*.sv tests/xcheck/encoder_xcheck_tb.sv 2>&1
    done
  } | grep -v "${harmless[@]}" | grep -E '^[^ :]+:[0-9]+: ' | sort -t: -k1,1 -k2,2n | uniq >"$work/diagnosis.log"
  cat "$work/diagnosis.log"

  # Name the Icarus limits met so far
  grep -q 'is not allowed in a constant expression' "$work/diagnosis.log" &&
    echo "xcheck: a select below a variable index of a packed multi-dimensional array is not supported by Icarus"
  grep -q 'elab_lval.cc.*failed assertion' "$work/diagnosis.log" &&
    echo "xcheck: a part-select below a variable index on the left-hand side crashes Icarus"
  grep -q 'packed_dims.size() == 1\|packed array parameters' "$work/diagnosis.log" &&
    echo "xcheck: a packed array parameter is not supported by Icarus"
  fail "the design does not compile in Icarus, so the X check cannot run (logs in $work)"
fi

# Run with a time-out, showing progress
echo "xcheck: running vvp"
timeout 120 vvp -n "$image" 2>&1 | tee "$log_sim"
sim_status=${PIPESTATUS[0]}
[ "$sim_status" -eq 124 ] && fail "simulation timed out"
[ "$sim_status" -eq 0 ] || fail "simulation exited with $sim_status"
grep -q 'is unknown' "$log_sim" && fail "a checked output was unknown"
grep -qE '^3 passed, 0 failed$' "$log_sim" || fail "the bench did not report 3 passed, 0 failed"
grep -q '\$finish called' "$log_sim" || fail "the simulation did not reach \$finish"

echo "xcheck: passed"
