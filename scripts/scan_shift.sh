#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift.sh  Shift simulation through every chain of a netlist
# ---------------------------------------------------------------------------
# Usage: scripts/scan_shift.sh NETLIST WORKDIR [plusargs]
set -euo pipefail
netlist=$1
work=$2
shift 2
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

mkdir -p "$work"
models=()
for file in "$cells"/asap7sc7p5t_*_RVT_*.v; do
  models+=("$file")
  for flavour in L SL; do
    copy="$work/$(basename "$file" .v)_$flavour.v"
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$copy"
    models+=("$copy")
  done
done

iverilog -g2012 -gspecify -o "$work/scan_shift.vvp" -s scan_shift_tb "$netlist" "${models[@]}" \
  tb/models/fakeram_256x128.sv tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv tb/scan_shift_tb.sv \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
vvp -n "$work/scan_shift.vvp" "$@" > "$work/run.log" 2>&1 || true
grep "^scan_shift:" "$work/run.log" | tail -1
grep -q "^scan_shift: PASS" "$work/run.log"
