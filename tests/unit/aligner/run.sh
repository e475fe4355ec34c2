#!/usr/bin/env bash
# Aligner unit test. Run from the repository root: tests/unit/aligner/run.sh
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/aligner
build=${FULMAR_BUILD:-$root/build}/unit_aligner
mkdir -p "$build"
cd "$root"

for tool in verilator python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

python3 "$here/make_vectors.py" "$build/vectors" || {
  echo "FAIL: vector generation"
  echo "0 passed, 1 failed"
  exit 1
}

sources=(
  rtl/clock_gate.sv
  tests/unit/datapath/ICGx1_ASAP7_75t_R.sv
  rtl/cordic_prerotate.sv
  rtl/cordic_stage.sv
  rtl/cordic_pipeline.sv
  rtl/aligner_correlator.sv
  rtl/aligner.sv
  "$here/tb_aligner.sv"
)

verilator --binary --timing --assert -j 2 --build-jobs 2 -Wno-fatal -Wno-DECLFILENAME \
  -Wno-TIMESCALEMOD -Wno-UNUSEDSIGNAL -Wno-WIDTHEXPAND --top-module tb_aligner \
  -Mdir "$build/obj" "${sources[@]}" >"$build/build.log" 2>&1 || {
  echo "FAIL: tb_aligner does not build (see $build/build.log)"
  echo "0 passed, 1 failed"
  exit 1
}

# name, expectation, plusargs. The "fail" run corrupts one expected bit and
# passes only when the comparison catches it.
runs=(
  "sets pass"
  "reset_mid_set pass +reset_at=11000"
  "corrupted_expectation fail +inject=flip"
)

passed=0
failed=0
for entry in "${runs[@]}"; do
  read -r name expect args <<<"$entry"
  log=$build/$name.log
  timeout 600 "$build/obj/Vtb_aligner" +vectors="$build/vectors" ${args:-} >"$log" 2>&1
  status=$?
  if [[ $expect == pass ]]; then
    if [[ $status -eq 0 ]] && grep -q "^PASS tb_aligner" "$log" && ! grep -q "Assertion failed" "$log"; then
      echo "PASS $name"
      grep -E "^(set [0-9]|reset at|[a-z_]+: )" "$log" | sed 's/^/  /'
      passed=$((passed + 1))
    else
      echo "FAIL $name (see $log)"
      grep -m5 -E "ERROR|Assertion|FAIL" "$log"
      failed=$((failed + 1))
    fi
  else
    if grep -q "^FAIL tb_aligner" "$log" && grep -q "^mismatches: 1$" "$log"; then
      echo "PASS $name: the comparison caught the corrupted bit"
      passed=$((passed + 1))
    else
      echo "FAIL $name: the corrupted bit was not caught (see $log)"
      failed=$((failed + 1))
    fi
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
