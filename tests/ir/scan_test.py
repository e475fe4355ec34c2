#!/usr/bin/env python3
"""Scanner, cut and window choice of the IR window check on a small made-up dump."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PERIOD = 1000
CYCLES = 900
ALIGNER_BUSY = range(100, 400)
SOLVER_BUSY = range(450, 800)
SOLVER_PEAK = range(600, 620)
MACRO_ACCESSES = range(150, 160)

# Codes: clock, an aligner net on two cell pins, a solver net on one, and the
# macro's clk, ce_in and address
HEADER = """$timescale 1ps $end
 $scope module power_tb $end
  $scope module bench $end
   $scope module dut $end
    $var wire 1 ! clk_core $end
    $scope module u_aligner/_1_ $end
     $var wire 1 a Y $end
    $upscope $end
    $scope module u_aligner/_2_ $end
     $var wire 1 a A $end
    $upscope $end
    $scope module u_pencil_solver/_3_ $end
     $var wire 1 s Y $end
    $upscope $end
    $scope module u_hop_store/g_hop\\[0\\].u_sram/u_mem $end
     $var wire 1 m clk $end
     $var wire 1 e ce_in $end
     $var wire 8 d addr_in [7:0] $end
    $upscope $end
   $upscope $end
  $upscope $end
 $upscope $end
$enddefinitions $end
"""


def write_dump(path):
    # The dump opens on the rising edge of cycle 0.
    lines = [HEADER.rstrip("\n"), "#0", "$dumpvars", "1!", "0a", "0s", "0m", "0e", "b00000000 d", "$end",
             f"#{PERIOD // 2}", "0!"]
    aligner = solver = 0
    for cycle in range(1, CYCLES + 1):
        rise = cycle * PERIOD
        lines.append(f"#{rise}")
        lines.append("1!")
        if cycle - 1 in MACRO_ACCESSES:
            lines.append("1m")
        if cycle in ALIGNER_BUSY:
            aligner ^= 1
            lines.append(f"{aligner}a")
        if cycle in SOLVER_BUSY:
            solver ^= 1
            lines.append(f"{solver}s")
        if cycle in MACRO_ACCESSES:
            lines.append("1e")
            lines.append(f"b{cycle & 0xff:08b} d")
        elif cycle - 1 in MACRO_ACCESSES:
            lines.append("0e")
        lines.append(f"#{rise + PERIOD // 2}")
        lines.append("0!")
        if cycle - 1 in MACRO_ACCESSES:
            lines.append("0m")
        # The solver's busiest stretch toggles twice a cycle.
        if cycle in SOLVER_PEAK:
            solver ^= 1
            lines.append(f"{solver}s")
    lines.append(f"#{(CYCLES + 1) * PERIOD}")
    lines.append("1!")
    path.write_text("\n".join(lines) + "\n")


def run(command):
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"{' '.join(map(str, command))} failed:\n{result.stdout}{result.stderr}")
    return result.stdout


def main():
    build = Path(sys.argv[1])
    build.mkdir(parents=True, exist_ok=True)
    scanner = build / "ir_windows_scan"
    run(["g++", "-O2", "-std=c++20", "-o", scanner, ROOT / "scripts/ir_windows_scan.cpp"])
    dump = build / "made_up.vcd"
    write_dump(dump)
    failures = []
    checks = []

    def expect(what, seen, wanted):
        checks.append(what)
        if seen != wanted:
            failures.append(f"{what}: {seen}, expected {wanted}")

    # Cycle table: the aligner net has two cell pins and the clock one more
    run([scanner, "scan", dump, "clk_core", build / "cycles.tsv"])
    rows = [line.split("\t") for line in (build / "cycles.tsv").read_text().splitlines()]
    header, table = rows[0], rows[1:]
    column = {name: index for index, name in enumerate(header)}
    expect("cycle rows", len(table), CYCLES + 2)
    expect("cycle 200 time", table[200][column["time_ps"]], str(200 * PERIOD))
    expect("aligner pins in cycle 200", int(table[200][column["pins:u_aligner"]]), 2)
    expect("aligner pins in cycle 420", int(table[420][column["pins:u_aligner"]]), 0)
    expect("solver pins in cycle 610", int(table[610][column["pins:u_pencil_solver"]]), 2)
    macro = "u_hop_store/g_hop\\[0\\].u_sram/u_mem"
    accesses = sum(int(row[column[f"accesses:{macro}"]]) for row in table)
    enabled = sum(int(row[column[f"enabled:{macro}"]]) for row in table)
    expect("macro accesses", accesses, len(MACRO_ACCESSES))
    expect("macro enabled cycles", enabled, len(MACRO_ACCESSES))

    # Window choice: one window of each class, inside that unit's busy cycles
    windows = build / "windows.tsv"
    run([sys.executable, ROOT / "scripts/ir_windows.py", "select", "--cycles", build / "cycles.tsv",
         "--macros", "1", "--out", build / "windows", "--windows", windows, "--cut-list", build / "cut.tsv"])
    chosen = {}
    for line in windows.read_text().splitlines()[1:]:
        fields = line.split("\t")
        chosen.setdefault(fields[1], (int(fields[3]), int(fields[4]), fields[9]))
    start, end, accessed = chosen.get("alignment", (0, 0, ""))
    expect("alignment window inside the aligner's busy cycles", ALIGNER_BUSY.start <= start and end <= ALIGNER_BUSY.stop, True)
    expect("macro accessed in the alignment window", accessed, "u_hop_store/g_hop[0].u_sram/u_mem")
    start, end, accessed = chosen.get("solver", (0, 0, ""))
    expect("solver window over its busiest stretch", start <= SOLVER_PEAK.start and SOLVER_PEAK.stop <= end, True)
    expect("macro disabled in the solver window", accessed, "-")

    # Cut: the window starts from the values before its first edge
    cut_list = build / "cut_one.tsv"
    cut_list.write_text(f"one {155 * PERIOD} {165 * PERIOD} {build / 'one.vcd'}\n")
    run([scanner, "cut", dump, cut_list])
    body = (build / "one.vcd").read_text().split("$enddefinitions $end\n", 1)[1].splitlines()
    expect("first lines of the cut", body[:3], [f"#{155 * PERIOD}", "$dumpvars", "0!"])
    expect("address at the cut's start", "b10011010 d" in body[:10], True)
    expect("last time stamp of the cut", body[-1], f"#{165 * PERIOD}")
    expect("clock edges in the cut", sum(line == "1!" for line in body), 10)

    # A cut starting between two steps must stop the scanner.
    cut_list.write_text(f"bad {155 * PERIOD + 7} {165 * PERIOD} {build / 'bad.vcd'}\n")
    bad = subprocess.run([str(scanner), "cut", str(dump), str(cut_list)], capture_output=True, text=True)
    expect("cut off the time steps", bad.returncode, 2)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(checks) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
