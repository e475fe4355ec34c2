#!/usr/bin/env python3
"""Bad netlist for the scan check: cut_chain.py NETLIST CHAINS OUTPUT MODE:BIT:POSITION..."""
import re
import sys


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def connection(text, name, pin="SI"):
    """Span of the net on PIN inside the instance statement of flop NAME."""
    header = re.compile(r"^ SDFH\w+ " + re.escape(verilog_name(name)) + r"\s*\(", re.M)
    found = header.search(text)
    if not found:
        sys.exit(f"cut_chain: no scan flop {name}")
    end = text.index(";", found.end())
    net = re.compile(r"\." + pin + r"\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)").search(text, found.end(), end)
    if not net:
        sys.exit(f"cut_chain: {name} has no {pin} connection")
    return net.span(1)


def sram_output(text):
    """First read data net of the first SRAM macro in the netlist."""
    found = re.search(r"\.rd_out\(\{\s*((?:\\\S+\s)|[^,\s]+)", text)
    if not found:
        sys.exit("cut_chain: no SRAM read data net")
    return found.group(1)


netlist, chains, output = sys.argv[1:4]
text = open(netlist).read()
orders = {}
for fields in map(str.split, open(chains)):
    if fields:
        orders.setdefault(fields[0], []).append(fields[2].replace("\\", ""))

for cut in sys.argv[4:]:
    mode, bit, position = cut.split(":")
    position = int(position)
    order = orders.get(bit, [])
    if position + 1 >= len(order):
        sys.exit(f"cut_chain: chain {bit} has only {len(order)} flops")
    name = order[position]

    if mode == "tie":
        # SI tied low
        start, end = connection(text, name)
        text = text[:start] + "1'b0" + text[end:]
    elif mode == "swap":
        # SI nets of this flop and the next exchanged, so this one loops on
        # itself and the chain skips it
        first = connection(text, name)
        second = connection(text, order[position + 1])
        first_net = text[first[0]:first[1]]
        second_net = text[second[0]:second[1]]
        for (start, end), net in sorted([(first, second_net), (second, first_net)], reverse=True):
            text = text[:start] + net + text[end:]
    elif mode == "sram":
        # SI fed from SRAM read data, which no shift sets
        start, end = connection(text, name)
        text = text[:start] + sram_output(text) + text[end:]
    elif mode == "enable":
        # SE tied low, so the flop captures its functional D
        start, end = connection(text, name, "SE")
        text = text[:start] + "1'b0" + text[end:]
    else:
        sys.exit(f"cut_chain: unknown mode {mode}")
    print(f"cut_chain: chain {bit}, flop {position} ({name}), {mode}")

open(output, "w").write(text)
