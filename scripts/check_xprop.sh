#!/usr/bin/env bash
# Four-state Icarus run: scripts/check_xprop.sh [--netlist FILE | design files], RTL by default
set -u

cd "$(dirname "$0")/.."
work=${XPROP_BUILD:-build/checks/xprop}
mkdir -p "$work"

# A netlist runs on the kit's RVT cell models and empty tap and filler cells,
# copied under the LVT and SLVT names too, with the kit's ICGx1 replaced by
# our four-state model in each flavour.
if [ "${1:-}" = "--netlist" ]; then
  netlist=${2:-}
  cells=${XPROP_CELLS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
  if [ ! -f "$netlist" ] || [ ! -d "$cells" ]; then
    echo "check_xprop FAIL: no netlist at '$netlist' or no cell models at $cells"
    exit 1
  fi
  if ! python3 - "$cells" "$work/cells.v" <<'PYTHON'
import glob
import re
import sys

primitives = {}
modules = []
for path in sorted(glob.glob(f"{sys.argv[1]}/asap7sc7p5t_*_RVT_TT_*.v")) + [f"{sys.argv[1]}/empty.v"]:
    text = open(path).read()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
        if match.group(1) != "ICGx1_ASAP7_75t_R":
            modules.append(match.group(0))
if not modules or not primitives:
    sys.exit("no cell models found")
with open(sys.argv[2], "w") as out:
    out.write("\n".join(primitives.values()) + "\n")
    for flavour in ("R", "L", "SL"):
        for body in modules:
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body) + "\n")
PYTHON
  then
    echo "check_xprop FAIL: cell models"
    exit 1
  fi
  # The four-state gate model under each flavour's name: the repair may
  # give a gate any flavour (run flow_25: the solver's gate in SLVT)
  for flavour in L SL; do
    sed "s/ICGx1_ASAP7_75t_R\b/ICGx1_ASAP7_75t_$flavour/" tests/xprop/ICGx1_ASAP7_75t_R.sv \
      > "$work/ICGx1_ASAP7_75t_$flavour.sv"
  done
  files=("$netlist" tb/fakeram_256x128.sv tests/xprop/ICGx1_ASAP7_75t_R.sv "$work/ICGx1_ASAP7_75t_L.sv" \
    "$work/ICGx1_ASAP7_75t_SL.sv" "$work/cells.v")
elif [ $# -gt 0 ]; then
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
