#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

CHAINS = {"ccp_channel": 4, "ccp_top": 20}
# placed or later; the chains are stitched after global placement
STAGES = ["6_final", "5_3_fillcell", "5_2_route", "5_1_grt", "4_cts", "3_place"]
MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
          "RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"]

# read_liberty leaves the clock gate without a function, so its model is written here
CLOCK_GATE = """
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enable;
  always @(*)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


def database(level, path):
    for stage in STAGES:
        candidate = os.path.join(path, stage + ".odb")
        if os.path.isfile(candidate):
            return candidate
    fail(f"{level}: no placed database in {path} (looked for {', '.join(STAGES)})")


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s ({log})")
    if result.returncode != 0:
        print(open(log).read()[-2000:])
        fail(f"{command[0]} exit {result.returncode} ({log})")


def netlist(level, odb):
    script = f"{args.out}/{level}_write.tcl"
    path = f"{args.out}/{level}.v"
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_verilog {path}\n")
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", script], f"{args.out}/{level}_write.log", 600)
    return path


parser = argparse.ArgumentParser()
parser.add_argument("level", choices=sorted(CHAINS))
parser.add_argument("--channel", required=True, help="channel results folder")
parser.add_argument("--top", help="top results folder")
parser.add_argument("--out", required=True)
args = parser.parse_args()
for tool in ("openroad", "yosys", "iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")
os.makedirs(args.out, exist_ok=True)

# netlists from the placed databases
sources = []
channel_odb = database("ccp_channel", args.channel)
print(f"scan: ccp_channel database {channel_odb}")
sources.append(netlist("ccp_channel", channel_odb))
if args.level == "ccp_top":
    if not args.top:
        fail("the top needs --top")
    top_odb = database("ccp_top", args.top)
    print(f"scan: ccp_top database {top_odb}")
    sources.append(netlist("ccp_top", top_odb))

# the channel's chains pass through the top, so no chain is longer than
# the scan flops of one netlist
counts = [len(re.findall(r"^\s*sg13g2_sdf\w+\s", open(path).read(), re.M)) for path in sources]
scan_flops = counts[0] * (4 if args.level == "ccp_top" else 1) + sum(counts[1:])
unscanned = [os.path.basename(path) for path, count in zip(sources, counts) if count == 0]
for name in unscanned:
    print(f"scan: MISS {name} holds no scan flops, so its flops were never replaced by scan flops")
if max(counts) == 0:
    fail("no netlist holds scan flops")

# cell models from the kit's Liberty
pdk = os.environ.get("PDK_ROOT", "")
flow = os.environ.get("FLOW_HOME", "")
liberty = f"{flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
if not os.path.isfile(liberty):
    fail(f"missing {liberty}")
raw = f"{args.out}/cells_liberty.v"
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {raw}"],
    f"{args.out}/cells.log", 600)
text = re.sub(r"^module sg13g2_(slgcp_1|lgcp_1)\(.*?^endmodule\n", "", open(raw).read(), flags=re.M | re.S)
cells = f"{args.out}/cells.v"
with open(cells, "w") as handle:
    handle.write(text + CLOCK_GATE)

sram = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
models = [f"{sram}/{name}.v" for name in MACROS] + sorted(glob.glob(f"{sram}/*_core_behavioral_*.v"))
bench = f"tb/{args.level}_scan_tb.sv"
for path in models + [bench]:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# shift a stream through every chain
image = f"{args.out}/{args.level}_scan.vvp"
run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, "-s", f"{args.level}_scan_tb", bench, cells]
    + sources + models, f"{args.out}/{args.level}_build.log", 1200)
cycles = max(counts) + 256
run(["vvp", "-n", image, f"+cycles={cycles}"], f"{args.out}/{args.level}_run.log", 3600)

rows = []
done = False
for line in open(f"{args.out}/{args.level}_run.log"):
    if line.startswith("scan done"):
        done = True
    elif line.startswith("scan "):
        match = re.fullmatch(r"scan ([01xz]+) ([01]+)\s*", line)
        if not match or len(match.group(1)) != CHAINS[args.level]:
            fail(f"cannot read line '{line.strip()}'")
        rows.append((match.group(1)[::-1], match.group(2)[::-1]))
if not done or len(rows) != cycles:
    fail(f"the testbench gave {len(rows)} of {cycles} cycles")

# a chain of length L returns each input bit L edges later, from the first unload on
misses = 0
total = 0
for chain in range(CHAINS[args.level]):
    unloaded = "".join(row[0][chain] for row in rows)
    loaded = "".join(row[1][chain] for row in rows)
    length = next((size for size in range(cycles - 64) if unloaded[size:] == loaded[:cycles - size]), None)
    if length is None:
        misses += 1
        tail = unloaded[-32:]
        print(f"scan: chain {chain:2d} MISS scan_out[{chain}] does not return the pattern of scan_in[{chain}] "
              f"within {cycles} cycles (last bits {tail}); the chain is not stitched, broken or too long")
        continue
    total += length
    print(f"scan: chain {chain:2d} length {length:5d}, {cycles - length} bits unloaded as loaded  ok")

print(f"scan: {args.level} {total} flops in chains of {scan_flops} scan flops in the netlist")
if misses or unscanned:
    fail(f"{misses} of {CHAINS[args.level]} chains do not shift, {len(unscanned)} netlists without scan flops")
if total != scan_flops:
    fail(f"{scan_flops - total} scan flops are in no chain")
print(f"scan: PASS {args.level}")
