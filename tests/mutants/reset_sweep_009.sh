#!/usr/bin/env bash
# Which lane resets tell mutant 9 apart from the frozen RTL
#
# usage: tests/mutants/reset_sweep_009.sh [OUT_DIR]
#
# Builds the lane replay bench (tests/unit/tb_psu_lane_trace.sv) on the frozen RTL and on a copy
# with tests/mutants/009.patch, and drives both with one busy group started at edge 20 after a
# reset of 5 edges, then a second reset of LENGTH edges from edge 20 + OFFSET, for OFFSET 370 to
# 400 and LENGTH 1 to 10, with res_take held high. It prints each pair whose number of results
# differs between the two and exits 0; the analysis is kept in tests/mutants/README.rst.
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/reset_sweep_009}
mkdir -p "$out/inputs"
out=$(cd "$out" && pwd)
units=(psu_compress42 psu_booth16 psu_cmac psu_interp psu_cordic_gain psu_cordic psu_qr psu_lane)

rm -rf "$out/mutant"
mkdir -p "$out/mutant"
cp -r "$root/rtl" "$out/mutant/"
patch -s -p1 -d "$out/mutant" < "$root/tests/mutants/009.patch" || { echo "reset sweep: the patch does not apply"; exit 1; }
for design in rtl mutant; do
  base=$root
  [ "$design" = mutant ] && base=$out/mutant
  rm -rf "$out/obj_$design"
  if ! verilator --binary --timing -j 4 -Wno-fatal -DSYNTHESIS --top-module tb_psu_lane_trace --Mdir "$out/obj_$design" \
      -o tb "$root/tests/unit/tb_psu_lane_trace.sv" $(for unit in "${units[@]}"; do echo "$base/rtl/$unit.sv"; done) \
      > "$out/build_$design.log" 2>&1; then
    echo "reset sweep: the bench does not build on $design (see $out/build_$design.log)"; exit 1
  fi
done

python3 - "$out/inputs" <<'PYTHON'
import os
import sys
folder = sys.argv[1]
for offset in range(370, 401):
    for length in range(1, 11):
        lines = []
        for edge in range(1400):
            rst = edge < 5 or 20 + offset <= edge < 20 + offset + length
            start = edge == 20
            # rst, grp_start, busy, index 5, tag 1, no loads, res_take
            lines.append(f"{int(rst) << 16 | int(start) << 15 | 5 << 8 | 1 << 6 | 1:05x}")
        with open(os.path.join(folder, f"offset{offset}_length{length}.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
PYTHON

pairs=0
apart=0
for file in $(ls "$out"/inputs/*.hex | sort -V); do
  pairs=$((pairs + 1))
  rtl=$("$out/obj_rtl/tb" +inputs="$file" +record | grep -cE '^[0-9]')
  mutant=$("$out/obj_mutant/tb" +inputs="$file" +record | grep -cE '^[0-9]')
  if [ "$rtl" != "$mutant" ]; then
    apart=$((apart + 1))
    echo "$(basename "$file" .hex): frozen RTL $rtl results, mutant $mutant"
  fi
done
echo "reset sweep: $apart of $pairs resets tell mutant 9 apart"
