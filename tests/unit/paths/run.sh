#!/usr/bin/env bash
# path_estimator unit test: RTL against model/paths.py bit for bit, cycle
# counts against the set budget, and one run on a corrupted expectation that
# must fail. Run from the repository root.
set -euo pipefail
source "$(dirname "$0")/../common/common.sh"

here=tests/unit/paths
unit_build unit_paths2
count=${PATHS_CASES:-16}
mkdir -p "$build/good" "$build/corrupt"

python3 "$here/make_vectors.py" --out "$build/good" --count "$count"
python3 "$here/make_vectors.py" --out "$build/corrupt" --count 3 --corrupt

flags=(--binary --timing -j 2 --threads 1 -O2 --assert -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL
       -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC)
verilator "${flags[@]}" --top-module tb_path_estimator -Mdir "$build/obj" \
  "$here/tb_path_estimator.sv" rtl/path_*.sv rtl/clock_gate.sv "$icg_model" \
  > "$build/build.log" 2>&1

"$build/obj/Vtb_path_estimator" +vectors="$build/good" > "$build/good.log" 2>&1 || true
"$build/obj/Vtb_path_estimator" +vectors="$build/corrupt" > "$build/corrupt.log" 2>&1 || true
cat "$build/good.log"

passed=0
failed=0
line=$(grep -E "^paths: [0-9]+ passed, [0-9]+ failed$" "$build/good.log" | tail -1 || true)
if [[ -n "$line" ]]; then
  passed=$(echo "$line" | sed -E 's/.*: ([0-9]+) passed.*/\1/')
  failed=$(echo "$line" | sed -E 's/.* ([0-9]+) failed$/\1/')
else
  echo "paths: no result line in the testbench log"
  failed=$((failed + 1))
fi

# the corrupted run must report exactly one mismatch
corrupt=$(grep -E "^paths: [0-9]+ passed, [0-9]+ failed$" "$build/corrupt.log" | tail -1 || true)
if [[ "$corrupt" == "paths: 3 passed, 1 failed" ]]; then
  echo "corrupted expectation detected"
  passed=$((passed + 1))
else
  echo "corrupted expectation not detected: ${corrupt:-no result line}"
  failed=$((failed + 1))
fi

echo "paths: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
