#!/usr/bin/env python3
"""Window choice and verdict at every corner of the static IR check on the busiest windows."""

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
RAILS = ("VDD", "VSS")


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


def sram_use(record):
    """Macros in use and SRAM power in mW of one window, from the selection table."""
    used = [] if record["accessed"] == "-" else record["accessed"].split()
    idle = [] if record["disabled"] == "-" else record["disabled"].split()
    return len(used), len(used) * ACCESSED_MW + len(idle) * DISABLED_MW


# Standard cells from Liberty, macros from the 4 mW and 0.2 mW figures
def window_power(cell_watts, record):
    return cell_watts + sram_use(record)[1] * 1e-3


def corner(arguments):
    windows = read_keyed(arguments.windows, ("window",))
    power = {}
    supply = {}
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
        values = {power[name, window]["supply_v"] for (window,) in windows}
        if len(values) != 1:
            raise CheckError(f"{path}: the supply differs between windows")
        supply[name] = values.pop()

    # Busiest candidate of each class by its whole power, at every corner
    rows = []
    for name in CORNERS:
        picks = {}
        for (window,), record in windows.items():
            watts = window_power(power[name, window]["cell_total_w"], record)
            key = record["class"]
            if key not in picks or watts > picks[key][1]:
                picks[key] = (window, watts)
        if set(picks) != set(CLASSES):
            raise CheckError(f"classes found at {name}: {sorted(picks)}")
        for key in CLASSES:
            rows.append((name, key, picks[key][0], supply[name], picks[key][1]))

    with open(arguments.out, "w") as file:
        file.write("corner\tclass\twindow\tsupply_v\ttotal_w\n")
        for row in rows:
            file.write("\t".join(str(field) for field in row) + "\n")
    for name, key, window, _, watts in rows:
        print(f"corner: {name} keeps {window} for the {key} class, {watts * 1e3:.3f} mW")


IR_REPORT = re.compile(
    r"Net\s*:\s*(\S+)\s*\n\s*Corner\s*:\s*\S+\s*\n\s*Total power\s*:\s*(\S+) W\s*\n"
    r"\s*Supply voltage\s*:\s*\S+ V\s*\n\s*Worstcase voltage\s*:\s*\S+ V\s*\n\s*Average voltage\s*:\s*\S+ V\s*\n"
    r"\s*Average IR drop\s*:\s*\S+ V\s*\n\s*Worstcase IR drop\s*:\s*(\S+) V\s*\n")
MARKER = re.compile(r"^IR_WINDOWS analyze (\S+) (\S+) (\S+) \d+$", re.M)
# The tool prints three significant digits.
PRINTED = 6e-3
# The rail runs sum instance power and the power runs take design_power,
# so the two agree only to rounding.
MATCH = 1e-3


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
    choice = read_keyed(arguments.choice, ("corner", "class"))
    wanted = {(name, key) for name in CORNERS for key in CLASSES}
    if set(choice) != wanted:
        raise CheckError(f"{arguments.choice} must name one window of each class at {', '.join(CORNERS)}, "
                         f"it holds {sorted(choice)}")
    supply = {}
    for (name, key), record in choice.items():
        if (record["window"],) not in windows or windows[(record["window"],)]["class"] != key:
            raise CheckError(f"{arguments.choice}: {record['window']} is no {key} candidate")
        volts = number(record, "supply_v", arguments.choice)
        if supply.setdefault(name, volts) != volts:
            raise CheckError(f"{arguments.choice}: two supplies at {name}")
    power = {name: read_keyed(Path(arguments.power_dir) / f"power_{name}.tsv", ("window",)) for name in CORNERS}
    for name in CORNERS:
        if set(power[name]) != set(windows):
            raise CheckError(f"power_{name}.tsv does not cover every candidate window")

    lines = [
        "Fulmar-DAE static IR drop on the busiest windows of the sustained run",
        "",
        "corners  " + ", ".join(f"{name} {supply[name]:g} V" for name in CORNERS)
        + ", each with its own busiest window of each class",
        f"scale    {SCALE} times the window power",
        f"SRAMs    {ACCESSED_MW} mW a macro accessed in the window, {DISABLED_MW} mW disabled "
        "(estimates; the SRAM model is typical-only)",
        f"limit    {LIMIT_PCT}% of the corner's supply on each rail",
        "",
        f"Candidate windows of {WINDOW_CYCLES} clk_core cycles, power before scaling (mW)",
        f"{'window':13} {'cycles':>11} {'pin toggles':>11} " + " ".join(f"{name + ' cells':>9}" for name in CORNERS)
        + f" {'SRAMs':>6} {'in use':>6} " + " ".join(f"{name + ' total':>10}" for name in CORNERS),
    ]
    picked = {(name, record["window"]) for (name, _), record in choice.items()}
    for (window,), record in windows.items():
        cells = [float(power[name][(window,)]["cell_total_w"]) for name in CORNERS]
        used, sram = sram_use(record)
        totals = " ".join(f"{window_power(watts, record) * 1e3:9.3f}{'*' if (name, window) in picked else ' '}"
                          for name, watts in zip(CORNERS, cells))
        lines.append(f"{window:13} {record['start_cycle']:>5}-{record['end_cycle']:<5} {record['pin_toggles']:>11} "
                     + " ".join(f"{watts * 1e3:9.3f}" for watts in cells) + f" {sram:6.1f} {used:>6} {totals}")
    lines += ["At each corner, each class keeps the candidate with the highest total power there (marked *).",
              "Classes: " + "; ".join(f"{key}, {text}" for key, (_, text) in CLASSES.items()) + ".", "",
              f"Worst static drop, power times {SCALE}",
              f"{'corner':6} {'class':10} {'window':13} {'net':4} {'power mW':>9} {'drop mV':>8} {'drop %':>7} "
              f"{'limit %':>7}  {'result':6} worst terminal (x, y um)"]

    failed = False
    worst = {}
    for name in CORNERS:
        grids = {net: Path(arguments.grid) / name / f"grid_{net}.tsv" for net in RAILS}
        logs = {net: Path(arguments.logs) / f"grid_{name}_{net}.log" for net in RAILS}
        results = {net: read_keyed(grids[net], ("window", "net")) for net in RAILS}
        reports = {net: tool_reports(logs[net]) for net in RAILS}
        for key in CLASSES:
            window = choice[name, key]["window"]
            wanted_watts = SCALE * number(choice[name, key], "total_w", arguments.choice)
            for net in RAILS:
                record = results[net].get((window, net))
                if record is None:
                    raise CheckError(f"no {net} result for {window} at {name}")
                if record["corner"] != name or number(record, "supply_v", grids[net]) != supply[name]:
                    raise CheckError(f"{grids[net]}: {window} {net} was solved at {record['corner']}, "
                                     f"{record['supply_v']} V instead of {name}, {supply[name]} V")
                if (window, net) not in reports[net]:
                    raise CheckError(f"no {net} analysis of {window} in {logs[net]}")
                tool_net, tool_total, tool_worst, expected = reports[net][window, net]
                if tool_net != net or abs(tool_total - expected) > PRINTED * expected:
                    raise CheckError(f"{name} {window} {net}: the tool analysed {tool_net} at {tool_total} W, "
                                     f"the window asks for {expected} W")
                if abs(expected - wanted_watts) > MATCH * wanted_watts:
                    raise CheckError(f"{name} {window} {net}: the rail run set {expected} W, "
                                     f"the power run gives {wanted_watts} W")
                (drop, instance, x, y), count = worst_terminal(record["voltage_file"], net, supply[name])
                if abs(drop - tool_worst) > PRINTED * max(drop, tool_worst) + 1e-6:
                    raise CheckError(f"{name} {window} {net}: worst terminal drop {drop} V, "
                                     f"the tool reports {tool_worst} V")
                drop_pct = 100 * drop / supply[name]
                verdict = "PASS" if drop_pct <= LIMIT_PCT else "FAIL"
                failed |= verdict == "FAIL"
                if (net, key) not in worst or drop_pct > worst[net, key][0]:
                    worst[net, key] = (drop_pct, drop, name, window, verdict)
                lines.append(f"{name:6} {key:10} {window:13} {net:4} {expected * 1e3:9.3f} {drop * 1e3:8.2f} "
                             f"{drop_pct:7.3f} {LIMIT_PCT:7.1f}  {verdict:6} {instance} ({x}, {y})")

    lines += ["", f"Worst of {', '.join(CORNERS)} on each rail",
              f"{'net':4} {'class':10} {'corner':6} {'window':13} {'drop mV':>8} {'drop %':>7} {'limit %':>7}  result"]
    for net in RAILS:
        for key in CLASSES:
            drop_pct, drop, name, window, verdict = worst[net, key]
            lines.append(f"{net:4} {key:10} {name:6} {window:13} {drop * 1e3:8.2f} {drop_pct:7.3f} {LIMIT_PCT:7.1f}  "
                         f"{verdict}")

    lines += ["", f"RESULT {'FAIL' if failed else 'PASS'}"]
    text = "\n".join(line.rstrip() for line in lines) + "\n"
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
