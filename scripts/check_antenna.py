#!/usr/bin/env python3
import argparse
import hashlib
import os
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]

# every rule that the kit's deck writes, even with no marker; a report that
# lacks one is incomplete, or the kit's deck has changed
RULES = (["Ant.a", "Ant.c"] + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
         + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"] + ["Ant.g", "Ant.h", "Ant.i"])


class CheckError(Exception):
    pass


def kit_deck():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CheckError("PDK_ROOT is not set")
    deck = os.path.join(kit, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks", "antenna.drc")
    if not os.path.isfile(deck):
        raise CheckError(f"no antenna deck at {deck}")
    return deck


def run_deck(deck, gds, top, out, name, threads, timeout):
    report = os.path.join(out, f"{name}.lyrdb")
    log = os.path.join(out, f"{name}.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"klayout did not finish {gds} within {timeout} s (log {log})")
    seconds = time.time() - start
    if result.returncode != 0:
        raise CheckError(f"klayout ended with {result.returncode} on {gds} (log {log})")
    text = open(log, errors="replace").read()
    # the deck logs each rule as it starts, and Ant.i is its last
    for line in ("Total no. of polygons in the design", "Executing rule Ant.i"):
        if line not in text:
            raise CheckError(f"the log {log} lacks '{line}', so the deck did not run to its end")
    if not os.path.isfile(report):
        raise CheckError(f"klayout wrote no report for {gds} (log {log})")
    return report, seconds


def read_report(report, top):
    try:
        root = ET.parse(report).getroot()
    except (ET.ParseError, OSError) as error:
        raise CheckError(f"cannot read {report}: {error}")
    cell = root.findtext("top-cell")
    if cell != top:
        raise CheckError(f"{report} is for top cell {cell}, not {top}")
    descriptions = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            descriptions[name.strip("'")] = category.findtext("description") or ""
    missing = [rule for rule in RULES if rule not in descriptions]
    if missing:
        raise CheckError(f"{report} is incomplete, it has no category {', '.join(missing)}")
    items = root.find("items")
    if items is None:
        raise CheckError(f"{report} has no items section")
    markers = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in descriptions:
            raise CheckError(f"{report} has a marker in an unknown category '{rule}'")
        values = {}
        shape = ""
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("[#"):
                key, _, number = text[2:].partition("] float: ")
                try:
                    values[key] = float(number)
                except ValueError:
                    raise CheckError(f"{report} has a marker value that is not a number: {text}")
            elif not shape:
                shape = text
        markers.append((rule, item.findtext("cell") or "", shape, values))
    return markers, descriptions


def summary(markers, descriptions, heading, limit=20):
    counts = {}
    for rule, _, _, _ in markers:
        counts[rule] = counts.get(rule, 0) + 1
    lines = [heading]
    for rule in sorted(counts):
        lines.append(f"  {rule}: {counts[rule]} markers ({descriptions[rule]})")

    # the metal ratio through TopMetal2 and the diode flag, from each marker's own values
    def metal_ratio(marker):
        return sum(marker[3].get(key, 0.0) for key in METAL_RATIOS)

    worst = sorted(markers, key=metal_ratio, reverse=True)[:limit]
    for marker in worst:
        rule, cell, shape, values = marker
        if "has_diode" in values:
            lines.append(f"  marker {rule} in {cell}: metal ratio {metal_ratio(marker):.1f}, "
                         f"diode {'yes' if values['has_diode'] else 'no'}, gate {shape}")
        else:
            lines.append(f"  marker {rule} in {cell}: {shape}")
    return lines


def check(gds, top, out, name, threads, timeout, expect=None):
    if not os.path.isfile(gds):
        raise CheckError(f"no GDS at {gds}")
    deck = kit_deck()
    digest = hashlib.sha256(open(deck, "rb").read()).hexdigest()[:16]
    report, seconds = run_deck(deck, os.path.abspath(gds), top, out, name, threads, timeout)
    markers, descriptions = read_report(report, top)
    heading = (f"kit antenna deck {deck} (sha256 {digest}) on {gds} ({top}), threads {threads}, "
               f"{seconds:.0f} s, report {report}")
    lines = summary(markers, descriptions, heading)
    if expect is None:
        lines.append(f"antenna: {'PASS' if not markers else 'FAIL'} {top}, {len(markers)} markers")
    else:
        # a self-test probe, judged by the caller
        lines.append(f"antenna: probe {name}, {len(markers)} markers, {expect}")
    with open(os.path.join(out, f"{name}.txt"), "w") as handle:
        handle.write("# generated by scripts/check_antenna.py\n" + "\n".join(lines) + "\n")
    print("\n".join(lines))
    return len(markers)


def draw(path, wire_length, diode=None):
    """A gate of 0.13 x 1.0 um on Activ, its poly taken to a contact, and a
    Metal1 wire of wire_length um from there. diode: None for no diode,
    "metal1" for a 0.36 um2 diode at the wire's far end joined by the wire
    itself, "metal2" for the same diode joined only through Via1 and Metal2."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_probe")

    def box(layer, x1, y1, x2, y2):
        cell.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))

    end = 0.7 + wire_length
    box(1, 0.0, 0.0, 1.0, 1.0)            # Activ
    box(5, 0.435, -0.5, 0.565, 2.0)       # GatPoly across it, out to the north
    box(5, 0.34, 1.5, 0.66, 2.0)          # poly landing
    box(6, 0.41, 1.66, 0.59, 1.84)        # Cont
    box(8, 0.3, 1.55, 0.7, 1.95)          # Metal1 landing
    if diode is None:
        box(8, 0.7, 1.67, end, 1.83)      # the wire
        layout.write(path)
        return
    box(1, end + 0.8, 1.45, end + 1.4, 2.05)    # the diode's Activ, 0.36 um2
    box(6, end + 1.02, 1.67, end + 1.18, 1.83)  # its Cont
    box(8, end + 0.95, 1.6, end + 1.25, 1.9)    # its Metal1 pad
    if diode == "metal1":
        box(8, 0.7, 1.67, end + 1.0, 1.83)      # the wire runs onto the pad
    else:
        box(8, 0.7, 1.67, end + 0.7, 1.83)      # the wire stops short of it
        box(19, end + 0.5, 1.655, end + 0.69, 1.845)    # Via1 on the wire
        box(19, end + 1.005, 1.655, end + 1.195, 1.845)  # Via1 on the pad
        box(10, end + 0.45, 1.6, end + 1.25, 1.9)        # Metal2 joins them
    layout.write(path)


def expect_error(text, action):
    try:
        action()
    except CheckError as error:
        print(f"antenna: probe {text}, refused as it must be: {error}")
        return
    raise CheckError(f"self-test: {text} was not refused")


def selftest(out, threads, timeout):
    probes = [
        ("probe_long", 2000.0, None, True, "a 2 mm Metal1 wire on a 0.13 um2 gate, no diode"),
        ("probe_short", 1.0, None, False, "a 1 um wire, no diode"),
        ("probe_diode_metal1", 2000.0, "metal1", False, "the 2 mm wire with a diode that Metal1 joins"),
        # the kit credits a diode that only a higher metal joins
        ("probe_diode_metal2", 2000.0, "metal2", False, "the 2 mm wire with a diode that only Metal2 joins"),
    ]
    for name, length, diode, must_fail, text in probes:
        gds = os.path.join(out, f"{name}.gds")
        draw(gds, length, diode)
        found = check(gds, "antenna_probe", out, name, threads, timeout,
                      "must give markers" if must_fail else "must give none")
        if must_fail and found == 0:
            raise CheckError(f"self-test: {text} gave no marker")
        if not must_fail and found != 0:
            raise CheckError(f"self-test: {text} gave {found} markers")

    # reports that the check must refuse, cut from the first probe's report
    source = open(os.path.join(out, "probe_long.lyrdb")).read()
    truncated = os.path.join(out, "bad_truncated.lyrdb")
    with open(truncated, "w") as handle:
        handle.write(source[:len(source) // 2])
    lacking = os.path.join(out, "bad_lacking_rule.lyrdb")
    with open(lacking, "w") as handle:
        handle.write(source.replace("<name>Ant.i</name>", "<name>Ant.x</name>"))
    expect_error("a truncated report", lambda: read_report(truncated, "antenna_probe"))
    expect_error("a report without the Ant.i rule", lambda: read_report(lacking, "antenna_probe"))
    expect_error("a report of another top cell", lambda: read_report(os.path.join(out, "probe_long.lyrdb"), "ccp_top"))
    expect_error("a missing GDS", lambda: check(os.path.join(out, "absent.gds"), "antenna_probe", out,
                                                "absent", threads, timeout))
    expect_error("a top cell that the GDS lacks", lambda: check(os.path.join(out, "probe_long.gds"), "ccp_top", out,
                                                                "wrong_top", threads, timeout))
    expect_error("a time-out", lambda: check(os.path.join(out, "probe_long.gds"), "antenna_probe", out,
                                             "timeout", threads, 0.5))
    print("antenna: self-test PASS (a long wire without a diode fails; a short wire and a diode on either "
          "metal pass; bad reports, a missing GDS or top cell and a time-out are refused)")


parser = argparse.ArgumentParser()
parser.add_argument("--gds")
parser.add_argument("--top")
parser.add_argument("--out", required=True)
parser.add_argument("--name", default="antenna")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--timeout", type=float, default=7200)
parser.add_argument("--selftest", action="store_true")
args = parser.parse_args()
try:
    if shutil.which("klayout") is None:
        raise CheckError("klayout is not on PATH")
    # the deck writes a relative report path beside the layout
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    if args.selftest:
        selftest(args.out, args.threads, args.timeout)
        sys.exit(0)
    if not args.gds or not args.top:
        raise CheckError("give --gds and --top, or --selftest")
    sys.exit(1 if check(args.gds, args.top, args.out, args.name, args.threads, args.timeout) else 0)
except CheckError as error:
    print(f"antenna: FAIL {error}")
    sys.exit(1)
