#!/usr/bin/env bash
# Slow-corner timing estimate of unit submodules on their own, no placement:
#   tests/unit/common/timing.sh --build NAME --sources "FILES" [--macro] [--plain]
#     [--repair STEPS] MODULE[:PARAMETER=VALUE]...
# --macro adds the SRAM black box with its LEF and liberty, --plain maps with
# generic synthesis and ABC's default script instead of the Kogge-Stone and
# speed-script mapping. VT picks RVT, LVT or SLVT (default LVT). Ports sit
# 300 ps into the 1041.6 ps cycle, so register-to-register slack is the figure to read.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

macro=0
plain=0
repair="unbuffer,sizeup,swap,buffer"
sources=""
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --build) build=${FULMAR_BUILD:-$root/build}/$2/timing; shift 2 ;;
    --sources) sources=$2; shift 2 ;;
    --macro) macro=1; shift ;;
    --plain) plain=1; shift ;;
    --repair) repair=$2; shift 2 ;;
    *) echo "FAIL: unknown option $1"; exit 1 ;;
  esac
done
[[ -n ${build:-} && -n $sources && $# -gt 0 ]] || { echo "FAIL: build folder, sources and modules are required"; exit 1; }
mkdir -p "$build"

for tool in yosys openroad; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
source tests/unit/common/asap7.sh
unpack_liberty "$build" "${VT:-LVT}"

black_boxes=tests/unit/common/icg_blackbox.sv
macro_lef=""
macro_lib=""
if [[ $macro == 1 ]]; then
  black_boxes="$black_boxes tests/unit/common/fakeram_blackbox.sv"
  macro_lef="read_lef $platform/lef/fakeram_256x128.lef"
  macro_lib="read_liberty $platform/lib/NLDM/fakeram_256x128.lib"
fi

cat >"$build/abc.constr" <<CONSTR
set_driving_cell BUFx2_ASAP7_75t_$suffix
set_load 3.898
CONSTR

if [[ $plain == 1 ]]; then
  synth_options=""
  map_flops="dfflibmap -liberty $seq_lib $dont_use -dont_use SDF* -dont_use ICG*"
  map_logic="abc -D 1041 $liberty_args $dont_use"
else
  synth_options="-noabc -extra-map $platform/../common/lcu_kogge_stone.v"
  map_flops="dfflibmap $liberty_args $dont_use -dont_use SDF* -dont_use ICG*"
  map_logic="abc -script ${ABC_SCRIPT:-/opt/orfs/flow/scripts/abc_speed.script} $liberty_args $dont_use -constr $build/abc.constr -D 1041.6"
fi

status=0
for spec in "$@"; do
  top=${spec%%:*}
  unit=${spec//[:=]/_}
  parameters=""
  if [[ $spec == *:* ]]; then parameters="-G ${spec#*:}"; fi

  yosys -q -l "$build/$unit.yosys.log" -p "
    read_slang $black_boxes $sources --top $top $parameters
    hierarchy -top $top
    chformal -remove
    synth -top $top -flatten $synth_options
    $map_flops
    $map_logic
    opt_clean -purge
    hilomap -hicell TIEHIx1_ASAP7_75t_$suffix H -locell TIELOx1_ASAP7_75t_$suffix L
    tee -o $build/$unit.stat stat $liberty_args
    write_verilog -noattr $build/$unit.v
  " >/dev/null || {
    echo "FAIL: $unit synthesis (see $build/$unit.yosys.log)"
    status=1
    continue
  }

  cat >"$build/$unit.tcl" <<TCL
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
$macro_lef
foreach lib {$libs} { read_liberty \$lib }
$macro_lib
read_verilog $build/$unit.v
link_design $top
create_clock -name clk_core -period 1041.6 [get_ports clk]
set_clock_uncertainty -setup 31.3 [all_clocks]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 300 -clock clk_core \$inputs
set_output_delay 300 -clock clk_core [all_outputs]
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_$suffix \$inputs
initialize_floorplan -utilization 30 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $platform/setRC.tcl
set_max_fanout 16 [current_design]
repair_design -pre_placement
repair_timing -setup -sequence "$repair" -skip_pin_swap
puts "REG2REG"
report_checks -path_delay max -from [all_registers] -to [all_registers] -format full -digits 1 -fields {net}
puts "ALLPATHS"
report_checks -path_delay max -group_path_count 1 -digits 1
report_wns -digits 1
report_tns -digits 1
TCL
  openroad -no_init -exit "$build/$unit.tcl" >"$build/$unit.sta.log" 2>&1 || {
    echo "FAIL: $unit timing run (see $build/$unit.sta.log)"
    status=1
    continue
  }

  reg_slack=$(awk '/^REG2REG/ {f = 1} f && /slack/ {print $1; exit}' "$build/$unit.sta.log")
  worst=$(awk '/^ALLPATHS/ {f = 1} f && /slack/ {print $1; exit}' "$build/$unit.sta.log")
  cells=$(awk '/cells$/ {print $1; exit}' "$build/$unit.stat")
  if [[ -z $reg_slack || -z $worst || -z $cells ]]; then
    echo "FAIL: $unit timing report not parsed"
    status=1
    continue
  fi
  printf '%-24s %s %6s cells before repair, register-to-register slack %7s ps, with 300 ps ports %7s ps\n' \
    "$unit" "$vt" "$cells" "$reg_slack" "$worst"
done
exit $status
