#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

INSERTION_MAX = 5.1
CHANNEL_SKEW_MAX = 0.6
LEVELS_SKEW_MAX = 0.8
# the channel's shift constraints take adc_dclk within this of core_clk
SHIFT_PIN_WINDOW = 0.3
ADC_PORT_SKEW_MAX = 0.5
BRIDGE_SKEW_MAX = 0.8
CORNERS = ["slow", "typ", "fast"]
# nothing before the clock tree counts
STAGES = ["6_final", "6_1_fill", "5_3_fillcell", "5_2_route", "5_1_grt", "4_cts"]
MACROS = {
    "ccp_channel": "RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist",
    "ccp_top": "RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist",
}

parser = argparse.ArgumentParser()
parser.add_argument("--channel", required=True, help="channel results folder or database")
parser.add_argument("--top", required=True, help="top results folder or database")
parser.add_argument("--views", required=True, help="folder of the channel's Liberty views")
parser.add_argument("--out", required=True)
args = parser.parse_args()

misses = []


def fail(message):
    print(f"clocks: FAIL {message}")
    sys.exit(1)


def judge(name, value, limit):
    verdict = "ok" if value <= limit else "MISS"
    if verdict != "ok":
        misses.append(name)
    print(f"clocks: {name:44s} {value:7.3f} ns (limit {limit} ns)  {verdict}")


def database(level, path):
    if path.endswith(".odb"):
        if os.path.basename(path)[:-4] in STAGES and os.path.isfile(path):
            return path
        return None
    for stage in STAGES:
        candidate = os.path.join(path, stage + ".odb")
        if os.path.isfile(candidate):
            return candidate
    return None


def session(level, odb, corner, mode="func"):
    environment = dict(os.environ, CHECK_LEVEL=level, CHECK_CORNER=corner, CHECK_ODB=odb,
                       CHECK_MACROS=MACROS[level], CHECK_SDC=f"constraints/{level}.{mode}.sdc",
                       CHECK_CHANNEL_VIEWS=args.views, CHECK_MODE=mode)
    # the extraction with the corner's capacitance (flow/spef_corner.tcl) where the flow wrote one
    spef = f"{odb[:-4]}.{corner}.spef"
    if not os.path.isfile(spef):
        spef = odb[:-4] + ".spef"
    if os.path.isfile(spef):
        environment["CHECK_SPEF"] = spef
    log = f"{args.out}/{level}_{mode}_{corner}.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4",
                                     "scripts/check_clocks.tcl"], env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            fail(f"{level} {corner}: the timing session timed out after 1800 s ({log})")
    lines = [line.split() for line in open(log) if line.startswith("clocks ")]
    # the earliest and latest registers of each set, with the cells on their clock paths
    extremes = [line.split() for line in open(log) if line.startswith("extreme ")]
    for words in extremes:
        if len(words) != 12:
            fail(f"cannot read '{' '.join(words)}' in {log}")
        print(f"clocks: {level} {corner} {words[1]:12s} {float(words[2]):7.3f} ns {words[3]} "
              f"({words[5]} buffers, {words[7]} delay cells, {words[9]} clock gates, {words[11]} other)")
    if result.returncode != 0 or ["clocks", "done"] not in lines:
        fail(f"{level} {corner}: the timing session stopped (exit {result.returncode}, {log})")
    figures = {}
    for words in (line.split() for line in open(log) if line.startswith("spare_on_clock ")):
        if len(words) != 3 or words[2] not in ("held", "free"):
            fail(f"cannot read '{' '.join(words)}' in {log}")
        if words[2] == "free":
            figures.setdefault("free_spares", []).append(words[1])
            print(f"clocks: {level} {corner} spare register {words[1]} is on a clock and not held in reset")
    for words in lines:
        if words == ["clocks", "done"]:
            continue
        if words[1] == "spares" and len(words) == 4:
            figures["spares"] = (int(words[2]), int(words[3]))
        elif len(words) == 5 and words[1] != "pin":
            figures[words[1]] = (int(words[2]), float(words[3]), float(words[4]))
        elif len(words) == 5:
            figures[(words[2], words[3])] = float(words[4])
        else:
            fail(f"cannot read '{' '.join(words)}' in {log}")
    return figures


def need(figures, key, level, corner):
    if key not in figures:
        fail(f"{level} {corner}: no {key} registers found")
    return figures[key]


# spare registers stay out of the figures; one on a clock must be held in reset
def spares(figures, level, corner):
    count, clocked = need(figures, "spares", level, corner)
    free = figures.get("free_spares", [])
    verdict = "ok" if not free else "MISS"
    if verdict != "ok":
        misses.append(f"{corner} {level} spare registers clocked out of reset")
    print(f"clocks: {corner} {level} spare registers {count}, {clocked} on a clock ({len(free)} of them not held "
          f"in reset), left out of the figures  {verdict}")


for tool in ["openroad"]:
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")
os.makedirs(args.out, exist_ok=True)
channel_odb = database("ccp_channel", args.channel)
top_odb = database("ccp_top", args.top)
for level, odb, given in (("ccp_channel", channel_odb, args.channel), ("ccp_top", top_odb, args.top)):
    if odb is None:
        misses.append(f"{level} tree")
        print(f"clocks: MISS {level} has no database with a clock tree in {given} ({', '.join(STAGES)})")
    else:
        print(f"clocks: {level} database {odb}")
if top_odb is not None:
    for corner in CORNERS:
        if not os.path.isfile(f"{args.views}/ccp_channel_{corner}.lib"):
            fail(f"missing {args.views}/ccp_channel_{corner}.lib")

for corner in CORNERS:
    channel = session("ccp_channel", channel_odb, corner) if channel_odb else None
    top = session("ccp_top", top_odb, corner) if top_odb else None

    # channel alone
    if channel:
        core = need(channel, "core_clk", "ccp_channel", corner)
        adc = need(channel, "adc_dclk", "ccp_channel", corner)
        port = need(channel, "adc_port", "ccp_channel", corner)
        if port[0] != 80:
            misses.append(f"{corner} adc port count")
            print(f"clocks: MISS {corner}: {port[0]} adc_data port registers found, 80 expected")
        spares(channel, "ccp_channel", corner)
        judge(f"{corner} channel core_clk insertion", core[2], INSERTION_MAX)
        judge(f"{corner} channel core_clk skew ({core[0]} flops)", core[2] - core[1], CHANNEL_SKEW_MAX)
        judge(f"{corner} channel adc_dclk insertion", adc[2], INSERTION_MAX)
        judge(f"{corner} channel adc_dclk port skew ({port[0]} flops)", port[2] - port[1], ADC_PORT_SKEW_MAX)

    # top alone
    if top:
        core_top = need(top, "core_clk", "ccp_top", corner)
        adc_top = need(top, "adc_dclk", "ccp_top", corner)
        bridge_core = need(top, "bridge_core", "ccp_top", corner)
        bridge_ctl = need(top, "bridge_ctl", "ccp_top", corner)
        spares(top, "ccp_top", corner)
        judge(f"{corner} top core_clk insertion", core_top[2], INSERTION_MAX)
        judge(f"{corner} top adc_dclk insertion", adc_top[2], INSERTION_MAX)
        bridge = max(bridge_ctl[2] - bridge_core[1], bridge_core[2] - bridge_ctl[1])
        judge(f"{corner} top ctl_clk to core_clk at the bridge", bridge, BRIDGE_SKEW_MAX)

    # through the hierarchy
    if channel and top:
        pins = sorted({key[0] for key in top if isinstance(key, tuple)})
        if len(pins) != 4:
            fail(f"{corner}: {len(pins)} channel instances in the top, 4 expected")
        earliest, latest = core_top[1], core_top[2]
        for instance in pins:
            core_pin = top[(instance, "core_clk")]
            adc_pin = top[(instance, "adc_dclk")]
            judge(f"{corner} {instance} core_clk insertion", core_pin + core[2], INSERTION_MAX)
            judge(f"{corner} {instance} adc_dclk insertion", adc_pin + adc[2], INSERTION_MAX)
            earliest = min(earliest, core_pin + core[1])
            latest = max(latest, core_pin + core[2])
        judge(f"{corner} core_clk skew across levels", latest - earliest, LEVELS_SKEW_MAX)

    # shift: each channel's adc_dclk pin against its core_clk pin
    if top:
        shift = session("ccp_top", top_odb, corner, "shift")
        pins = sorted({key[0] for key in shift if isinstance(key, tuple)})
        if len(pins) != 4:
            fail(f"{corner} shift: {len(pins)} channel instances in the top, 4 expected")
        for instance in pins:
            window = shift[(instance, "adc_dclk")] - shift[(instance, "core_clk")]
            print(f"clocks: {corner} shift {instance} core_clk pin {shift[(instance, 'core_clk')]:.3f} ns, "
                  f"adc_dclk pin {shift[(instance, 'adc_dclk')]:.3f} ns")
            judge(f"{corner} shift {instance} adc_dclk from core_clk pin", abs(window), SHIFT_PIN_WINDOW)

if misses:
    print(f"clocks: FAIL {len(misses)} misses: {', '.join(misses)}")
    sys.exit(1)
print("clocks: PASS")
