# Sourced by the unit run scripts. Leaves the shell in the repository root.

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
cd "$root"
icg_model=tests/unit/common/ICGx1_ASAP7_75t_R.sv

# unit_build NAME: sets and makes the build folder, FULMAR_BUILD moves its base
unit_build() {
  build=${FULMAR_BUILD:-$root/build}/$1
  mkdir -p "$build"
}

# give_up MESSAGE: a run that cannot start counts as one failure
give_up() {
  echo "FAIL: $1"
  echo "0 passed, 1 failed"
  exit 1
}

require_tools() {
  local tool
  for tool in "$@"; do
    command -v "$tool" >/dev/null || give_up "$tool not found"
  done
}

# expect_pass NAME BENCH LOG STATUS FIGURES: counts a run that must pass and
# shows the lines of its log that match FIGURES
expect_pass() {
  local name=$1 bench=$2 log=$3 status=$4 figures=$5
  if [[ $status -eq 0 ]] && grep -q "^PASS $bench" "$log" && ! grep -q "Assertion failed" "$log"; then
    echo "PASS $name"
    grep -E "$figures" "$log" | sed 's/^/  /'
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $log)"
    grep -m5 -E "ERROR|Assertion|FAIL" "$log"
    failed=$((failed + 1))
  fi
}
