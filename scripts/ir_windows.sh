#!/usr/bin/env bash
# Static IR drop on the busiest windows of the sustained run
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

give_up() {
  echo "IR WINDOWS ERROR: $1" >&2
  exit 2
}

odb=${IR_ODB:-build/flow/6_final.odb}
netlist=${IR_NETLIST:-build/flow/6_final.v}
activity=${IR_ACTIVITY:-build/power/activity}
bumps=${IR_BUMPS:-build/flow/reports/3_bumps.rpt}
build=${IR_BUILD:-build/ir_windows}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export NUM_CORES=4
platform=$FLOW_HOME/platforms/asap7
corners=(TT FF SS)
declare -A spef
for corner in "${corners[@]}"; do
  variable=IR_SPEF_$corner
  spef[$corner]=${!variable:-${IR_SPEF:-build/flow/6_final.spef}}
done

# Scale and SRAM figures
export IR_SCALE=1.25
export IR_ACCESSED_MW=4.0
export IR_DISABLED_MW=0.2
export IR_SCOPE=power_tb/bench/dut

for tool in g++ openroad python3 zcat; do
  command -v "$tool" >/dev/null || give_up "$tool not found"
done
for file in "$odb" "$netlist" "$bumps" "$activity/workload.vcd" "$activity/netlist.sha1" "${spef[@]}"; do
  [[ -s $file ]] || give_up "missing $file"
done
sha1sum < "$netlist" | cmp -s - "$activity/netlist.sha1" \
  || give_up "the activity in $activity was not simulated on $netlist"
macros=$(grep -c '^ *fakeram_256x128 ' "$netlist")
[[ $macros -gt 0 ]] || give_up "no fakeram_256x128 instance in $netlist"

rm -rf "$build/windows" "$build/grid" "$build/power" "$build/choice.tsv" "$build/ir_windows.rpt"
mkdir -p "$build/logs" "$build/windows" "$build/grid" "$build/power"
started=$SECONDS
stage() {
  echo "$(( SECONDS - started )) s: $1"
}

# Cycle table of the sustained run
stage "scanning $activity/workload.vcd"
scanner=$build/ir_windows_scan
g++ -O2 -std=c++20 -o "$scanner" scripts/ir_windows_scan.cpp > "$build/logs/compile.log" 2>&1 \
  || give_up "scanner build failed (see $build/logs/compile.log)"
"$scanner" scan "$activity/workload.vcd" clk_core "$build/cycles.tsv" > "$build/logs/scan.log" 2>&1 \
  || give_up "scan failed (see $build/logs/scan.log)"

# Candidate windows of each class, cut out of the dump
python3 scripts/ir_windows.py select --cycles "$build/cycles.tsv" --macros "$macros" \
  --out "$build/windows" --windows "$build/windows.tsv" --cut-list "$build/cut.tsv" \
  || give_up "window selection failed"
stage "cutting the candidate windows"
"$scanner" cut "$activity/workload.vcd" "$build/cut.tsv" > "$build/logs/cut.log" 2>&1 \
  || give_up "cut failed (see $build/logs/cut.log)"

# Cell power of every candidate at each corner, one thread a corner
stage "window power at ${corners[*]}"
declare -A supply
pids=()
for corner in "${corners[@]}"; do
  lib=$platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  [[ -s $lib ]] || give_up "no $corner Liberty in the platform ($lib)"
  supply[$corner]=$(zcat "$lib" | sed -n 's/^ *nom_voltage *: *\([0-9.]*\) *;.*/\1/p' | head -1)
  [[ ${supply[$corner]} =~ ^[0-9.]+$ ]] || give_up "no nominal voltage in $lib"
  IR_CORNER=$corner IR_ODB=$odb IR_SPEF=${spef[$corner]} IR_SUPPLY=${supply[$corner]} \
    IR_WINDOWS=$build/windows.tsv IR_VCD_DIR=$build/windows IR_POWER=$build/power/power_$corner.tsv \
    openroad -no_init -exit -threads 1 scripts/ir_windows_power.tcl > "$build/logs/power_$corner.log" 2>&1 &
  pids+=($!)
done
for index in "${!corners[@]}"; do
  wait "${pids[$index]}" || give_up "power run at ${corners[$index]} failed (see $build/logs/power_${corners[$index]}.log)"
done

# Busiest window of each class at every corner
python3 scripts/ir_windows.py corner --windows "$build/windows.tsv" --power-dir "$build/power" \
  --out "$build/choice.tsv" || give_up "window choice by corner failed"

# Drop at every corner, one session of one thread for each corner and rail,
# all six at once, so the check never takes more than six threads.
declare -A chosen
for corner in "${corners[@]}"; do
  chosen[$corner]=$(awk -F'\t' -v corner="$corner" 'NR > 1 && $1 == corner { printf "%s ", $3 }' "$build/choice.tsv")
  [[ -n ${chosen[$corner]} ]] || give_up "no window chosen at $corner"
  mkdir -p "$build/grid/$corner"
done
stage "static drop at ${corners[*]}"
rails=(VDD VSS)
runs=()
pids=()
for corner in "${corners[@]}"; do
  echo "$corner: ${chosen[$corner]}"
  for net in "${rails[@]}"; do
    IR_CORNER=$corner IR_ODB=$odb IR_SPEF=${spef[$corner]} IR_SUPPLY=${supply[$corner]} IR_BUMPS=$bumps \
      IR_WINDOWS=$build/windows.tsv IR_VCD_DIR=$build/windows IR_CHOSEN="${chosen[$corner]}" \
      IR_OUT=$build/grid/$corner IR_NET=$net IR_THREADS=1 openroad -no_init -exit -threads 1 scripts/ir_windows_grid.tcl \
      > "$build/logs/grid_${corner}_$net.log" 2>&1 &
    runs+=("${corner}_$net")
    pids+=($!)
  done
done
failed=()
for index in "${!runs[@]}"; do
  wait "${pids[$index]}" || failed+=("${runs[$index]}")
done
[[ ${#failed[@]} -eq 0 ]] || give_up "drop analysis failed for ${failed[*]} (see $build/logs/grid_*.log)"

stage "report"
python3 scripts/ir_windows.py report --windows "$build/windows.tsv" --choice "$build/choice.tsv" \
  --power-dir "$build/power" --grid "$build/grid" --logs "$build/logs" --report "$build/ir_windows.rpt"
status=$?
stage "done"
exit $status
