#!/usr/bin/env python3
"""usage: scripts/worst_paths.py SIGNOFF_FOLDER COMMIT > runs/worst_paths.txt

Writes runs/worst_paths.txt: the worst setup and hold path of each mode and corner, taken
from the sign-off run's timing/MODE/CORNER/{setup,hold}.rpt. Exits 1 when a report is
missing or holds no path."""
import re
import sys
from pathlib import Path


def paths(report):
    text = report.read_text()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        if not (slack and start and end):
            sys.exit(f"worst_paths: unparsed path in {report}")
        found.append((float(slack.group(1)), start.group(1), end.group(1), block.rstrip()))
    if not found:
        sys.exit(f"worst_paths: no path in {report}")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, commit = Path(sys.argv[1]), sys.argv[2]
    summary, bodies = [], []
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            for side, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                report = folder / "timing" / mode / corner / name
                if not report.is_file():
                    sys.exit(f"worst_paths: no report {report}")
                slack, start, end, body = min(paths(report))
                summary.append(f"{mode} {corner} {side} {slack * 1000:+.1f} ps {start} -> {end}")
                bodies.append(f"# {mode} mode, {corner}, {side}, from {mode}/{corner}/{name} of the sign-off run\n{body}\n")
    print(f"Worst paths of the sign-off run on commit {commit}, excerpts of "
          "build/signoff/ledger_mlpb/timing/MODE/CORNER/*.rpt, written by scripts/worst_paths.py\n")
    print("\n".join(summary) + "\n")
    print("\n".join(bodies), end="")


main()
