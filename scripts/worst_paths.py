#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# worst_paths.py
# Worst setup and hold path per mode and corner
# ----------------------------------------------------------------------------

import pathlib
import re
import sys

usage = "usage: worst_paths.py SIGNOFF_TIMING_DIR RUN_NAME OUTPUT"
if len(sys.argv) != 4:
    sys.exit(usage)
timing = pathlib.Path(sys.argv[1])
run = sys.argv[2]
output = pathlib.Path(sys.argv[3])

lines = [
    f"Worst setup and hold path of each mode and corner, run {run}.",
    f"Written by scripts/worst_paths.py from sign-off's timing reports.",
    "",
]
found = 0
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        for check in ("setup", "hold"):
            report = timing / mode / corner / f"{check}.rpt"
            if not report.exists():
                sys.exit(f"worst_paths.py: {report} is missing")
            blocks = re.split(r"\n(?=Startpoint: )", report.read_text())
            worst = None
            for block in blocks:
                match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
                if not match:
                    continue
                slack = float(match.group(1))
                if worst is None or slack < worst[0]:
                    worst = (slack, block.strip())
            if worst is None:
                sys.exit(f"worst_paths.py: no path with a slack in {report}")
            lines.append("=" * 85)
            lines.append(f"{mode} {corner} {check}: worst slack {worst[0] * 1000:.1f} ps")
            lines.append("=" * 85)
            lines.extend(worst[1].splitlines())
            lines.append("")
            found += 1

output.write_text("\n".join(lines) + "\n")
print(f"worst_paths.py: {found} paths written to {output}")
