#!/usr/bin/env bash
# Cell counts of the solver without path_estimator: generic yosys synthesis,
# and a mapping onto ASAP7 RVT slow-corner cells.
# Run from the repository root: tests/unit/solver/synth.sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_solver}/synth
platform=${ASAP7_PLATFORM:-/opt/orfs/flow/platforms/asap7}
mkdir -p "$build"
cd "$root"

[[ -d $platform/lib/NLDM ]] || { echo "FAIL: no ASAP7 platform at $platform"; exit 1; }
nldm=$platform/lib/NLDM
for group in AO OA SIMPLE; do
  [[ -s $build/$group.lib ]] || zcat "$nldm/asap7sc7p5t_${group}_RVT_SS_nldm_211120.lib.gz" >"$build/$group.lib"
done
[[ -s $build/INVBUF.lib ]] || zcat "$nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" >"$build/INVBUF.lib"
cp "$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$build/SEQ.lib"
liberty_args=""
for lib in SEQ SIMPLE AO OA INVBUF; do liberty_args="$liberty_args -liberty $build/$lib.lib"; done

# path_estimator and the ICG cell are black boxes here
cat >"$build/black_boxes.sv" <<'SV'
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
endmodule

(* blackbox *)
module path_estimator (
  input  logic         clk, rst, test_se,
  input  logic         start,
  input  logic [2:0]   num_paths,
  output logic [1:0]   ev_col,
  output logic [2:0]   ev_row,
  input  logic [35:0]  ev_data,
  output logic         sr_en, output logic [7:0] sr_addr,
  input  logic [127:0] sr_data,
  output logic         done,
  output logic [63:0]  path_delay,
  output logic [143:0] path_phase,
  output logic [31:0]  path_amp
);
endmodule
SV

sources="$build/black_boxes.sv rtl/clock_gate.sv rtl/pencil_solver.sv $(ls rtl/solver_*.sv rtl/jacobi_*.sv | tr '\n' ' ')"

for top in pencil_solver jacobi_core; do
  yosys -q -l "$build/$top.generic.log" -p "
    read_slang $sources --top $top
    hierarchy -top $top
    chformal -remove
    synth -top $top -flatten
    tee -o $build/$top.generic.stat stat
  " >/dev/null
  yosys -q -l "$build/$top.asap7.log" -p "
    read_slang $sources --top $top
    hierarchy -top $top
    chformal -remove
    synth -top $top -flatten
    dfflibmap -liberty $build/SEQ.lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
    abc -D 1041 $liberty_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
    opt_clean -purge
    tee -o $build/$top.asap7.stat stat $liberty_args
  " >/dev/null
  generic=$(awk '/cells$/ {print $1; exit}' "$build/$top.generic.stat")
  flops=$(grep -E '\$_S?DFF' "$build/$top.generic.stat" | awk '{sum += $1} END {print sum + 0}')
  mapped=$(awk '/cells$/ {print $1; exit}' "$build/$top.asap7.stat")
  area=$(awk '/Chip area/ {print $NF; exit}' "$build/$top.asap7.stat")
  printf '%-14s generic %6s cells (%5s flops), ASAP7 %6s cells, %s um2\n' \
    "$top" "$generic" "$flops" "$mapped" "$area"
done
