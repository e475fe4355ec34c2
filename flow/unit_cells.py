#!/usr/bin/env python3
"""Cells of each unit under the top, from Yosys 'stat -json' of the hierarchical netlist."""

import functools
import json
import sys


def main(path, top="fulmar_dae"):
    # Liberty reading is logged ahead of the JSON in the same file.
    text = open(path).read()
    start = text.find("\n{\n") + 1 if not text.startswith("{") else 0
    modules = {name.lstrip("\\"): data for name, data in json.loads(text[start:])["modules"].items()}
    if top not in modules:
        sys.exit(f"{path}: no module {top}")

    def types(name):
        found = modules[name].get("num_cells_by_type")
        if found is None:
            sys.exit(f"{path}: module {name} has no cell table")
        return {kind.lstrip("\\"): count for kind, count in found.items()}

    @functools.cache
    def leaf_cells(name):
        return sum(count * (leaf_cells(kind) if kind in modules else 1) for kind, count in types(name).items())

    # Slang names each elaborated instance MODULE$TOP.PATH, so show it as MODULE PATH.
    rows = [(kind.replace("$" + top + ".", " "), count, leaf_cells(kind)) for kind, count in sorted(types(top).items()) if kind in modules]
    glue = sum(count for kind, count in types(top).items() if kind not in modules)
    width = max(len(kind) for kind, _, _ in rows) if rows else 4
    print(f"{'unit':<{width}}  instances  cells each  cells")
    for kind, count, cells in rows:
        print(f"{kind:<{width}}  {count:9d}  {cells:10d}  {count * cells:5d}")
    print(f"{'(top level)':<{width}}  {'':9}  {'':10}  {glue:5d}")
    print(f"{'total':<{width}}  {'':9}  {'':10}  {leaf_cells(top):5d}")


if __name__ == "__main__":
    main(*sys.argv[1:])
