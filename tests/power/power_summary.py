#!/usr/bin/env python3
"""Power report of the three workloads, with their definitions and the two ratio checks."""

import argparse
import math
import re
import sys
from pathlib import Path

WORKLOADS = ("workload", "ingest", "idle")
TITLES = {"workload": "full load", "ingest": "ingest and alignment", "idle": "idle"}
KINDS = ("internal", "switching", "leakage", "total")
GROUPS = ("total", "sequential", "combinational", "clock", "macro", "pad")
DOMAINS = ("clk_core", "clk_byp", "clk_reg", "mixed", "none")
CORNERS = ("SS", "TT")
TARGET_CORNER = "SS"
TARGETS = (("ingest", 0.45), ("idle", 0.15))
MIN_ANNOTATED = 0.95
POWER_TOLERANCE = 1e-3

# Specification estimate of one macro: accessed in every cycle, disabled
MACRO_ACCESSED_MW = 4.0
MACRO_DISABLED_MW = 0.2

# One set as ingest, the aligner and the stitcher see it
SET_TONES = 8 * 256
HOP_WRITES = 256
APERTURE_WRITES = 228

# tests/power/power_tb.sv opens the full-load and ingest windows at the
# admission of set 2, so the set before it has sequence number 1.
WINDOW_SET = 2
CLOCK_PERIOD_NS = {"clk_byp": 1.25, "clk_reg": 10.0}

CORE_GATES = {
    "ingest": "u_hop_ingest/u_gate",
    "aligner": "u_aligner/u_gate",
    "stitcher": "u_stitcher/u_gate",
    "covariance": "u_cov_engine/u_gate",
    "solver": "u_pencil_solver/u_gate",
    "path estimator": "u_pencil_solver/u_paths/u_gate",
    "result_tx": "u_result_tx/u_gate",
}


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
    needed = ["parasitics", "pins_annotated", "pins_unannotated", "clock_buffers", "propagated_clocks",
              "cells_total", "macros_total", "sram_voltage", "sram_temperature"]
    for corner in CORNERS:
        needed += [f"{corner}_voltage", f"{corner}_temperature"]
        needed += [f"{corner}_{group}_{kind}" for group in GROUPS for kind in KINDS]
    for key in needed:
        if key not in figures:
            raise Unreadable(f"{path}: no figure {key}")
    for domain in DOMAINS:
        for corner in CORNERS:
            for kind in KINDS:
                figures.setdefault(f"{corner}_domain_{domain}_{kind}", 0.0)
        figures.setdefault(f"domain_{domain}_cells", 0.0)
    unknown = [key for key in figures if key.startswith("domain_") and key[7:-6] not in DOMAINS]
    if unknown:
        raise Unreadable(f"{path}: cells of an unexpected domain {unknown}")
    if figures["domain_clk_core_cells"] == 0:
        raise Unreadable(f"{path}: no clk_core cell")
    counted = sum(figures[f"domain_{domain}_cells"] for domain in DOMAINS) + figures["macros_total"]
    if counted != figures["cells_total"]:
        raise Unreadable(f"{path}: {counted:.0f} cells in the domains and macros, "
                         f"{figures['cells_total']:.0f} in the design")
    if len(figures["macro_enable_duty"]) == 0:
        raise Unreadable(f"{path}: no macro enable duty")
    return figures


def read_traffic(path):
    """Counts of scripts/power_windows.py for one window."""
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    traffic = {"headers": [], "gates": {}, "macros": {}, "unknown_results": 0}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "edges" and len(fields) == 3:
                traffic[f"edges_{fields[1]}"] = int(fields[2])
            elif fields[0] == "result_header" and len(fields) == 5:
                if "None" in fields:
                    raise ValueError
                traffic["headers"].append(tuple(int(field) for field in fields[1:]))
            elif fields[0] == "result_unknown" and len(fields) == 2:
                traffic["unknown_results"] += 1
            elif fields[0] == "gate" and len(fields) == 5:
                traffic["gates"][fields[1]] = tuple(int(field) for field in fields[2:])
            elif fields[0] == "macro" and len(fields) == 4:
                traffic["macros"][fields[1]] = (int(fields[2]), int(fields[3]))
            elif len(fields) == 2:
                traffic[fields[0]] = int(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{where}: unread line '{line}'")
    needed = ["vcd_start_ps", "vcd_end_ps", "edges_clk_core", "edges_clk_byp", "edges_clk_reg",
              "unknown_port_cycles", "hop_valid_cycles", "hop_transfers", "hop_set_starts",
              "hop_unreadable_words", "hop_repeated_tones", "hop_tones_of_one_set",
              "hop_tones_outside_a_set", "arrival_first_cycle", "arrival_last_cycle", "result_transfers"]
    for key in needed:
        if key not in traffic:
            raise Unreadable(f"{path}: no figure {key}")
    for name, gate in CORE_GATES.items():
        if gate not in traffic["gates"]:
            raise Unreadable(f"{path}: no enable of the {name} gate {gate}")
    if len(traffic["macros"]) != 10:
        raise Unreadable(f"{path}: {len(traffic['macros'])} macros, expected 10")
    return traffic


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


def definition(run, traffic, window):
    """Rules that the window's traffic must meet, each with its verdict."""
    rules = []
    length_ns = window["window_end_ns"] - window["window_start_ns"]
    rules.append(("clk_core runs every cycle of the window",
                  traffic["edges_clk_core"] == int(window["window_cycles"])))
    for clock, period in CLOCK_PERIOD_NS.items():
        rules.append((f"{clock} runs", abs(traffic[f"edges_{clock}"] - length_ns / period) <= 1))
    rules.append(("stream handshakes known at every edge", traffic["unknown_port_cycles"] == 0))
    rules.append(("unit gate enables known at every edge",
                  all(unknown == 0 for _, _, unknown in traffic["gates"].values())))

    gates = {name: traffic["gates"][gate] for name, gate in CORE_GATES.items()}
    hop_srams = {name: counts for name, counts in traffic["macros"].items() if "g_hop" in name}
    apertures = {name: counts for name, counts in traffic["macros"].items() if "g_aperture" in name}
    aperture_writes = sum(writes for writes, _ in apertures.values())
    aperture_reads = sum(reads for _, reads in apertures.values())
    headers = traffic["headers"]
    arrival = traffic["arrival_last_cycle"] - traffic["arrival_first_cycle"] + 1

    if run in ("workload", "ingest"):
        one_set = (traffic["hop_transfers"] == SET_TONES and traffic["hop_tones_of_one_set"] == SET_TONES
                   and traffic["hop_repeated_tones"] == 0 and traffic["hop_tones_outside_a_set"] == 0
                   and traffic["hop_unreadable_words"] == 0 and traffic["hop_set_starts"] == 1)
        rules.append(("the hops of one set arrive, every tone once", one_set))
        rules.append(("each hop SRAM written with one hop",
                      all(writes == HOP_WRITES for writes, _ in hop_srams.values())))
        rules.append(("the set is aligned and stitched into one aperture buffer",
                      gates["aligner"][0] > 0 and aperture_writes == APERTURE_WRITES
                      and sorted(writes for writes, _ in apertures.values()) == [0, APERTURE_WRITES]))
    if run == "workload":
        previous = [reads for writes, reads in apertures.values() if writes == 0]
        rules.append(("covariance runs through the whole arrival, on the previous set's buffer",
                      arrival > 0 and gates["covariance"][1] == arrival and sum(previous) > 0))
        solved = [header for header in headers if header[3] == 0 and header[1] == WINDOW_SET - 1]
        rules.append((f"the solver sends the previous set's result (sequence {WINDOW_SET - 1})",
                      len(headers) == 1 and len(solved) == 1 and gates["solver"][0] > 0
                      and gates["path estimator"][0] > 0))
    if run == "ingest":
        rules.append(("no aperture read (covariance and angle step idle)", aperture_reads == 0))
        rules.append(("path estimator gate never open", gates["path estimator"][0] == 0))
        rules.append(("every result header marks its set skipped, without paths",
                      all(header[3] == 1 and header[2] == 0 for header in headers)))
    if run == "idle":
        rules.append(("no tone offered or taken",
                      traffic["hop_valid_cycles"] == 0 and traffic["hop_transfers"] == 0))
        rules.append(("no SRAM access", all(counts == (0, 0) for counts in traffic["macros"].values())))
        rules.append(("no result word", traffic["result_transfers"] == 0))
    return rules


def milliwatts(figures, key):
    return 1e3 * figures[key]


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
        traffic = {run: read_traffic(args.figures / f"{run}.traffic") for run in WORKLOADS}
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

    problems = []
    lines = []
    lines.append("Fulmar-DAE power of the three workloads")
    lines.append("")
    lines.append(f"database    {args.odb} ({stage}, parasitics: {parasitics})")
    lines.append(f"netlist     {args.netlist}")
    lines.append(f"activity    {args.activity}")
    first = figures["workload"]
    for corner in CORNERS:
        lines.append(f"corner {corner}   ASAP7 {corner} Liberty files of the flow's list, nominal "
                     f"{first[f'{corner}_voltage']:g} V, {first[f'{corner}_temperature']:g} C")
    lines.append(f"SRAM        fakeram_256x128, typical view only ({first['sram_voltage']:g} V, "
                 f"{first['sram_temperature']:g} C) at both corners: every SRAM figure is an estimate")
    lines.append(f"clocks      {'propagated' if first['propagated_clocks'] else 'ideal'}")
    if parasitics != "extracted":
        lines.append("note        placed-database figures, without routed wires")
    for run in WORKLOADS:
        for corner in CORNERS:
            for key in (f"{corner}_voltage", f"{corner}_temperature"):
                if figures[run][key] != first[key]:
                    problems.append(f"{run}: {key} differs between the runs")
    lines.append("")

    lines.append("Windows and annotation")
    lines.append(f"{'workload':22} {'start ns':>11} {'end ns':>11} {'cycles':>8} {'length ns':>11} "
                 f"{'pins':>8} {'annotated':>10} {'whole run':>10}")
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

    lines.append("Traffic in each window (clk_core edges)")
    lines.append(f"{'':32} " + " ".join(f"{TITLES[run]:>21}" for run in WORKLOADS))
    rows = [
        ("tones taken", lambda t: t["hop_transfers"]),
        ("tones of one set, each once", lambda t: t["hop_tones_of_one_set"]),
        ("hop SRAM writes, reads", lambda t: "{}, {}".format(
            sum(w for n, (w, r) in t["macros"].items() if "g_hop" in n),
            sum(r for n, (w, r) in t["macros"].items() if "g_hop" in n))),
        ("aperture writes, reads", lambda t: "{}, {}".format(
            sum(w for n, (w, r) in t["macros"].items() if "g_aperture" in n),
            sum(r for n, (w, r) in t["macros"].items() if "g_aperture" in n))),
        ("result headers (sequence/paths)", lambda t: " ".join(
            f"{seq}/{'skip' if skipped else paths}" for _, seq, paths, skipped in t["headers"]) or "none"),
    ]
    rows += [(f"{name} gate open", lambda t, gate=gate: t["gates"][gate][0]) for name, gate in CORE_GATES.items()]
    for title, value in rows:
        lines.append(f"{title:32} " + " ".join(f"{str(value(traffic[run])):>21}" for run in WORKLOADS))
    lines.append("")

    lines.append("Definitions of the workloads")
    mismatched = False
    for run in WORKLOADS:
        for rule, met in definition(run, traffic[run], windows[run]):
            mismatched |= not met
            lines.append(f"{TITLES[run]:22} {'yes' if met else 'NO ':4} {rule}")
    lines.append("")

    cells = {}
    for corner in CORNERS:
        lines.append(f"Power at {corner} ({first[f'{corner}_voltage']:g} V, {first[f'{corner}_temperature']:g} C), "
                     "mW; SRAM columns are estimates")
        lines.append(f"{'workload':22} {'clk_core':>9} {'clk_byp':>9} {'clk_reg':>9} {'mixed':>9} {'no clock':>9} "
                     f"{'all cells':>10} {'SRAM Lib':>9} {'SRAM rule':>10}")
        for run in WORKLOADS:
            figure = figures[run]
            domain = {name: milliwatts(figure, f"{corner}_domain_{name}_total") for name in DOMAINS}
            all_cells = milliwatts(figure, f"{corner}_total_total") - milliwatts(figure, f"{corner}_macro_total")
            # Summed instance by instance the domains come within 0.03% of the
            # tool's own total, so 0.1% leaves room for rounding only.
            if abs(sum(domain.values()) - all_cells) > POWER_TOLERANCE * max(all_cells, 1e-3):
                problems.append(f"{run} at {corner}: the domains sum to {sum(domain.values()):.4f} mW, "
                                f"the cells to {all_cells:.4f} mW")
            duties = figure["macro_enable_duty"]
            rule = sum(duty * MACRO_ACCESSED_MW + (1 - duty) * MACRO_DISABLED_MW for duty in duties.values())
            cells[(corner, run)] = {"clk_core": domain["clk_core"], "all": all_cells}
            lines.append(f"{TITLES[run]:22} " + " ".join(f"{domain[name]:9.3f}" for name in DOMAINS)
                         + f" {all_cells:10.3f} {milliwatts(figure, f'{corner}_macro_total'):9.3f} {rule:10.3f}")
        workload = figures["workload"]
        lines.append("Cells by domain: " + ", ".join(
            f"{name} {int(workload[f'domain_{name}_cells']):,}" for name in DOMAINS) + ".")
        for run in ("workload", "idle"):
            figure = figures[run]
            flavours = ", ".join(f"{name} {milliwatts(figure, f'{corner}_clk_core_leakage_{flavour}'):.3f}"
                                 for flavour, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("other", "other"))
                                 if f"{corner}_clk_core_leakage_{flavour}" in figure)
            lines.append(f"clk_core at {TITLES[run]}: internal "
                         f"{milliwatts(figure, f'{corner}_domain_clk_core_internal'):.3f}, switching "
                         f"{milliwatts(figure, f'{corner}_domain_clk_core_switching'):.3f}, leakage "
                         f"{milliwatts(figure, f'{corner}_domain_clk_core_leakage'):.3f} mW ({flavours}).")
        lines.append("")
    lines.append("SRAM Lib: the typical-only fakeram_256x128 view with the window's activity, read at both corners.")
    lines.append(f"SRAM rule: {MACRO_ACCESSED_MW} mW per macro accessed in every cycle, {MACRO_DISABLED_MW} mW "
                 "disabled, by the share of cycles with ce_in high.")
    lines.append("")

    lines.append(f"Ratios to full load of clk_core cell power at {TARGET_CORNER}")
    missed = False
    for run, limit in TARGETS:
        full = cells[(TARGET_CORNER, "workload")]["clk_core"]
        ratio = cells[(TARGET_CORNER, run)]["clk_core"] / full if full > 0 else math.inf
        verdict = "PASS" if ratio <= limit else "MISS"
        missed |= verdict == "MISS"
        lines.append(f"{TITLES[run]:22} {ratio:8.2%}  target at most {limit:.0%}  {verdict}")
    lines.append("For reference, not judged:")
    for corner in CORNERS:
        for measure, title in (("clk_core", "clk_core cells"), ("all", "all cells")):
            if (corner, measure) == (TARGET_CORNER, "clk_core"):
                continue
            full = cells[(corner, "workload")][measure]
            shares = ", ".join(f"{TITLES[run]} {cells[(corner, run)][measure] / full:.2%}" for run, _ in TARGETS)
            lines.append(f"  {corner}, {title}: {shares}")
    lines.append("")

    if problems:
        lines.extend(f"ERROR {problem}" for problem in problems)
        lines.append("RESULT ERROR")
    else:
        if mismatched:
            lines.append("A window does not match its workload's definition.")
        lines.append("RESULT " + ("MISS" if missed or mismatched else "PASS"))

    report = "\n".join(lines) + "\n"
    args.report.write_text(report)
    print(report, end="")
    if problems:
        return 2
    return 1 if missed or mismatched else 0


if __name__ == "__main__":
    sys.exit(main())
