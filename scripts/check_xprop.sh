#!/usr/bin/env bash
# Four-state Icarus run: scripts/check_xprop.sh [design files], RTL by default
set -u

cd "$(dirname "$0")/.."
work=${XPROP_BUILD:-build/checks/xprop}
mkdir -p "$work"

if [ $# -gt 0 ]; then
  files=("$@")
elif [ -n "${XPROP_FILES:-}" ]; then
  read -r -a files <<< "$XPROP_FILES"
else
  files=(rtl/*.sv tb/fakeram_256x128.sv tests/xprop/ICGx1_ASAP7_75t_R.sv)
fi

for tool in iverilog vvp timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "check_xprop FAIL: $tool not found"
    exit 1
  fi
done
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "check_xprop FAIL: no file $file"
    exit 1
  fi
done

# Build and run
if ! iverilog -g2012 -o "$work/xprop.vvp" -s xprop_tb tests/xprop/xprop_tb.sv "${files[@]}" \
     >"$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "check_xprop FAIL: iverilog, see $work/build.log"
  exit 1
fi

timeout 1200 vvp -n "$work/xprop.vvp" >"$work/run.log" 2>&1
status=$?
grep -E "^(UNKNOWN|ERROR|read|XPROP)|checks" "$work/run.log"
if [ $status -ne 0 ]; then
  echo "check_xprop FAIL: vvp ended with status $status, see $work/run.log"
  exit 1
fi
if grep -q "^XPROP PASS" "$work/run.log" && ! grep -q "^XPROP FAIL" "$work/run.log"; then
  echo "check_xprop PASS (${#files[@]} design files)"
  exit 0
fi
echo "check_xprop FAIL, see $work/run.log"
exit 1
