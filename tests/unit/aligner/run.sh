#!/usr/bin/env bash
# Aligner unit test. Run from the repository root: tests/unit/aligner/run.sh
# With the argument "mutants" it runs the mutants of mutants.tsv instead,
# each of which must make the bench fail.
set -u
source "$(dirname "$0")/../common/common.sh"

here=tests/unit/aligner
unit_build unit_aligner
require_tools verilator iverilog vvp python3
python3 "$here/make_vectors.py" "$build/vectors" || give_up "vector generation"

sources=(
  rtl/clock_gate.sv
  "$icg_model"
  rtl/cordic_prerotate.sv
  rtl/cordic_stage.sv
  rtl/cordic_pipeline.sv
  rtl/aligner_correlator.sv
  rtl/aligner.sv
  "$here/tb_aligner.sv"
)

build_bench() {
  local dir=$1
  shift
  verilator --binary --timing --assert -j 2 --build-jobs 2 -Wno-fatal -Wno-DECLFILENAME \
    -Wno-TIMESCALEMOD -Wno-UNUSEDSIGNAL -Wno-WIDTHEXPAND --top-module tb_aligner \
    -Mdir "$dir" "$@" >"$dir.build.log" 2>&1
}

if [[ ${1:-} == mutants ]]; then
  passed=0
  failed=0
  while IFS=$'\t' read -r name file original replacement simulator; do
    [[ -z $name || $name == \#* ]] && continue
    dir=$build/mutants/$name
    mkdir -p "$dir/rtl"
    for source in "${sources[@]}"; do
      [[ $source == rtl/* ]] && cp "$source" "$dir/rtl/"
    done
    ORIGINAL=$original REPLACEMENT=$replacement python3 - "$dir/$file" <<'PY' || {
import os, sys
path = sys.argv[1]
text = open(path).read()
if text.count(os.environ["ORIGINAL"]) != 1:
    sys.exit("the original line is not found exactly once")
open(path, "w").write(text.replace(os.environ["ORIGINAL"], os.environ["REPLACEMENT"]))
PY
      echo "FAIL mutant $name: cannot apply it to $file"
      failed=$((failed + 1))
      continue
    }
    mutated=()
    for source in "${sources[@]}"; do
      if [[ $source == rtl/* ]]; then mutated+=("$dir/$source"); else mutated+=("$source"); fi
    done
    if [[ ${simulator:-} == icarus ]]; then
      if ! iverilog -g2012 -o "$dir/tb_aligner.vvp" -s tb_aligner "${mutated[@]}" >"$dir/obj.build.log" 2>&1; then
        echo "FAIL mutant $name: does not build (see $dir/obj.build.log)"
        failed=$((failed + 1))
        continue
      fi
      timeout 900 vvp -n "$dir/tb_aligner.vvp" +vectors="$build/vectors" >"$dir.log" 2>&1
    else
      if ! build_bench "$dir/obj" "${mutated[@]}"; then
        echo "FAIL mutant $name: does not build (see $dir/obj.build.log)"
        failed=$((failed + 1))
        continue
      fi
      timeout 600 "$dir/obj/Vtb_aligner" +vectors="$build/vectors" >"$dir.log" 2>&1
    fi
    if grep -q "^PASS tb_aligner" "$dir.log"; then
      echo "FAIL mutant $name survived"
      failed=$((failed + 1))
    else
      echo "PASS mutant $name killed: $(grep -m1 -E "ERROR|Assertion|FAIL" "$dir.log" | cut -c1-100)"
      passed=$((passed + 1))
    fi
  done <"$here/mutants.tsv"
  echo "$passed passed, $failed failed"
  [[ $failed -eq 0 ]]
  exit
fi

build_bench "$build/obj" "${sources[@]}" || give_up "tb_aligner does not build (see $build/obj.build.log)"

# The same bench in Icarus, four-state, for unknown outputs
iverilog -g2012 -o "$build/tb_aligner.vvp" -s tb_aligner "${sources[@]}" >"$build/icarus.build.log" 2>&1 ||
  give_up "tb_aligner does not build in Icarus (see $build/icarus.build.log)"

# name, expectation, plusargs. The "fail" run corrupts one expected bit and
# passes only when the comparison catches it.
runs=(
  "sets pass"
  "sets_icarus pass"
  "reset_mid_set pass +reset_at=14000"
  "corrupted_expectation fail +inject=flip"
)

passed=0
failed=0
for entry in "${runs[@]}"; do
  read -r name expect args <<<"$entry"
  log=$build/$name.log
  if [[ $name == *_icarus ]]; then
    timeout 900 vvp -n "$build/tb_aligner.vvp" +vectors="$build/vectors" ${args:-} >"$log" 2>&1
  else
    timeout 600 "$build/obj/Vtb_aligner" +vectors="$build/vectors" ${args:-} >"$log" 2>&1
  fi
  status=$?
  if [[ $expect == pass ]]; then
    expect_pass "$name" tb_aligner "$log" $status "^(set [0-9]|reset at|[a-z_]+: )"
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
