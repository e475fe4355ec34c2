#!/usr/bin/env bash
# SRAM enables against accesses in the workload run: scripts/check_sram_enable.sh [RTL folder]
set -u

cd "$(dirname "$0")/.."
rtl=${1:-rtl}
work=${SRAM_ENABLE_BUILD:-build/sram_enable/run}
icg=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

for tool in verilator python3 timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "check_sram_enable FAIL: $tool not found"
    exit 1
  fi
done
if [ ! -f "$icg" ]; then
  echo "check_sram_enable FAIL: no ICG cell model at $icg"
  exit 1
fi

# Design files in the order of design.json, taken from the RTL folder given
if ! files=$(python3 -c "
import json, os, sys
names = [os.path.basename(f) for f in json.load(open('design.json'))['files']]
paths = [os.path.join(sys.argv[1], name) for name in names]
missing = [path for path in paths if not os.path.isfile(path)]
if missing:
    sys.exit('missing ' + ' '.join(missing))
print(' '.join(paths))
" "$rtl"); then
  echo "check_sram_enable FAIL: design files"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work/trace"

# Build
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module fulmar_tb -j 2 --threads 1 -O2 -Mdir "$work/obj" -o sim \
    $files tb/fakeram_256x128.sv tb/fulmar_tb.sv "$icg" \
    tests/sram_enable/sram_enable_check.sv tests/sram_enable/sram_enable_bind.sv \
    >"$work/build.log" 2>&1; then
  echo "check_sram_enable FAIL: the bench does not build (see $work/build.log)"
  exit 1
fi

# Run. The error limit lets the run go on past a failed checker assertion, so
# every idle enable is counted; the report fails on any error line.
timeout 900 "$work/obj/sim" +test=workload +sram_trace="$work/trace" +verilator+error+limit+100000 \
  >"$work/workload.log" 2>&1
echo "workload run exit status $?" >>"$work/workload.log"

python3 tests/sram_enable/sram_enable_report.py "$work/workload.log" "$work/trace" \
  tests/cases/expect_workload.hex | tee "$work/report.txt"
exit "${PIPESTATUS[0]}"
