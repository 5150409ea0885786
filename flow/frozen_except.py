#!/usr/bin/env python3
# writes the [frozen] except list of signoff/ledger_mlpb-rev11.toml from the cells that the
# ECO's patch and placement stages report as removed; usage: flow/frozen_except.py ECO_BUILD
import re
import sys

build = sys.argv[1]
names = []
with open(f"{build}/reports/eco_patch_cells.txt") as file:
    for line in file:
        words = line.split()
        if words and words[0] == "removed":
            names.append(words[1])
with open(f"{build}/reports/eco_place_frozen.txt") as file:
    for line in file:
        words = line.split()
        if len(words) == 2 and words[0] in ("removed", "moved", "resized") and not words[1].isdigit():
            if words[0] != "removed":
                sys.exit(f"{words[1]} {words[0]} at placement, which no exception may cover")
            names.append(words[1])
if not names:
    sys.exit("no removed cell in the reports")

path = "signoff/ledger_mlpb-rev11.toml"
text = open(path).read()
entries = ", ".join(f'"{name}"' for name in sorted(set(names)))
text, count = re.subn(r"^except = \[.*\]$", f"except = [{entries}]", text, flags=re.M)
if count != 1:
    sys.exit(f"no single except line in {path}")
open(path, "w").write(text)
print(f"frozen_except: {len(set(names))} removed cells listed")
