#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift.sh  Shift simulation through every chain of a netlist
# ---------------------------------------------------------------------------
# Usage: scripts/scan_shift.sh [NETLIST [LENGTHS [WORKDIR]]]
set -uo pipefail
netlist=${1:-build/grignan/final.v}
lengths=${2:-build/grignan/scan_chains.txt}
work=${3:-build/scan_shift}
limit=${SCAN_SHIFT_TIMEOUT:-900}

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

for file in "$netlist" "$lengths"; do
  [ -s "$file" ] || fail "no $file"
done
mkdir -p "$work"

# The flops' QN changes 20 ps after the clock edge. Gated clocks reach
# their flops a few zero-delay events after the free clock, and without the
# delay the data could race through them in the same edge.
iverilog -g2012 -DCELL_CLOCK_TO_Q='#0.02' -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$netlist" tb/models/asap7_cells.v \
  tb/models/fakeram_256x128.sv tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv tb/scan_shift_tb.sv \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "netlist did not elaborate"; }

timeout "$limit" vvp -n "$work/scan_shift.vvp" +lengths="$lengths" > "$work/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "no result within $limit s"
grep "^scan_shift: chain" "$work/run.log"
echo "scan_shift: netlist $netlist, lengths $lengths"
grep -q "^scan_shift: PASS" "$work/run.log" || { grep "^scan_shift: FAIL" "$work/run.log" || fail "no result line"; exit 1; }
grep "^scan_shift: PASS" "$work/run.log"
