#!/usr/bin/env bash
# Unit tests against surviving mutants
#
# usage: tests/mutants/run_unit.sh OUT_DIR [NUMBER ...]
#
# For each row of tests/mutants/unit.csv (or only the numbers given), the sources are copied to
# OUT_DIR/NUMBER, the mutant's patch (tests/mutants/NNN.patch) is applied to the copy, and the
# row's unit test script (tests/unit/SCRIPT) runs there. The row passes only when the script
# fails on the mutated copy, that is, when the unit test catches the mutant. A patch that does
# not apply, a missing script or a script that passes fails the row. make test runs the same
# scripts on the unmutated sources, where they pass. MUTANT_UNIT_RTL names another RTL folder to
# copy in place of rtl/, such as the patched copy of the rank cap change.
set -u -o pipefail

out=${1:?usage: tests/mutants/run_unit.sh OUT_DIR [NUMBER ...]}
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
list=${MUTANT_UNIT_LIST:-$root/tests/mutants/unit.csv}
[ -f "$list" ] || { echo "mutant-units: FAIL, no list $list"; exit 1; }
mkdir -p "$out"
out=$(cd "$out" && pwd)
summary=$out/summary.csv
echo "number,script,result" > "$summary"
failed=0
rows=0

while IFS=, read -r number script note; do
  [ "$number" = "number" ] && continue
  [ -z "$number" ] && continue
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$number"; then continue; fi
  rows=$((rows + 1))
  dir=$out/$number
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$root/rtl" "$root/tests" "$root/scripts" "$root/tb" "$root/model" "$dir/"
  if [ -n "${MUTANT_UNIT_RTL:-}" ]; then
    rm -rf "$dir/rtl"
    cp -r "$MUTANT_UNIT_RTL" "$dir/rtl"
  fi
  patch_file=$root/tests/mutants/$(printf '%03d' "$number").patch
  result=FAIL
  if [ ! -f "$dir/tests/unit/$script" ]; then
    echo "mutant $number: no unit test script tests/unit/$script"
  elif ! patch -s -p1 -d "$dir" < "$patch_file" > "$dir/patch.log" 2>&1; then
    echo "mutant $number: its patch does not apply (see $dir/patch.log)"
  else
    (cd "$dir" && bash "tests/unit/$script" > "$dir/unit.log" 2>&1)
    code=$?
    if [ "$code" -ne 0 ]; then
      result=PASS
      echo "mutant $number: tests/unit/$script fails on it (exit $code): caught"
      grep -E '^FAIL' "$dir/unit.log" | head -n 3 | sed -e 's/^/  /'
    else
      echo "mutant $number: tests/unit/$script passes on it: not caught"
    fi
  fi
  [ "$result" = PASS ] || failed=1
  echo "$number,$script,$result" >> "$summary"
done < "$list"

if [ "$rows" -eq 0 ]; then
  echo "mutant-units: FAIL, no mutant of the list was run"; exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "mutant-units: FAIL (see $summary)"; exit 1
fi
echo "mutant-units: PASS, $rows mutants caught by unit tests (see $summary)"
