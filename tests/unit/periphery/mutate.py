#!/usr/bin/env python3
"""Write one mutant of the periphery RTL: mutate.py TABLE NAME OUTDIR."""

import pathlib
import shutil
import sys

table, name, out = sys.argv[1], sys.argv[2], pathlib.Path(sys.argv[3])

for line in open(table):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.rstrip("\n").split("\t")
    if fields[0] != name:
        continue
    path = pathlib.Path(fields[2])
    original = fields[3].replace("\\n", "\n")
    replacement = fields[4].replace("\\n", "\n")
    text = path.read_text()
    if text.count(original) != 1:
        sys.exit(f"mutant {name}: original text found {text.count(original)} times in {path}")
    out.mkdir(parents=True, exist_ok=True)
    for source in pathlib.Path("rtl").glob("*.sv"):
        shutil.copy(source, out / source.name)
    (out / path.name).write_text(text.replace(original, replacement))
    print(fields[1])
    sys.exit(0)

sys.exit(f"mutant {name} not in {table}")
