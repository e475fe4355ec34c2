#!/usr/bin/env bash
# Periphery unit tests, run from anywhere in the repository:
#   tests/unit/periphery/run.sh           lint and every testbench
#   tests/unit/periphery/run.sh mutants   also the mutants in mutants.tsv, each of which must fail
#   tests/unit/periphery/run.sh synth     also the yosys generic cell counts
set -u
source "$(dirname "$0")/../common/common.sh"

unit_build unit_periphery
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

# Sources of each bench, RTL taken from directory $1
sources() {
  local rtl=$1 bench=$2
  case $bench in
    reg)    echo "$tests/tb_reg_crossing.sv $rtl/reg_block.sv $rtl/reg_core_port.sv $rtl/reset_sync.sv $rtl/sync_bit.sv $rtl/clock_gate.sv $icg_model" ;;
    result) echo "$tests/tb_result_tx.sv $rtl/result_tx.sv $rtl/clock_gate.sv $icg_model" ;;
    mbist)  echo "$tests/tb_mbist.sv $rtl/mbist.sv $rtl/sram_256x128.sv tb/fakeram_256x128.sv $rtl/sync_bit.sv $rtl/clock_gate.sv $icg_model" ;;
    bypass) echo "$tests/tb_bypass_pipe.sv $rtl/bypass_pipe.sv $rtl/clock_gate.sv $icg_model" ;;
  esac
}

top_of() {
  case $1 in
    reg) echo tb_reg_crossing ;;
    result) echo tb_result_tx ;;
    mbist) echo tb_mbist ;;
    bypass) echo tb_bypass_pipe ;;
  esac
}

# verilate BENCH RTL_DIR OBJ_DIR
verilate() {
  verilator --binary --timing -j 2 --threads 1 -O2 --assert --timescale 1ps/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --top-module "$(top_of "$1")" -Mdir "$3" -o sim $(sources "$2" "$1") > "$3.build.log" 2>&1
}

# outcome OBJ_DIR LOG ARGS...: 0 when the bench printed PASS and no error
outcome() {
  local dir=$1 log=$2
  shift 2
  timeout 600 "$dir/sim" "$@" > "$log" 2>&1 || return 1
  grep -q "^PASS " "$log" && ! grep -qE "^ERROR|Assertion failed|%Error" "$log"
}

simulate() {
  local name=$1 dir=$2
  shift 2
  local log="$build/$name.log"
  if outcome "$dir" "$log" "$@"; then
    grep -E '^(FIGURE|tb_|core )' "$log" | sed 's/^/  /'
    pass "$name"
  else
    grep -E "^ERROR|Assertion|%Error" "$log" | head -5 | sed 's/^/  /'
    fail "$name (log in $log)"
  fi
}

# Lint. reg_block leaves reg_wdata[31:16] unused, because no register is wider than 16 bits.
for unit in reg_block reg_core_port result_tx mbist bypass_pipe; do
  waiver=""
  [ "$unit" = reg_block ] && waiver="-Wno-UNUSEDSIGNAL"
  if verilator --lint-only -Wall -Wno-DECLFILENAME $waiver --top-module $unit rtl/$unit.sv rtl/sync_bit.sv \
       rtl/clock_gate.sv $icg_model > "$build/lint_$unit.log" 2>&1; then
    pass "lint $unit"
  else
    head -5 "$build/lint_$unit.log"
    fail "lint $unit"
  fi
done

# Testbenches
for bench in reg result mbist bypass; do
  verilate $bench rtl "$build/obj_$bench" || fail "build $bench (log in $build/obj_$bench.build.log)"
done

simulate tb_reg_crossing "$build/obj_reg"
simulate tb_reg_crossing_slow_reg "$build/obj_reg" +reg_period_ps=10037 +verilator+seed+7 +soak=200 +late=1111010
# More seeds, each with its own register clock and set of late crossing bits
for seed in 11 12 13 14; do
  late=$(python3 -c "import random; random.seed($seed); print(format(random.getrandbits(7), '07b'))")
  simulate tb_reg_crossing_seed_$seed "$build/obj_reg" +verilator+seed+$seed +late=$late \
    +reg_period_ps=$((9990 + seed * 7)) +soak=400
done
simulate tb_result_tx "$build/obj_result"
simulate tb_mbist "$build/obj_mbist"
simulate tb_mbist_hop_fault "$build/obj_mbist" '+sram_stuck=g_sram[5]' +expect_fail
simulate tb_mbist_aperture_fault "$build/obj_mbist" '+sram_stuck=g_sram[8]' +expect_fail
simulate tb_bypass_pipe "$build/obj_bypass"

# Mutants: each must make its bench fail
if [ "${1:-}" = mutants ]; then
  for name in $(grep -v '^#' $tests/mutants.tsv | cut -f1); do
    dir="$build/mutant_$name"
    rm -rf "$dir"
    if ! bench=$(python3 $tests/mutate.py $tests/mutants.tsv "$name" "$dir/rtl"); then
      fail "mutant $name not applied"
      continue
    fi
    if ! verilate "$bench" "$dir/rtl" "$dir/obj"; then
      fail "mutant $name does not build (log in $dir/obj.build.log)"
    elif outcome "$dir/obj" "$dir/sim.log" +soak=120 \
         && { [ "$bench" != reg ] || outcome "$dir/obj" "$dir/sim_late.log" +soak=120 +late=1111010; }; then
      fail "mutant $name survived"
    else
      log="$dir/sim.log"
      grep -qE '^ERROR|Assertion|%Error' "$log" || log="$dir/sim_late.log"
      pass "mutant $name killed: $(grep -m1 -E '^ERROR|Assertion|%Error' "$log" | cut -c1-110)"
    fi
  done
fi

# Generic cell counts, clock gate cell kept as a black box
if [ "${1:-}" = synth ]; then
  for unit in reg_block reg_core_port result_tx mbist bypass_pipe; do
    if yosys -q -p "read_slang rtl/$unit.sv rtl/sync_bit.sv rtl/clock_gate.sv tests/unit/common/icg_blackbox.sv --top $unit; \
                    synth -top $unit -flatten; tee -o $build/synth_$unit.txt stat" > "$build/synth_$unit.log" 2>&1; then
      cells=$(grep -E '^ +[0-9]+ cells$' "$build/synth_$unit.txt" | tail -1 | awk '{print $1}')
      flops=$(grep -E '\$_(S?DFF|DFF)' "$build/synth_$unit.txt" | awk '{s += $1} END {print s + 0}')
      echo "FIGURE cells_$unit $cells (flops $flops)"
      pass "synth $unit"
    else
      fail "synth $unit (log in $build/synth_$unit.log)"
    fi
  done
fi

echo "periphery: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
