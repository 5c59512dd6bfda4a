#!/usr/bin/env python3
import argparse
import csv
import datetime
import hashlib
import os
import re
import shutil
import subprocess
import sys
import textwrap

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
sys.path.insert(0, SCRIPTS)
from check_hold_area import HOLD_LIMIT_PCT, classify, is_hold_cell  # noqa: E402

LEVELS = ["ccp_channel", "ccp_top"]
MODES = ["func", "shift"]
CORNERS = ["slow", "typ", "fast"]
CORNER_LIBERTY = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"), "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
                  "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C")}
MACROS = {"ccp_channel": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
          "ccp_top": ["RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"]}
STAGE = "6_final"
# port registers of the channel, channel adc_data pins of the top
PORT_ENDS = {"ccp_channel": 80, "ccp_top": 320}
SESSION_SECONDS = 3600


# cells of one database, in an openroad -python session
def count_cells(level, path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or block.getName() != level:
        print(f"hold_report error {path} holds no block {level}")
        sys.exit(1)
    micron = block.getDbUnitsPerMicron()
    area, count = classify(block)

    def size(inst):
        master = inst.getMaster()
        return master.getWidth() * master.getHeight() / micron / micron

    # adc port delay cells: hold cells between an adc_data pin and the port
    # register (channel) or the channel pin (top) that it feeds
    pattern = r"adc_data\[\d+\]" if level == "ccp_channel" else r"adc_data_ch\d\[\d+\]"
    on_path = {}
    ends = set()
    frontier = [bterm.getNet() for bterm in block.getBTerms() if re.fullmatch(pattern, bterm.getName())]
    for depth in range(16):
        following = []
        for net in filter(None, frontier):
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if inst.getMaster().isSequential() or inst.getMaster().isBlock():
                    ends.add((inst.getName(), iterm.getMTerm().getName()))
                    continue
                on_path[inst.getName()] = inst
                following += [output.getNet() for output in inst.getITerms() if output.isOutputSignal()]
        frontier = following
    port_cells = [inst for inst in on_path.values() if is_hold_cell(inst)]
    if level == "ccp_channel":
        port_ends = [name for name, pin in ends if name.startswith("u_adc_port.") and pin == "D"]
    else:
        port_ends = [name for name, pin in ends if re.fullmatch(r"adc_data\[\d+\]", pin)]

    # delay cells of the top's clock and shift alignment, whose nets ahead of
    # the clock muxes are not marked as clock nets, and any on a clock net
    clock_cells = [inst for inst in block.getInsts()
                   if is_hold_cell(inst) and inst.getName() not in on_path
                   and (inst.getName().split("/")[-1].startswith(("clock_delay_", "shift_delay_"))
                        or any(iterm.getNet() and iterm.getNet().getSigType() == "CLOCK"
                               for iterm in inst.getITerms()))]

    print(f"hold_report cells standard {count['cells']} {area['cells']:.1f}")
    print(f"hold_report cells hold {count['hold']} {area['hold']:.1f}")
    print(f"hold_report cells spare {count['spare']} {area['spare']:.1f}")
    print(f"hold_report cells port {len(port_cells)} {sum(map(size, port_cells)):.1f}")
    print(f"hold_report cells clock {len(clock_cells)} {sum(map(size, clock_cells)):.1f}")
    print(f"hold_report ends {len(port_ends)} {len(ends)}")
    print("hold_report done")


def run(command, environment, log):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env=environment, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            return None, f"timed out after {SESSION_SECONDS} s ({log})"
    text = open(log).read()
    if result.returncode != 0 or "\nhold_report done" not in text:
        return None, f"the session stopped with exit {result.returncode} ({log})"
    return text, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channel", required=True, help="channel results folder")
    parser.add_argument("--top", required=True, help="top results folder")
    parser.add_argument("--views", required=True, help="folder of the channel's Liberty views")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    work = os.path.join(args.out, "hold_report_logs")
    os.makedirs(work, exist_ok=True)
    problems = []
    misses = []
    rows = []
    cells = {}
    slacks = {}
    notes = {}

    def problem(message):
        problems.append(message)
        print(f"hold_report: NOT READ {message}")

    if shutil.which("openroad") is None:
        problem("openroad is not on PATH")
    if shutil.which("tclsh") is None:
        problem("tclsh is not on PATH")

    # databases and their parasitics
    databases = {}
    spefs = {}
    for level, folder in (("ccp_channel", args.channel), ("ccp_top", args.top)):
        odb = os.path.join(os.path.abspath(folder), STAGE + ".odb")
        if not os.path.isfile(odb):
            problem(f"{level}: no database {odb}")
            continue
        databases[level] = odb
        stamp = datetime.datetime.fromtimestamp(os.path.getmtime(odb), datetime.timezone.utc)
        print(f"hold_report: {level} database {odb} (written {stamp:%Y-%m-%d %H:%M} UTC)")
        for corner in CORNERS:
            spef = f"{odb[:-4]}.{corner}.spef"
            if corner == "typ" and not os.path.isfile(spef) and os.path.isfile(odb[:-4] + ".spef"):
                # the flow writes no typical copy; derive it as it derives slow and fast
                spef = os.path.join(work, f"{level}_{STAGE}.typ.spef")
                derived = subprocess.run(["tclsh", os.path.join(ROOT, "flow/spef_corner.tcl"), odb[:-4] + ".spef",
                                          "typ", spef], capture_output=True, text=True)
                if derived.returncode != 0:
                    problem(f"{level}: typical SPEF not derived: {derived.stderr.strip()}")
                    continue
                notes[(level, corner)] = (f"derived from {odb[:-4]}.spef by flow/spef_corner.tcl at its "
                                          "typical capacitance scale, since the flow writes no typical SPEF")
                print(f"hold_report: {level} typ SPEF derived from {odb[:-4]}.spef: {spef}")
            if not os.path.isfile(spef):
                problem(f"{level} {corner}: no extracted parasitics {spef}")
                continue
            spefs[(level, corner)] = spef

    # libraries of each corner, the channel's timing view at the top
    libraries = {}
    for level in databases:
        for corner in CORNERS:
            cells_suffix, sram_suffix = CORNER_LIBERTY[corner]
            files = [f"{os.environ.get('FLOW_HOME', '')}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{cells_suffix}.lib"]
            files += [f"{os.environ.get('PDK_ROOT', '')}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{master}_{sram_suffix}.lib"
                      for master in MACROS[level]]
            if level == "ccp_top":
                files.append(os.path.join(os.path.abspath(args.views), f"ccp_channel_{corner}.lib"))
            missing = [name for name in files if not os.path.isfile(name)]
            if missing:
                problem(f"{level} {corner}: no Liberty file {', '.join(missing)}")
                spefs.pop((level, corner), None)
            libraries[(level, corner)] = " ".join(files)

    # hold cells against standard-cell area
    for level, odb in databases.items():
        log = os.path.join(work, f"{level}_cells.log")
        text, error = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", "-python",
                           os.path.abspath(__file__), "--cells", level, odb], dict(os.environ), log)
        if error:
            problem(f"{level} cells: {error}")
            continue
        found = {words[2]: (int(words[3]), float(words[4])) for words in
                 (line.split() for line in text.splitlines() if line.startswith("hold_report cells "))}
        ends = re.search(r"^hold_report ends (\d+) (\d+)$", text, re.M)
        if set(found) != {"standard", "hold", "spare", "port", "clock"} or not ends or found["standard"][0] == 0:
            problem(f"{level} cells: incomplete report ({log})")
            continue
        if ends.group(1) != ends.group(2) or int(ends.group(1)) != PORT_ENDS[level]:
            problem(f"{level} cells: adc_data reaches {ends.group(2)} register or channel pins, {ends.group(1)} "
                    f"of them port register D or channel adc_data pins, {PORT_ENDS[level]} expected ({log})")
            continue
        cells[level] = found
        share = 100.0 * found["hold"][1] / found["standard"][1]
        verdict = "PASS" if share < HOLD_LIMIT_PCT else "FAIL"
        if verdict != "PASS":
            misses.append(f"{level} hold area")
        print(f"hold_report: {level} hold cells {found['hold'][0]}, {found['hold'][1]:.0f} um2 of "
              f"{found['standard'][1]:.0f} um2 standard-cell area ({found['standard'][0]} cells): "
              f"{share:.2f}% (limit under {HOLD_LIMIT_PCT}%)  {verdict}")
        print(f"hold_report: {level} of these, adc port-register delay cells {found['port'][0]} "
              f"({found['port'][1]:.0f} um2), clock-path delay cells {found['clock'][0]} ({found['clock'][1]:.0f} um2)")
        print(f"hold_report: {level} spare cells {found['spare'][0]} ({found['spare'][1]:.0f} um2) in the "
              "standard-cell area, none of them hold cells")
        rows += [
            [level, odb, "standard_cells", "", "", found["standard"][0], "cells", "", ""],
            [level, odb, "standard_cell_area", "", "", f"{found['standard'][1]:.1f}", "um2", "", ""],
            [level, odb, "hold_cells", "", "", found["hold"][0], "cells", "", ""],
            [level, odb, "hold_area", "", "", f"{found['hold'][1]:.1f}", "um2", "", ""],
            [level, odb, "spare_cells", "", "", found["spare"][0], "cells", "", ""],
            [level, odb, "spare_area", "", "", f"{found['spare'][1]:.1f}", "um2", "", ""],
            [level, odb, "adc_port_delay_cells", "", "", found["port"][0], "cells", "", ""],
            [level, odb, "adc_port_delay_area", "", "", f"{found['port'][1]:.1f}", "um2", "", ""],
            [level, odb, "clock_delay_cells", "", "", found["clock"][0], "cells", "", ""],
            [level, odb, "clock_delay_area", "", "", f"{found['clock'][1]:.1f}", "um2", "", ""],
            [level, odb, "hold_share", "", "", f"{share:.2f}", "%", f"< {HOLD_LIMIT_PCT}", verdict],
        ]

    # worst hold slack, one corner and one mode a session
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                if (level, corner) not in spefs or level not in databases:
                    problem(f"{level} {mode} {corner}: hold slack not read")
                    continue
                environment = dict(os.environ, HOLD_LEVEL=level, HOLD_LIBERTY=libraries[(level, corner)],
                                   HOLD_ODB=databases[level], HOLD_SPEF=spefs[(level, corner)],
                                   HOLD_SDC=os.path.join(ROOT, "constraints", f"{level}.{mode}.sdc"))
                log = os.path.join(work, f"{level}_{mode}_{corner}.log")
                text, error = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2",
                                   os.path.join(SCRIPTS, "hold_report.tcl")], environment, log)
                if error:
                    problem(f"{level} {mode} {corner}: {error}")
                    continue
                figures = dict(re.findall(r"^hold_report (\w+) (\S+)$", text, re.M))
                annotation = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
                stray = re.search(r"^(\[ERROR.*|Error.*|\[WARNING \S+\] \S+\.(spef|sdc),? line.*)$", text, re.M)
                if stray:
                    problem(f"{level} {mode} {corner}: {stray.group(1)} ({log})")
                    continue
                if not annotation or not {"slack", "tns", "violations", "endpoint"} <= set(figures):
                    problem(f"{level} {mode} {corner}: incomplete report ({log})")
                    continue
                slack = float(figures["slack"])
                if abs(slack) > 1e6:
                    problem(f"{level} {mode} {corner}: no hold check found ({log})")
                    continue
                verdict = "PASS" if slack >= 0 else "FAIL"
                if verdict != "PASS":
                    misses.append(f"{level} {mode} {corner} hold")
                port = f", adc_data to the port registers {float(figures['port_slack']):.3f} ns" \
                    if "port_slack" in figures else ""
                print(f"hold_report: {level} {mode:5s} {corner:4s} hold worst slack {slack:7.3f} ns "
                      f"({figures['violations']} endpoints below 0, {annotation.group(1)} drivers without "
                      f"parasitics{port})  {verdict}")
                slacks[(level, mode, corner)] = dict(figures, slack=slack, verdict=verdict,
                                                     unannotated=annotation.group(1))
                rows.append([level, databases[level], "hold_slack", mode, corner, f"{slack:.3f}", "ns", ">= 0",
                             verdict])
                rows.append([level, databases[level], "hold_worst_endpoint", mode, corner, figures["endpoint"], "",
                             "", ""])
                if "port_slack" in figures:
                    rows.append([level, databases[level], "adc_port_hold_slack", mode, corner,
                                 f"{float(figures['port_slack']):.3f}", "ns", "", ""])

    verdict = "FAIL" if problems or misses else "PASS"
    write_csv(os.path.join(args.out, "hold_report.csv"), rows)
    write_rst(os.path.join(args.out, "hold_report.rst"), databases, os.path.abspath(args.views), spefs, cells, slacks,
              notes, problems, misses, verdict)
    print(f"hold_report: report {os.path.join(args.out, 'hold_report.rst')}")
    if verdict == "FAIL":
        print(f"hold_report: FAIL {len(misses)} misses, {len(problems)} figures or inputs not read")
        sys.exit(1)
    print("hold_report: PASS")


def write_csv(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "database", "figure", "mode", "corner", "value", "unit", "limit", "verdict"])
        writer.writerows(rows)


def paragraph(lines, text):
    lines += [""] + textwrap.wrap(text, 78)


def table(lines, header, body):
    lines += ["", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]


def write_rst(path, databases, views, spefs, cells, slacks, notes, problems, misses, verdict):
    lines = ["Hold-buffer report", "=================="]
    paragraph(lines, "This report is written by scripts/hold_report.py (make hold-report) from the final database "
              "of each level. Hold cells are the standard cells whose instance name starts with hold and every "
              "sg13g2_dlygate cell, as scripts/check_hold_area.py counts them, except the spare cells (spare_*). "
              "Spare cells count in the standard-cell area and are shown apart. Fill, decap, tap and endcap cells, "
              "SRAMs and the channel blocks are not standard-cell area. The ADC port-register delay cells are the "
              "hold cells between the adc_data pins and the D pins of the u_adc_port registers (at the top, the "
              "adc_data pins of the channels). They are counted in the hold cells and shown apart, as are the "
              "delay cells on clock paths (clock_delay_* and shift_delay_* of the top's clock alignment, and "
              "any delay cell on a clock net). The budget is the specification's, under "
              f"{HOLD_LIMIT_PCT:.0f}% of the standard-cell area at each level.")
    lines += ["", "Inputs", "------", ""]
    for level in LEVELS:
        if level in databases:
            stamp = datetime.datetime.fromtimestamp(os.path.getmtime(databases[level]), datetime.timezone.utc)
            lines.append(f"- {level}: {databases[level]} (written {stamp:%Y-%m-%d %H:%M} UTC)")
        else:
            lines.append(f"- {level}: missing")
    lines.append(f"- the channel's timing views at the top: {views}/ccp_channel_CORNER.lib")

    for level in LEVELS:
        for mode in MODES:
            sdc = os.path.join(ROOT, "constraints", f"{level}.{mode}.sdc")
            stamp = datetime.datetime.fromtimestamp(os.path.getmtime(sdc), datetime.timezone.utc)
            digest = hashlib.sha256(open(sdc, "rb").read()).hexdigest()[:12]
            lines.append(f"- constraints/{level}.{mode}.sdc (modified {stamp:%Y-%m-%d %H:%M} UTC, sha256 {digest})")

    lines += ["", "Hold cells", "----------"]
    body = []
    for level in LEVELS:
        if level not in cells:
            body.append([level, "not read", "", "", "", "", "", "FAIL"])
            continue
        found = cells[level]
        share = 100.0 * found["hold"][1] / found["standard"][1]
        body.append([level, f"{found['standard'][1]:,.0f} ({found['standard'][0]:,})",
                     f"{found['spare'][1]:,.0f} ({found['spare'][0]:,})",
                     f"{found['hold'][1]:,.0f} ({found['hold'][0]:,})",
                     f"{found['port'][1]:,.0f} ({found['port'][0]:,})",
                     f"{found['clock'][1]:,.0f} ({found['clock'][0]:,})", f"{share:.2f}",
                     "PASS" if share < HOLD_LIMIT_PCT else "FAIL"])
    table(lines, ["Level", "Standard cells, um2 (cells)", "of which spare cells", "Hold cells, um2 (cells)",
                  "of which ADC port delay", "of which on clock paths", "Hold share (%)", "Budget"], body)

    lines += ["", "Hold slack", "----------"]
    paragraph(lines, "Worst hold slack in ns of the same databases, in one openroad session for each corner and "
              "mode, with the extracted parasitics at the corner's capacitance, propagated clocks and the "
              "level's constraints of the mode. The last column is the channel's worst hold slack from the "
              "adc_data pins to the port registers at the slow, typical and fast corners.")
    body = []
    for level in LEVELS:
        for mode in MODES:
            found = [slacks.get((level, mode, corner)) for corner in CORNERS]
            row = [level, mode] + [f"{figure['slack']:.3f}" if figure else "not read" for figure in found]
            ports = [float(figure["port_slack"]) for figure in found if figure and "port_slack" in figure]
            row.append(" / ".join(f"{value:.3f}" for value in ports))
            row.append("PASS" if all(figure and figure["verdict"] == "PASS" for figure in found) else "FAIL")
            body.append(row)
    table(lines, ["Level", "Mode", "Slow", "Typical", "Fast", "adc_data", "Hold"], body)
    lines += ["", "Endpoints of the worst hold paths:", ""]
    for (level, mode, corner), figure in slacks.items():
        lines.append(f"- {level} {mode} {corner}: {figure['endpoint']} ({figure['violations']} endpoints "
                     f"below 0, {figure['unannotated']} drivers without parasitics)")
    lines += ["", "Parasitics read:", ""]
    lines += [f"- {level} {corner}: {spef}" + (f", {notes[(level, corner)]}" if (level, corner) in notes else "")
              for (level, corner), spef in spefs.items()] or ["- none"]

    lines += ["", "Result", "------"]
    if problems:
        lines += ["", "Not read:", ""] + [f"- {message}" for message in problems]
    if misses:
        paragraph(lines, "Misses: " + ", ".join(misses) + ".")
    paragraph(lines, f"The report passes when the hold cells of each level stay under {HOLD_LIMIT_PCT:.0f}% of "
              "its standard-cell area and all twelve hold figures are read and at least 0. Result: "
              f"{verdict}.")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    if sys.argv[1:2] == ["--cells"]:
        count_cells(*sys.argv[2:4])
    else:
        main()
