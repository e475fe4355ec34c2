#!/usr/bin/env bash
# Scan shift through every chain of a netlist: scripts/check_scan_shift.sh NETLIST CHAINS
set -u

cd "$(dirname "$0")/.."
work=${SCAN_SHIFT_BUILD:-build/scan_shift/run}
liberty=${SCAN_SHIFT_LIBERTY:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM}
icg_model=tests/unit/common/ICGx1_ASAP7_75t_R.sv

give_up() {
  echo "check_scan_shift FAIL: $1"
  exit 1
}

[ $# -eq 2 ] || give_up "usage: $0 NETLIST CHAINS"
for file in "$1" "$2" "$icg_model" tb/fakeram_256x128.sv tests/scan_shift/scan_shift_tb.sv; do
  [ -s "$file" ] || give_up "no file $file"
done
for tool in yosys verilator python3 timeout; do
  command -v "$tool" >/dev/null || give_up "$tool not found"
done
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.v "$work"/*.txt
start=$SECONDS

# Both inputs are copied first, because the flow can rewrite them while we run
netlist=$work/netlist.v
chains=$work/chains.txt
cp "$1" "$netlist" && cp "$2" "$chains" || give_up "cannot copy the inputs into $work"

# Cell models
# read_liberty skips the ICG, whose output has no function in the liberty, so
# the gates get our behavioral model instead, copied to every ICG name the
# netlist uses. Tap, filler and decap cells become empty modules.
libraries=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    found=("$liberty"/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*)
    [ -f "${found[0]}" ] || give_up "no $group $vt TT liberty file in $liberty"
    libraries+=("${found[0]}")
  done
done
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $work/cells.v" \
  >/dev/null 2>&1 || give_up "yosys could not write the cell models, see $work/cells.log"

grep -oE '^ *ICGx[0-9]+_ASAP7_75t_(R|L|SL) ' "$netlist" | sort -u | while read -r gate; do
  sed "s/\bICGx1_ASAP7_75t_R\b/$gate/" "$icg_model"
done > "$work/icg.v"
grep -oE '^ *(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL) ' "$netlist" | sort -u | while read -r cell; do
  printf 'module %s ();\nendmodule\n' "$cell"
done > "$work/physical.v"
echo "cell models: $(grep -c '^module' "$work/cells.v") from liberty, $(grep -c '^module' "$work/icg.v") ICG," \
  "$(grep -c '^module' "$work/physical.v") empty ($((SECONDS - start)) s)"

# Structure
failed=()
python3 tests/scan_shift/scan_shift.py structure "$netlist" "$chains" | tee "$work/structure.log"
status=${PIPESTATUS[0]}
[ $status -le 1 ] || give_up "cannot read the netlist or the chains"
[ $status -eq 0 ] || failed+=(structure)
echo "structure: $((SECONDS - start)) s"

# Shift runs
# Verilator has no unknown value, so every run starts from its own random
# state instead and a scan_out bit that differs between runs counts as
# unknown. The runs shift twice the longest chain plus 64 cycles, so that
# every chain repeats at least its own length of the stream after the flush.
longest=$(awk '{count[$1]++} END {for (bit in count) if (count[bit] > most) most = count[bit]; print most + 0}' "$chains")
[ "$longest" -gt 0 ] || give_up "no flop in $chains"
cycles=$((2 * longest + 64))
seeds=(1 2 3)

rm -rf "$work/obj"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
     --x-initial unique --x-assign unique -O1 -j 4 --threads 1 \
     --top-module scan_shift_tb -Mdir "$work/obj" -o shift \
     tests/scan_shift/scan_shift_tb.sv "$netlist" tb/fakeram_256x128.sv \
     "$work/cells.v" "$work/icg.v" "$work/physical.v" >"$work/build.log" 2>&1; then
  grep -m20 -E "%Error|error" "$work/build.log"
  give_up "verilator, see $work/build.log"
fi
echo "build: $((SECONDS - start)) s"

traces=()
for seed in "${seeds[@]}"; do
  log=$work/run_$seed.log
  timeout 600 "$work/obj/shift" +cycles=$cycles +trace="$work/trace_$seed.txt" \
    +verilator+rand+reset+2 +verilator+seed+$seed >"$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q "^SCAN DONE $cycles cycles" "$log" || grep -qE "^(%Error|SCAN ERROR)" "$log"; then
    tail -20 "$log"
    give_up "shift run with seed $seed ended with status $status, see $log"
  fi
  traces+=("$work/trace_$seed.txt")
done
echo "shift runs: ${#seeds[@]} of $cycles cycles, $((SECONDS - start)) s"

python3 tests/scan_shift/scan_shift.py report "$chains" $cycles "${traces[@]}" | tee "$work/report.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || failed+=(simulation)

if [ ${#failed[@]} -gt 0 ]; then
  give_up "${failed[*]} ($1, $((SECONDS - start)) s)"
fi
echo "check_scan_shift PASS: 16 chains, $longest flops in the longest, $cycles shift cycles ($1, $((SECONDS - start)) s)"
