#!/usr/bin/env bash
# Encoder bench at six engines

set -uo pipefail
cd "$(dirname "$0")/.."

work=build/six_engine
binary=$work/obj/encoder_tb
log=$work/run.workload.log
frames=3

fail() {
  echo "six-engine: FAILED: $*"
  exit 1
}

# Check the tools and inputs
command -v verilator >/dev/null || fail "verilator not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the ASAP7 cell models cannot be read"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "missing $cells"

# Replace one line of a copied file, and fail unless it occurs exactly as often as expected
edit() {
  local file=$1 count=$2 old=$3 new=$4
  local found
  found=$(grep -cxF -- "$old" "$file")
  [ "$found" -eq "$count" ] || fail "$file holds '$old' $found times, expected $count"
  OLD="$old" NEW="$new" perl -i -pe 'chomp; $_ = $ENV{NEW} if $_ eq $ENV{OLD}; $_ .= "\n"' "$file"
  echo "six-engine: $(basename "$file"): '$old' -> '$new' ($count)"
}

# Copy the bench and the engine's top file
rm -rf "$work"
mkdir -p "$work/rtl"
cp -r tb "$work/tb"
cp rtl/engine/engine.sv "$work/rtl/engine.sv"

# Set six engines in the bench, the encoder and the engine's scan ports
edit "$work/tb/test_data_pkg.sv" 1 "  localparam int ENGINES = 8;" "  localparam int ENGINES = 6;"
edit "$work/tb/encoder_tb.sv" 1 "  encoder dut (" "  encoder #(.NUM_ENGINES (ENGINES)) dut ("
edit "$work/rtl/engine.sv" 1 "  parameter int NUM_ENGINES = 8" "  parameter int NUM_ENGINES = 6"

# Enable engines 0 to 5 in the workload's frames
edit "$work/tb/encoder_tb.sv" 1 "    configure(random_base(), 6, 8, 8'hFF);" "    configure(random_base(), 6, 8, 8'h3F);"
edit "$work/tb/encoder_tb.sv" 1 "        configure(random_base(), 6, 8, 8'hFF);" "        configure(random_base(), 6, 8, 8'h3F);"

# Keep eight job queues in the frame reader
# Verilator 5.046 writes an element of a queue in an array of six through a temporary copy that it
# never loads, which sets each job's length to 0 after its first beat. Eight queues are written in place.
edit "$work/tb/frame_reader.sv" 1 "  job_t     jobs [ENGINES][\$];" "  job_t     jobs [8][\$];"

# Build the bench with sign-off's warning and initial-value flags, on two threads
engine_rtl=$(ls rtl/engine/*.sv | grep -v '/engine\.sv$')
echo "six-engine: building encoder_tb"
begin=$(date +%s)
# shellcheck disable=SC2086
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --Mdir "$work/obj" --top-module encoder_tb -o encoder_tb \
  "$cells" "$work"/tb/macros/*.v rtl/common/*.sv $engine_rtl "$work/rtl/engine.sv" rtl/top/*.sv "$work"/tb/*.sv \
  >"$work/build.log" 2>&1 || { tail -30 "$work/build.log"; fail "the bench does not build (see $work/build.log)"; }
[ -x "$binary" ] || fail "no bench binary after the build"
echo "six-engine: built in $(( $(date +%s) - begin )) s"

# Run the workload with the seed of sign-off's bench
echo "six-engine: running +test=workload +seed=1"
"$binary" +verilator+seed+1 +test=workload +seed=1 +period_ns=1 >"$log" 2>&1
status=$?
grep -E '^\[.*\] frame [0-9]+ |^workload:|^FIGURE (pixels_per_cycle|cycles) |BENCH' "$log"
[ "$status" -eq 0 ] || fail "the bench exited with $status (see $log)"

# Judge the run
# The bench's own rate check fails at six engines when the rate is under 8.9, which is the answer
# sought here, so it is reported and not counted. Every other failed check fails the run.
checked=$(grep -cE '^\[.*\] frame [0-9]+ +checked:' "$log")
[ "$checked" -eq "$frames" ] || fail "$checked of $frames frames checked (see $log)"
others=$(grep '^BENCH FAIL at' "$log" | grep -vc 'sustained rate [0-9.]* pixels a cycle, below 8.9$')
[ "$others" -eq 0 ] || fail "$others bench checks failed besides the rate (see $log)"
rate=$(awk '$1 == "FIGURE" && $2 == "pixels_per_cycle" {print $3}' "$log")
cycles=$(awk '$1 == "FIGURE" && $2 == "cycles" {print $3}' "$log")
[ -n "$rate" ] && [ -n "$cycles" ] || fail "no rate figure in $log"
if grep -q '^BENCH FAIL at.*sustained rate' "$log"; then
  verdict="under the 8.9 of the specification"
else
  verdict="at least the 8.9 of the specification"
fi
echo "six-engine: $frames frames checked, $rate pixels a cycle in $cycles cycles, $verdict"
