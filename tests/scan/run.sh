#!/bin/sh
# Scan shift simulation of the final netlist, with Verilator
set -u
cd "$(dirname "$0")/../.."
out=${SCAN_OUT:-build/checks/scan}
netlist=${SCAN_NETLIST:-}
libs=${SCAN_LIBS:-}

fail() {
  echo "scan_shift: $1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# Check the inputs
[ -n "$netlist" ] || fail "set SCAN_NETLIST to the netlist to simulate"
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -n "$libs" ] || fail "set SCAN_LIBS to the Liberty files of the cells"
for lib in $libs; do
  [ -f "$lib" ] || fail "missing Liberty file $lib"
done
mkdir -p "$out" || fail "cannot make $out"
echo "scan_shift: netlist $netlist"

# Take the macro models from design.json
models=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/sim/")))') \
  || fail "cannot read design.json"
skip=""
for model in $models; do
  skip="$skip --skip $(basename "$model" .sv)"
done

# Write the cell models from the Liberty functions
python3 scripts/checks/liberty_models.py --netlist "$netlist" --output "$out/cells.v" $skip $libs \
  || fail "cannot write the cell models"

# Count the scan flops and lockup latches of the netlist
flops=$(grep -c '^ *SDFH[A-Za-z0-9_]* ' "$netlist")
lockups=$(grep -c '^ *DLL[A-Za-z0-9_]* ' "$netlist")
echo "scan_shift: $flops scan flops and $lockups lockup latches in the netlist"

# Compile, within 15 minutes
echo "scan_shift: compiling with Verilator"
rm -rf "$out/obj"
timeout 900 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-PINMISSING --x-assign unique --x-initial unique --top-module scan_shift_tb -Mdir "$out/obj" \
  -o scan_shift "$out/cells.v" $models "$netlist" tests/scan/scan_shift_tb.sv > "$out/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile timed out, see $out/compile.log"
[ $status -eq 0 ] || { grep '%Error' "$out/compile.log" | head -10; fail "compile failed, see $out/compile.log"; }

# Shift from a random start state, within 2 minutes
echo "scan_shift: running from a random start state"
timeout 120 "$out/obj/scan_shift" +flops="$flops" +verilator+rand+reset+2 +verilator+seed+1 > "$out/run.log" 2>&1
status=$?
grep '^scan_shift\|^SCAN SHIFT' "$out/run.log"
[ $status -eq 124 ] && fail "simulation timed out, see $out/run.log"
[ $status -eq 0 ] || fail "simulation stopped with status $status, see $out/run.log"
[ "$(grep '^SCAN SHIFT' "$out/run.log" | tail -1)" = "SCAN SHIFT PASS" ] || fail "see $out/run.log"
exit 0
