#!/usr/bin/env bash
# Lane unit tests
#
# Usage: tests/unit/run_lane.sh
# Builds the Booth multiplier and lane testbenches with Verilator into build/lane/, runs the lane on
# reference-model vectors of several seeds, and requires runs that break an expectation or the
# sequencer and selector contract to fail.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/lane"
threads=4
seeds=(1 2 3)
groups=40
units=(psu_compress42 psu_booth16 psu_cmac psu_interp psu_cordic_gain psu_cordic psu_qr psu_lane)
sources=()
for unit in "${units[@]}"; do
  sources+=("$root/rtl/$unit.sv")
done
failures=0
mkdir -p "$build"

pass() {
  echo "PASS: $1"
}

fail() {
  echo "FAIL: $1"
  failures=$((failures + 1))
}

# Lint the lane RTL
echo "== lint"
if verilator --lint-only -Wall --top-module psu_lane "${sources[@]}" >"$build/lint.log" 2>&1; then
  pass "lint"
else
  grep '^%' "$build/lint.log" | head -20
  fail "lint (see $build/lint.log)"
fi

# Build a testbench; its name is the top module
build_bench() {
  local bench=$1
  shift
  rm -rf "$build/$bench"
  if ! verilator --binary --timing --assert -j "$threads" -Wno-fatal --top-module "$bench" \
      --Mdir "$build/$bench" -o "$bench" "$root/tests/unit/$bench.sv" "$@" >"$build/$bench.build.log" 2>&1; then
    grep '^%Error' "$build/$bench.build.log" | head -20
    fail "$bench does not build (see $build/$bench.build.log)"
    return 1
  fi
  return 0
}

# Run a testbench and require its own pass line
run_bench() {
  local bench=$1
  local name=$2
  local log=$3
  shift 3
  timeout 600 "$build/$bench/$bench" "$@" >"$log" 2>&1
  local status=$?
  grep -v '^- ' "$log"
  if [ "$status" -eq 0 ] && grep -q "^$bench: PASS" "$log" && ! grep -qE 'FAIL|%Error' "$log"; then
    pass "$name"
  else
    fail "$name (exit $status, see $log)"
  fi
}

# Require a run to fail with the given message
run_must_fail() {
  local bench=$1
  local name=$2
  local log=$3
  local message=$4
  shift 4
  timeout 600 "$build/$bench/$bench" "$@" >"$log" 2>&1
  if grep -q "$message" "$log"; then
    pass "$name fails as it must"
  else
    fail "$name did not fail with '$message' (see $log)"
  fi
}

echo "== Booth multiplier"
if build_bench tb_psu_booth16 "$root/rtl/psu_compress42.sv" "$root/rtl/psu_booth16.sv"; then
  run_bench tb_psu_booth16 "Booth multiplier" "$build/tb_psu_booth16.run"
fi

echo "== lane against the reference model"
if build_bench tb_psu_lane "${sources[@]}"; then
  for seed in "${seeds[@]}"; do
    vectors="$build/vectors_$seed"
    echo "- vectors of seed $seed"
    if ! python3 "$root/tests/unit/lane_vectors.py" -o "$vectors" -n "$groups" --seed "$seed" >"$vectors.log" 2>&1; then
      fail "vectors of seed $seed (see $vectors.log)"
      continue
    fi
    run_bench tb_psu_lane "lane, seed $seed" "$build/tb_psu_lane_$seed.run" +vectors="$vectors"
  done

  # Flip one bit of an expected r
  echo "== runs that must fail"
  broken="$build/vectors_broken"
  rm -rf "$broken"
  cp -r "$build/vectors_1" "$broken"
  python3 - "$broken/expected.hex" <<'PYTHON'
import sys
path = sys.argv[1]
lines = open(path).read().split()
lines[3] = f"{int(lines[3], 16) ^ (1 << 520):0150x}"
open(path, "w").write("\n".join(lines) + "\n")
PYTHON
  run_must_fail tb_psu_lane "wrong expectation" "$build/tb_psu_lane_broken.run" "FAIL: group 3 result differs" \
    +vectors="$broken"
  run_must_fail tb_psu_lane "groups 383 cycles apart" "$build/tb_psu_lane_period.run" \
    "psu_lane: group started 383 cycles" +vectors="$build/vectors_1" +period=383
  run_must_fail tb_psu_lane "results taken late" "$build/tb_psu_lane_late.run" \
    "psu_lane: result arrived while the hold register was full" +vectors="$build/vectors_1" +take_limit=900
  run_must_fail tb_psu_lane "upper anchor at cycle 301" "$build/tb_psu_lane_anchor_late.run" \
    "psu_lane: anchor loaded at cycle 301" +vectors="$build/vectors_1" +anchor_late=1
  run_must_fail tb_psu_lane "lower anchor with grp_start" "$build/tb_psu_lane_anchor_early.run" \
    "psu_lane: anchor loaded at cycle -1" +vectors="$build/vectors_1" +anchor_early=1
fi

# Replay the equivalence checker's counterexample of mutant 9 (tests/mutants/README.rst): its
# control inputs, taken from the checker's waves by lane_trace.py, and the results that the frozen
# RTL delivers on them. Free inputs break the lane's contract, so its assertions are left out.
echo "== checker's counterexample of mutant 9"
trace_bench=tb_psu_lane_trace
rm -rf "$build/$trace_bench"
if verilator --binary --timing -j "$threads" -Wno-fatal -DSYNTHESIS --top-module "$trace_bench" \
    --Mdir "$build/$trace_bench" -o "$trace_bench" "$root/tests/unit/$trace_bench.sv" "${sources[@]}" \
    >"$build/$trace_bench.build.log" 2>&1; then
  run_bench "$trace_bench" "counterexample of mutant 9" "$build/$trace_bench.run" \
    +inputs="$root/tests/unit/lane_trace/mutant9_inputs.hex" +results="$root/tests/unit/lane_trace/mutant9_results.txt"
  cp "$root/tests/unit/lane_trace/mutant9_results.txt" "$build/trace_results_broken.txt"
  sed -i -e '$d' "$build/trace_results_broken.txt"
  run_must_fail "$trace_bench" "counterexample with its last result struck from the list" \
    "$build/$trace_bench.broken.run" "is not in the list" \
    +inputs="$root/tests/unit/lane_trace/mutant9_inputs.hex" +results="$build/trace_results_broken.txt"
else
  grep '^%Error' "$build/$trace_bench.build.log" | head -20
  fail "$trace_bench does not build (see $build/$trace_bench.build.log)"
fi

if [ "$failures" -ne 0 ]; then
  echo "lane tests: $failures failed"
  exit 1
fi
echo "lane tests: all passed"
