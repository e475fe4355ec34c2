#!/usr/bin/env bash
# Solver unit tests: Jacobi core and pencil_solver against model/solver.py.
# Run from the repository root. PATHS_MODEL (folder with paths.py) and
# PATH_ESTIMATOR_RTL override model/paths.py and rtl/path_estimator.sv.
set -euo pipefail
source "$(dirname "$0")/../common/common.sh"

here=tests/unit/solver
unit_build unit_solver

estimator=${PATH_ESTIMATOR_RTL:-rtl/path_estimator.sv}
estimator_rtl=("$estimator")
if [[ -z "${PATH_ESTIMATOR_RTL:-}" ]]; then
  estimator_rtl=(rtl/path_*.sv)
fi
paths_args=()
if [[ -n "${PATHS_MODEL:-}" ]]; then
  paths_args=(--paths-model "$PATHS_MODEL")
elif [[ ! -f model/paths.py ]]; then
  echo "solver: model/paths.py is missing, the solver test cannot run"
  echo "solver: 0 passed, 1 failed"
  exit 1
fi
if [[ ! -f "$estimator" ]]; then
  echo "solver: $estimator is missing, the solver test cannot run"
  echo "solver: 0 passed, 1 failed"
  exit 1
fi

python3 "$here/make_vectors.py" --out "$build" "${paths_args[@]}"

flags=(--binary -j 2 --threads 1 -O2 --assert -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL
       -Wno-INITIALDLY -Wno-WIDTHEXPAND)
jacobi_rtl=(rtl/jacobi_*.sv)
solver_rtl=(rtl/pencil_solver.sv rtl/solver_*.sv "${jacobi_rtl[@]}" rtl/clock_gate.sv
            "$icg_model" "${estimator_rtl[@]}")

build_bench() {
  local name=$1
  shift
  if ! verilator "${flags[@]}" --top-module "tb_$name" -Mdir "$build/obj_$name" "$@" \
       > "$build/${name}_build.log" 2>&1; then
    echo "$name: testbench build failed, see $build/${name}_build.log"
    echo "solver unit: 0 passed, 1 failed"
    exit 1
  fi
}

build_bench jacobi "$here/tb_jacobi.sv" "${jacobi_rtl[@]}"
build_bench solver "$here/tb_solver.sv" "${solver_rtl[@]}"

status=0
passed=0
failed=0

run() {
  local name=$1
  shift
  local log="$build/$name.log"
  if "$@" > "$log" 2>&1; then :; fi
  local line
  line=$(grep -E "^[a-z]+: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1 || true)
  grep -E "^FIGURE|^case|^set" "$log" || true
  if [[ -z "$line" ]] || grep -q "%Error" "$log"; then
    echo "$name: no result line or a simulation error, see $log"
    failed=$((failed + 1))
    status=1
    return
  fi
  echo "$line"
  passed=$((passed + $(echo "$line" | sed -E 's/.* ([0-9]+) passed.*/\1/')))
  local f
  f=$(echo "$line" | sed -E 's/.* ([0-9]+) failed$/\1/')
  failed=$((failed + f))
  [[ "$f" == 0 ]] || status=1
}

run jacobi "$build/obj_jacobi/Vtb_jacobi" "+vectors=$build/jacobi_cases.hex"
run solver "$build/obj_solver/Vtb_solver" "+vectors=$build/solver_sets.hex"
run solver_reset "$build/obj_solver/Vtb_solver" "+vectors=$build/solver_sets.hex" "+reset_set=3"

# A corrupted eigenvector expectation must be caught
python3 - "$build/jacobi_cases.hex" "$build/jacobi_bad.hex" <<'PY'
import sys
lines = open(sys.argv[1]).read().split()
lines[-1] = format(int(lines[-1], 16) ^ 1, "x")
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY
"$build/obj_jacobi/Vtb_jacobi" "+vectors=$build/jacobi_bad.hex" > "$build/jacobi_bad.log" 2>&1 || true
if grep -qE "^jacobi: [0-9]+ passed, 1 failed$" "$build/jacobi_bad.log"; then
  echo "corrupted expectation caught"
  passed=$((passed + 1))
else
  echo "corrupted expectation not caught, see $build/jacobi_bad.log"
  failed=$((failed + 1))
  status=1
fi

cd "$root"

# Equal diagonal entries: the angle must be halved
if python3 "$here/equal_diagonal.py"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  status=1
fi

echo "solver unit: $passed passed, $failed failed"
exit $status
