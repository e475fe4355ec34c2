#!/usr/bin/env bash
# Periphery unit tests: lint, Verilator simulations, and the negative runs
# that show the checks can fail. Run from the repository root.
#   tests/unit/periphery/run.sh            lint and every testbench
#   tests/unit/periphery/run.sh mutants    also the mutant runs
#   tests/unit/periphery/run.sh synth      also the yosys cell counts
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${PERIPHERY_BUILD:-/var/cache/fulmar-build/unit_periphery}
mkdir -p "$build"
cd "$root"

tests=tests/unit/periphery
passed=0
failed=0

pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

verilate() {
  local top=$1 dir=$2
  shift 2
  verilator --binary --timing -j 2 --threads 1 -O2 --assert --timescale 1ps/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --top-module "$top" -Mdir "$dir" -o sim "$@" > "$dir.build.log" 2>&1
}

# run NAME DIR ARGS...: the simulation must print "PASS NAME" and no ERROR
simulate() {
  local name=$1 dir=$2
  shift 2
  local log="$build/$name.log"
  if ! timeout 600 "$dir/sim" "$@" > "$log" 2>&1; then
    fail "$name (simulation exit, see $log)"
    return
  fi
  grep -E '^(FIGURE|tb_|core )' "$log" | sed 's/^/  /'
  if grep -q "^PASS " "$log" && ! grep -qE "^ERROR|Assertion failed|%Error" "$log"; then
    pass "$name"
  else
    grep -E "^ERROR|Assertion|%Error" "$log" | head -5 | sed 's/^/  /'
    fail "$name"
  fi
}

icg=$tests/ICGx1_ASAP7_75t_R.sv
reg_rtl="rtl/reg_block.sv rtl/reg_core_port.sv rtl/reset_sync.sv rtl/sync_bit.sv rtl/clock_gate.sv"
result_rtl="rtl/result_tx.sv rtl/clock_gate.sv"
mbist_rtl="rtl/mbist.sv rtl/sram_256x128.sv tb/fakeram_256x128.sv rtl/sync_bit.sv rtl/clock_gate.sv"
bypass_rtl="rtl/bypass_pipe.sv rtl/clock_gate.sv"

# Lint. reg_block leaves reg_wdata[31:16] unused, because no register is wider than 16 bits.
for unit in reg_block reg_core_port result_tx mbist bypass_pipe; do
  waiver=""
  [ "$unit" = reg_block ] && waiver="-Wno-UNUSEDSIGNAL"
  if verilator --lint-only -Wall $waiver --top-module $unit rtl/$unit.sv rtl/sync_bit.sv rtl/clock_gate.sv $icg \
       > "$build/lint_$unit.log" 2>&1; then
    pass "lint $unit"
  else
    head -5 "$build/lint_$unit.log"
    fail "lint $unit"
  fi
done


verilate tb_reg_crossing "$build/obj_reg" $tests/tb_reg_crossing.sv $reg_rtl $icg || fail "build tb_reg_crossing"
verilate tb_result_tx "$build/obj_result" $tests/tb_result_tx.sv $result_rtl $icg || fail "build tb_result_tx"
verilate tb_mbist "$build/obj_mbist" $tests/tb_mbist.sv $mbist_rtl $icg || fail "build tb_mbist"
verilate tb_bypass_pipe "$build/obj_bypass" $tests/tb_bypass_pipe.sv $bypass_rtl $icg || fail "build tb_bypass_pipe"

simulate tb_reg_crossing "$build/obj_reg"
simulate tb_reg_crossing_slow_reg "$build/obj_reg" +reg_period_ps=10037 +verilator+seed+7 +soak=200
simulate tb_result_tx "$build/obj_result"
simulate tb_mbist "$build/obj_mbist"
simulate tb_mbist_hop_fault "$build/obj_mbist" '+sram_stuck=g_sram[5]' +expect_fail
simulate tb_mbist_aperture_fault "$build/obj_mbist" '+sram_stuck=g_sram[8]' +expect_fail
simulate tb_bypass_pipe "$build/obj_bypass"

echo "periphery: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
