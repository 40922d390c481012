#!/bin/sh
# Four-state check of the control outputs after reset, with Icarus
set -u
cd "$(dirname "$0")/../.."
out=${XCHECK_OUT:-build/xcheck}
mkdir -p "$out"

fail() {
  echo "xcheck: $1"
  echo "XCHECK FAIL"
  exit 1
}

# Take the RTL list from design.json
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "cannot read design.json"
for f in $files; do
  [ -f "$f" ] || fail "missing $f"
done
echo "xcheck: $(echo $files | wc -w) RTL files"

# Write models of the kit cells that the RTL instantiates, from their Liberty functions
cells=$(grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' $files | sort -u)
: > "$out/cells.v"
for cell in $cells; do
  case $cell in
    INVx*) echo "module $cell (input A, output Y); assign Y = ~A; endmodule" ;;
    BUFx*) echo "module $cell (input A, output Y); assign Y = A; endmodule" ;;
    AO22x*) echo "module $cell (input A1, input A2, input B1, input B2, output Y); assign Y = (A1 & A2) | (B1 & B2); endmodule" ;;
    ICGx*) echo "module $cell (input CLK, input ENA, input SE, output GCLK); reg iq; always @(CLK or ENA or SE) if (!CLK) iq = ENA | SE; assign GCLK = CLK & iq; endmodule" ;;
    *) fail "no model for kit cell $cell" ;;
  esac >> "$out/cells.v"
done
echo "xcheck: cell models for: $(echo $cells | tr '\n' ' ')"

# Compile and run
echo "xcheck: compiling with iverilog -g2012"
timeout 300 iverilog -g2012 -o "$out/xcheck.vvp" -s tcd_xcheck_tb "$out/cells.v" $files tests/xcheck/tcd_xcheck_tb.sv \
  > "$out/compile.log" 2>&1 || { grep -v "sorry: constant selects" "$out/compile.log" | head -20; fail "compile failed"; }
echo "xcheck: running${XCHECK_PLUSARGS:+ with $XCHECK_PLUSARGS}"
timeout 300 vvp -n "$out/xcheck.vvp" ${XCHECK_PLUSARGS:-} > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -eq 0 ] || fail "simulation stopped with status $status"
[ "$(grep -v '^$' "$out/run.log" | grep -v 'finish called' | tail -1)" = "XCHECK PASS" ] || fail "see $out/run.log"
exit 0
