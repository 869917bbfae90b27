#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# unit_timing.sh  Unit synthesis and slow-corner timing of one module
# ---------------------------------------------------------------------------
# Usage: scripts/unit_timing.sh TOP WORKDIR FILE...
# SRAM_INPUTS lists input ports (glob patterns) that come straight from SRAM
# read data and get its 218 ps clock-to-output. Other inputs come from
# registers of a neighbouring unit and get INPUT_DELAY_PS (default 60).
set -euo pipefail
top=$1
work=$2
shift 2
mkdir -p "$work"

nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
period=${PERIOD_PS:-1111}

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The combinational views are gzipped in the kit, and Yosys reads them only
# unpacked, so run-time copies go to WORKDIR/lib.
mkdir -p "$work/lib"
libs=()
for vt in LVT RVT; do
  for group in AO INVBUF OA SIMPLE; do
    for packed in "$nldm"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz; do
      copy="$work/lib/$(basename "$packed" .gz)"
      [ -s "$copy" ] || zcat "$packed" > "$copy"
      libs+=("$copy")
    done
  done
done
seq_lib="$nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
gate_lib="$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
macros=("$nldm"/fakeram_256x128.lib "$nldm"/fakeram7_256x256.lib "$nldm"/fakeram_256x64.lib)
scripts=${FLOW_HOME:-/opt/orfs/flow}/scripts
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*"

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
{
  echo "read_liberty -lib $seq_lib $gate_lib ${macros[*]}"
  echo "read_slang --ignore-assertions --top $top $*"
  echo "synth -top $top -flatten"
  echo "rename -wire -suffix _reg t:\$*DFF*"
  echo "dfflibmap -liberty $seq_lib $dont_use"
  echo "abc -script $scripts/abc_speed.script -D $period $(printf -- '-liberty %s ' "${libs[@]}") $dont_use"
  echo "opt_clean -purge"
  echo "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L"
  echo "stat"
  echo "write_verilog -noattr $work/$top.v"
} > "$work/synth.ys"
# TIMING_ONLY=1 times the netlist of the last run again
if [ "${TIMING_ONLY:-0}" != 1 ]; then
  yosys -q -l "$work/synth.log" -s "$work/synth.ys" > /dev/null
fi

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
# The unit is placed alone in a square at 40% utilization, with its ports
# left unplaced, and repaired for fanout, slew and capacitance. This buffers
# the register fanouts that synthesis leaves whole, as the block flow does.
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
input_delay=${INPUT_DELAY_PS:-60}
{
  echo "read_lef $platform/lef/asap7_tech_1x_201209.lef"
  for vt in L R; do
    echo "read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
  done
  for macro in fakeram_256x128 fakeram7_256x256 fakeram_256x64; do
    echo "read_lef $platform/lef/$macro.lef"
  done
  for lib in "$seq_lib" "$gate_lib" "${libs[@]}" "${macros[@]}"; do
    echo "read_liberty $lib"
  done
  echo "read_verilog $work/$top.v"
  echo "link_design $top"
  echo "initialize_floorplan -utilization 40 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t"

  echo "create_clock -name clk -period $period [get_ports clk]"
  echo "set_clock_uncertainty -setup 33 [get_clocks clk]"
  echo "set inputs [delete_from_list [all_inputs] [get_ports clk]]"
  echo "set_input_delay $input_delay -clock clk \$inputs"
  for pattern in ${SRAM_INPUTS:-}; do
    echo "set_input_delay 218 -clock clk [get_ports {$pattern}]"
  done
  echo "set_output_delay 0 -clock clk [all_outputs]"
  echo "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \$inputs"
  echo "set_load 5 [all_outputs]"
  # The synchronized reset is buffered as a tree in the placed design
  echo "set_false_path -from [get_ports rst]"

  echo "set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}"
  echo "global_placement -skip_io -density 0.6"
  echo "source $platform/setRC.tcl"
  echo "estimate_parasitics -placement"
  echo "repair_design"
  echo "report_checks -path_delay max -group_path_count ${PATHS:-400} -endpoint_path_count 1 -fields {fanout} -digits 1"
  echo "report_worst_slack -max -digits 1"
  echo "report_tns -digits 1"
} > "$work/timing.tcl"
openroad -no_init -no_splash -exit -threads 2 "$work/timing.tcl" > "$work/timing.log" 2>&1

# Worst arrival per register name (bits folded), then the summary lines
awk '/^Startpoint/ {start = $2} /^Endpoint/ {end = $2; wanted = 1}
     /data arrival time$/ && wanted {
       wanted = 0; name = end; gsub(/\[[0-9]+\]/, "", name)
       if (!(name in worst)) {worst[name] = $1; line[name] = sprintf("%8s  %s -> %s", $1, start, end)}
     }
     END {for (name in worst) print line[name]}' "$work/timing.log" | sort -rn | head -"${GROUPS_SHOWN:-12}"
grep -E "^(worst slack|tns)" "$work/timing.log"
grep -q "^worst slack" "$work/timing.log"
