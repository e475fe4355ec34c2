#!/usr/bin/env python3
"""Window choice by corner and verdict of the IR window check on made-up power and grid tables."""

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SUPPLY = {"TT": 0.7, "FF": 0.77, "SS": 0.63}
MACROS = ("u_hop_store/g_hop[0].u_sram/u_mem", "u_hop_store/g_hop[1].u_sram/u_mem", "u_aperture/u_sram/u_mem")

# Candidates with the macros they access. alignment_2 uses every macro, so
# it has the most SRAM power and wins where the cells draw least.
WINDOWS = {
    "alignment_1": ("alignment", 1000, MACROS[:1]),
    "alignment_2": ("alignment", 2000, MACROS),
    "solver_1": ("solver", 4000, MACROS[2:]),
    "solver_2": ("solver", 5000, ()),
}

# Cell power in mW by corner: FF picks alignment_1, SS and TT alignment_2
CELLS_MW = {
    "TT": {"alignment_1": 39.0, "alignment_2": 33.0, "solver_1": 37.5, "solver_2": 38.0},
    "FF": {"alignment_1": 52.0, "alignment_2": 40.0, "solver_1": 50.0, "solver_2": 49.0},
    "SS": {"alignment_1": 38.0, "alignment_2": 34.0, "solver_1": 37.0, "solver_2": 39.0},
}
PICKS = {
    ("TT", "alignment"): "alignment_2", ("TT", "solver"): "solver_1",
    ("FF", "alignment"): "alignment_1", ("FF", "solver"): "solver_1",
    ("SS", "alignment"): "alignment_2", ("SS", "solver"): "solver_1",
}

# Worst drop in percent of the supply by corner, class and rail. SS alone
# breaks 3%, on VDD in the alignment window and on VSS in the solver window.
FAILING_SS = {
    ("TT", "alignment", "VDD"): 2.10, ("TT", "alignment", "VSS"): 1.60,
    ("TT", "solver", "VDD"): 1.90, ("TT", "solver", "VSS"): 1.50,
    ("FF", "alignment", "VDD"): 2.60, ("FF", "alignment", "VSS"): 2.20,
    ("FF", "solver", "VDD"): 2.40, ("FF", "solver", "VSS"): 2.10,
    ("SS", "alignment", "VDD"): 3.60, ("SS", "alignment", "VSS"): 2.70,
    ("SS", "solver", "VDD"): 2.90, ("SS", "solver", "VSS"): 3.20,
}
# Within 3% everywhere, and FF worst on VSS in the solver window
PASSING = {**FAILING_SS, ("SS", "alignment", "VDD"): 2.95, ("SS", "solver", "VSS"): 2.05}


def total_mw(corner, window):
    used = len(WINDOWS[window][2])
    return CELLS_MW[corner][window] + 4.0 * used + 0.2 * (len(MACROS) - used)


def write_windows(path):
    lines = ["window\tclass\trank\tstart_cycle\tend_cycle\tstart_ps\tend_ps\tpin_toggles\tclass_windows\t"
             "accessed\tdisabled\taccess_cycles"]
    for name, (key, start, used) in WINDOWS.items():
        idle = [macro for macro in MACROS if macro not in used]
        counts = " ".join(f"{macro}=16" for macro in used)
        lines.append(f"{name}\t{key}\t{name[-1]}\t{start}\t{start + 256}\t{start * 1042}\t{(start + 256) * 1042}\t"
                     f"1000000\t500\t{' '.join(used) or '-'}\t{' '.join(idle) or '-'}\t{counts or '-'}")
    path.write_text("\n".join(lines) + "\n")


def write_power(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for corner, cells in CELLS_MW.items():
        lines = ["window\tpins_annotated\tpins_unannotated\tcell_internal_w\tcell_switching_w\tcell_leakage_w\t"
                 "cell_total_w\tmacro_liberty_w\tsupply_v"]
        for name, milliwatts in cells.items():
            watts = milliwatts * 1e-3
            lines.append(f"{name}\t900000\t0\t{watts * 0.7}\t{watts * 0.25}\t{watts * 0.05}\t{watts}\t0.0\t"
                         f"{SUPPLY[corner]}")
        (folder / f"power_{corner}.tsv").write_text("\n".join(lines) + "\n")


def write_grid(grid, logs, shares):
    """Rail tables, voltage files and tool logs as the rail runs leave them."""
    logs.mkdir(parents=True, exist_ok=True)
    for corner, supply in SUPPLY.items():
        folder = grid / corner
        folder.mkdir(parents=True, exist_ok=True)
        for net in ("VDD", "VSS"):
            table = ["window\tnet\tpower_w\tvoltage_file\tcorner\tsupply_v"]
            log = []
            for key in ("alignment", "solver"):
                window = PICKS[corner, key]
                watts = 1.25 * total_mw(corner, window) * 1e-3
                drop = shares[corner, key, net] / 100 * supply
                drops = (drop * 0.4, drop, drop * 0.7)
                voltages = [supply - value if net == "VDD" else value for value in drops]
                csv_path = folder / f"{window}_{net}.csv"
                rows = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
                rows += [f"u_cell_{index},{net},M1,{10.0 * index:.4f},5.4000,{voltage:.6f}"
                         for index, voltage in enumerate(voltages)]
                csv_path.write_text("\n".join(rows) + "\n")
                table.append(f"{window}\t{net}\t{watts}\t{csv_path}\t{corner}\t{supply}")
                average = sum(voltages) / len(voltages)
                worst_voltage = min(voltages) if net == "VDD" else max(voltages)
                log += [f"IR_WINDOWS analyze {window} {net} {watts} 1700000000",
                        "########## IR report #################",
                        f"Net              : {net}",
                        "Corner           : default",
                        f"Total power      : {watts:.2e} W",
                        f"Supply voltage   : {supply if net == 'VDD' else 0.0:.2e} V",
                        f"Worstcase voltage: {worst_voltage:.2e} V",
                        f"Average voltage  : {average:.2e} V",
                        f"Average IR drop  : {abs((supply if net == 'VDD' else 0.0) - average):.2e} V",
                        f"Worstcase IR drop: {drop:.2e} V",
                        "######################################",
                        f"IR_WINDOWS solved {window} {net} 1700000090"]
            (folder / f"grid_{net}.tsv").write_text("\n".join(table) + "\n")
            (logs / f"grid_{corner}_{net}.log").write_text("\n".join(log) + "\n")


def main():
    build = Path(sys.argv[1])
    script = Path(sys.argv[2]) if len(sys.argv) > 2 else ROOT / "scripts/ir_windows.py"
    failures = []
    checks = []

    def expect(what, seen, wanted):
        checks.append(what)
        if seen != wanted:
            failures.append(f"{what}: {seen}, expected {wanted}")

    def check_case(name, shares):
        folder = build / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        write_windows(folder / "windows.tsv")
        write_power(folder / "power")
        write_grid(folder / "grid", folder / "logs", shares)
        return folder

    def corner_step(folder):
        return subprocess.run([sys.executable, str(script), "corner", "--windows", str(folder / "windows.tsv"),
                               "--power-dir", str(folder / "power"), "--out", str(folder / "choice.tsv")],
                              capture_output=True, text=True)

    def report_step(folder):
        result = subprocess.run([sys.executable, str(script), "report", "--windows", str(folder / "windows.tsv"),
                                 "--choice", str(folder / "choice.tsv"), "--power-dir", str(folder / "power"),
                                 "--grid", str(folder / "grid"), "--logs", str(folder / "logs"),
                                 "--report", str(folder / "ir_windows.rpt")], capture_output=True, text=True)
        report = folder / "ir_windows.rpt"
        return result, report.read_text().splitlines() if report.exists() else []

    def drop_lines(lines):
        found = {}
        for line in lines:
            fields = line.split()
            if len(fields) >= 9 and fields[0] in SUPPLY and fields[3] in ("VDD", "VSS"):
                found[fields[0], fields[1], fields[3]] = (fields[2], fields[6], fields[8])
        return found

    def worst_lines(lines):
        found = {}
        for line in lines:
            fields = line.split()
            if len(fields) == 8 and fields[0] in ("VDD", "VSS") and fields[2] in SUPPLY:
                found[fields[0], fields[1]] = (fields[2], fields[5], fields[7])
        return found

    # SS worst: the corner step picks by each corner's power, and the report
    # fails on SS alone
    folder = check_case("ss_worst", FAILING_SS)
    result = corner_step(folder)
    expect("corner step status", result.returncode, 0)
    choice = {}
    if (folder / "choice.tsv").exists():
        for line in (folder / "choice.tsv").read_text().splitlines()[1:]:
            fields = line.split("\t")
            if len(fields) >= 3:
                choice[fields[0], fields[1]] = fields[2]
    expect("window of each class at every corner", choice, PICKS)

    result, lines = report_step(folder)
    expect("status with SS over the limit", result.returncode, 1)
    found = drop_lines(lines)
    expect("drop lines for every corner, class and rail", sorted(found), sorted(FAILING_SS))
    for (corner, key, net), share in FAILING_SS.items():
        window, percent, verdict = found.get((corner, key, net), ("", "", ""))
        expect(f"{corner} {key} {net} window", window, PICKS[corner, key])
        expect(f"{corner} {key} {net} drop", percent, f"{share:.3f}")
        expect(f"{corner} {key} {net} verdict", verdict, "FAIL" if share > 3.0 else "PASS")
    summary = worst_lines(lines)
    expect("worst of VDD, alignment", summary.get(("VDD", "alignment")), ("SS", "3.600", "FAIL"))
    expect("worst of VSS, solver", summary.get(("VSS", "solver")), ("SS", "3.200", "FAIL"))
    expect("worst of VSS, alignment", summary.get(("VSS", "alignment")), ("SS", "2.700", "PASS"))
    expect("result line", lines[-1:], ["RESULT FAIL"])

    # Every share within 3%: the same tables pass
    folder = check_case("all_within", PASSING)
    corner_step(folder)
    result, lines = report_step(folder)
    expect("status with every share within the limit", result.returncode, 0)
    summary = worst_lines(lines)
    expect("worst of VSS, solver, within the limit", summary.get(("VSS", "solver")), ("FF", "2.100", "PASS"))
    expect("result line when within the limit", lines[-1:], ["RESULT PASS"])

    def refused(what, result, reason):
        expect(f"status {what}", result.returncode, 2)
        expect(f"reason {what}", reason in result.stderr, True)

    # A missing SS rail table cannot be judged.
    folder = check_case("ss_table_missing", PASSING)
    corner_step(folder)
    (folder / "grid/SS/grid_VDD.tsv").unlink()
    refused("without the SS VDD table", report_step(folder)[0], "grid/SS/grid_VDD.tsv")

    # Neither can a missing SS power table, at either step.
    folder = check_case("ss_power_missing", PASSING)
    expect("choice before the power table goes", corner_step(folder).returncode, 0)
    (folder / "power/power_SS.tsv").unlink()
    refused("of the corner step without the SS power table", corner_step(folder), "power_SS.tsv")
    refused("of the report without the SS power table", report_step(folder)[0], "power_SS.tsv")

    # A rail run at FF filed as SS, and a rail run whose power is not the
    # power run's, are refused.
    folder = check_case("corner_mixed", PASSING)
    corner_step(folder)
    table = folder / "grid/SS/grid_VSS.tsv"
    table.write_text(table.read_text().replace("\tSS\t0.63", "\tFF\t0.77"))
    refused("with an FF run filed as SS", report_step(folder)[0], "solved at FF")
    folder = check_case("power_differs", PASSING)
    corner_step(folder)
    choice = folder / "choice.tsv"
    rows = [line.split("\t") for line in choice.read_text().splitlines()]
    for row in rows[1:]:
        if row[0] == "SS" and row[1] == "solver":
            row[4] = str(float(row[4]) * 1.02)
    choice.write_text("\n".join("\t".join(row) for row in rows) + "\n")
    refused("with rail power 2% off the power run", report_step(folder)[0], "the power run gives")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(checks) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
