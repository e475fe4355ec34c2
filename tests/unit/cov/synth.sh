#!/usr/bin/env bash
# Generic yosys synthesis of cov_engine for cell counts, LANES 2 and 4 by
# default. Run from the repository root.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${FULMAR_BUILD:-$root/build}/unit_cov/synth
lanes_list=${COV_LANES:-"2 4"}
mkdir -p "$build"
cd "$root"

for lanes in $lanes_list; do
  name=cov_engine_lanes_$lanes
  yosys -q -l "$build/$name.log" -p "
    read_slang tests/unit/common/icg_blackbox.sv rtl/clock_gate.sv rtl/cov_*.sv --top cov_engine -G LANES=$lanes
    synth -top cov_engine
    chformal -remove
    opt_clean
    tee -o $build/$name.stat stat
  " > /dev/null
  cells=$(awk '/cells$/ {print $1; exit}' "$build/$name.stat")
  flops=$(grep -E '\$_S?DFF' "$build/$name.stat" | awk '{sum += $1} END {print sum + 0}')
  if [ -z "$cells" ]; then
    echo "$name: no cell count in $build/$name.stat"
    exit 1
  fi
  printf '%-22s %6s cells, %5s flops\n' "$name" "$cells" "$flops"
done
