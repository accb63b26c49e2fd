#!/usr/bin/env bash
# Top-level testbench runner
#
# Usage: tests/run_bench.sh [plusargs entry ...]
# Builds tb/psu_tb.sv with Verilator into build/bench/ and runs each entry,
# for example tests/run_bench.sh "+test=reset +seed=2".
# BENCH_SOURCE names a tree with its own rtl/ and tb/, such as the patched
# copy build/eco/src, which is then built into build/bench_eco/ unless
# BENCH_BUILD names another folder.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)

# Pick the sources and the build folder
source="$root"
build="$root/build/bench"
if [ -n "${BENCH_SOURCE:-}" ]; then
  source=$(cd "$BENCH_SOURCE" && pwd) || exit 1
  build="$root/build/bench_eco"
fi
if [ -n "${BENCH_BUILD:-}" ]; then
  mkdir -p "$BENCH_BUILD" || exit 1
  build=$(cd "$BENCH_BUILD" && pwd)
fi
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells="$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
period_ns=0.8138

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(
    "+test=workload"
    "+test=ordering"
    "+test=ordering +seed=2"
    "+test=malformed"
    "+test=backpressure"
    "+test=backpressure +seed=2"
    "+test=edges"
    "+test=reset"
    "+test=reset +seed=2"
    "+test=tap"
    "+test=mbist +fakeram_fault=16"
    "+test=mbist_traffic"
  )
fi

if [ ! -f "$cells" ]; then
  echo "FAIL: cell models not found at $cells"
  exit 1
fi

# Build the bench
mkdir -p "$build"
echo "building the bench in $build"
[ "$source" = "$root" ] || echo "sources from $source"
start=$(date +%s.%N)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module psu_tb --Mdir "$build/obj" -o psu_tb \
    "$root/tests/unit/kit.vlt" "$source/tb/psu_tb.sv" "$source"/rtl/*.sv \
    "$source/rtl/model/fakeram_256x128.sv" "$cells" >"$build/build.log" 2>&1; then
  grep '^%Error' "$build/build.log" | head -20
  echo "FAIL: the bench does not build (see $build/build.log)"
  exit 1
fi
echo "built in $(echo "$(date +%s.%N) - $start" | bc) s"

# Run each entry from the project root, as sign-off does, and read the last
# line that the bench printed rather than the simulator's own report
failures=0
total=0
cd "$root"
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/psu_tb" $entry +period_ns=$period_ns >"$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  if [ "$status" -eq 0 ] && [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf 'PASS %-28s %6.1f s\n' "$name" "$seconds"
  else
    printf 'FAIL %-28s %6.1f s (exit %s, see %s)\n' "$name" "$seconds" "$status" "$log"
    grep -m 3 '^ERROR' "$log"
    failures=$((failures + 1))
  fi
  grep '^FIGURE' "$log"
done

printf 'total %.1f s, %d of %d runs failed\n' "$total" "$failures" "${#runs[@]}"
[ "$failures" -eq 0 ]
