#!/usr/bin/env bash
# ASAP7 cell count of path_estimator: yosys synthesis with the default
# Brent-Kung adders, mapped onto RVT slow-corner cells. With BREAKDOWN=1 a
# second, hierarchical run gives the count of each submodule.
# Run from the repository root: tests/unit/paths/synth_asap7.sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${FULMAR_BUILD:-$root/build}/unit_paths2/synth_asap7
sources_dir=${RTL_DIR:-$root/rtl}
mkdir -p "$build"
cd "$root"

command -v yosys >/dev/null || { echo "FAIL: yosys not found"; exit 1; }
source tests/unit/common/asap7.sh
unpack_liberty "$build" RVT

sources="tests/unit/common/icg_blackbox.sv $sources_dir/clock_gate.sv $(ls "$sources_dir"/path_*.sv | tr '\n' ' ')"

yosys -q -l "$build/path_estimator.log" -p "
  read_slang $sources --top path_estimator
  hierarchy -top path_estimator
  chformal -remove
  synth -top path_estimator -flatten
  dfflibmap -liberty $seq_lib $dont_use -dont_use SDF* -dont_use ICG*
  abc -D 1041.6 $liberty_args $dont_use
  opt_clean -purge
  tee -o $build/path_estimator.stat stat $liberty_args
" >/dev/null

cells=$(awk '/cells$/ {print $1; exit}' "$build/path_estimator.stat")
flops=$(grep -E '^ +[0-9]+ +[0-9.E+-]+ +(DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7' "$build/path_estimator.stat" |
  awk '{sum += $1} END {print sum + 0}')
area=$(awk '/Chip area/ {print $NF; exit}' "$build/path_estimator.stat")
if [[ -z $cells || $flops -eq 0 ]]; then
  echo "FAIL: no cell or flop count in $build/path_estimator.stat"
  exit 1
fi
printf 'path_estimator ASAP7 %6s cells, %5s flops, %s um2\n' "$cells" "$flops" "$area"

if [[ ${BREAKDOWN:-0} == 1 ]]; then
  yosys -q -l "$build/hierarchy.log" -p "
    read_slang $sources --top path_estimator --keep-hierarchy
    hierarchy -top path_estimator
    chformal -remove
    synth -top path_estimator
    dfflibmap -liberty $seq_lib $dont_use -dont_use SDF* -dont_use ICG*
    abc -D 1041.6 $liberty_args $dont_use
    opt_clean -purge
    tee -o $build/hierarchy.stat stat $liberty_args
  " >/dev/null
  awk '/^=== / {module = $2} /cells$/ && module != "" {printf "  %-24s %6s cells\n", module, $1; module = ""}' \
    "$build/hierarchy.stat"
fi
