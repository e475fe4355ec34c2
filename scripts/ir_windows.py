#!/usr/bin/env python3
"""Window choice, corner choice and verdict of the static IR check on the busiest windows."""

import argparse
import csv
import re
import sys
from pathlib import Path

import numpy as np

WINDOW_CYCLES = 256
CANDIDATES = 3
CLASSES = {
    "alignment": ("u_aligner", "hop ingest and alignment with covariance"),
    "solver": ("u_pencil_solver", "covariance with the solver"),
}
BUSY_SHARE = 0.10
ACCESSED_MW = 4.0
DISABLED_MW = 0.2
SCALE = 1.25
LIMIT_PCT = 3.0
CORNERS = ("TT", "FF", "SS")


class CheckError(Exception):
    pass


def read_table(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"missing {path}")
    with path.open() as file:
        rows = list(csv.reader(file, delimiter="\t"))
    if len(rows) < 2:
        raise CheckError(f"{path} has no rows")
    return rows[0], rows[1:]


def macro_name(column):
    return column.split(":", 1)[1].replace("\\", "")


def select(arguments):
    header, rows = read_table(arguments.cycles)
    try:
        data = np.array(rows, dtype=np.int64)
    except ValueError as error:
        raise CheckError(f"unparsed value in {arguments.cycles}: {error}")
    if data.shape[1] != len(header):
        raise CheckError(f"{arguments.cycles}: rows and header differ in width")
    column = {name: index for index, name in enumerate(header)}
    units = [name for name in header if name.startswith("pins:")]
    enabled = [name for name in header if name.startswith("enabled:")]
    accesses = [name for name in header if name.startswith("accesses:")]
    if len(enabled) != arguments.macros or len(accesses) != arguments.macros:
        raise CheckError(f"{len(enabled)} macros in the dump, the database has {arguments.macros}")
    for unit, _ in CLASSES.values():
        if f"pins:{unit}" not in column:
            raise CheckError(f"no pins of {unit} in the dump")

    # Row 0 holds the initial dump, and a window ends on the edge that opens
    # the row after its last one.
    cycles = len(data) - 1
    starts = np.arange(1, cycles - WINDOW_CYCLES + 1)
    if len(starts) == 0:
        raise CheckError(f"the dump has only {cycles} cycles")

    def window_sums(values):
        total = np.concatenate(([0], np.cumsum(values)))
        return total[starts + WINDOW_CYCLES] - total[starts]

    pins = data[:, [column[name] for name in units]].sum(axis=1)
    window_pins = window_sums(pins)
    unit_pins = {key: window_sums(data[:, column[f"pins:{unit}"]]) for key, (unit, _) in CLASSES.items()}

    # A window belongs to the class of the unit with the larger pin activity,
    # when that unit is busy at all (a tenth of its own busiest window).
    busy = {key: sums >= BUSY_SHARE * sums.max() for key, sums in unit_pins.items()}
    keys = list(CLASSES)
    first, second = (unit_pins[key] for key in keys)
    owner = np.where(first >= second, 0, 1)

    # Macros with an access or an enabled cycle in each window
    used_macros = sum((window_sums(data[:, column[enable]] + data[:, column[access]]) > 0).astype(np.int64)
                      for enable, access in zip(enabled, accesses))

    # Candidates: the busiest windows by cell activity, apart from each other,
    # and the busiest of those with the most macros in use
    chosen = []
    for index, key in enumerate(keys):
        member = busy[key] & (owner == index)
        if not member.any():
            raise CheckError(f"no window of the {key} class in the dump")
        order = np.argsort(-np.where(member, window_pins, -1), kind="stable")
        picked = []
        for position in order:
            if not member[position]:
                break
            start = starts[position]
            if all(abs(start - other) >= WINDOW_CYCLES for other in picked):
                picked.append(start)
            if len(picked) == CANDIDATES:
                break
        most = used_macros[member].max()
        richest = np.where(member & (used_macros == most), window_pins, -1).argmax()
        if starts[richest] not in picked:
            picked.append(starts[richest])
        for rank, start in enumerate(picked, 1):
            chosen.append((key, rank, int(start), int(window_pins[start - 1]), int(member.sum())))

    time = data[:, column["time_ps"]]
    output = Path(arguments.out)
    output.mkdir(parents=True, exist_ok=True)
    with open(arguments.windows, "w") as table, open(arguments.cut_list, "w") as cut_list:
        table.write("window\tclass\trank\tstart_cycle\tend_cycle\tstart_ps\tend_ps\tpin_toggles\tclass_windows\t"
                    "accessed\tdisabled\taccess_cycles\n")
        for key, rank, start, toggles, members in chosen:
            end = start + WINDOW_CYCLES
            name = f"{key}_{rank}"
            span = slice(start, end)
            used, idle, counts = [], [], []
            for enable, access in zip(enabled, accesses):
                name_macro = macro_name(enable)
                enabled_cycles = int(data[span, column[enable]].sum())
                access_count = int(data[span, column[access]].sum())
                if enabled_cycles or access_count:
                    used.append(name_macro)
                    counts.append(f"{name_macro}={access_count}")
                else:
                    idle.append(name_macro)
            table.write(f"{name}\t{key}\t{rank}\t{start}\t{end}\t{time[start]}\t{time[end]}\t{toggles}\t"
                        f"{members}\t{' '.join(used) or '-'}\t{' '.join(idle) or '-'}\t{' '.join(counts) or '-'}\n")
            cut_list.write(f"{name} {time[start]} {time[end]} {output / (name + '.vcd')}\n")
    print(f"select: {len(chosen)} candidate windows of {WINDOW_CYCLES} cycles from {cycles} cycles")


def read_keyed(path, key_fields):
    header, rows = read_table(path)
    result = {}
    for row in rows:
        if len(row) != len(header):
            raise CheckError(f"{path}: unparsed line {row}")
        record = dict(zip(header, row))
        result[tuple(record[field] for field in key_fields)] = record
    return result


def number(record, field, path):
    try:
        return float(record[field])
    except (KeyError, ValueError):
        raise CheckError(f"{path}: no number in {field}")


def corner(arguments):
    windows = read_keyed(arguments.windows, ("window",))
    power = {}
    for name in CORNERS:
        path = Path(arguments.power_dir) / f"power_{name}.tsv"
        table = read_keyed(path, ("window",))
        if set(table) != set(windows):
            raise CheckError(f"{path} does not cover every candidate window")
        for (window,), record in table.items():
            if number(record, "pins_unannotated", path) != 0:
                raise CheckError(f"{path}: {window} has pins without activity")
            power[name, window] = {field: number(record, field, path)
                                   for field in ("cell_internal_w", "cell_switching_w", "cell_leakage_w", "cell_total_w",
                                                 "macro_liberty_w", "supply_v")}

    # Standard cells from Liberty, macros from the 4 mW and 0.2 mW figures
    def total(name, window):
        record = windows[(window,)]
        used = [] if record["accessed"] == "-" else record["accessed"].split()
        idle = [] if record["disabled"] == "-" else record["disabled"].split()
        return power[name, window]["cell_total_w"] + (len(used) * ACCESSED_MW + len(idle) * DISABLED_MW) * 1e-3

    highest = {}
    for (window,) in windows:
        highest[window] = max(CORNERS, key=lambda name: total(name, window))
    corners = set(highest.values())
    if len(corners) != 1:
        raise CheckError(f"the highest-power corner differs between windows: {highest}")
    chosen_corner = corners.pop()

    # Busiest candidate of each class by its whole power at that corner
    picks = {}
    for (window,), record in windows.items():
        watts = total(chosen_corner, window)
        key = record["class"]
        if key not in picks or watts > picks[key][1]:
            picks[key] = (window, watts)
    if set(picks) != set(CLASSES):
        raise CheckError(f"classes found: {sorted(picks)}")

    with open(arguments.out, "w") as file:
        file.write(f"corner\t{chosen_corner}\n")
        file.write(f"supply_v\t{power[chosen_corner, picks['alignment'][0]]['supply_v']}\n")
        for key in CLASSES:
            file.write(f"window\t{picks[key][0]}\n")
    print(f"corner: {chosen_corner} has the highest power in every candidate window; "
          f"windows {', '.join(picks[key][0] for key in CLASSES)}")


IR_REPORT = re.compile(
    r"Net\s*:\s*(\S+)\s*\n\s*Corner\s*:\s*\S+\s*\n\s*Total power\s*:\s*(\S+) W\s*\n"
    r"\s*Supply voltage\s*:\s*\S+ V\s*\n\s*Worstcase voltage\s*:\s*\S+ V\s*\n\s*Average voltage\s*:\s*\S+ V\s*\n"
    r"\s*Average IR drop\s*:\s*\S+ V\s*\n\s*Worstcase IR drop\s*:\s*(\S+) V\s*\n")
MARKER = re.compile(r"^IR_WINDOWS analyze (\S+) (\S+) (\S+) \d+$", re.M)
# The tool prints three significant digits.
PRINTED = 6e-3


def tool_reports(path):
    """Net, total power and worst drop of each analysis in a grid log, by window."""
    text = Path(path).read_text()
    markers = list(MARKER.finditer(text))
    reports = {}
    for index, marker in enumerate(markers):
        end = markers[index + 1].start() if index + 1 < len(markers) else len(text)
        found = IR_REPORT.findall(text, marker.end(), end)
        if len(found) != 1:
            raise CheckError(f"{path}: {len(found)} IR reports after the analysis of {marker.group(1)}")
        net, total, worst = found[0]
        reports[marker.group(1), marker.group(2)] = (net, float(total), float(worst), float(marker.group(3)))
    return reports


def worst_terminal(path, net, supply):
    """Largest drop over the instance terminals of a voltage file, with its place."""
    worst = None
    with open(path) as file:
        rows = csv.reader(file)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CheckError(f"{path}: unexpected header {header}")
        count = 0
        for row in rows:
            if len(row) != 6:
                raise CheckError(f"{path}: unparsed line {row}")
            try:
                voltage = float(row[5])
            except ValueError:
                raise CheckError(f"{path}: unparsed voltage in {row}")
            drop = supply - voltage if net == "VDD" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, row[0].replace("\\", ""), row[3], row[4])
            count += 1
    if worst is None:
        raise CheckError(f"{path} holds no terminal")
    return worst, count


def report(arguments):
    windows = read_keyed(arguments.windows, ("window",))
    choice = {}
    chosen = []
    for line in open(arguments.choice):
        key, _, value = line.rstrip("\n").partition("\t")
        if key == "window":
            chosen.append(value)
        elif key:
            choice[key] = value
    chosen_corner = choice.get("corner")
    if chosen_corner not in CORNERS or len(chosen) != len(CLASSES):
        raise CheckError(f"{arguments.choice}: no corner or windows")
    supply = float(choice["supply_v"])
    power = {name: read_keyed(Path(arguments.power_dir) / f"power_{name}.tsv", ("window",)) for name in CORNERS}

    def sram_mw(record):
        used = [] if record["accessed"] == "-" else record["accessed"].split()
        idle = [] if record["disabled"] == "-" else record["disabled"].split()
        return len(used), len(used) * ACCESSED_MW + len(idle) * DISABLED_MW

    lines = [
        "Fulmar-DAE static IR drop on the busiest windows of the sustained run",
        "",
        f"corner   {chosen_corner}, {supply:g} V: the highest total power of {', '.join(CORNERS)} in every candidate window",
        f"scale    {SCALE} times the window power",
        f"SRAMs    {ACCESSED_MW} mW a macro accessed in the window, {DISABLED_MW} mW disabled "
        "(estimates; the SRAM model is typical-only)",
        f"limit    {LIMIT_PCT}% of the supply on each rail",
        "",
        f"Candidate windows of {WINDOW_CYCLES} clk_core cycles, power before scaling (mW)",
        f"{'window':13} {'cycles':>11} {'pin toggles':>11} " + " ".join(f"{name + ' cells':>9}" for name in CORNERS)
        + f" {chosen_corner + ' dyn.':>9} {'SRAMs':>6} {'in use':>6} {chosen_corner + ' total':>9}",
    ]
    for (window,), record in windows.items():
        cells = " ".join(f"{float(power[name][(window,)]['cell_total_w']) * 1e3:9.3f}" for name in CORNERS)
        figures = power[chosen_corner][(window,)]
        dynamic = (float(figures["cell_internal_w"]) + float(figures["cell_switching_w"])) * 1e3
        used, sram = sram_mw(record)
        mark = "  chosen" if window in chosen else ""
        lines.append(f"{window:13} {record['start_cycle']:>5}-{record['end_cycle']:<5} {record['pin_toggles']:>11} {cells} "
                     f"{dynamic:9.3f} {sram:6.1f} {used:>6} {float(figures['cell_total_w']) * 1e3 + sram:9.3f}{mark}")
    lines += [f"Each class keeps the candidate with the highest total power at {chosen_corner}.",
              "Classes: " + "; ".join(f"{key}, {text}" for key, (_, text) in CLASSES.items()) + ".", "",
              f"Worst static drop, power times {SCALE}",
              f"{'window':13} {'net':4} {'power mW':>9} {'drop mV':>8} {'drop %':>7} {'limit %':>7}  {'result':6} "
              "worst terminal (x, y um)"]

    failed = False
    for window in chosen:
        for net in ("VDD", "VSS"):
            grid = read_keyed(Path(arguments.grid) / f"grid_{net}.tsv", ("window", "net"))
            record = grid.get((window, net))
            if record is None:
                raise CheckError(f"no {net} result for {window}")
            reports = tool_reports(Path(arguments.logs) / f"grid_{net}.log")
            if (window, net) not in reports:
                raise CheckError(f"no {net} analysis of {window} in grid_{net}.log")
            tool_net, tool_total, tool_worst, expected = reports[window, net]
            if tool_net != net or abs(tool_total - expected) > PRINTED * expected:
                raise CheckError(f"{window} {net}: the tool analysed {tool_net} at {tool_total} W, "
                                 f"the window asks for {expected} W")
            (drop, instance, x, y), count = worst_terminal(record["voltage_file"], net, supply)
            if abs(drop - tool_worst) > PRINTED * max(drop, tool_worst) + 1e-6:
                raise CheckError(f"{window} {net}: worst terminal drop {drop} V, the tool reports {tool_worst} V")
            drop_pct = 100 * drop / supply
            verdict = "PASS" if drop_pct <= LIMIT_PCT else "FAIL"
            failed |= verdict == "FAIL"
            lines.append(f"{window:13} {net:4} {expected * 1e3:9.3f} {drop * 1e3:8.2f} {drop_pct:7.3f} {LIMIT_PCT:7.1f}  "
                         f"{verdict:6} {instance} ({x}, {y})")

    lines += ["", f"RESULT {'FAIL' if failed else 'PASS'}"]
    text = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("select")
    command.add_argument("--cycles", required=True)
    command.add_argument("--macros", type=int, required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--windows", required=True)
    command.add_argument("--cut-list", required=True)
    command = commands.add_parser("corner")
    command.add_argument("--windows", required=True)
    command.add_argument("--power-dir", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("report")
    command.add_argument("--windows", required=True)
    command.add_argument("--choice", required=True)
    command.add_argument("--power-dir", required=True)
    command.add_argument("--grid", required=True)
    command.add_argument("--logs", required=True)
    command.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        status = {"select": select, "corner": corner, "report": report}[arguments.command](arguments)
    except (CheckError, OSError) as error:
        print(f"IR WINDOWS ERROR: {error}", file=sys.stderr)
        return 2
    return status or 0


if __name__ == "__main__":
    sys.exit(main())
