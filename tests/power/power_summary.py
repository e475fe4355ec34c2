#!/usr/bin/env python3
"""Power report of the three workloads, with the two ratio checks."""

import argparse
import math
import re
import sys
from pathlib import Path

WORKLOADS = ("workload", "ingest", "idle")
TITLES = {"workload": "full load", "ingest": "ingest and alignment", "idle": "idle"}
KINDS = ("internal", "switching", "leakage", "total")
GROUPS = ("total", "sequential", "combinational", "clock", "macro", "pad")
TARGETS = (("ingest", 0.45), ("idle", 0.15))
MIN_ANNOTATED = 0.95

# Specification estimate of one macro: accessed in every cycle, disabled
MACRO_ACCESSED_MW = 4.0
MACRO_DISABLED_MW = 0.2


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: '{text}' is not finite")
    return value


def read_figures(path):
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    figures = {"macro_enable_duty": {}}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "parasitics" and len(fields) > 1:
            figures[key] = " ".join(fields[1:])
        elif key == "macro_enable_duty" and len(fields) == 3:
            figures[key][fields[1]] = number(fields[2], where)
        elif len(fields) == 2:
            figures[key] = number(fields[1], where)
        else:
            raise Unreadable(f"{where}: unread line '{line}'")
    needed = ["parasitics", "pins_annotated", "pins_unannotated", "clock_buffers", "other_domain_cells"]
    needed += [f"{group}_{kind}" for group in GROUPS for kind in KINDS]
    needed += [f"other_domain_{kind}" for kind in KINDS]
    for key in needed:
        if key not in figures:
            raise Unreadable(f"{path}: no figure {key}")
    if len(figures["macro_enable_duty"]) == 0:
        raise Unreadable(f"{path}: no macro enable duty")
    return figures


def read_window(path):
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    window = {}
    text = path.read_text()
    for match in re.finditer(r"^POWER (\w+) (\S+)$", text, re.MULTILINE):
        window[match.group(1)] = number(match.group(2), f"{path}, {match.group(1)}")
    for key in ("window_start_ns", "window_end_ns", "window_cycles", "bench_errors"):
        if key not in window:
            raise Unreadable(f"{path}: no POWER {key} line")
    errors = [line for line in text.splitlines() if line.startswith(("ERROR", "BENCH FAIL", "%Error"))]
    if window["bench_errors"] != 0 or errors:
        raise Unreadable(f"{path}: the bench failed in the window: {errors[:3]}")
    if window["window_cycles"] <= 0 or window["window_end_ns"] <= window["window_start_ns"]:
        raise Unreadable(f"{path}: empty window")
    return window


def read_bench(path):
    """Verdict of a bench run taken to its end on the netlist."""
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    lines = path.read_text().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"] or any(line.startswith(("ERROR", "%Error")) for line in lines):
        raise Unreadable(f"{path}: the bench did not pass on the netlist {verdicts}")
    return "pass"


def cell_power(figures):
    """Every standard cell, that is everything but the macros, in mW."""
    return {kind: 1e3 * (figures[f"total_{kind}"] - figures[f"macro_{kind}"]) for kind in KINDS}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True, type=Path)
    parser.add_argument("--figures", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    try:
        figures = {run: read_figures(args.figures / f"{run}.figures") for run in WORKLOADS}
        windows = {run: read_window(args.activity / f"{run}.log") for run in WORKLOADS}
        benches = {run: read_bench(args.activity / f"{run}.bench.log") for run in WORKLOADS}
    except Unreadable as problem:
        print(f"POWER ERROR: {problem}", file=sys.stderr)
        return 2

    parasitics = {figures[run]["parasitics"] for run in WORKLOADS}
    if len(parasitics) != 1:
        print(f"POWER ERROR: the runs used different parasitics {parasitics}", file=sys.stderr)
        return 2
    parasitics = parasitics.pop()
    clock_buffers = int(figures["workload"]["clock_buffers"])
    if parasitics == "extracted":
        stage = "routed"
    elif clock_buffers > 0:
        stage = f"placed, clock tree of {clock_buffers} buffers and inverters"
    else:
        stage = "placed, no clock tree"

    lines = []
    lines.append("Fulmar-DAE power of the three workloads")
    lines.append("")
    lines.append(f"database    {args.odb} ({stage}, parasitics: {parasitics})")
    lines.append(f"netlist     {args.netlist}")
    lines.append(f"activity    {args.activity}")
    lines.append("corner      typical Liberty (TT); the SRAM model is typical-only")
    if parasitics != "extracted":
        lines.append("note        placed-database figures, without routed wires")
    lines.append("")

    lines.append("Windows and annotation")
    lines.append(f"{'workload':22} {'start ns':>11} {'end ns':>11} {'cycles':>8} {'length ns':>11} "
                 f"{'pins':>8} {'annotated':>10} {'whole run':>10}")
    problems = []
    for run in WORKLOADS:
        window = windows[run]
        pins = figures[run]["pins_annotated"] + figures[run]["pins_unannotated"]
        share = figures[run]["pins_annotated"] / pins if pins else 0.0
        if share < MIN_ANNOTATED:
            problems.append(f"{run}: {share:.2%} of pins annotated, under {MIN_ANNOTATED:.0%}")
        length = window["window_end_ns"] - window["window_start_ns"]
        lines.append(f"{TITLES[run]:22} {window['window_start_ns']:11.3f} {window['window_end_ns']:11.3f} "
                     f"{int(window['window_cycles']):8d} {length:11.3f} {int(pins):8d} {share:10.2%} "
                     f"{benches[run]:>10}")
    lines.append("Whole run: the same bench run taken to its end on the netlist, without a dump.")
    lines.append("")

    lines.append("Standard-cell power, every cell but the SRAM macros (mW)")
    lines.append(f"{'workload':22} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10} "
                 f"{'clk_byp, clk_reg part':>22}")
    cells = {}
    for run in WORKLOADS:
        cells[run] = cell_power(figures[run])
        other = 1e3 * figures[run]["other_domain_total"]
        lines.append(f"{TITLES[run]:22} " + " ".join(f"{cells[run][kind]:10.3f}" for kind in KINDS)
                     + f" {other:22.3f}")
    lines.append(f"The clk_byp and clk_reg part ({int(figures['workload']['other_domain_cells'])} cells: "
                 "registers on those clocks and the cells of")
    lines.append("u_bypass_pipe, u_byp_reset, u_reg_block and u_reg_reset) is counted in the totals.")
    lines.append("")

    lines.append("SRAM macro power, estimates (mW)")
    lines.append(f"{'workload':22} {'Liberty':>10} {'enabled share':>14} {'4 / 0.2 mW rule':>16}")
    for run in WORKLOADS:
        duties = figures[run]["macro_enable_duty"]
        liberty = 1e3 * figures[run]["macro_total"]
        rule = sum(duty * MACRO_ACCESSED_MW + (1 - duty) * MACRO_DISABLED_MW for duty in duties.values())
        share = sum(duties.values()) / len(duties)
        lines.append(f"{TITLES[run]:22} {liberty:10.3f} {share:14.2%} {rule:16.3f}")
    lines.append(f"Liberty: the typical-only fakeram_256x128 view with the window's activity.")
    lines.append(f"Rule: {MACRO_ACCESSED_MW} mW per macro accessed in every cycle, {MACRO_DISABLED_MW} mW "
                 "disabled, by the share of cycles with ce_in high.")
    lines.append("")

    lines.append("Ratios of standard-cell power to full load")
    full = cells["workload"]["total"]
    missed = False
    for run, limit in TARGETS:
        ratio = cells[run]["total"] / full if full > 0 else math.inf
        verdict = "PASS" if ratio <= limit else "MISS"
        missed |= verdict == "MISS"
        lines.append(f"{TITLES[run]:22} {ratio:8.2%}  target at most {limit:.0%}  {verdict}")
    lines.append("")

    if problems:
        lines.extend(f"ERROR {problem}" for problem in problems)
        lines.append("RESULT ERROR")
    else:
        lines.append("RESULT " + ("MISS" if missed else "PASS"))

    report = "\n".join(lines) + "\n"
    args.report.write_text(report)
    print(report, end="")
    if problems:
        return 2
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
