#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift"]

parser = argparse.ArgumentParser()
parser.add_argument("--channel-netlist", required=True)
parser.add_argument("--channel-spef", required=True, help="folder of the channel's SPEF, one file a corner")
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--top-spef", required=True, help="folder of the top's SPEF, one file a corner")
parser.add_argument("--views", required=True, help="folder of the channel's Liberty views")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"flat: FAIL {message}")
    sys.exit(1)


def spef(folder, corner):
    for name in (CORNERS[corner], corner):
        path = f"{folder}/{name}.spef"
        if os.path.isfile(path):
            return path
    fail(f"missing {folder}/{CORNERS[corner]}.spef")


def session(scope, corner, mode):
    environment = dict(os.environ, FLAT_SCOPE=scope, FLAT_CORNER=corner, FLAT_MODE=mode,
                       FLAT_SDC_DIR="constraints", FLAT_CHANNEL_NETLIST=args.channel_netlist,
                       FLAT_TOP_NETLIST=args.top_netlist, FLAT_CHANNEL_SPEF=spef(args.channel_spef, corner),
                       FLAT_TOP_SPEF=spef(args.top_spef, corner),
                       FLAT_CHANNEL_VIEW=f"{args.views}/ccp_channel_{corner}.lib")
    log = f"{args.out}/{scope}_{mode}_{corner}.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                     "scripts/check_flat_timing.tcl"], env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            fail(f"{scope} {mode} {corner}: the timing session timed out after 3600 s ({log})")
    text = open(log).read()
    figures = dict(re.findall(r"^flat (setup|hold) (\S+)$", text, re.M))
    annotation = re.search(r"^Found (\d+) unannotated drivers.*\n^Found (\d+) partially", text, re.M)
    loads = re.search(r"^flat unannotated (\d+) with loads, (\d+) without$", text, re.M)
    carried = re.search(r"^flat channel exceptions (\d+)$", text, re.M)
    if result.returncode != 0 or "flat done" not in text or len(figures) != 2 or not annotation or not loads \
            or (scope == "flat") != bool(carried):
        fail(f"{scope} {mode} {corner}: the timing session stopped or its report is incomplete ({log})")
    # a driver with loads but no parasitics means a SPEF that misses nets
    if loads.group(1) != "0":
        fail(f"{scope} {mode} {corner}: {loads.group(1)} drivers with loads have no parasitics ({log})")
    # a parasitics line that names nothing in the netlist means the SPEF belongs elsewhere
    stray = re.search(r"^(Error.*|Warning \d+: \S+\.(spef|sdc|v) line.*)$", text, re.M)
    if stray:
        fail(f"{scope} {mode} {corner}: {stray.group(1)} ({log})")
    print(f"flat: {scope} {mode} {corner}: {annotation.group(1)} drivers without parasitics "
          f"({loads.group(1)} with loads, {loads.group(2)} driving no pin), "
          f"{annotation.group(2)} partly annotated"
          + (f"; {carried.group(1)} clock-to-clock exceptions of the channel carried over" if carried else ""))
    return float(figures["setup"]), float(figures["hold"])


for tool in ["sta"]:
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")
os.makedirs(args.out, exist_ok=True)
needed = [args.channel_netlist, args.top_netlist] + [f"{args.views}/ccp_channel_typ.lib"]
for path in needed:
    if not os.path.isfile(path):
        fail(f"missing {path}")
for corner in CORNERS:
    spef(args.channel_spef, corner)
    spef(args.top_spef, corner)

misses = 0
for mode in MODES:
    for corner in CORNERS:
        setup, hold = session("flat", corner, mode)
        for kind, slack in (("setup", setup), ("hold", hold)):
            verdict = "ok" if slack >= 0 else "MISS"
            misses += verdict != "ok"
            print(f"flat: flat  {mode:5s} {corner:4s} {kind:5s} worst slack {slack:8.3f} ns  {verdict}")
for scope in ("ccp_channel", "ccp_top"):
    for mode in MODES:
        setup, hold = session(scope, "typ", mode)
        verdict = "ok" if hold >= 0 else "MISS"
        misses += verdict != "ok"
        print(f"flat: {scope} alone {mode:5s} typ  hold  worst slack {hold:8.3f} ns  {verdict}")

if misses:
    fail(f"{misses} slack misses")
print("flat: PASS")
