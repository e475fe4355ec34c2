#!/usr/bin/env bash
# Covariance engine unit test: LANES 1 to 4 against the model in Verilator,
# LANES 2 in Icarus (four-state), then mutants that the test must reject.
# Run from the repository root.
set -u
source "$(dirname "$0")/../common/common.sh"

unit_build unit_cov
lanes_list=${COV_LANES:-"1 2 3 4"}
here="$root/tests/unit/cov"
rtl_files=("$root"/rtl/cov_*.sv "$root/rtl/clock_gate.sv")
passed=0
failed=0

python3 "$here/make_cases.py" --out "$build/cases" || exit 1

# build_and_run NAME LANES RTL_DIR [PLUSARG]: prints the run log, returns 0 on
# a clean pass, 1 on a failed test and 2 when the build fails
build_and_run() {
  local name=$1 lanes=$2 rtl_dir=$3 plusarg=${4:-}
  local work="$build/$name"
  rm -rf "$work"
  mkdir -p "$work"
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-INITIALDLY \
      -GLANES="$lanes" --top-module cov_tb -Mdir "$work/obj" -o cov_tb \
      "$here/cov_tb.sv" "$icg_model" "$rtl_dir"/cov_*.sv \
      "$root/rtl/clock_gate.sv" > "$work/build.log" 2>&1; then
    echo "$name: build failed, see $work/build.log"
    return 2
  fi
  timeout 600 "$work/obj/cov_tb" +cases="$build/cases" $plusarg > "$work/run.log" 2>&1
  grep -E "^(set|hand-off|reset|FIGURE|ERROR|cov_lanes)|Assertion|%Error" "$work/run.log" | head -40
  grep -qE "^cov_lanes_$lanes: [0-9]+ passed, 0 failed$" "$work/run.log" \
    && ! grep -qE "ERROR|Assertion|%Error" "$work/run.log" && return 0
  return 1
}

for lanes in $lanes_list; do
  if build_and_run "lanes_$lanes" "$lanes" "$root/rtl"; then
    passed=$((passed + 1))
  else
    echo "lanes_$lanes: FAILED"
    failed=$((failed + 1))
  fi
done

# Reset in the middle of a set, then the whole run again
if build_and_run "lanes_2_reset" 2 "$root/rtl" +reset_at=3000; then
  passed=$((passed + 1))
else
  echo "lanes_2_reset: FAILED"
  failed=$((failed + 1))
fi

# Four-state run
work="$build/icarus_lanes_2"
mkdir -p "$work"
if iverilog -g2012 -o "$work/cov_tb" -s cov_tb -P cov_tb.LANES=2 "$here/cov_tb.sv" \
    "$icg_model" "${rtl_files[@]}" > "$work/build.log" 2>&1 \
    && timeout 900 vvp -n "$work/cov_tb" +cases="$build/cases" > "$work/run.log" 2>&1 \
    && grep -qE "^cov_lanes_2: [0-9]+ passed, 0 failed$" "$work/run.log" \
    && ! grep -qE "ERROR" "$work/run.log"; then
  echo "icarus_lanes_2: $(grep -E '^cov_lanes_2:' "$work/run.log")"
  passed=$((passed + 1))
else
  grep -E "ERROR|error|cov_lanes" "$work/build.log" "$work/run.log" | head -20
  echo "icarus_lanes_2: FAILED"
  failed=$((failed + 1))
fi

# Each mutant is one edit of a copy of the RTL and must make the test fail.
mutants=(
  "late_read|cov_control.sv|s/(slot == SLOT_BITS'(SLOTS - 4))/(slot == SLOT_BITS'(SLOTS - 3))/"
  "slot_repeat|cov_control.sv|s/slot <= slot + SLOT_BITS'(1);/slot <= slot + SLOT_BITS'(offset[0]);/"
  "bias|cov_lane.sv|s/-884 \\* PRODUCT_BIAS/-883 * PRODUCT_BIAS/"
  "start_while_held|cov_control.sv|s/cov_ready \\& ~busy \\& ~held/cov_ready \\& ~busy/"
  "remaining|cov_control.sv|s/16'(TOTAL - 1)/16'(TOTAL - 2)/"
  "booth_one|cov_booth.sv|s/one\\[k\\]      = bits\\[2 \\* k + 1\\] ^/one[k]      = bits[2 * k + 1] |/"
  "carry_drop|cov_accumulate.sv|s/ + 22'(low_carry_q)//"
  "imag_no_restart|cov_lane.sv|s/imag_start = read_first ? ACCUMULATOR_START : bank_imag/imag_start = bank_imag/"
)
for entry in "${mutants[@]}"; do
  IFS='|' read -r name file edit <<< "$entry"
  dir="$build/mutant_rtl/$name"
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$root"/rtl/cov_*.sv "$dir/"
  sed -i "$edit" "$dir/$file"
  if cmp -s "$dir/$file" "$root/rtl/$file"; then
    echo "mutant $name: edit did not apply"
    failed=$((failed + 1))
    continue
  fi
  build_and_run "mutant_$name" 2 "$dir" > "$build/mutant_$name.summary"
  case $? in
    0)
      echo "mutant $name: survived"
      failed=$((failed + 1))
      ;;
    1)
      echo "mutant $name: rejected, $(grep -m1 -E "ERROR|Assertion|%Error|: not|failed" "$build/mutant_$name/run.log")"
      passed=$((passed + 1))
      ;;
    *)
      echo "mutant $name: does not build"
      failed=$((failed + 1))
      ;;
  esac
done

echo "cov_unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
