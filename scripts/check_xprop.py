#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

CONTROLS = {
    "ccp_channel": ["idle", "rec_valid", "evt_window", "evt_drop", "evt_cluster"],
    "ccp_top": ["ctl_clk_out", "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp[1]", "axi_bresp[0]",
                "axi_arready", "axi_rvalid", "axi_rresp[1]", "axi_rresp[0]", "rdo_valid"],
}
MACROS = {
    "ccp_channel": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
    "ccp_top": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
                "RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
}


def fail(message):
    print(f"xprop: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("level", choices=sorted(CONTROLS))
parser.add_argument("--out", required=True)
parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                    help="simulate COPY in place of the design file RTL")
args = parser.parse_args()
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")

# sources
design = json.load(open(f"designs/{args.level}.json"))
files = list(design["files"])
for item in args.replace:
    original, copy = item.split("=", 1)
    if original not in files or not os.path.isfile(copy):
        fail(f"cannot replace {original} by {copy}")
    files[files.index(original)] = copy
    print(f"xprop: {original} replaced by {copy}")

pdk = os.environ.get("PDK_ROOT", "")
sram = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
models = [f"{sram}/{name}.v" for name in MACROS[args.level]]
models += sorted(glob.glob(f"{sram}/*_core_behavioral_*.v"))
models += [f"{cells}/sg13g2_stdcell.v", f"{cells}/sg13g2_udp.v"]
bench = f"tb/{args.level}_xprop_tb.sv"
for path in files + models + [bench]:
    if not os.path.isfile(path):
        fail(f"missing file {path}")

# build and run
os.makedirs(args.out, exist_ok=True)
image = f"{args.out}/{args.level}_xprop.vvp"
build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, "-s", f"{args.level}_xprop_tb",
                        bench] + files + models, capture_output=True, text=True)
with open(f"{args.out}/{args.level}_xprop_build.log", "w") as log:
    log.write(build.stdout + build.stderr)
if build.returncode != 0:
    print(build.stderr[-3000:])
    fail(f"iverilog exit {build.returncode}")

try:
    run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=300)
except subprocess.TimeoutExpired:
    fail("vvp timed out after 300 s")
with open(f"{args.out}/{args.level}_xprop_run.log", "w") as log:
    log.write(run.stdout + run.stderr)
if run.returncode != 0:
    fail(f"vvp exit {run.returncode}")

# every expected output exactly once, every line understood
seen = {}
done = False
for line in run.stdout.splitlines():
    if not line.startswith("xprop"):
        continue
    if line == "xprop done":
        done = True
        continue
    match = re.fullmatch(r"xprop (\S+) (\d+) (\d+)", line)
    if not match or match.group(1) in seen:
        fail(f"cannot read line '{line}'")
    seen[match.group(1)] = (int(match.group(2)), int(match.group(3)))
if not done:
    fail("the testbench did not finish")
if sorted(seen) != sorted(CONTROLS[args.level]):
    fail(f"outputs reported {sorted(seen)}, expected {sorted(CONTROLS[args.level])}")

misses = 0
for name in CONTROLS[args.level]:
    unknown, samples = seen[name]
    if samples == 0:
        fail(f"{name} was never sampled")
    verdict = "ok" if unknown == 0 else "MISS"
    misses += unknown != 0
    print(f"xprop: {args.level} {name:14s} unknown in {unknown:5d} of {samples} samples  {verdict}")

if misses:
    fail(f"{misses} control outputs of {args.level} are X or Z after reset")
print(f"xprop: PASS {args.level}, {len(seen)} control outputs known after reset")
