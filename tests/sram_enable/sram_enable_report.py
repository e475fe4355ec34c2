#!/usr/bin/env python3
"""SRAM access report of one workload run: sram_enable_report.py LOG TRACE_FOLDER EXPECT_HEX"""
import re
import sys

HOP_WRITES = 256
APERTURE_POINTS = 228
MACROS = [f"hop{k}" for k in range(8)] + ["aperture0", "aperture1"]
KINDS = "WHCSI"


def fail(text):
    print(f"check_sram_enable FAIL: {text}")
    sys.exit(1)


def paths_per_set(expect_path):
    words = []
    for line in open(expect_path):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if not re.fullmatch(r"[0-9a-fA-F]{16}", line):
            fail(f"unreadable expected word '{line}'")
        words.append(int(line, 16))
    sets = []
    position = 0
    while position < len(words):
        header = words[position]
        if header >> 62 != 0b10:
            fail(f"expected word {position} is not a header")
        if (header >> 57) & 1:
            fail("a skipped set is in the run, and its reads are not modelled here")
        sets.append((header >> 59) & 7)
        position += 1 + sets[-1]
    return sets


def required(macro, paths):
    """Writes and reads one set needs from this macro."""
    if macro.startswith("hop"):
        # every tone written once; read once for rotation, and hops 1 to 7
        # once more for tones 0 to 31 as the current side of the overlap
        reads = 256 + (32 if macro != "hop0" else 0)
        return {"W": HOP_WRITES, "H": reads, "C": 0, "S": 0}
    return {"W": APERTURE_POINTS, "H": 0, "C": APERTURE_POINTS, "S": APERTURE_POINTS * paths}


def main():
    log_path, trace_folder, expect_path = sys.argv[1:4]
    log = open(log_path).read()

    if "BENCH PASS" not in log or "BENCH FAIL" in log:
        fail("the workload bench run did not pass")
    window = {}
    for name in ("window_start_ns", "window_end_ns"):
        match = re.search(rf"^FIGURE {name} ([0-9.]+)$", log, re.M)
        if not match:
            fail(f"no FIGURE {name} in the run log")
        window[name] = float(match.group(1))
    start, end = window["window_start_ns"], window["window_end_ns"]
    errors = len(re.findall(r"^%Error", log, re.M))

    totals = {}
    for match in re.finditer(r"^SRAM_ENABLE (\S+) (.*)$", log, re.M):
        fields = match.group(2).split()
        totals[match.group(1)] = {fields[i]: int(fields[i + 1]) for i in range(0, len(fields), 2)}
    if sorted(totals) != sorted(MACROS):
        fail(f"checker summaries for {sorted(totals)}, expected all ten macros")

    paths = paths_per_set(expect_path)
    problems = []
    rows = []
    window_idle = 0
    window_enabled = 0
    for macro in MACROS:
        events = []
        for number, line in enumerate(open(f"{trace_folder}/{macro}.trace"), 1):
            parts = line.split()
            if len(parts) != 3 or parts[1] not in KINDS:
                fail(f"{macro}.trace line {number} unreadable: {line.strip()}")
            events.append((float(parts[0]), parts[1], int(parts[2])))

        # the trace must hold exactly what the checker counted
        total = totals[macro]
        count = {kind: sum(1 for event in events if event[1] == kind) for kind in KINDS}
        for kind, field in zip(KINDS, ("writes", "hop_reads", "cov_reads", "solver_reads", "idle")):
            if count[kind] != total[field]:
                fail(f"{macro}: trace has {count[kind]} {field}, checker counted {total[field]}")
        if total["in_flight"] != 0:
            problems.append(f"{macro}: {total['in_flight']} reads still in flight at the end")
        if total["bist"] != 0:
            problems.append(f"{macro}: {total['bist']} BIST accesses in the workload run")
        if len(events) != total["enabled"]:
            problems.append(f"{macro}: {total['enabled']} enabled cycles but {len(events)} accesses")
        if total["edges"] != total["enabled"] + total["bist"]:
            problems.append(f"{macro}: {total['edges']} macro clock edges against "
                            f"{total['enabled']} enabled cycles")
        if count["I"]:
            problems.append(f"{macro}: {count['I']} enabled cycles without a write or a used read")

        # One set per fill, each starting with the write of address 0. Hop
        # SRAM k serves every set, aperture buffer b the sets b, b + 2, ...
        events.sort()
        sets = []
        for event in events:
            if event[1] == "W" and event[2] == 0:
                sets.append({kind: 0 for kind in KINDS})
            elif not sets:
                problems.append(f"{macro}: access at {event[0]} ns before the first fill")
                continue
            sets[-1][event[1]] += 1
        if macro.startswith("hop"):
            numbers = list(range(len(sets)))
        else:
            numbers = [int(macro[-1]) + 2 * i for i in range(len(sets))]
        expected_sets = len(paths) if macro.startswith("hop") else len(paths[int(macro[-1])::2])
        if len(sets) != expected_sets:
            problems.append(f"{macro}: {len(sets)} fills, the run has {expected_sets} sets for it")
        per_set = []
        for number, counts in zip(numbers, sets):
            need = required(macro, paths[number] if number < len(paths) else 0)
            enables = sum(counts.values())
            allowed = sum(need.values())
            per_set.append(f"{enables}/{allowed}")
            if enables > allowed:
                problems.append(f"{macro} set {number}: {enables} enabled cycles, the schedule needs {allowed}")
            for kind in "WHCS":
                if counts[kind] != need[kind]:
                    problems.append(f"{macro} set {number}: {counts[kind]} of kind {kind}, "
                                    f"the schedule needs {need[kind]}")

        inside = [event for event in events if start <= event[0] < end]
        window_count = {kind: sum(1 for event in inside if event[1] == kind) for kind in KINDS}
        window_idle += window_count["I"]
        window_enabled += len(inside)
        rows.append((macro, len(inside), window_count, total["enabled"], count, " ".join(per_set)))

    print(f"window {start:.3f} to {end:.3f} ns")
    print(f"{'macro':10} {'window: enabled':>16} {'writes':>7} {'reads':>6} {'idle':>5}"
          f" {'run: enabled':>13} {'writes':>7} {'reads':>6} {'idle':>5}   per set, enabled/needed")
    for macro, enabled, window_count, run_enabled, count, per_set in rows:
        print(f"{macro:10} {enabled:16} {window_count['W']:7} "
              f"{window_count['H'] + window_count['C'] + window_count['S']:6} {window_count['I']:5}"
              f" {run_enabled:13} {count['W']:7} {count['H'] + count['C'] + count['S']:6}"
              f" {count['I']:5}   {per_set}")
    print(f"paths per set: {' '.join(str(number) for number in paths)}")
    print(f"FIGURE sram_window_enables {window_enabled}")
    print(f"FIGURE sram_idle_enables {window_idle}")
    print(f"FIGURE sram_excess_enables {sum(1 for text in problems if 'enabled cycles, the schedule' in text)}")

    if errors:
        problems.append(f"{errors} error lines in the run log")
    for text in problems[:40]:
        print(f"  {text}")
    if problems:
        fail(f"{len(problems)} problems")
    print("check_sram_enable PASS")


if __name__ == "__main__":
    main()
