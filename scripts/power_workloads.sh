#!/usr/bin/env bash
# Power of the full-load, ingest and idle workloads on a netlist and its database
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

give_up() {
  echo "POWER ERROR: $1" >&2
  exit 2
}

activity=""
parasitics=""
while [[ ${1:-} == --* ]]; do
  case $1 in
    --activity) activity=${2:?--activity needs a folder} ;;
    --parasitics) parasitics=${2:?--parasitics needs a folder} ;;
    *) give_up "unknown option $1" ;;
  esac
  shift 2
done
odb=${1:-build/flow/6_final.odb}
netlist=${2:-build/flow/6_final.v}
build=${POWER_BUILD:-build/power}
jobs=${POWER_JOBS:-3}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export NUM_CORES=${NUM_CORES:-$jobs}
platform=$FLOW_HOME/platforms/asap7
icg_model=tests/unit/common/ICGx1_ASAP7_75t_R.sv
scope=power_tb/bench/dut
workloads=(workload ingest idle)

for tool in verilator yosys openroad python3; do
  command -v "$tool" >/dev/null || give_up "$tool not found"
done
for file in "$odb" "$netlist" tb/fulmar_tb.sv tb/fakeram_256x128.sv "$icg_model" \
    tests/power/power_tb.sv tests/power/trace.vlt tests/cases/hops.hex; do
  [[ -s $file ]] || give_up "missing $file"
done
mkdir -p "$build/logs"

# Activity of the three windows
if [[ -n $activity ]]; then
  vcd_dir=$activity
else
  vcd_dir=$build/activity
  sim=$build/sim
  mkdir -p "$sim" "$vcd_dir"

  # Cell models from the typical Liberty files, the ones synthesis maps to
  read_cmds=""
  for group in INVBUF_%s_TT_nldm_220122.lib.gz AO_%s_TT_nldm_211120.lib.gz \
      OA_%s_TT_nldm_211120.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib; do
    for vt in LVT RVT SLVT; do
      lib=$platform/lib/NLDM/asap7sc7p5t_$(printf "$group" "$vt")
      [[ -s $lib ]] || give_up "missing $lib"
      read_cmds+="read_liberty -ignore_miss_func $lib; "
    done
  done
  yosys -q -l "$build/logs/cells.log" -p "$read_cmds write_verilog -noattr $sim/cells_liberty.v" \
    >/dev/null || give_up "yosys could not read the Liberty files (see $build/logs/cells.log)"
  awk -f tests/power/trace_ports.awk "$sim/cells_liberty.v" > "$sim/cells.v"

  # Physical cells (taps, fillers, decaps) have no function and no connection.
  awk '/^ [A-Za-z0-9_]+ .*\(\);$/ { print $1 }' "$netlist" | sort -u | while read -r master; do
    grep -q "^module $master(" "$sim/cells.v" || printf 'module %s ();\nendmodule\n' "$master"
  done >> "$sim/cells.v"

  # The clock gate model, under every ICG name of the netlist (the flow
  # upsizes the SRAM gates after the tree).
  grep -oE '^ *ICGx[0-9]+_ASAP7_75t_(R|L|SL) ' "$netlist" | sort -u | while read -r gate; do
    sed "s/\bICGx1_ASAP7_75t_R\b/$gate/" "$icg_model"
  done > "$sim/icg.v"
  [[ -s $sim/icg.v ]] || give_up "no clock gate in $netlist"

  # The bench build is kept while its sources stay the same.
  sources=(tests/power/trace.vlt "$netlist" "$sim/cells.v" "$sim/icg.v" tb/fakeram_256x128.sv \
    tb/fulmar_tb.sv tests/power/power_tb.sv)
  sha1sum "${sources[@]}" > "$sim/sources.sum.new"
  if [[ -x $sim/obj/power_sim ]] && cmp -s "$sim/sources.sum.new" "$sim/sources.sum"; then
    echo "bench build is up to date"
  else
    rm -rf "$sim/obj" "$sim/sources.sum"
    echo "building the bench on $netlist"
    # The trace declarations are split into small functions, because the
    # compiler takes hours over the unsplit ones of a netlist this size.
    verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps --top-module power_tb -o power_sim --Mdir "$sim/obj" \
      --output-split-ctrace 2000 --build-jobs "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
      "${sources[@]}" > "$build/logs/verilator.log" 2>&1 \
      || give_up "bench build failed (see $build/logs/verilator.log)"
    mv "$sim/sources.sum.new" "$sim/sources.sum"
    find "$sim/obj" -type f ! -name power_sim -delete
  fi

  # Full load and ingest run side by side. Idle then covers as many cycles
  # as the full-load window.
  run_window() {
    local run=$1
    shift
    rm -f "$vcd_dir/$run.vcd"
    "$sim/obj/power_sim" +test="$run" +period_ns=1.0416 +power_vcd="$vcd_dir/$run.vcd" "$@" \
      > "$build/logs/sim_$run.log" 2>&1
  }
  run_window workload &
  workload_job=$!
  run_window ingest &
  ingest_job=$!
  wait $workload_job || give_up "workload run failed (see $build/logs/sim_workload.log)"
  wait $ingest_job || give_up "ingest run failed (see $build/logs/sim_ingest.log)"
  cycles=$(awk '$1 == "POWER" && $2 == "window_cycles" { print $3 }' "$build/logs/sim_workload.log")
  [[ $cycles =~ ^[0-9]+$ ]] || give_up "no window in $build/logs/sim_workload.log"
  run_window idle +power_cycles="$cycles" || give_up "idle run failed (see $build/logs/sim_idle.log)"
  for run in "${workloads[@]}"; do
    cp "$build/logs/sim_$run.log" "$vcd_dir/$run.log"
  done

  # The same runs to their end without a dump: the netlist must pass the bench.
  for run in "${workloads[@]}"; do
    log=$build/logs/bench_$run.log
    "$sim/obj/power_sim" +test="$run" +period_ns=1.0416 > "$log" 2>&1 \
      || give_up "bench run $run failed on the netlist (see $log)"
    cp "$log" "$vcd_dir/$run.bench.log"
  done
  sha1sum < "$netlist" > "$vcd_dir/netlist.sha1"
fi

# Activity of another netlist would annotate the wrong cells or none.
[[ -s $vcd_dir/netlist.sha1 ]] || give_up "no netlist.sha1 in $vcd_dir"
sha1sum < "$netlist" | cmp -s - "$vcd_dir/netlist.sha1" \
  || give_up "the activity in $vcd_dir was not simulated on $netlist"
for run in "${workloads[@]}"; do
  [[ -s $vcd_dir/$run.vcd && -s $vcd_dir/$run.log && -s $vcd_dir/$run.bench.log ]] \
    || give_up "missing activity or bench log of $run in $vcd_dir"
  python3 tests/power/vcd_scopes.py "$vcd_dir/$run.vcd" >> "$build/logs/vcd_scopes.log" \
    || give_up "could not rewrite the scopes of $vcd_dir/$run.vcd"
done

# Traffic of each window, against the workload definitions
pids=()
for run in "${workloads[@]}"; do
  rm -f "$build/$run.traffic"
  python3 scripts/power_windows.py "$vcd_dir/$run.vcd" --scope "$scope" --output "$build/$run.traffic" \
    > "$build/logs/traffic_$run.log" 2>&1 &
  pids+=($!)
done
for index in "${!workloads[@]}"; do
  wait "${pids[$index]}" || give_up "traffic count of ${workloads[$index]} failed (see $build/logs/traffic_${workloads[$index]}.log)"
done

# Parasitics: the sign-off extraction of each corner when given, else our
# own extraction of a routed database for both corners, else the placement
# estimate. The kit's RC rules have one corner only.
spef_ss=""
spef_tt=""
if [[ -n $parasitics ]]; then
  spef_ss=$parasitics/SS.spef
  spef_tt=$parasitics/TT.spef
  [[ -s $spef_ss && -s $spef_tt ]] || give_up "no SS.spef and TT.spef in $parasitics"
else
  spef=$build/parasitics.spef
  rm -f "$spef"
  POWER_ODB=$odb POWER_SPEF=$spef openroad -no_init -exit -threads "$jobs" \
    tests/power/parasitics.tcl > "$build/logs/parasitics.log" 2>&1 \
    || give_up "parasitics step failed (see $build/logs/parasitics.log)"
  routed=$(awk '$1 == "POWER" && $2 == "routed" { print $3 }' "$build/logs/parasitics.log")
  case $routed in
    1) [[ -s $spef ]] || give_up "no SPEF from the routed database"
       spef_ss=$spef
       spef_tt=$spef ;;
    0) ;;
    *) give_up "parasitics step gave no verdict (see $build/logs/parasitics.log)" ;;
  esac
fi

# One STA run a workload, both corners in each, all at once
pids=()
for run in "${workloads[@]}"; do
  rm -f "$build/$run.figures"
  POWER_ODB=$odb POWER_SPEF_SS=$spef_ss POWER_SPEF_TT=$spef_tt POWER_SCOPE=$scope \
    POWER_VCD=$vcd_dir/$run.vcd POWER_FIGURES=$build/$run.figures \
    openroad -no_init -exit -threads 1 scripts/power_report.tcl > "$build/logs/power_$run.log" 2>&1 &
  pids+=($!)
done
for index in "${!workloads[@]}"; do
  wait "${pids[$index]}" || give_up "power run of ${workloads[$index]} failed (see $build/logs/power_${workloads[$index]}.log)"
done

python3 tests/power/power_summary.py --odb "$odb" --netlist "$netlist" --activity "$vcd_dir" \
  --figures "$build" --report "$build/power.rpt"
