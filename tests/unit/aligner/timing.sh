#!/usr/bin/env bash
# Mapped cell count and slow-corner timing estimate of the aligner: yosys and
# ABC onto ASAP7 RVT at SS, then OpenSTA with ideal clocks and no wires.
# Run from the repository root: tests/unit/aligner/timing.sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${FULMAR_BUILD:-$root/build}/unit_aligner/asap7
platform=${ORFS_PLATFORM:-/opt/orfs/flow/platforms/asap7}
mkdir -p "$build/lib"
cd "$root"

for name in AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 \
            SIMPLE_RVT_SS_nldm_211120; do
  [ -s "$build/lib/$name.lib" ] || zcat "$platform/lib/NLDM/asap7sc7p5t_$name.lib.gz" > "$build/lib/$name.lib"
done
cp "$platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$build/lib/SEQ_RVT_SS.lib"
libs=("$build"/lib/*.lib)
liberty_args=""
for lib in "${libs[@]}"; do
  liberty_args="$liberty_args -liberty $lib"
done
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"

cat > "$build/abc.constr" <<CONSTR
set_driving_cell BUFx2_ASAP7_75t_R
set_load 3.898
CONSTR

yosys -q -l "$build/aligner.synth.log" -p "
  read_liberty -lib ${libs[*]}
  read_slang rtl/clock_gate.sv rtl/cordic_prerotate.sv rtl/cordic_stage.sv rtl/cordic_pipeline.sv \
    rtl/aligner_correlator.sv rtl/aligner.sv --top aligner
  synth -flatten -top aligner -extra-map $platform/../common/lcu_kogge_stone.v
  chformal -remove
  opt -purge
  dfflibmap -liberty $build/lib/SEQ_RVT_SS.lib $dont_use
  opt
  abc -script $platform/../../scripts/abc_speed.script -constr $build/abc.constr -D 1041 $liberty_args $dont_use
  opt_clean -purge
  tee -o $build/aligner.stat stat $liberty_args
  write_verilog -noattr $build/aligner.v
" > /dev/null

# Nothing is placed, so wires are left out. Times are in ps. The clock is
# defined on the gate output as well, so the gated registers are timed.
cat > "$build/aligner.tcl" <<TCL
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lib [list ${libs[*]}] { read_liberty \$lib }
read_verilog $build/aligner.v
link_design aligner
create_clock -name clk_core -period 1041.6 [get_ports clk]
set_clock_uncertainty 31.3 [get_clocks clk_core]
set_input_delay 350 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 350 -clock clk_core [all_outputs]
set_load 2 [all_outputs]
report_checks -path_delay max -format full -digits 1 -group_path_count 3
report_worst_slack -max -digits 1
report_tns -digits 1
TCL
openroad -no_splash -exit "$build/aligner.tcl" > "$build/aligner.sta.log" 2>&1
cells=$(awk '/cells$/ {print $1; exit}' "$build/aligner.stat")
slack=$(awk '/^worst slack/ {print $NF}' "$build/aligner.sta.log")
if [ -z "$cells" ] || [ -z "$slack" ]; then
  echo "aligner: no cell count or slack, see $build"
  exit 1
fi
echo "aligner ASAP7 RVT SS: $cells cells, worst slack $slack ps (no wires, ideal clock)"
