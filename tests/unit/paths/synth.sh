#!/usr/bin/env bash
# Generic yosys synthesis of path_estimator for cell counts, whole and by
# submodule. Run from the repository root.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${FULMAR_BUILD:-$root/build}/unit_paths2/synth
mkdir -p "$build"
cd "$root"

yosys -q -l "$build/path_estimator.log" -p "
  read_slang tests/unit/common/icg_blackbox.sv rtl/clock_gate.sv rtl/path_*.sv --top path_estimator
  synth -top path_estimator
  tee -o $build/path_estimator.hier.stat stat
  flatten
  synth -top path_estimator -run fine:
  tee -o $build/path_estimator.stat stat
" > /dev/null
cells=$(awk '/cells$/ {print $1; exit}' "$build/path_estimator.stat")
flops=$(grep -E '\$_S?DFF' "$build/path_estimator.stat" | awk '{sum += $1} END {print sum + 0}')
if [ -z "$cells" ]; then
  echo "path_estimator: no cell count in $build/path_estimator.stat"
  exit 1
fi
printf 'path_estimator %6s cells, %5s flops\n' "$cells" "$flops"
