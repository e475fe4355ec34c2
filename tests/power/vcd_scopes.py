#!/usr/bin/env python3
"""Escapes the brackets of instance names in a VCD header, in place."""

import re
import shutil
import sys
from pathlib import Path

# Cells that the flow adds at the top level, such as the clock buffers
# clkbuf_0_u_aligner/u_cordic/g_stage[0].u_stage/_4751_, keep flat names.
# OpenSTA reads their brackets as a bus index and leaves their pins without
# activity unless the brackets are escaped. Cells of the kept hierarchy are
# found either way.
SCOPE = re.compile(rb"^(\s*\$scope\s+module\s+)(\S+)(\s+\$end\s*)$")
BRACKET = re.compile(rb"(?<!\\)([\[\]])")


def main():
    path = Path(sys.argv[1]).resolve()
    temporary = path.with_name(path.name + ".new")
    changed = 0
    with path.open("rb") as source, temporary.open("wb") as target:
        for line in source:
            match = SCOPE.match(line)
            if match:
                name = BRACKET.sub(rb"\\\1", match.group(2))
                changed += name != match.group(2)
                line = match.group(1) + name + match.group(3)
            target.write(line)
            if line.lstrip().startswith(b"$enddefinitions"):
                break
        else:
            temporary.unlink()
            sys.exit(f"{path}: no $enddefinitions")
        if changed:
            shutil.copyfileobj(source, target, 1 << 24)
    # A dump escaped by an earlier run is left as it is, to avoid copying it.
    if changed:
        temporary.replace(path)
    else:
        temporary.unlink()
    print(f"{path}: {changed} scope names escaped")


if __name__ == "__main__":
    main()
