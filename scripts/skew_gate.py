#!/usr/bin/env python3
"""Reads core_clk skew across levels on the routed top (check_clocks.py) and
exits 3 when any corner exceeds the gate, so that the flow routes the top
again before sign-off; exit 1 when the figure cannot be read."""
import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--channel", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--views", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--gate", type=float, default=0.75)
parser.add_argument("--log", required=True)
args = parser.parse_args()

command = [sys.executable, "scripts/check_clocks.py", "--channel", args.channel, "--top", args.top,
           "--views", args.views, "--out", args.out]
result = subprocess.run(command, capture_output=True, text=True)
with open(args.log, "w") as log:
    log.write(result.stdout)
    log.write(result.stderr)
pattern = re.compile(r"^clocks: (\w+) core_clk skew across levels\s+(-?\d+\.\d+) ns")
figures = {}
for line in result.stdout.splitlines():
    match = pattern.match(line)
    if match:
        figures[match.group(1)] = float(match.group(2))
if "slow" not in figures or "fast" not in figures:
    print(f"skew gate: FAIL no skew across levels read for slow and fast in {args.log} "
          f"(check_clocks.py exit {result.returncode})")
    sys.exit(1)
for corner, value in figures.items():
    print(f"skew gate: {corner} core_clk skew across levels {value:.3f} ns (gate {args.gate} ns)")
worst = max(figures.values())
if worst > args.gate:
    print(f"skew gate: {worst:.3f} ns over the gate, route again")
    sys.exit(3)
print(f"skew gate: {worst:.3f} ns within the gate")
