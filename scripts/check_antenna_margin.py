#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

NUMBER = r"(\d+\.\d+)"
NET = re.compile(r"^Net: (\S.*)$")
PIN = re.compile(r"^  Pin: +(\S+) \((\S+)\)$")
LAYER = re.compile(r"^    Layer: (\S+)$")
RATIO = re.compile(r"^      (Partial|Cumulative) area ratio: +" + NUMBER + r"$")
REQUIRED = re.compile(r"^      Required ratio: +" + NUMBER +
                      r" \((Gate area|Side area|Cumulative area|Cumulative side area)\) ?(\(VIOLATED\))?$")
KINDS = {"Partial": ("Gate area", "Side area"), "Cumulative": ("Cumulative area", "Cumulative side area")}

REPORT_TCL = """read_db @ODB@
puts "antenna_margin: block [[ord::get_db_block] getName]"
set violations [check_antennas -verbose -report_file @REPORT@]
puts "antenna_margin: violating nets $violations"
"""


class CheckError(Exception):
    pass


def flow_margin():
    """The margin that the flow repairs to (ccp_antenna::margin)."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow", "antenna_repair.tcl")
    try:
        found = re.findall(r"^ *variable margin (\d+(?:\.\d+)?)$", open(path).read(), re.M)
    except OSError as error:
        raise CheckError(f"cannot read the flow's margin: {error}")
    if len(found) != 1:
        raise CheckError(f"{path} sets the margin {len(found)} times, expected once")
    return float(found[0])


def router_report(odb, out, name, timeout, tcl=REPORT_TCL):
    report = os.path.join(out, f"{name}_antennas.rpt")
    log = os.path.join(out, f"{name}_antennas.log")
    script = os.path.join(out, f"{name}_antennas.tcl")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    with open(script, "w") as handle:
        handle.write(tcl.replace("@ODB@", odb).replace("@REPORT@", report))
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script]
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"openroad did not finish {odb} within {timeout} s (log {log})")
    seconds = time.time() - start
    if result.returncode != 0:
        raise CheckError(f"openroad ended with {result.returncode} on {odb} (log {log})")
    text = open(log, errors="replace").read()
    block = re.search(r"^antenna_margin: block (\S+)$", text, re.M)
    violations = re.search(r"^antenna_margin: violating nets (\d+)$", text, re.M)
    if not block or not violations:
        raise CheckError(f"the log {log} lacks the block name or the checker's count")
    if not os.path.isfile(report):
        raise CheckError(f"check_antennas wrote no report for {odb} (log {log})")
    return report, block.group(1), int(violations.group(1)), seconds


def parse(report):
    """Every line of the verbose report must match, and every ratio must be
    followed by its required ratio. Gives (net, pin, master, layer, kind,
    ratio, required) for each figure with a rule."""
    figures = []
    net = pin = layer = pending = None
    nets = pins = 0
    with open(report) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{report} line {number}"
            match = REQUIRED.match(line)
            if match:
                if pending is None:
                    raise CheckError(f"{where}: a required ratio without its ratio: {line!r}")
                kind = match.group(2)
                if kind not in KINDS[pending[0]]:
                    raise CheckError(f"{where}: {kind} follows a {pending[0].lower()} ratio")
                required = float(match.group(1))
                if required > 0:
                    figures.append((net, pin[0], pin[1], layer, kind, pending[1], required))
                pending = None
                continue
            if pending is not None:
                raise CheckError(f"{where}: a ratio without its required ratio, found {line!r}")
            match = RATIO.match(line)
            if match:
                if layer is None:
                    raise CheckError(f"{where}: a ratio outside a layer")
                pending = (match.group(1), float(match.group(2)))
                continue
            if line.strip() == "":
                continue
            match = NET.match(line)
            if match:
                net, pin, layer = match.group(1), None, None
                nets += 1
                continue
            match = PIN.match(line)
            if match:
                if net is None:
                    raise CheckError(f"{where}: a pin outside a net")
                pin, layer = (match.group(1), match.group(2)), None
                pins += 1
                continue
            match = LAYER.match(line)
            if match:
                if pin is None:
                    raise CheckError(f"{where}: a layer outside a pin")
                layer = match.group(1)
                continue
            raise CheckError(f"{where}: cannot parse {line!r}")
    if pending is not None:
        raise CheckError(f"{report} ends with a ratio and no required ratio")
    if nets == 0 or not figures:
        raise CheckError(f"{report} holds no net with a rule")
    return figures, nets, pins


def check(odb, level, margin, out, name, timeout, worst=25, expect=None):
    if not os.path.isfile(odb):
        raise CheckError(f"no database at {odb}")
    if not 0 <= margin < 100:
        raise CheckError(f"margin {margin}% is outside 0 to 100")
    report, block, violations, seconds = router_report(os.path.abspath(odb), out, name, timeout)
    if block != level:
        raise CheckError(f"{odb} holds {block}, not {level}")
    figures, nets, pins = parse(report)
    bound = 1 - margin / 100

    # the worst figure of each net, worst net first
    by_net = {}
    for figure in figures:
        net = figure[0]
        if net not in by_net or figure[5] / figure[6] > by_net[net][5] / by_net[net][6]:
            by_net[net] = figure
    ranked = sorted(by_net.values(), key=lambda figure: figure[5] / figure[6], reverse=True)
    inside = [figure for figure in ranked if figure[5] > bound * figure[6]]
    over = [figure for figure in ranked if figure[5] > figure[6]]

    lines = [f"router antenna ratios of {odb} ({level}), check_antennas -verbose, {seconds:.0f} s, report {report}",
             f"  {nets} nets, {pins} pins, {len(figures)} figures with a rule; checker's violating nets {violations}",
             f"  margin {margin:g}%: a net fails above {bound:.3f} of its limit",
             f"  {'fraction':>8} {'ratio':>9} {'limit':>9}  {'layer':<9} {'rule':<16} net, pin"]
    for net, pin, master, layer, kind, ratio, required in ranked[:worst]:
        lines.append(f"  {ratio / required:8.4f} {ratio:9.2f} {required:9.2f}  {layer:<9} {kind:<16} {net}, {pin} ({master})")
    failed = bool(inside) or violations > 0
    verdict = (f"{len(inside)} nets inside the margin, {len(over)} over the limit, "
               f"checker's violating nets {violations}")
    if expect is None:
        lines.append(f"antenna_margin: {'FAIL' if failed else 'PASS'} {level}, {verdict}")
    else:
        lines.append(f"antenna_margin: probe {name}, {verdict}, {expect}")
    with open(os.path.join(out, f"{name}.txt"), "w") as handle:
        handle.write("# generated by scripts/check_antenna_margin.py\n" + "\n".join(lines) + "\n")
    print("\n".join(lines))
    return failed, ranked


# a sg13g2_inv_1 input (0.24 um2 of gate) on each net, with a Metal2 wire
# sized for about 0.6, 0.95 and 1.5 of the limit
PROBE_TCL = """set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
read_lef $kit/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell.lef
set db [ord::get_db]
set tech [$db getTech]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] ccp_probe]
set micron [$block getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect 0 0 [expr {500 * $micron}] [expr {100 * $micron}]]
set inverter [$db findMaster sg13g2_inv_1]
set row 0
foreach {label length} {@WIRES@} {
  set inst [odb::dbInst_create $block $inverter inverter_$label]
  $inst setLocation [expr {10 * $micron}] [expr {(10 + 30 * $row) * $micron}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block wire_$label]
  [$inst findITerm A] connect $net
  lassign [[$inst findITerm A] getAvgXY] found x y
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer Metal1] ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia [$tech findVia Via1_YX]
  $encoder addPoint [expr {$x + $length * $micron}] $y
  $encoder end
  incr row
}
write_db @ODB@
"""
WIRES = {"short": 145, "near": 230, "long": 360}


def probe_database(out, name, labels, timeout):
    odb = os.path.join(out, f"{name}.odb")
    log = os.path.join(out, f"{name}.log")
    script = os.path.join(out, f"{name}.tcl")
    if os.path.exists(odb):
        os.remove(odb)
    wires = " ".join(f"{label} {WIRES[label]}" for label in labels)
    with open(script, "w") as handle:
        handle.write(PROBE_TCL.replace("@WIRES@", wires).replace("@ODB@", odb))
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0 or not os.path.isfile(odb):
        raise CheckError(f"self-test: openroad could not build the probe database (log {log})")
    return odb


def expect_error(text, action):
    try:
        action()
    except CheckError as error:
        print(f"antenna_margin: probe {text}, refused as it must be: {error}")
        return
    raise CheckError(f"self-test: {text} was not refused")


def selftest(out, timeout):
    every = probe_database(out, "probe", ["short", "near", "long"], timeout)
    short = probe_database(out, "probe_short", ["short"], timeout)
    cases = [
        (short, 30, False, []),
        (short, 50, True, ["wire_short"]),
        (every, 0, True, ["wire_long"]),
        (every, 10, True, ["wire_long", "wire_near"]),
    ]
    for odb, margin, must_fail, must_take in cases:
        name = f"{os.path.basename(odb)[:-4]}_margin_{margin}"
        expect = f"must {'fail' if must_fail else 'pass'} and take {', '.join(must_take) or 'no net'}"
        failed, ranked = check(odb, "ccp_probe", margin, out, name, timeout, expect=expect)
        taken = sorted(figure[0] for figure in ranked if figure[5] > (1 - margin / 100) * figure[6])
        if failed != must_fail or taken != sorted(must_take):
            raise CheckError(f"self-test: {name} took {taken or 'no net'} and {'failed' if failed else 'passed'}")

    # reports that the parser must refuse, cut from the full probe's report
    good = open(os.path.join(out, "probe_margin_0_antennas.rpt")).read().splitlines(keepends=True)
    bad = {
        "an unknown line": good[:3] + ["      Diode area ratio:    1.00\n"] + good[3:],
        "a ratio without its required ratio": [line for line in good if "Required ratio" not in line],
        "a required ratio that is not a number": [line.replace("20.00", "-nan") for line in good],
        "an empty report": [],
    }
    for text, lines in bad.items():
        path = os.path.join(out, "probe_bad.rpt")
        with open(path, "w") as handle:
            handle.writelines(lines)
        expect_error(text, lambda: parse(path))
    expect_error("a missing database", lambda: check(os.path.join(out, "absent.odb"), "ccp_probe", 10, out,
                                                     "absent", timeout))
    expect_error("a database of another level", lambda: check(short, "ccp_top", 10, out, "other_level", timeout))
    print("antenna_margin: self-test PASS (nets at 0.6, 0.95 and 1.5 of the limit take the verdict that each "
          "margin must give; bad reports, a missing database and another level are refused)")


parser = argparse.ArgumentParser()
parser.add_argument("--odb")
parser.add_argument("--level")
parser.add_argument("--margin", type=float)
parser.add_argument("--out", required=True)
parser.add_argument("--name", default="antenna_margin")
parser.add_argument("--worst", type=int, default=25)
parser.add_argument("--timeout", type=float, default=1800)
parser.add_argument("--selftest", action="store_true")
args = parser.parse_args()
try:
    if shutil.which("openroad") is None:
        raise CheckError("openroad is not on PATH")
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    if args.selftest:
        selftest(args.out, args.timeout)
        sys.exit(0)
    if not args.odb or not args.level:
        raise CheckError("give --odb and --level, or --selftest")
    if args.margin is None:
        args.margin = flow_margin()
    failed, _ = check(args.odb, args.level, args.margin, args.out, args.name, args.timeout, args.worst)
    sys.exit(1 if failed else 0)
except CheckError as error:
    print(f"antenna_margin: FAIL {error}")
    sys.exit(1)
