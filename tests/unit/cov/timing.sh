#!/usr/bin/env bash
# Mapped cell count and slow-corner timing estimate of cov_engine: yosys with
# register-level clock gates and ABC onto ASAP7 RVT at SS, then OpenROAD's STA
# with ideal clocks and no wires.
# Run from the repository root.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${FULMAR_BUILD:-$root/build}/unit_cov/asap7
lanes_list=${COV_LANES:-"2"}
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
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*"

# Mapping as the ORFS speed script does it, with fanout buffering in ABC
cat > "$build/abc.constr" <<CONSTR
set_driving_cell BUFx2_ASAP7_75t_R
set_load 3.898
CONSTR

for lanes in $lanes_list; do
  name=cov_engine_lanes_$lanes
  yosys -q -l "$build/$name.synth.log" -p "
    read_liberty -lib ${libs[*]}
    read_slang rtl/clock_gate.sv rtl/cov_*.sv --top cov_engine -G LANES=$lanes
    synth -flatten -top cov_engine -extra-map $platform/../common/lcu_kogge_stone.v
    chformal -remove
    opt -purge
    clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
    opt -nosdff -nodffe
    dfflibmap -liberty $build/lib/SEQ_RVT_SS.lib $dont_use
    opt
    abc -script $platform/../../scripts/abc_speed.script -constr $build/abc.constr -D ${ABC_PERIOD:-1041} $liberty_args $dont_use
    opt_clean -purge
    tee -o $build/$name.stat stat $liberty_args
    write_verilog -noattr $build/$name.v
  " > /dev/null

  # Nothing is placed, so wires are left out. Times are in ps.
  cat > "$build/$name.tcl" <<TCL
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lib [list ${libs[*]}] { read_liberty \$lib }
read_verilog $build/$name.v
link_design cov_engine
create_clock -name clk_core -period 1041.6 [get_ports clk]
set_clock_uncertainty 31.3 [get_clocks clk_core]
set_input_delay 300 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 300 -clock clk_core [all_outputs]
set_load 2 [all_outputs]
report_checks -path_delay max -format full -digits 1 -group_path_count 3
report_worst_slack -max -digits 1
report_tns -digits 1
puts "register to register"
report_checks -path_delay max -format full -digits 1 -from [all_registers -clock_pins] -to [all_registers -data_pins]
TCL
  openroad -no_splash -exit "$build/$name.tcl" > "$build/$name.sta.log" 2>&1
  cells=$(awk '/cells$/ {print $1; exit}' "$build/$name.stat")
  slack=$(awk '/^worst slack/ {print $NF}' "$build/$name.sta.log")
  internal=$(sed -n '/^register to register/,$p' "$build/$name.sta.log" | awk '/slack \(/ {print $1; exit}')
  if [ -z "$cells" ] || [ -z "$slack" ]; then
    echo "$name: no cell count or slack, see $build"
    exit 1
  fi
  gates=$(grep -c ICGx1_ASAP7_75t_R "$build/$name.v" || true)
  echo "$name ASAP7 RVT SS: $cells cells ($gates clock gates), worst slack $slack ps, register to register $internal ps (no wires, ideal clock)"
done
