#!/usr/bin/env bash
# ============================================================================
# run_bench.sh  build and run the testbenches in Verilator
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# Runs of the top-level bench, one plusargs entry a line
RUNS=(
  "+test=workload"
  "+test=backpressure +seed=1"
  "+test=backpressure +seed=2"
  "+test=edges"
  "+test=lambdas +seed=3"
  "+test=resets +seed=1"
  "+test=resets +seed=2"
  "+test=axi"
  "+test=release"
  "+test=queues +seed=4"
  "+test=pictures +seed=5"
)
PERIOD_NS=0.889

if [ "${1:-}" = "--runs" ]; then
  printf '%s\n' "${RUNS[@]}"
  exit 0
fi

BUILD=build/bench
mkdir -p "$BUILD"
VERILATOR_FLAGS=(--binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

passed=0
failed=0

if ! verilator "${VERILATOR_FLAGS[@]}" --top-module spr_tb -Mdir "$BUILD/spr_tb" \
       rtl/*.sv tb/models/*.v -f tb/spr_tb.f > "$BUILD/spr_tb.build.log" 2>&1; then
  grep -m 10 '%Error' "$BUILD/spr_tb.build.log"
  echo "spr_tb: build failed, see $BUILD/spr_tb.build.log"
  failed=$((failed + ${#RUNS[@]}))
  RUNS=()
fi

engine_built=1
if ! verilator "${VERILATOR_FLAGS[@]}" --top-module engine_tb -Mdir "$BUILD/engine_tb" \
       rtl/*.sv tb/models/*.v tb/engine_tb.sv > "$BUILD/engine_tb.build.log" 2>&1; then
  grep -m 10 '%Error' "$BUILD/engine_tb.build.log"
  echo "engine_tb: build failed, see $BUILD/engine_tb.build.log"
  failed=$((failed + 1))
  engine_built=0
fi

wrapper_built=1
if ! verilator "${VERILATOR_FLAGS[@]}" --top-module sram_wrapper_tb -Mdir "$BUILD/sram_wrapper_tb" \
       rtl/spr_sram_256x128.sv rtl/spr_sram_256x64.sv tb/models/*.v tb/sram_wrapper_tb.sv \
       > "$BUILD/sram_wrapper_tb.build.log" 2>&1; then
  grep -m 10 '%Error' "$BUILD/sram_wrapper_tb.build.log"
  echo "sram_wrapper_tb: build failed, see $BUILD/sram_wrapper_tb.build.log"
  failed=$((failed + 1))
  wrapper_built=0
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes when its last line is BENCH PASS and nothing failed before
# it. The simulator's own closing report, whose lines start with '- ', is
# skipped.
judge() {
  local name=$1
  local log=$2
  local milliseconds=$3
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  printf '%-28s %3d.%01d s  %s\n' "$name" $((milliseconds / 1000)) $((milliseconds % 1000 / 100)) "$last"
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    passed=$((passed + 1))
  else
    grep -m 5 -E '^ERROR|%Error' "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

for args in "${RUNS[@]}"; do
  name=$(echo "$args" | sed 's/+//g; s/ /,/g')
  log="$BUILD/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$BUILD/spr_tb/Vspr_tb" $args "+period_ns=$PERIOD_NS" > "$log" 2>&1
  judge "$name" "$log" $((($(date +%s%N) - start) / 1000000))
done

if [ "$engine_built" = 1 ]; then
  log="$BUILD/engine.log"
  start=$(date +%s%N)
  "$BUILD/engine_tb/Vengine_tb" "+period_ns=$PERIOD_NS" > "$log" 2>&1
  judge "engine" "$log" $((($(date +%s%N) - start) / 1000000))
fi

if [ "$wrapper_built" = 1 ]; then
  log="$BUILD/sram_wrapper.log"
  start=$(date +%s%N)
  "$BUILD/sram_wrapper_tb/Vsram_wrapper_tb" > "$log" 2>&1
  judge "sram_wrapper" "$log" $((($(date +%s%N) - start) / 1000000))
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
