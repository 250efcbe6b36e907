#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_period.py
# Core clock period of written hand-off constraints
# ----------------------------------------------------------------------------

import re
import sys


def core_period(path):
    periods = []
    with open(path) as sdc:
        for line in sdc:
            if line.startswith("create_clock") and re.search(r"-name\s+\{?clk_core\}?\s", line):
                found = re.search(r"-period\s+([0-9.]+)", line)
                if not found:
                    sys.exit(f"views_period: {path}: no period in: {line.strip()}")
                periods.append(float(found.group(1)))
    if len(periods) != 1:
        sys.exit(f"views_period: {path}: {len(periods)} definitions of clk_core")
    return periods[0]


if len(sys.argv) < 3:
    sys.exit("usage: views_period.py SDC [SDC ...] PERIOD_PS")

expected = float(sys.argv[-1])
failed = False
for path in sys.argv[1:-1]:
    period = core_period(path)
    status = "ok" if abs(period - expected) < 0.001 else "WRONG"
    print(f"views_period: {path}: clk_core {period:g} ps, expected {expected:g} ps, {status}")
    failed |= status != "ok"
sys.exit(1 if failed else 0)
