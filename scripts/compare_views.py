#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift"]
CHECKS = {"setup": ("max", "setup.rpt"), "hold": ("min", "hold.rpt")}
# reports round to 3 or 4 digits
TOLERANCE_NS = 0.001

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="the top's sign-off folder (report.json, timing/MODE/CORNER)")
parser.add_argument("--flat", required=True, help="folder of check_flat_timing.py's session logs")
parser.add_argument("--run", required=True, help="the databases compared, as written in the table's caption")
parser.add_argument("--design", default="ccp_top", help="name of the top's sign-off configuration")
parser.add_argument("--out", required=True, help="reStructuredText file to write")
args = parser.parse_args()
problems = []


def paths(text, side):
    """(slack, endpoint pin, startpoint) of every full path report of one side."""
    found = []
    for block in re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]:
        kind = re.search(r"^Path Type: (max|min)$", block, re.M)
        start = re.match(r"Startpoint: (\S+)", block)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        arrival = block.split("data arrival time")[0]
        pins = re.findall(r"\s[\^v]\s(\S+)\s\(", arrival)
        if not kind or kind.group(1) != side:
            continue
        if not slack or not pins:
            return None
        found.append((float(slack.group(1)), pins[-1], start.group(1)))
    return found


def worst(text, side, figure, where):
    found = paths(text, side)
    if found is None:
        problems.append(f"{where}: a path report without its slack or endpoint")
        return None
    if not found:
        problems.append(f"{where}: no {side} path reported")
        return None
    slack, end, start = min(found, key=lambda path: path[0])
    if abs(slack - figure) > TOLERANCE_NS:
        problems.append(f"{where}: worst reported path {slack:.4f} ns against the figure {figure:.4f} ns")
        return None
    return end, start


def shown(path, quote):
    if not path:
        return "-"
    end, start = path
    return f"{quote}{end}{quote} from {quote}{start}{quote}"


def read(path):
    if not os.path.isfile(path):
        problems.append(f"missing {path}")
        return None
    return open(path, errors="replace").read()


# sign-off of the top, with the channels as their Liberty views
views = {}
report_path = os.path.join(args.signoff, "report.json")
text = read(report_path)
report = {}
if text is not None:
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        problems.append(f"{report_path}: {error}")
if report and report.get("name") != args.design:
    problems.append(f"{report_path} is the report of {report.get('name')}, not of {args.design}")
figures = report.get("figures", {})
for corner, name in CORNERS.items() if report else []:
    timed = any(f"{check}_slack_{mode}_{name}_ns" in figures or os.path.isdir(os.path.join(args.signoff, "timing", mode, name))
                for check in CHECKS for mode in MODES)
    for mode in MODES:
        for check, (side, report_name) in CHECKS.items():
            key = (corner, mode, check)
            # the typical corner is optional in a sign-off configuration
            if not timed and corner == "typ":
                views[key] = None
                continue
            figure = figures.get(f"{check}_slack_{mode}_{name}_ns")
            if figure is None:
                problems.append(f"{report_path}: no figure {check}_slack_{mode}_{name}_ns")
                continue
            rpt = os.path.join(args.signoff, "timing", mode, name, report_name)
            text = read(rpt)
            end = worst(text, side, figure, rpt) if text is not None else None
            if end is not None:
                views[key] = (figure, end)

# flat run of both levels' netlists and parasitics
flat = {}
for corner in CORNERS:
    for mode in MODES:
        log = os.path.join(args.flat, f"flat_{mode}_{corner}.log")
        text = read(log)
        if text is None:
            continue
        if not re.search(r"^flat done$", text, re.M):
            problems.append(f"{log}: the session did not end")
            continue
        for check, (side, _) in CHECKS.items():
            figure = re.search(rf"^flat {check} (-?\d+\.\d+)$", text, re.M)
            if not figure:
                problems.append(f"{log}: no 'flat {check}' figure")
                continue
            end = worst(text, side, float(figure.group(1)), log)
            if end is not None:
                flat[(corner, mode, check)] = (float(figure.group(1)), end)

# a table from earlier inputs must not outlive a failed comparison
if problems:
    if os.path.exists(args.out):
        os.remove(args.out)
    for problem in problems:
        print(f"compare: FAIL {problem}")
    sys.exit(1)

rows = []
for corner in CORNERS:
    for mode in MODES:
        for check in CHECKS:
            key = (corner, mode, check)
            flat_slack, flat_end = flat[key]
            if views[key] is None:
                rows.append([corner, mode, check, "no typ corner in the sign-off report", None, f"{flat_slack:.3f}", flat_end, ""])
                continue
            view_slack, view_end = views[key]
            rows.append([corner, mode, check, f"{view_slack:.3f}", view_end, f"{flat_slack:.3f}", flat_end,
                         f"{round(flat_slack, 3) - round(view_slack, 3):+.3f}"])

header = ["Corner", "Mode", "Check", "With views (ns)", "Worst endpoint with views", "Flat (ns)", "Worst endpoint flat",
          "Flat less views (ns)"]
for row in rows:
    print(f"compare: {row[0]:4s} {row[1]:5s} {row[2]:5s} views {row[3]:>8s}  flat {row[5]:>8s}  {row[7]:>7s}  "
          f"views at {shown(row[4], '')}; flat at {shown(row[6], '')}")

title = "Timing with the channel views against flat timing"
lines = [
    title,
    "=" * len(title),
    "",
    f"Written by scripts/compare_views.py (make compare-views) from {report_path}",
    f"(sign-off of {args.design}, verdict {report.get('verdict', 'not given')}) and the flat sessions in {args.flat}.",
    "Slack is the worst of the mode and corner, and a negative difference means that flat timing is worse.",
    "",
    ".. list-table:: " + args.run,
    "   :header-rows: 1",
    "",
]
for row in [header] + [[shown(cell, "``") if isinstance(cell, tuple) else cell for cell in row] for row in rows]:
    lines.append("   * - " + row[0])
    lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"compare: {len(rows)} rows written to {args.out}")
