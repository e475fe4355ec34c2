#!/usr/bin/env bash
# Datapath unit tests: tests/unit/datapath/run.sh [run name ...]
set -u
source "$(dirname "$0")/../common/common.sh"

here=tests/unit/datapath
unit_build unit_datapath
require_tools verilator iverilog vvp python3
python3 "$here/make_vectors.py" "$build/vectors" --sets 4 --seed 7 || give_up "vector generation"

common=(rtl/clock_gate.sv rtl/sram_256x128.sv tb/fakeram_256x128.sv "$icg_model")

declare -A sources=(
  [tb_stitcher]="rtl/stitcher.sv"
  [tb_hop_ingest]="rtl/hop_ingest.sv rtl/hop_store.sv"
  [tb_aperture_store]="rtl/aperture_store.sv"
  [tb_datapath]="rtl/hop_ingest.sv rtl/hop_store.sv rtl/stitcher.sv rtl/aperture_store.sv"
)

# Each run is: name testbench expectation plusargs. A "fail" run injects a
# protocol violation and passes only when an assertion stops the simulation.
# Names ending in _icarus run the four-state simulator instead of Verilator.
runs=(
  "stitcher tb_stitcher pass"
  "hop_ingest tb_hop_ingest pass"
  "hop_ingest_seed2 tb_hop_ingest pass +verilator+seed+2"
  "hop_ingest_conflict tb_hop_ingest fail +inject=sram_conflict"
  "hop_ingest_release_empty tb_hop_ingest fail +inject=early_release"
  "aperture_store tb_aperture_store pass"
  "aperture_early_write tb_aperture_store fail +inject=early_write"
  "aperture_done_write tb_aperture_store fail +inject=done_write"
  "aperture_shared_read tb_aperture_store fail +inject=shared_read"
  "aperture_early_admit tb_aperture_store fail +inject=early_admit"
  "aperture_early_done tb_aperture_store fail +inject=early_done"
  "aperture_start_unready tb_aperture_store fail +inject=start_unready"
  "aperture_late_cov_read tb_aperture_store fail +inject=late_cov_read"
  "aperture_early_release tb_aperture_store fail +inject=early_release"
  "aperture_early_solver_read tb_aperture_store fail +inject=early_solver_read"
  "datapath tb_datapath pass"
  "datapath_icarus tb_datapath pass"
)

selected=("$@")
passed=0
failed=0

build_icarus() {
  local tb=$1
  iverilog -g2012 -o "$build/$tb.vvp" -s "$tb" "${common[@]}" ${sources[$tb]} "$here/$tb.sv" \
    >"$build/$tb.icarus.log" 2>&1 || {
    echo "FAIL: $tb does not build in Icarus (see $build/$tb.icarus.log)"
    return 1
  }
}

build_tb() {
  local tb=$1
  local dir=$build/$tb
  if [[ -n ${rebuilt[$tb]:-} ]]; then
    return 0
  fi
  verilator --binary --timing --assert -j 2 --build-jobs 2 -Wno-fatal -Wno-DECLFILENAME \
    -Wno-TIMESCALEMOD -Wno-UNUSEDSIGNAL --top-module "$tb" -Mdir "$dir" \
    "${common[@]}" ${sources[$tb]} "$here/$tb.sv" >"$dir.build.log" 2>&1 || {
    echo "FAIL: $tb does not build (see $dir.build.log)"
    return 1
  }
  rebuilt[$tb]=1
}

declare -A rebuilt=()
for entry in "${runs[@]}"; do
  read -r name tb expect args <<<"$entry"
  if [[ ${#selected[@]} -gt 0 ]] && [[ ! " ${selected[*]} " == *" $name "* ]]; then
    continue
  fi
  log=$build/$name.log
  if [[ $name == *_icarus ]]; then
    if ! build_icarus "$tb"; then
      failed=$((failed + 1))
      continue
    fi
    timeout 600 vvp -n "$build/$tb.vvp" +vectors="$build/vectors" ${args:-} >"$log" 2>&1
    status=$?
  else
    if ! build_tb "$tb"; then
      failed=$((failed + 1))
      continue
    fi
    timeout 600 "$build/$tb/V$tb" +vectors="$build/vectors" ${args:-} >"$log" 2>&1
    status=$?
  fi
  if [[ $expect == pass ]]; then
    expect_pass "$name" "$tb" "$log" $status "^[a-z_]+: "
  else
    if grep -q "Assertion failed" "$log"; then
      echo "PASS $name: stopped by the assertion at $(grep -m1 -o "[a-z_]*\.sv:[0-9]*: Assertion failed" "$log" | cut -d: -f1,2)"
      passed=$((passed + 1))
    else
      echo "FAIL $name: the injected violation was not caught (see $log)"
      failed=$((failed + 1))
    fi
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
