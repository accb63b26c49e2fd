#!/usr/bin/env bash
# Basis-store access test
#
# Usage: tests/unit/run_bstore.sh
# Builds tb_psu_bstore (the sequencer driving the basis store at 2 lanes) into build/bstore/ and
# runs it. It holds each macro's enabled edges to the specification's count of requested accesses
# (an anchor read or a write-back of the macro's depth) and prints the per-macro counts.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/bstore"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells="$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
threads=4
bench=tb_psu_bstore
sources=(
  "$root/rtl/psu_seq.sv"
  "$root/rtl/psu_bstore.sv"
  "$root/rtl/psu_align.sv"
  "$root/rtl/psu_sram.sv"
  "$root/rtl/psu_icg.sv"
  "$root/rtl/model/fakeram_256x128.sv"
)

if [ ! -f "$cells" ]; then
  echo "FAIL: cell models not found at $cells"
  exit 1
fi
mkdir -p "$build"

echo "== build"
rm -rf "$build/$bench"
if ! verilator --binary --timing --assert -j "$threads" --timescale 1ns/1ps -Wno-SPECIFYIGN -Wno-fatal \
    --top-module "$bench" --Mdir "$build/$bench" -o "$bench" \
    "$root/tests/unit/kit.vlt" "$root/tests/unit/$bench.sv" "${sources[@]}" "$cells" \
    >"$build/$bench.build.log" 2>&1; then
  grep '^%' "$build/$bench.build.log" | head -20
  echo "FAIL: $bench does not build (see $build/$bench.build.log)"
  exit 1
fi

echo "== run"
log="$build/$bench.log"
timeout 600 "$build/$bench/$bench" +verilator+seed+21 >"$log" 2>&1
status=$?
grep -E '^(tb_psu_bstore|ERROR)' "$log"
if [ "$status" -eq 0 ] && grep -q "^$bench: PASS" "$log" && ! grep -qE 'ERROR|FAIL|%Error' "$log"; then
  echo "PASS: basis-store accesses match the specification's count"
  exit 0
fi
first=$(grep -m 1 '^ERROR' "$log" | sed -e 's/^ERROR at //')
echo "FAIL: basis-store accesses (exit $status, see $log)${first:+: $first}"
exit 1
