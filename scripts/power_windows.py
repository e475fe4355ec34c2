#!/usr/bin/env python3
"""Traffic of one power window, counted from its VCD at the clock edges."""

import argparse
import re
import sys
from pathlib import Path

CLOCKS = ("clk_core", "clk_byp", "clk_reg")
PORTS = ("hop_valid", "hop_ready", "hop_data", "res_valid", "res_ready", "res_data")

# Unit-level gates only. The SRAM wrappers' gates sit under g_hop[k] and
# g_aperture[k], which the pattern leaves out, since the macro pins count
# those accesses directly.
UNIT_GATE = re.compile(r"^(u_\w+(?:/u_\w+)?/u_\w*gate)/u_icg$")
MACRO = re.compile(r"^(u_\w+/g_\w+\\\[\d+\\\]\.u_sram)/u_mem$")


class Unreadable(Exception):
    pass


def read_header(source, scope):
    """Maps each wanted signal to its VCD code."""
    path = []
    codes = {}
    for raw in source:
        line = raw.decode(errors="replace").split()
        if not line:
            continue
        if line[0] == "$scope":
            path.append(line[2])
        elif line[0] == "$upscope":
            path.pop()
        elif line[0] == "$var":
            code, name = line[3], line[4]
            if path[: len(scope)] != scope:
                continue
            inner = path[len(scope):]
            if not inner and name in CLOCKS + PORTS:
                codes[name] = code
            elif len(inner) == 1 and UNIT_GATE.match(inner[0]) and name == "ENA":
                codes["gate " + UNIT_GATE.match(inner[0]).group(1)] = code
            elif len(inner) == 1 and MACRO.match(inner[0]) and name in ("ce_in", "we_in"):
                macro = MACRO.match(inner[0]).group(1).replace("\\", "")
                codes[f"{name} {macro}"] = code
        elif line[0] == "$enddefinitions":
            return codes
    raise Unreadable("no $enddefinitions in the header")


def bits(value, width):
    """Binary string of a vector value, MSB first, extended to its width."""
    if len(value) < width:
        fill = value[0] if value[0] in "xz" else "0"
        value = fill * (width - len(value)) + value
    return value


def field(value, high, low, width):
    text = bits(value, width)[width - 1 - high: width - low]
    return int(text, 2) if set(text) <= {"0", "1"} else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd", type=Path)
    parser.add_argument("--scope", default="power_tb/bench/dut")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()
    scope = args.scope.split("/")

    try:
        source = args.vcd.open("rb")
    except OSError as problem:
        print(f"POWER ERROR: {problem}", file=sys.stderr)
        return 2
    try:
        codes = read_header(source, scope)
    except Unreadable as problem:
        print(f"POWER ERROR: {args.vcd}: {problem}", file=sys.stderr)
        return 2
    missing = [name for name in CLOCKS + PORTS if name not in codes]
    gates = sorted(name[5:] for name in codes if name.startswith("gate "))
    macros = sorted(name[6:] for name in codes if name.startswith("ce_in "))
    if missing or not gates or not macros:
        print(f"POWER ERROR: {args.vcd}: missing signals {missing}, {len(gates)} unit gates, "
              f"{len(macros)} macros", file=sys.stderr)
        return 2
    for macro in macros:
        if f"we_in {macro}" not in codes:
            print(f"POWER ERROR: {args.vcd}: no we_in of {macro}", file=sys.stderr)
            return 2
    wanted = set(codes.values())
    code = codes.get

    # Values before the current time step, and the changes within it
    state = {}
    pending = {}
    first_time = None
    time = None
    edges = dict.fromkeys(CLOCKS, 0)
    hop_valid_cycles = 0
    hops = []
    results = []
    enabled = dict.fromkeys(gates, 0)
    unknown_enables = dict.fromkeys(gates, 0)
    enabled_cycles_at = {gate: [] for gate in gates}
    writes = dict.fromkeys(macros, 0)
    reads = dict.fromkeys(macros, 0)
    unknown_ports = 0

    def rises(name):
        return pending.get(code(name)) == "1" and state.get(code(name)) == "0"

    def core_edge():
        nonlocal hop_valid_cycles, unknown_ports
        cycle = edges["clk_core"]
        valid, ready = state.get(code("hop_valid")), state.get(code("hop_ready"))
        if valid not in ("0", "1") or ready not in ("0", "1"):
            unknown_ports += 1
        hop_valid_cycles += valid == "1"
        if valid == "1" and ready == "1":
            word = state.get(code("hop_data"), "x")
            hops.append((cycle, field(word, 106, 104, 112), field(word, 103, 96, 112),
                         field(word, 107, 107, 112)))
        valid, ready = state.get(code("res_valid")), state.get(code("res_ready"))
        if valid not in ("0", "1") or ready not in ("0", "1"):
            unknown_ports += 1
        if valid == "1" and ready == "1":
            results.append((cycle, state.get(code("res_data"), "x")))
        for gate in gates:
            enable = state.get(code("gate " + gate))
            if enable == "1":
                enabled[gate] += 1
                enabled_cycles_at[gate].append(cycle)
            elif enable != "0":
                unknown_enables[gate] += 1
        for macro in macros:
            if state.get(code("ce_in " + macro)) == "1":
                if state.get(code("we_in " + macro)) == "1":
                    writes[macro] += 1
                else:
                    reads[macro] += 1

    def close_step():
        if time is not None and time != first_time:
            for clock in CLOCKS:
                if rises(clock):
                    edges[clock] += 1
                    if clock == "clk_core":
                        core_edge()
        state.update(pending)
        pending.clear()

    # Value changes; the values dumped at the first time step are the start state.
    for raw in source:
        head = raw[:1]
        if head == b"#":
            close_step()
            time = int(raw[1:])
            if first_time is None:
                first_time = time
        elif head == b"b":
            value, _, name = raw[1:].decode().partition(" ")
            name = name.strip()
            if name in wanted:
                pending[name] = value
        elif head in (b"0", b"1", b"x", b"z", b"X", b"Z"):
            name = raw[1:].decode().strip()
            if name in wanted:
                pending[name] = head.decode().lower()
        elif head in (b"$", b"\n", b" ", b"r"):
            continue
        else:
            print(f"POWER ERROR: {args.vcd}: unread line {raw[:60]!r}", file=sys.stderr)
            return 2
    close_step()
    source.close()
    if first_time is None:
        print(f"POWER ERROR: {args.vcd}: no value changes", file=sys.stderr)
        return 2

    # Tones of the window: every hop and tone of one set, each once
    pairs = [(hop, tone) for _, hop, tone, _ in hops]
    expected = {(hop, tone) for hop in range(8) for tone in range(256)}
    set_starts = sum(1 for _, hop, tone, start in hops if start == 1)
    # The window opens two edges after its set's first tone and closes two
    # edges after the next set's, so it still holds every tone of one set
    # once. The arrival therefore ends at hop 7 tone 255, not at the last tone.
    last_tones = [cycle for cycle, hop, tone, _ in hops if (hop, tone) == (7, 255)]
    arrival = (hops[0][0], last_tones[-1]) if last_tones else None

    lines = [
        f"vcd_start_ps {first_time}",
        f"vcd_end_ps {time}",
    ]
    lines += [f"edges {clock} {edges[clock]}" for clock in CLOCKS]
    lines += [
        f"unknown_port_cycles {unknown_ports}",
        f"hop_valid_cycles {hop_valid_cycles}",
        f"hop_transfers {len(hops)}",
        f"hop_set_starts {set_starts}",
        f"hop_unreadable_words {sum(1 for pair in pairs if None in pair)}",
        f"hop_repeated_tones {len(pairs) - len(set(pairs))}",
        f"hop_tones_of_one_set {len(expected & set(pairs))}",
        f"hop_tones_outside_a_set {len(set(pairs) - expected)}",
        f"arrival_first_cycle {arrival[0] if arrival else -1}",
        f"arrival_last_cycle {arrival[1] if arrival else -1}",
        f"result_transfers {len(results)}",
    ]
    for cycle, word in results:
        if field(word, 63, 62, 64) == 2:
            lines.append(f"result_header {cycle} {field(word, 47, 32, 64)} {field(word, 61, 59, 64)} "
                         f"{field(word, 57, 57, 64)}")
        elif field(word, 63, 62, 64) is None:
            lines.append(f"result_unknown {cycle}")
    for gate in gates:
        during = 0
        if arrival:
            during = sum(1 for cycle in enabled_cycles_at[gate] if arrival[0] <= cycle <= arrival[1])
        lines.append(f"gate {gate} {enabled[gate]} {during} {unknown_enables[gate]}")
    for macro in macros:
        lines.append(f"macro {macro} {writes[macro]} {reads[macro]}")
    args.output.write_text("\n".join(lines) + "\n")
    print(f"{args.vcd}: {edges['clk_core']} core edges, {len(hops)} tones, {len(results)} result words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
