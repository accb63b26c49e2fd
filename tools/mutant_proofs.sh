#!/usr/bin/env bash
# Equivalence proofs of mutants that the benches do not catch
#
# usage: tools/mutant_proofs.sh OUT_DIR [NUMBER ...]
#
# For each mutant listed in tests/mutants/proofs.csv (or only the numbers given), the frozen RTL
# is written as the reference of the listed module with its parameters (LANES=2), the RTL with the mutant's patch
# (tests/mutants/NNN.patch) is synthesized to a netlist, and the equivalence checker compares
# the two from a reset, with registers free (sequential equivalence at the module's ports, for
# any inputs). A module-level proof covers the whole design, since the module's outputs are
# then unchanged under any inputs. The listed module may also be a wrapper of tests/mutants/*.sv
# (read beside the RTL, unpatched, in both designs) that passes a unit's free inputs through the
# rules by which the top drives it; its proof then covers the unit as far as those rules hold.
# The row's expect column says what must come out:
#   equivalent  the checker exits 0 with the verdict EQUIVALENT
#   differs     the checker exits 1 (a control mutant that the benches catch)
# Anything else fails: another exit, a missing report, an unparsed verdict, a time-out or an
# undecided proof. OUT_DIR/summary.csv lists each mutant with its verdict.
set -u -o pipefail

out=${1:?usage: tools/mutant_proofs.sh OUT_DIR [NUMBER ...]}
shift
root=$(pwd)
list=${MUTANT_PROOF_LIST:-$root/tests/mutants/proofs.csv}
budget=${MUTANT_PROOF_BUDGET_S:-1800}
threads=${MUTANT_PROOF_THREADS:-4}
# Further lines for each job, one key each, to try other settings of the checker (for example
# 'mode: replace'); each replaces the job's line of the same key
job_extra=${MUTANT_PROOF_JOB_EXTRA:-}
lib_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM
libs=(
  "$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
  "$lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
  "$lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz"
  "$lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz"
  "$lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz"
  "$lib_dir/fakeram_256x128.lib"
)

for tool in gatesyn eqcheck patch; do
  command -v "$tool" >/dev/null || { echo "mutant-proofs: FAIL, $tool is not on PATH"; exit 1; }
done
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || { echo "mutant-proofs: FAIL, no library $lib"; exit 1; }
done
[ -f "$list" ] || { echo "mutant-proofs: FAIL, no list $list"; exit 1; }

mkdir -p "$out"
out=$(realpath "$out")
summary=$out/summary.csv
echo "number,module,parameters,expect,verdict,exit,seconds,result" > "$summary"
failed=0
rows=0

lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
lib_list=$(printf '%s, ' "${libs[@]}")
lib_list=${lib_list%, }

while IFS=, read -r number module parameters expect note; do
  [ "$number" = "number" ] && continue
  [ -z "$number" ] && continue
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$number"; then continue; fi
  rows=$((rows + 1))
  case "$expect" in
    equivalent|differs) ;;
    *) echo "mutant $number: FAIL, unknown expectation '$expect'"; failed=1; continue ;;
  esac
  patch_file=$root/tests/mutants/$(printf '%03d' "$number").patch
  dir=$out/$number
  rm -rf "$dir"
  mkdir -p "$dir/in/src"
  cp -r "$root/rtl" "$dir/in/src/rtl"
  if ! patch -s -p1 -d "$dir/in/src" < "$patch_file" > "$dir/patch.log" 2>&1; then
    echo "mutant $number: FAIL, its patch does not apply (see $dir/patch.log)"; failed=1; continue
  fi
  param_args=()
  for parameter in $parameters; do param_args+=(-G "$parameter"); done
  sources=$(ls "$root"/rtl/*.sv "$root"/tests/mutants/*.sv)
  mutated="$(ls "$dir"/in/src/rtl/*.sv) $(ls "$root"/tests/mutants/*.sv)"
  if ! gatesyn ref --top "$module" "${param_args[@]}" "${lib_args[@]}" --findings "$dir/in/ref.findings" \
      -o "$dir/in/ref.v" $sources > "$dir/ref.log" 2>&1; then
    echo "mutant $number: FAIL, the reference was not written (see $dir/ref.log)"; failed=1; continue
  fi
  if ! gatesyn --top "$module" "${param_args[@]}" "${lib_args[@]}" --same-polarity --dont-use 'DFFHQx4*' \
      --threads "$threads" -o "$dir/in/mutant.v" $mutated > "$dir/synth.log" 2>&1; then
    echo "mutant $number: FAIL, the mutated RTL was not synthesized (see $dir/synth.log)"; failed=1; continue
  fi
  cat > "$dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/mutant.v', 'in/ref.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: [$lib_list]
mode: reset
reset: {rst: 1}
reset_cycles: 1
golden_x: free
coarse_cells: true
clock: ['clk']
control_rule: off
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'check.log'
trace_vcd: 'trace.vcd'
EOF
  # A key of the further lines takes the place of the same key in the job
  while IFS= read -r line; do
    [ -z "$line" ] && continue
    key=${line%%:*}
    sed -i -e "/^$key:/d" "$dir/job.yaml"
    printf '%s\n' "$line" >> "$dir/job.yaml"
  done <<< "$job_extra"
  start=$(date +%s)
  (cd "$dir" && eqcheck --config job.yaml > run.log 2>&1)
  code=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(grep -o '"verdict":"[A-Z_-]*"' "$dir/report.json" 2>/dev/null | head -n 1 | cut -d'"' -f4)
  [ -z "$verdict" ] && verdict=none
  result=FAIL
  if [ "$expect" = equivalent ] && [ "$code" -eq 0 ] && [ "$verdict" = EQUIVALENT ]; then
    result=PASS
  elif [ "$expect" = differs ] && [ "$code" -eq 1 ] && [ "$verdict" != EQUIVALENT ] && [ "$verdict" != none ]; then
    result=PASS
  fi
  [ "$result" = PASS ] || failed=1
  echo "$number,$module,$parameters,$expect,$verdict,$code,$seconds,$result" >> "$summary"
  echo "mutant $number ($module): expected $expect, checker exit $code, verdict $verdict, ${seconds} s: $result"
  grep -h 'Verdict:' "$dir/check.log" 2>/dev/null | tail -n 1 | sed -e 's/^.*Verdict:/  verdict:/'
done < "$list"

if [ "$rows" -eq 0 ]; then
  echo "mutant-proofs: FAIL, no mutant of the list was run"; exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "mutant-proofs: FAIL (see $summary)"; exit 1
fi
echo "mutant-proofs: PASS, $rows mutants as expected (see $summary)"
