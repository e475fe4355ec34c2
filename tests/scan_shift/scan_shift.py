#!/usr/bin/env python3
"""Scan chain order file against the netlist (structure) and against the shift traces (report)"""
import re
import sys

import numpy as np

# Chains by scan port bit
DOMAINS = {bit: "clk_core" for bit in range(13)}
DOMAINS.update({13: "clk_byp", 14: "clk_byp", 15: "clk_reg"})

# Cells that pass a scan net from A to Y, and whether they invert it
PASS_CELL = re.compile(r"^(BUF|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")


# Exit status 1 for faults in the chains, 2 for inputs that cannot be read
def fail(message):
    print(f"scan_shift FAIL: {message}")
    sys.exit(2)


def read_chains(path):
    """Order file lines are BIT CLOCK INSTANCE, in shift order from scan_in."""
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit():
            fail(f"{path} line {number} is not BIT CLOCK INSTANCE: {line!r}")
        bit = int(fields[0])
        if bit not in DOMAINS:
            fail(f"{path} line {number}: no scan port bit {bit}")
        if fields[1] != DOMAINS[bit]:
            fail(f"{path} line {number}: chain {bit} is on {DOMAINS[bit]}, not {fields[1]}")
        # odb escapes brackets in instance names
        chains.setdefault(bit, []).append(fields[2].replace("\\", ""))
    missing = sorted(set(DOMAINS) - set(chains))
    if missing:
        fail(f"{path} has no flop for chains {', '.join(map(str, missing))}")
    return chains


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Flat netlist of write_verilog: cell instances and assigns of the top module."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if text.count("\nendmodule") != 1:
        fail(f"{path} is not one flat module")
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]

    cells = {}
    assigns = {}
    pin = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire ", "input ", "output ")):
            continue
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            assigns[plain(left)] = plain(right)
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: cannot read statement {statement[:120]!r}")
        pins = {name: plain(net) for name, net in pin.findall(match.group(3))}
        cells[plain(match.group(2))] = (match.group(1), pins)
    return cells, assigns


def structure(netlist_path, chains_path):
    chains = read_chains(chains_path)
    cells, assigns = read_netlist(netlist_path)

    # Drivers of the nets a scan path can pass
    passes = {}
    flop_of_output = {}
    for name, (cell, pins) in cells.items():
        if PASS_CELL.match(cell) and "A" in pins and "Y" in pins:
            passes[pins["Y"]] = (name, pins["A"], bool(INVERTING.match(cell)))
        elif SCAN_FLOP.match(cell) and "QN" in pins:
            flop_of_output[pins["QN"]] = name

    def trace(net):
        """Back through assigns, buffers and inverters to a flop output or a port."""
        inversions = 0
        cells_passed = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in flop_of_output:
                return ("flop", flop_of_output[net]), inversions, cells_passed
            if net in assigns:
                net = assigns[net]
            elif net in passes:
                _, source, inverting = passes[net]
                inversions += inverting
                cells_passed += 1
                net = source
            else:
                return ("net", net), inversions, cells_passed
        return ("loop", net), inversions, cells_passed

    scan_flops = {name for name, (cell, _) in cells.items() if SCAN_FLOP.match(cell)}
    listed = {}
    errors = {}
    buffers = {}
    for bit, order in sorted(chains.items()):
        problems = errors.setdefault(bit, [])
        buffers[bit] = 0
        previous = ("net", f"scan_in[{bit}]")
        for position, name in enumerate(order):
            if name in listed:
                problems.append(f"{name} is listed in chain {listed[name]} too")
            listed[name] = bit
            if name not in cells:
                problems.append(f"flop {position} ({name}) is not in the netlist")
                previous = ("flop", name)
                continue
            cell, pins = cells[name]
            if not SCAN_FLOP.match(cell):
                problems.append(f"flop {position} ({name}) is a {cell}")
            source, inversions, passed = trace(pins.get("SI", ""))
            buffers[bit] += passed
            if source != previous:
                problems.append(f"SI of flop {position} ({name}) comes from {source[0]} {source[1]}, "
                                f"not from {previous[0]} {previous[1]}")
            elif inversions % 2:
                problems.append(f"SI of flop {position} ({name}) passes {inversions} inverters")
            enable, inversions, _ = trace(pins.get("SE", ""))
            if enable != ("net", "scan_en") or inversions % 2:
                problems.append(f"SE of flop {position} ({name}) comes from {enable[0]} {enable[1]}")
            previous = ("flop", name)
        source, inversions, passed = trace(f"scan_out[{bit}]")
        buffers[bit] += passed
        if source != previous:
            problems.append(f"scan_out[{bit}] comes from {source[0]} {source[1]}, not from the last flop")
        elif inversions % 2:
            problems.append(f"scan_out[{bit}] passes {inversions} inverters")

    unlisted = sorted(scan_flops - set(listed))
    print(f"{'chain':<6} {'clock':<9} {'flops':>6} {'buffers':>8}  structure")
    for bit, order in sorted(chains.items()):
        state = "pass" if not errors[bit] else f"FAIL, {len(errors[bit])} fault{'s' if len(errors[bit]) > 1 else ''}"
        print(f"{bit:<6} {DOMAINS[bit]:<9} {len(order):>6} {buffers[bit]:>8}  {state}")
    for bit in sorted(errors):
        for problem in errors[bit][:5]:
            print(f"  chain {bit}: {problem}")
    print(f"FIGURE scan_flops {len(scan_flops)}")
    print(f"FIGURE longest_chain {max(len(order) for order in chains.values())}")
    bad = [bit for bit in errors if errors[bit]]
    if unlisted:
        print(f"scan_shift FAIL: {len(unlisted)} scan flops are in no chain, first {unlisted[0]}")
    if bad:
        print(f"scan_shift FAIL: structure of chains {', '.join(map(str, bad))}")
    if bad or unlisted:
        sys.exit(1)
    print(f"scan_shift structure PASS: {len(chains)} chains, {len(listed)} flops")


def read_trace(path, cycles):
    """Trace lines: cycle, scan_in[15:0] and scan_out[15:0] as strobed before the edge."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if len(lines) != cycles:
        fail(f"{path} has {len(lines)} lines for {cycles} shift cycles")
    scan_in = np.zeros((cycles, 16), dtype=np.int8)
    scan_out = np.zeros((cycles, 16), dtype=np.int8)
    for number, line in enumerate(lines):
        fields = line.split()
        if (len(fields) != 3 or fields[0] != str(number)
                or not re.fullmatch(r"[01]{16}", fields[1]) or not re.fullmatch(r"[01]{16}", fields[2])):
            fail(f"{path} line {number + 1} unreadable: {line!r}")
        scan_in[number] = [int(value) for value in reversed(fields[1])]
        scan_out[number] = [int(value) for value in reversed(fields[2])]
    return scan_in, scan_out


def report(chains_path, cycles, trace_paths):
    chains = read_chains(chains_path)
    longest = max(len(order) for order in chains.values())
    if cycles <= 2 * longest:
        fail(f"{cycles} shift cycles do not cover twice the longest chain ({longest})")

    # Each run starts from its own random state. A scan_out bit that differs
    # between the runs still depends on that state, so it counts as unknown.
    traces = [read_trace(path, cycles) for path in trace_paths]
    scan_in, scan_out = traces[0]
    unknown_bits = np.zeros((cycles, 16), dtype=bool)
    for other_in, other_out in traces[1:]:
        if not np.array_equal(other_in, scan_in):
            fail("scan_in differs between the runs")
        unknown_bits |= other_out != scan_out
    if len(traces) > 1 and not unknown_bits[0].any():
        fail("the runs did not start from different states")

    print(f"{'chain':<6} {'clock':<9} {'expected':>8} {'measured':>8} {'polarity':>9} "
          f"{'unknown':>8} {'wrong':>6}  result")
    failed = []
    for bit in range(16):
        expected = len(chains[bit])
        stream = scan_in[:, bit]
        if stream.min() == stream.max():
            fail(f"scan_in[{bit}] is constant")

        # Smallest lag at which scan_out repeats scan_in in every run, either polarity
        measured = None
        polarity = None
        for lag in range(1, cycles // 2 + 1):
            for invert in (0, 1):
                if all(np.array_equal(out[lag:, bit], stream[:-lag] ^ invert) for _, out in traces):
                    measured, polarity = lag, invert
                    break
            if measured is not None:
                break

        # Every bit after the flush, in every run
        wanted = stream[:cycles - expected] ^ (expected % 2)
        unknown_mask = unknown_bits[expected:, bit]
        wrong_mask = np.zeros(cycles - expected, dtype=bool)
        for _, out in traces:
            wrong_mask |= out[expected:, bit] != wanted
        wrong_mask &= ~unknown_mask
        unknown = int(np.count_nonzero(unknown_mask))
        wrong = int(np.count_nonzero(wrong_mask))
        reasons = []
        if measured is None:
            reasons.append("scan_out never repeats scan_in")
        elif measured != expected:
            reasons.append(f"length {measured}, expected {expected}")
        elif polarity != expected % 2:
            reasons.append("polarity differs from the length parity")
        if unknown:
            first = expected + int(np.flatnonzero(unknown_mask)[0])
            reasons.append(f"{unknown} unknown bits after the flush, first in cycle {first}")
        if wrong:
            first = expected + int(np.flatnonzero(wrong_mask)[0])
            reasons.append(f"{wrong} wrong bits after the flush, first in cycle {first}")

        shown = "none" if measured is None else str(measured)
        sense = "-" if polarity is None else ("inverted" if polarity else "direct")
        result = "pass" if not reasons else "FAIL"
        print(f"{bit:<6} {DOMAINS[bit]:<9} {expected:>8} {shown:>8} {sense:>9} {unknown:>8} {wrong:>6}  {result}")
        if reasons:
            failed.append((bit, reasons))

    for bit, reasons in failed:
        print(f"scan_shift FAIL: chain {bit} (scan_in[{bit}] to scan_out[{bit}]): {'; '.join(reasons)}")
    if failed:
        sys.exit(1)
    print(f"scan_shift simulation PASS: 16 chains over {cycles} shift cycles in {len(traces)} runs")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "structure":
        structure(sys.argv[2], sys.argv[3])
    elif len(sys.argv) >= 5 and sys.argv[1] == "report" and sys.argv[3].isdigit():
        report(sys.argv[2], int(sys.argv[3]), sys.argv[4:])
    else:
        fail("usage: scan_shift.py structure NETLIST CHAINS | report CHAINS CYCLES TRACE...")
