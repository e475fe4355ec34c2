#!/usr/bin/env bash
# Generic yosys cell counts of unit modules, the ICG cell kept as a black box:
#   tests/unit/common/synth.sh --build NAME --sources "FILES" [--black-box FILE]
#     [--macro] [--keep-formal] [--asap7] MODULE[:PARAMETER=VALUE]...
# --macro adds the SRAM black box, --keep-formal counts the assertion cells as
# well, --asap7 adds a mapping onto ASAP7 RVT slow-corner cells.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

black_boxes=tests/unit/common/icg_blackbox.sv
remove_formal="chformal -remove"
asap7=0
sources=""
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --build) build=${FULMAR_BUILD:-$root/build}/$2/synth; shift 2 ;;
    --sources) sources=$2; shift 2 ;;
    --black-box) black_boxes="$black_boxes $2"; shift 2 ;;
    --macro) black_boxes="$black_boxes tests/unit/common/fakeram_blackbox.sv"; shift ;;
    --keep-formal) remove_formal=""; shift ;;
    --asap7) asap7=1; shift ;;
    *) echo "FAIL: unknown option $1"; exit 1 ;;
  esac
done
[[ -n ${build:-} && -n $sources && $# -gt 0 ]] || { echo "FAIL: build folder, sources and modules are required"; exit 1; }
mkdir -p "$build"

command -v yosys >/dev/null || { echo "FAIL: yosys not found"; exit 1; }
if [[ $asap7 == 1 ]]; then
  source tests/unit/common/asap7.sh
  unpack_liberty "$build" RVT
fi

status=0
for spec in "$@"; do
  top=${spec%%:*}
  unit=${spec//[:=]/_}
  parameters=""
  if [[ $spec == *:* ]]; then parameters="-G ${spec#*:}"; fi
  elaborate="
    read_slang $black_boxes $sources --top $top $parameters
    hierarchy -top $top
    $remove_formal
    synth -top $top -flatten"

  yosys -q -l "$build/$unit.log" -p "
    $elaborate
    tee -o $build/$unit.stat stat
  " >/dev/null || {
    echo "FAIL: $unit synthesis (see $build/$unit.log)"
    status=1
    continue
  }
  cells=$(awk '/cells$/ {print $1; exit}' "$build/$unit.stat")
  flops=$(grep -E '\$_S?DFF' "$build/$unit.stat" | awk '{sum += $1} END {print sum + 0}')
  if [[ -z $cells ]]; then
    echo "FAIL: no cell count in $build/$unit.stat"
    status=1
    continue
  fi
  summary=$(printf '%-22s %6s cells, %5s flops' "$unit" "$cells" "$flops")

  if [[ $asap7 == 1 ]]; then
    yosys -q -l "$build/$unit.asap7.log" -p "
      $elaborate
      dfflibmap -liberty $seq_lib $dont_use -dont_use SDF* -dont_use ICG*
      abc -D 1041 $liberty_args $dont_use
      opt_clean -purge
      tee -o $build/$unit.asap7.stat stat $liberty_args
    " >/dev/null || {
      echo "FAIL: $unit ASAP7 mapping (see $build/$unit.asap7.log)"
      status=1
      continue
    }
    mapped=$(awk '/cells$/ {print $1; exit}' "$build/$unit.asap7.stat")
    area=$(awk '/Chip area/ {print $NF; exit}' "$build/$unit.asap7.stat")
    if [[ -z $mapped ]]; then
      echo "FAIL: no cell count in $build/$unit.asap7.stat"
      status=1
      continue
    fi
    summary="$summary, ASAP7 RVT $(printf '%6s' "$mapped") cells, $area um2"
  fi
  echo "$summary"
done
exit $status
