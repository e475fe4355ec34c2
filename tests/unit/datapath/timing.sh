#!/usr/bin/env bash
# Slow-corner timing estimate of each datapath unit, run from the repository root
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/datapath
build=${FULMAR_BUILD:-$root/build}/unit_datapath/timing
platform=${ASAP7_PLATFORM:-/opt/orfs/flow/platforms/asap7}
mkdir -p "$build"
cd "$root"

for tool in yosys openroad; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
[[ -d $platform/lib/NLDM ]] || { echo "FAIL: no ASAP7 platform at $platform"; exit 1; }

# Uncompressed slow-corner libraries
nldm=$platform/lib/NLDM
for group in AO OA SIMPLE; do
  [[ -s $build/$group.lib ]] || zcat "$nldm/asap7sc7p5t_${group}_RVT_SS_nldm_211120.lib.gz" >"$build/$group.lib"
done
[[ -s $build/INVBUF.lib ]] || zcat "$nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" >"$build/INVBUF.lib"
cp "$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$build/SEQ.lib"
libs="$build/SEQ.lib $build/SIMPLE.lib $build/AO.lib $build/OA.lib $build/INVBUF.lib"

cat >"$build/black_boxes.sv" <<'SV'
(* blackbox *)
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
endmodule
SV

status=0
for unit in hop_ingest hop_store stitcher aperture_store; do
  liberty_args=""
  for lib in $libs; do liberty_args="$liberty_args -liberty $lib"; done
  yosys -q -l "$build/$unit.yosys.log" -p "
    read_slang $build/black_boxes.sv rtl/clock_gate.sv rtl/sram_256x128.sv rtl/$unit.sv --top $unit
    hierarchy -top $unit
    chformal -remove
    synth -top $unit -flatten
    dfflibmap -liberty $build/SEQ.lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
    abc -D 1041 $liberty_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
    opt_clean -purge
    hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
    tee -o $build/$unit.stat stat $liberty_args
    write_verilog -noattr $build/$unit.v
  " >/dev/null

  cat >"$build/$unit.tcl" <<TCL
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
foreach lib {$libs} { read_liberty \$lib }
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_verilog $build/$unit.v
link_design $unit
create_clock -name clk_core -period 1041.6 [get_ports clk]
set_clock_uncertainty -setup 31.3 [all_clocks]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
# Neighbouring units launch and capture about 300 ps into the cycle.
set_input_delay 300 -clock clk_core \$inputs
set_output_delay 300 -clock clk_core [all_outputs]
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R \$inputs
initialize_floorplan -utilization 30 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $platform/setRC.tcl
set_max_fanout 16 [current_design]
repair_design -pre_placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -skip_pin_swap
puts "REG2REG"
report_checks -path_delay max -from [all_registers] -to [all_registers] -format full -digits 1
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
  if [[ -z $reg_slack || -z $worst ]]; then
    echo "FAIL: $unit timing report not parsed"
    status=1
    continue
  fi
  printf '%-15s %6s ASAP7 cells before repair, register-to-register slack %7s ps, worst slack with 300 ps ports %7s ps\n' \
    "$unit" "$cells" "$reg_slack" "$worst"
done
exit $status
