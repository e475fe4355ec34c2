#!/bin/bash
# Top-level bench runs with the covariance engine at three and four lanes.
# At four lanes the solver is the slower engine, so sets are admitted on the
# release of their aperture buffer; the runs check that no set is stitched
# into a buffer that the angle step still reads (aperture store assertions)
# and that every result word still matches the model.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/lanes
mkdir -p "$build"
icg=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
status=0

for lanes in ${LANES_LIST:-3 4}; do
  work=$build/lanes_$lanes
  rm -rf "$work"
  mkdir -p "$work"

  # The bench never overrides the design's parameters, so the top is copied
  # with another default.
  sed "s/parameter int LANES = 2/parameter int LANES = $lanes/" rtl/fulmar_dae.sv >"$work/fulmar_dae.sv"
  grep -q "LANES = $lanes" "$work/fulmar_dae.sv" || { echo "FAIL: LANES default not found"; exit 1; }
  files=$(python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if not f.endswith('fulmar_dae.sv')))")
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      --top-module fulmar_tb -j 2 -Mdir "$work/obj" -o sim \
      $files "$work/fulmar_dae.sv" tb/fakeram_256x128.sv tb/fulmar_tb.sv "$icg" >"$build/build_$lanes.log" 2>&1; then
    echo "FAIL: LANES=$lanes does not build (see $build/build_$lanes.log)"
    status=1
    continue
  fi
  for run in workload backpressure; do
    log=$build/lanes_${lanes}_$run.log
    timeout 600 "$work/obj/sim" +test=$run >"$log" 2>&1
    if [ "$(tail -n 20 "$log" | grep -c '^BENCH PASS')" -eq 1 ] && ! grep -q 'BENCH FAIL\|Assertion failed\|%Error' "$log"; then
      echo "pass: LANES=$lanes +test=$run, $(grep -m1 'FIGURE fix_latency_cycles' "$log")"
    else
      echo "FAIL: LANES=$lanes +test=$run (see $log)"
      status=1
    fi
  done
done
exit $status
