#!/usr/bin/env bash
# Slow-corner timing estimate of the aligner's submodules on their own: ASAP7
# SS mapping in yosys with Kogge-Stone carries and the flow's ABC speed script,
# fanout and timing repair in OpenROAD, ideal clocks, no placement. VT selects
# the threshold voltage (RVT, LVT or SLVT, default LVT). Ports sit 300 ps into
# the 1041.6 ps cycle, so register-to-register slack is the figure to read.
# Run from the repository root: tests/unit/aligner/timing.sh [modules]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=${FULMAR_BUILD:-$root/build}/unit_aligner/timing
platform=${ASAP7_PLATFORM:-/opt/orfs/flow/platforms/asap7}
vt=${VT:-LVT}
mkdir -p "$build"

for tool in yosys openroad; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
[[ -d $platform/lib/NLDM ]] || { echo "FAIL: no ASAP7 platform at $platform"; exit 1; }

case $vt in
  RVT) suffix=R ;;
  LVT) suffix=L ;;
  SLVT) suffix=SL ;;
  *) echo "FAIL: unknown VT $vt"; exit 1 ;;
esac

nldm=$platform/lib/NLDM
for group in AO OA SIMPLE; do
  [[ -s $build/${group}_$vt.lib ]] ||
    zcat "$nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz" >"$build/${group}_$vt.lib"
done
[[ -s $build/INVBUF_$vt.lib ]] ||
  zcat "$nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz" >"$build/INVBUF_$vt.lib"
cp "$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$build/SEQ_$vt.lib"
libs="$build/SEQ_$vt.lib $build/SIMPLE_$vt.lib $build/AO_$vt.lib $build/OA_$vt.lib $build/INVBUF_$vt.lib"
liberty_args=""
for lib in $libs; do liberty_args="$liberty_args -liberty $lib"; done
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*"

cat >"$build/black_boxes.sv" <<'SV'
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
endmodule
SV

cat >"$build/abc.constr" <<CONSTR
set_driving_cell BUFx2_ASAP7_75t_$suffix
set_load 3.898
CONSTR

sources="$build/black_boxes.sv rtl/clock_gate.sv rtl/cordic_prerotate.sv rtl/cordic_stage.sv \
  rtl/cordic_pipeline.sv rtl/aligner_correlator.sv rtl/aligner.sv"
status=0
# A stage is named by its first shift, as in cordic_stage:6. Its arctangents
# do not change the logic depth, so they are left at zero.
for spec in ${*:-cordic_prerotate cordic_pipeline aligner_correlator}; do
  top=${spec%%:*}
  unit=${spec//:/_}
  parameters=""
  if [[ $spec == *:* ]]; then parameters="-G SHIFT=${spec#*:}"; fi
  yosys -q -l "$build/$unit.yosys.log" -p "
    read_slang $sources --top $top $parameters
    hierarchy -top $top
    chformal -remove
    synth -top $top -flatten -noabc -extra-map $platform/../common/lcu_kogge_stone.v
    dfflibmap $liberty_args $dont_use -dont_use SDF* -dont_use ICG*
    abc -script /opt/orfs/flow/scripts/abc_speed.script $liberty_args $dont_use -constr $build/abc.constr -D 1041.6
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
foreach lib {$libs} { read_liberty \$lib }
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
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_pin_swap
puts "REG2REG"
report_checks -path_delay max -from [all_registers] -to [all_registers] -format full -digits 1 -fields {net}
puts "ALLPATHS"
report_checks -path_delay max -group_path_count 1 -digits 1
report_wns -digits 1
TCL
  openroad -no_init -exit "$build/$unit.tcl" >"$build/$unit.sta.log" 2>&1 || {
    echo "FAIL: $unit timing run (see $build/$unit.sta.log)"
    status=1
    continue
  }
  reg_slack=$(awk '/^REG2REG/ {f = 1} f && /slack/ {print $1; exit}' "$build/$unit.sta.log")
  worst=$(awk '/^ALLPATHS/ {f = 1} f && /slack/ {print $1; exit}' "$build/$unit.sta.log")
  cells=$(awk '/cells$/ {print $1; exit}' "$build/$unit.stat")
  if [[ -z $reg_slack || -z $worst ]]; then
    echo "FAIL: $unit timing report not parsed"
    status=1
    continue
  fi
  printf '%-18s %s %6s cells, register-to-register slack %7s ps, with 300 ps ports %7s ps\n' \
    "$unit" "$vt" "$cells" "$reg_slack" "$worst"
done
exit $status
