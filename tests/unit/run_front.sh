#!/usr/bin/env bash
# Front-end unit test: input, corner-turn buffer, sequencer and basis store
#
# Usage: tests/unit/run_front.sh
# Writes its vectors, builds and logs under build/front/ and prints PASS or FAIL for each
# lane count (FRONT_LANES, default 2 3 4 5), then runs the basis-store access test (run_bstore.sh).

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/front"
vectors="$build/vectors"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells="$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
threads=4

if [ ! -f "$cells" ]; then
  echo "FAIL: cell models not found at $cells"
  exit 1
fi
mkdir -p "$build"

# Write the vectors from the reference model
echo "== vectors"
if ! python3 "$root/tests/unit/front_vectors.py" "$vectors"; then
  echo "FAIL: vector generation"
  exit 1
fi

# Build and run the testbench at every lane count of the accepted range
sources=(
  "$root/rtl/psu_in.sv"
  "$root/rtl/psu_ctb.sv"
  "$root/rtl/psu_seq.sv"
  "$root/rtl/psu_bstore.sv"
  "$root/rtl/psu_align.sv"
  "$root/rtl/psu_sram.sv"
  "$root/rtl/psu_icg.sv"
  "$root/rtl/model/fakeram_256x128.sv"
)
lane_counts=(${FRONT_LANES:-2 3 4 5})
failures=0

for lanes in "${lane_counts[@]}"; do
  name="tb_psu_front_$lanes"
  log="$build/$name.log"
  echo "== build, $lanes lanes"
  rm -rf "$build/$name"
  if ! verilator --binary --timing --assert -j "$threads" --timescale 1ns/1ps \
      -Wno-SPECIFYIGN -Wno-fatal -GLANES="$lanes" --top-module tb_psu_front --Mdir "$build/$name" -o "$name" \
      "$root/tests/unit/kit.vlt" "$root/tests/unit/tb_psu_front.sv" "${sources[@]}" "$cells" \
      >"$build/$name.build.log" 2>&1; then
    grep '^%' "$build/$name.build.log" | head -20
    echo "FAIL: $name does not build (see $build/$name.build.log)"
    failures=$((failures + 1))
    continue
  fi

  echo "== run, $lanes lanes"
  timeout 900 "$build/$name/$name" "+vectors=$vectors" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ] && grep -q '^tb_psu_front: PASS' "$log" && ! grep -q 'ERROR\|FAIL' "$log"; then
    echo "PASS: $name"
  else
    echo "FAIL: $name (exit $status, see $log)"
    failures=$((failures + 1))
  fi
done

# The basis store's macro accesses against the specification's count, at 2 lanes
echo "== basis-store accesses"
if ! bash "$root/tests/unit/run_bstore.sh"; then
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "front unit test: $failures failed"
  exit 1
fi
echo "front unit test: all passed"
