#!/usr/bin/env bash
# Generic yosys cell counts of each datapath unit, run from the repository root
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${FULMAR_BUILD:-$root/build}/unit_datapath/synth
mkdir -p "$build"
cd "$root"

# The macro and the ICG cell are black boxes here.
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

for unit in hop_ingest hop_store stitcher aperture_store; do
  yosys -q -l "$build/$unit.log" -p "
    read_slang $build/black_boxes.sv rtl/clock_gate.sv rtl/sram_256x128.sv rtl/$unit.sv --top $unit
    hierarchy -top $unit
    chformal -remove
    synth -top $unit -flatten
    tee -o $build/$unit.stat stat
  " >/dev/null
  cells=$(awk '/cells$/ {print $1; exit}' "$build/$unit.stat")
  flops=$(grep -E '\$_S?DFF' "$build/$unit.stat" | awk '{sum += $1} END {print sum + 0}')
  printf '%-15s %6s cells, %5s flops\n' "$unit" "$cells" "$flops"
done
