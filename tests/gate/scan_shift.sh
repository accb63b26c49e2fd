#!/usr/bin/env bash
# Scan shift simulation of a netlist

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-}
build=${2:-$root/build/scan_shift}
chains=${PSU_CHAINS:-32}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
models="$flow_home/platforms/asap7/verilog/stdcell"
time_limit=${SCAN_TIME_LIMIT:-1200}

# Simulator command, which takes the file list after -f
sim_cmd=${SCAN_SIM_CMD:-}

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

# Check the inputs
[ -n "$sim_cmd" ] || fail "no simulator command in SCAN_SIM_CMD"
[ -n "$netlist" ] || fail "no netlist given"
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
[ -d "$models" ] || fail "cell models not found at $models"
netlist=$(realpath "$netlist")
mkdir -p "$build"
build=$(realpath "$build")
rm -f "$build/scan_chains.svh" "$build/scan_shift.log"

# Make the cell models of every threshold voltage
echo "scan_shift: cell models"
python3 "$root/tests/gate/scan_cells.py" --models "$models" --out "$build/cells.v" || fail "no cell models"

# Trace the chains in the netlist
echo "scan_shift: tracing $chains chains in $netlist"
python3 "$root/tests/gate/scan_trace.py" --netlist "$netlist" --chains "$chains" \
  --include "$build/scan_chains.svh" --report "$build/scan_trace.rpt" || fail "chain trace (see $build/scan_trace.rpt)"
[ -s "$build/scan_chains.svh" ] || fail "the trace wrote no chain table"

# Simulate the shift
cat > "$build/scan_shift.f" <<LIST
+incdir+$build
$build/cells.v
$root/rtl/model/fakeram_256x128.sv
$netlist
$root/tests/gate/scan_shift_tb.sv
LIST
echo "scan_shift: simulating, at most $time_limit s"
start=$(date +%s)
(cd "$build" && timeout "$time_limit" $sim_cmd -f "$build/scan_shift.f") 2>&1 | tee "$build/scan_shift.log"
status=${PIPESTATUS[0]}
elapsed=$(( $(date +%s) - start ))
[ "$status" -ne 124 ] || fail "simulation timed out after $time_limit s"
[ "$status" -eq 0 ] || fail "simulation exit $status after $elapsed s (see $build/scan_shift.log)"

# Require a passing line for every chain and the final pass
passed=$(grep -c '^scan_shift: chain [0-9]* ok:' "$build/scan_shift.log")
[ "$passed" -eq "$chains" ] || fail "$passed of $chains chains passed"
grep -q '^scan_shift: PASS' "$build/scan_shift.log" || fail "no pass line from the bench"
! grep -q 'FAIL' "$build/scan_shift.log" || fail "the bench reported a failure"
echo "scan_shift: PASS, $chains chains in $elapsed s"
