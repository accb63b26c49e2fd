#!/usr/bin/env bash
# Selector unit test
#
# Usage: tests/unit/run_sel.sh

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/sel"
threads=4
sources=("$root/rtl/psu_log2_table.sv" "$root/rtl/psu_log2.sv" "$root/rtl/psu_umul.sv" "$root/rtl/psu_sel.sv")
bench="$root/tests/unit/tb_psu_sel.sv"
failures=0

mkdir -p "$build"

# Check that the committed table matches its generator
echo "== log2 table"
python3 "$root/scripts/gen_log2_table.py" -o "$build/psu_log2_table.sv" >/dev/null || exit 1
if cmp -s "$build/psu_log2_table.sv" "$root/rtl/psu_log2_table.sv"; then
  echo "PASS: log2 table"
else
  echo "FAIL: rtl/psu_log2_table.sv differs from scripts/gen_log2_table.py"
  failures=$((failures + 1))
fi

# Lint the selector on its own
echo "== lint"
if verilator --lint-only -Wall --timing --top-module psu_sel "${sources[@]}" >"$build/lint.log" 2>&1; then
  echo "PASS: lint"
else
  grep '^%' "$build/lint.log" | head -20
  echo "FAIL: lint (see $build/lint.log)"
  failures=$((failures + 1))
fi

# Write the vectors, and a copy with one expected bit flipped
echo "== vectors"
for seed in 1 2; do
  python3 "$root/tests/unit/sel_vectors.py" "$build/vectors$seed" --seed "$seed" | tail -1 || exit 1
done
python3 "$root/tests/unit/sel_vectors.py" "$build/corrupt" --seed 1 --corrupt 40 | tail -1 || exit 1

# Build one testbench per lane count
for lanes in 2 4 5; do
  echo "== build LANES=$lanes"
  rm -rf "$build/lanes$lanes"
  if ! verilator --binary --timing --assert -j "$threads" --timescale 1ns/1ps -Wno-fatal \
      -GLANES="$lanes" --top-module tb_psu_sel --Mdir "$build/lanes$lanes" -o tb_psu_sel \
      "$bench" "${sources[@]}" >"$build/build_lanes$lanes.log" 2>&1; then
    grep '^%' "$build/build_lanes$lanes.log" | head -20
    echo "FAIL: LANES=$lanes does not build (see $build/build_lanes$lanes.log)"
    exit 1
  fi
done

# Run one case; the last word says whether it must pass or fail
run_case() {
  local name=$1
  local lanes=$2
  local want=$3
  shift 3
  local log="$build/$name.log"
  echo "== $name (LANES=$lanes)"
  timeout 900 "$build/lanes$lanes/tb_psu_sel" "$@" >"$log" 2>&1
  local status=$?
  grep -E '^tb_psu_sel: (LANES|res_tready|[0-9]+ groups|PASS|FAIL)|^FAIL' "$log" | head -8
  local passed=0
  if [ "$status" -eq 0 ] && grep -q '^tb_psu_sel: PASS' "$log" && ! grep -qE 'FAIL|%Error' "$log"; then
    passed=1
  fi
  if [ "$want" = pass ] && [ "$passed" -eq 1 ]; then
    echo "PASS: $name"
  elif [ "$want" = fail ] && [ "$passed" -eq 0 ] && grep -q '^FAIL: record' "$log"; then
    echo "PASS: $name (failed as it must)"
  else
    echo "FAIL: $name (exit $status, see $log)"
    failures=$((failures + 1))
  fi
}

run_case backpressure4 4 pass +vectors="$build/vectors1" +ready_percent=40 +wb_percent=60 +verilator+seed+11
run_case backpressure2 2 pass +vectors="$build/vectors2" +ready_percent=20 +wb_percent=30 +verilator+seed+12
run_case timed5 5 pass +vectors="$build/vectors2" +timed +verilator+seed+13
run_case timed2 2 pass +vectors="$build/vectors1" +timed +wb_percent=90 +verilator+seed+14
run_case slowwb2 2 pass +vectors="$build/vectors2" +ready_percent=90 +wb_percent=1 +verilator+seed+17
run_case full5 5 pass +vectors="$build/vectors1" +check_rate +verilator+seed+15
run_case corrupt2 2 fail +vectors="$build/corrupt" +ready_percent=70 +verilator+seed+16

if [ "$failures" -ne 0 ]; then
  echo "selector: $failures failed"
  exit 1
fi
echo "selector: all passed"
