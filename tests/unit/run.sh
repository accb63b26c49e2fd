#!/usr/bin/env bash
# Unit tests for the wrappers, bus stages, TAP and MBIST

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells="$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
threads=4

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(lint tb_psu_sram tb_psu_tap tb_psu_mbist tb_psu_misc)
fi

if [ ! -f "$cells" ]; then
  echo "FAIL: cell models not found at $cells"
  exit 1
fi

units=(psu_icg psu_sync psu_rst_sync psu_ant psu_sram psu_tap psu_mbist)
sources=("$root/rtl/model/fakeram_256x128.sv")
for unit in "${units[@]}"; do
  sources+=("$root/rtl/$unit.sv")
done
mkdir -p "$build"
failures=0

for test in "${tests[@]}"; do
  log="$build/$test.log"
  echo "== $test"

  # Lint the RTL on its own
  if [ "$test" = lint ]; then
    if verilator --lint-only -Wall --timing -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module psu_lint_top \
        "$root/tests/unit/kit.vlt" "$root/tests/unit/psu_lint_top.sv" "${sources[@]}" "$cells" \
        >"$log" 2>&1; then
      echo "PASS: $test"
    else
      grep '^%' "$log" | head -20
      echo "FAIL: $test (see $log)"
      failures=$((failures + 1))
    fi
    continue
  fi

  # Build the testbench
  bench="$root/tests/unit/$test.sv"
  if [ ! -f "$bench" ]; then
    echo "FAIL: $test has no testbench"
    failures=$((failures + 1))
    continue
  fi
  rm -rf "$build/$test"
  if ! verilator --binary --timing --assert -j "$threads" --timescale 1ns/1ps \
      -Wno-SPECIFYIGN --top-module "$test" --Mdir "$build/$test" -o "$test" \
      "$root/tests/unit/kit.vlt" "$bench" "${sources[@]}" "$cells" >"$log" 2>&1; then
    grep '^%' "$log" | head -20
    echo "FAIL: $test does not build (see $log)"
    failures=$((failures + 1))
    continue
  fi

  # Run it and require its own pass line
  timeout 600 "$build/$test/$test" 2>&1 | tee "$build/$test.run" | grep -v '^- '
  status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ] && grep -q "^$test: PASS" "$build/$test.run" && ! grep -q 'FAIL' "$build/$test.run"; then
    echo "PASS: $test"
  else
    echo "FAIL: $test (exit $status, see $build/$test.run)"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "unit tests: $failures failed"
  exit 1
fi
echo "unit tests: all passed"
