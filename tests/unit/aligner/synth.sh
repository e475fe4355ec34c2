#!/usr/bin/env bash
# Generic yosys synthesis of the aligner, for its cell count.
# Run from the repository root: tests/unit/aligner/synth.sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${FULMAR_BUILD:-$root/build}/unit_aligner/synth
mkdir -p "$build"
cd "$root"

# The ICG cell is a black box here.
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

yosys -q -l "$build/aligner.log" -p "
  read_slang $build/black_boxes.sv rtl/clock_gate.sv rtl/cordic_prerotate.sv rtl/cordic_stage.sv \
    rtl/cordic_pipeline.sv rtl/aligner_correlator.sv rtl/aligner.sv --top aligner
  synth -top aligner -flatten
  tee -o $build/aligner.stat stat
" >/dev/null
cells=$(awk '/cells$/ {print $1; exit}' "$build/aligner.stat")
flops=$(grep -E '\$_S?DFF' "$build/aligner.stat" | awk '{sum += $1} END {print sum + 0}')
printf 'aligner %6s cells, %5s flops\n' "$cells" "$flops"
