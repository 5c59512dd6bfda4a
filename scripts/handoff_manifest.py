#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import sys

LEVELS = ["ccp_channel", "ccp_top"]
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
COLUMNS = ["level", "file", "kind", "corner", "mode", "bytes", "sha256", "run"]

parser = argparse.ArgumentParser()
parser.add_argument("handoff", help="folder holding one folder a level")
parser.add_argument("--run", action="append", default=[], metavar="LEVEL=DATABASE", required=True)
parser.add_argument("--out", help="manifest path, by default HANDOFF/manifest.csv")
args = parser.parse_args()
out = args.out or os.path.join(args.handoff, "manifest.csv")
problems = []


def expected(level):
    files = [(f"{level}.gds", "gds", "", ""), (f"{level}.lef", "lef", "", ""), (f"{level}.v", "netlist", "", "")]
    # timing views are written from the func constraints alone
    files += [(f"{level}_{corner}.lib", "liberty", corner, "func") for corner in CORNERS]
    files += [(f"{level}_{corner}.spef", "spef", corner, "") for corner in CORNERS]
    files += [(f"{level}.{mode}.sdc", "sdc", "", mode) for mode in MODES]
    return files


# the header line that names the design or corner of each text view
NAMES = {
    "liberty": lambda level, corner: (r"^\s*library\s*\(\s*\"?(\S+?)\"?\s*\)", f"{level}_{corner}"),
    "spef": lambda level, corner: (r"^\*DESIGN\s+\"?([^\"\s]+)\"?", level),
    "lef": lambda level, corner: (r"^MACRO\s+(\S+)", level),
}


def named(path, kind, level, corner):
    if kind not in NAMES:
        return None
    pattern, want = NAMES[kind](level, corner)
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle):
            match = re.match(pattern, line)
            if match:
                return None if match.group(1) == want else f"names {match.group(1)}, not {want}"
            if number > 200:
                break
    return f"has no line that names {want}"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


runs = {}
for entry in args.run:
    level, _, database = entry.partition("=")
    if level not in LEVELS or not database.strip():
        problems.append(f"--run {entry}: give LEVEL=DATABASE with LEVEL one of {', '.join(LEVELS)}")
    else:
        runs[level] = database.strip()
for level in LEVELS:
    if level not in runs:
        problems.append(f"no --run for {level}")

rows = []
for level in LEVELS:
    folder = os.path.join(args.handoff, level)
    if not os.path.isdir(folder):
        problems.append(f"missing folder {folder}")
        continue
    files = expected(level)
    known = {name for name, *_ in files}
    for name in sorted(set(os.listdir(folder)) - known):
        problems.append(f"{level}: unexpected file {name}")
    total = 0
    for name, kind, corner, mode in files:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            problems.append(f"{level}: missing {name}")
            continue
        size = os.path.getsize(path)
        if size == 0:
            problems.append(f"{level}: empty {name}")
            continue
        wrong = named(path, kind, level, corner)
        if wrong:
            problems.append(f"{level}: {name} {wrong}")
            continue
        total += size
        rows.append({"level": level, "file": f"{level}/{name}", "kind": kind, "corner": corner, "mode": mode,
                     "bytes": size, "sha256": digest(path), "run": runs.get(level, "")})
    print(f"handoff: {level}: {sum(row['level'] == level for row in rows)} of {len(files)} files, "
          f"{total / 1e6:.1f} MB, run {runs.get(level, 'not given')}")

# a manifest from an earlier set must not outlive a failed one
if problems:
    if os.path.exists(out):
        os.remove(out)
    for problem in problems:
        print(f"handoff: FAIL {problem}")
    sys.exit(1)

with open(out, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=COLUMNS)
    writer.writeheader()
    writer.writerows(rows)
print(f"handoff: manifest {out}, {len(rows)} files")
