"""Holds a channel database and the channel's flow settings to its floorplan and scan targets.

Run with OpenROAD's Python:
    openroad -exit -no_init -python scripts/check_floorplan.py DATABASE.odb [--config flow/ccp_channel/config.mk]
"""

import argparse
import os
import re
import sys

import odb

UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 5.0
ASPECT_RANGE = (1.0, 1.4)
BAND_TOLERANCE = 5.0
WEST_EDGE_MAX = 12.0
KEEP_OUT_X = 10.0
KEEP_OUT_Y = 3.78
SOUTH_SPAN = 600.0
OUTPUT_REGISTER_REACH = 40.0
SIGNAL_TOP_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"

MACROS = [
    ("u_wave0", "RM_IHPSG13_2P_256x32_c2_bm_bist", 120.0, 257.0, "R0"),
    ("u_wave1", "RM_IHPSG13_2P_256x32_c2_bm_bist", 287.0, 424.0, "MX"),
    ("u_wave2", "RM_IHPSG13_2P_256x32_c2_bm_bist", 544.0, 681.0, "R0"),
    ("u_template", "RM_IHPSG13_1P_256x64_c2_bm_bist", 721.0, 840.0, "MX"),
]
CHAIN_CLOCKS = ["adc_dclk", "core_clk", "core_clk", "core_clk"]
SPARE_GROUPS = 20
SPARE_CLOCK = "core_clk"
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)_(\d+)")
SPARE_GROUP = {"sdfrbp_1": 2, "nand2_1": 4, "nor2_1": 4, "a21oi_1": 2, "o21ai_1": 2, "mux2_1": 2, "xor2_1": 1,
               "inv_1": 4, "buf_2": 1, "buf_4": 2, "dlygate4sd3_1": 2, "antennanp": 1, "tielo": 1, "tiehi": 1}
SOUTH_PATTERNS = [r"adc_dclk", r"adc_data\[\d+\]", r"ts_sync"]

results = []


def report(name, passed, figure, target):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {figure} (target {target})")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def check_outline(block):
    die = block.getDieArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    aspect = height / width
    low, high = ASPECT_RANGE
    report("outline aspect", low <= aspect <= high, f"{width:.2f} x {height:.2f} um, {aspect:.3f}", f"{low} to {high}")


def is_spare(inst):
    return inst.getName().startswith("spare_")


def check_utilization(block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cell_area = 0.0
    spare_area = 0.0
    macro_area = 0.0
    cells = 0
    spares = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        elif master.getType().startswith("CORE") and not master.isFiller():
            cell_area += area
            cells += 1
            if is_spare(inst):
                spare_area += area
                spares += 1
    utilization = 100.0 * (cell_area + macro_area) / core_area
    without = 100.0 * (cell_area - spare_area + macro_area) / core_area
    figure = (f"{utilization:.1f}% with spare cells, {without:.1f}% without (standard cells {cell_area:.0f} um2 "
              f"with {spare_area:.0f} um2 of spare cells, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")
    target = f"{UTILIZATION_TARGET} +/- {UTILIZATION_TOLERANCE}%"
    report("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE, figure, target)
    print(f"  standard cells {cells}: {cells - spares} of the function, {spares} spare "
          f"({100.0 * spare_area / cell_area if cell_area else 0.0:.2f}% of the standard-cell area)")


# spare groups are placed whole, fixed and do-not-touch
def check_spares(block):
    groups = {}
    loose = []
    for inst in block.getInsts():
        if not is_spare(inst):
            continue
        match = SPARE_NAME.fullmatch(inst.getName())
        if not match or inst.getMaster().getName() != f"sg13g2_{match.group(2)}":
            loose.append(inst.getName())
            continue
        groups.setdefault(int(match.group(1)), []).append(inst)
    broken = []
    open_inputs = []
    clocked = 0
    for group, members in sorted(groups.items()):
        ties = {f"spare_{group}_lo", f"spare_{group}_hi"}
        for inst in members:
            for iterm in inst.getITerms():
                if iterm.getMTerm().getSigType() in ("POWER", "GROUND") or iterm.getIoType() != "INPUT":
                    continue
                net = iterm.getNet()
                # a register's clock pin is tied or on core_clk's tree
                if net is not None and iterm.getMTerm().getName() == "CLK" and net.getName() not in ties:
                    if clock_root(iterm) == SPARE_CLOCK:
                        clocked += 1
                        continue
                if net is None or net.getName() not in ties:
                    open_inputs.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
        mix = {}
        for inst in members:
            cell = SPARE_NAME.fullmatch(inst.getName()).group(2)
            mix[cell] = mix.get(cell, 0) + 1
        # the tree builder moves register clock pins, so only the other cells are do-not-touch
        unfixed = [inst.getName() for inst in members if inst.getPlacementStatus() not in ("FIRM", "LOCKED")
                   or not (inst.isDoNotTouch() or inst.getMaster().isSequential())]
        if mix != SPARE_GROUP or unfixed:
            broken.append(group)
            print(f"  spare group {group}: {len(members)} cells, {len(unfixed)} not fixed or not do-not-touch")
    for name in loose[:5]:
        print(f"  spare cell {name} is named outside the scheme spare_<group>_<cell>_<index>")
    for name in open_inputs[:5]:
        print(f"  spare input {name} is open or on a net outside its group's ties")
    cells = sum(len(members) for members in groups.values())
    report("spare groups", len(groups) == SPARE_GROUPS and not broken and not loose,
           f"{len(groups)} groups, {cells} cells, {len(broken)} groups incomplete or unfixed, {len(loose)} misnamed",
           f"{SPARE_GROUPS} groups of {sum(SPARE_GROUP.values())} cells, FIRM, all but the registers do-not-touch")
    report("spare inputs tied", not open_inputs,
           f"{len(open_inputs)} inputs open or on other nets, {clocked} register clock pins on {SPARE_CLOCK}",
           f"on the group's spare_<group>_lo or spare_<group>_hi, register clocks there or on {SPARE_CLOCK}")


def find_macro(block, leaf, master_name):
    found = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != master_name:
            continue
        if leaf in re.split(r"[/.]", inst.getName()):
            found.append(inst)
    return found


def check_macros(block):
    core = block.getCoreArea()
    placed = []
    for leaf, master_name, band_low, band_high, orient in MACROS:
        found = find_macro(block, leaf, master_name)
        if len(found) != 1:
            report(f"macro {leaf}", False, f"{len(found)} instances of {master_name}", "exactly one")
            continue
        inst = found[0]
        box = inst.getBBox()
        x_low = microns(block, box.xMin())
        y_low = microns(block, box.yMin())
        y_high = microns(block, box.yMax())
        fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        inside = (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                  and core.yMin() <= box.yMin() and box.yMax() <= core.yMax())
        in_band = abs(y_low - band_low) <= BAND_TOLERANCE and y_high <= band_high + BAND_TOLERANCE
        report(f"macro {leaf} orientation", inst.getOrient() == orient, inst.getOrient(), orient)
        report(f"macro {leaf} band", in_band, f"y {y_low:.2f} to {y_high:.2f} um",
               f"{band_low} to {band_high} +/- {BAND_TOLERANCE}")
        report(f"macro {leaf} west edge", x_low <= WEST_EDGE_MAX and inside, f"x {x_low:.2f} um, inside core {inside}",
               f"x at most {WEST_EDGE_MAX} inside the core")
        report(f"macro {leaf} fixed", fixed, inst.getPlacementStatus(), "FIRM or LOCKED")
        placed.append((leaf, inst))
    return placed


def check_keep_outs(block, placed):
    dbu = block.getDbUnitsPerMicron()
    margin_x = int(KEEP_OUT_X * dbu)
    margin_y = int(KEEP_OUT_Y * dbu)
    zones = []
    for leaf, inst in placed:
        box = inst.getBBox()
        zones.append((leaf, box.xMin() - margin_x, box.yMin() - margin_y, box.xMax() + margin_x, box.yMax() + margin_y))

    rows_inside = 0
    for row in block.getRows():
        rect = row.getBBox()
        for _, x_low, y_low, x_high, y_high in zones:
            if rect.xMin() < x_high and rect.xMax() > x_low and rect.yMin() < y_high and rect.yMax() > y_low:
                rows_inside += 1
    report("rows in macro keep-outs", rows_inside == 0, rows_inside, 0)

    cells_inside = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        x_mid = (box.xMin() + box.xMax()) // 2
        y_mid = (box.yMin() + box.yMax()) // 2
        for leaf, x_low, y_low, x_high, y_high in zones:
            if x_low < x_mid < x_high and y_low < y_mid < y_high:
                cells_inside += 1
                if cells_inside <= 5:
                    print(f"  cell {inst.getName()} lies in the keep-out of {leaf}")
                break
    report("cells in macro keep-outs", cells_inside == 0, cells_inside,
           f"0 within {KEEP_OUT_X} um east/west and {KEEP_OUT_Y} um north/south")

    boxes = {leaf: inst.getBBox() for leaf, inst in placed}
    backs = [("u_wave0", "u_wave1"), ("u_wave2", "u_template")]
    soft = 0
    for lower, upper in backs:
        if lower not in boxes or upper not in boxes:
            continue
        for blockage in block.getBlockages():
            box = blockage.getBBox()
            if (blockage.isSoft() and box.yMin() >= boxes[lower].yMax() and box.yMax() <= boxes[upper].yMin()
                    and box.xMin() <= boxes[lower].xMin() and box.xMax() >= boxes[lower].xMax()):
                soft += 1
                break
    report("soft blockages between macro backs", soft == len(backs), soft, len(backs))



def check_output_registers(block, placed):
    reach = OUTPUT_REGISTER_REACH * block.getDbUnitsPerMicron()
    near = 0
    far = []
    for leaf, macro in placed:
        box = macro.getBBox()
        faces_north = "MX" in macro.getOrient()
        for iterm in macro.getITerms():
            if "_DOUT" not in iterm.getMTerm().getName() or iterm.getNet() is None:
                continue
            loads = [load for load in iterm.getNet().getITerms() if load.isInputSignal()]
            if loads and not any(load.getMTerm().getName() == "D" for load in loads):
                far.append(f"{iterm.getMTerm().getName()} of {leaf}, which reaches no register directly")
            for load in loads:
                if load.getMTerm().getName() != "D":
                    continue
                cell = load.getInst().getBBox()
                y_mid = (cell.yMin() + cell.yMax()) / 2
                if faces_north:
                    inside = box.yMax() <= y_mid <= box.yMax() + reach
                else:
                    inside = box.yMin() - reach <= y_mid <= box.yMin()
                if inside:
                    near += 1
                else:
                    far.append(f"register {load.getInst().getName()} of {leaf}, away from its pin")
    for item in far[:5]:
        print(f"  {item}")
    report("sram output registers at their pins", near > 0 and not far, f"{near} near, {len(far)} away",
           f"within {OUTPUT_REGISTER_REACH} um on the side the pins face")


def check_macro_group(block):
    placed = check_macros(block)
    check_keep_outs(block, placed)
    check_output_registers(block, placed)


def check_pins(block):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    span = SOUTH_SPAN * block.getDbUnitsPerMicron()
    south = 0
    north = 0
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            misplaced.append(f"{name} unplaced")
            continue
        box = boxes[0]
        x_mid = (box.xMin() + box.xMax()) / 2
        wants_south = any(re.fullmatch(pattern, name) for pattern in SOUTH_PATTERNS)
        if box.getTechLayer().getRoutingLevel() > block.getTech().findLayer(SIGNAL_TOP_LAYER).getRoutingLevel():
            misplaced.append(f"{name} on {box.getTechLayer().getName()}")
        elif wants_south and box.yMin() == die.yMin() and abs(x_mid - middle) <= span:
            south += 1
        elif not wants_south and box.yMax() == die.yMax():
            north += 1
        else:
            misplaced.append(f"{name} at {microns(block, x_mid):.2f} {microns(block, box.yMin()):.2f}")
    for item in misplaced[:5]:
        print(f"  pin {item}")
    report("pins on their edge", not misplaced, f"{south} south, {north} north, {len(misplaced)} misplaced",
           f"south set within {SOUTH_SPAN} um of the middle, the rest north")


def check_layers(block, settings):
    top = settings.get("MAX_ROUTING_LAYER", "")
    report("flow top signal layer", top == SIGNAL_TOP_LAYER, top or "unset", SIGNAL_TOP_LAYER)

    supply = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        supply[bterm.getName()] = layers
    good = bool(supply) and all(layers == {SUPPLY_PIN_LAYER} for layers in supply.values())
    figure = ", ".join(f"{name} on {'/'.join(sorted(layers)) or 'nothing'}" for name, layers in sorted(supply.items()))
    report("supply pin layer", good, figure or "no supply pins", SUPPLY_PIN_LAYER)

    level = block.getTech().findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    high_wires = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > level:
                high_wires += 1
                break
    report("signal nets above the top layer", high_wires == 0, high_wires, 0)


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(20):
        if net is None:
            return ""
        bterms = net.getBTerms()
        if bterms:
            return bterms[0].getName()
        driver = None
        for candidate in net.getITerms():
            if candidate.isOutputSignal():
                driver = candidate
        if driver is None:
            return ""
        inst = driver.getInst()
        net = None
        for pin in ("CLK", "A", "A0"):
            source = inst.findITerm(pin)
            if source is not None and source.getNet() is not None:
                net = source.getNet()
                break
    return ""


BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")


def chain_successors(net):
    """Scan inputs and ports that a net reaches, through repair buffers."""
    scan_inputs = []
    ports = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in visited:
            continue
        visited.add(current.getName())
        ports.extend(bterm.getName() for bterm in current.getBTerms())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if BUFFER.match(master):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
            elif iterm.getMTerm().getName() == "SCD" and master.startswith("sg13g2_sdf"):
                scan_inputs.append(inst)
    return scan_inputs, ports


def check_chains(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
    spares = sorted((inst.getName() for inst in flops if is_spare(inst)),
                    key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    plain = [inst for inst in block.getInsts()
             if re.match(r"sg13g2_(dfrbp|dfrbpq|dlh|dll)", inst.getMaster().getName())]
    report("registers without scan", not plain, len(plain), 0)

    seen = set()
    stitched = []
    for index, clock in enumerate(CHAIN_CLOCKS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None:
            report(f"chain {index}", False, "scan ports missing or unconnected", f"scan_in[{index}] to scan_out[{index}]")
            continue
        net = scan_in.getNet()
        chain = []
        ends = False
        while net is not None:
            nexts, ports = chain_successors(net)
            if scan_out.getName() in ports:
                ends = not nexts
                break
            if len(nexts) != 1 or nexts[0].getName() in seen:
                break
            inst = nexts[0]
            seen.add(inst.getName())
            chain.append(inst)
            if is_spare(inst):
                stitched.append(f"{inst.getName()} in chain {index}")
            net = inst.findITerm("Q").getNet()
        roots = {clock_root(inst.findITerm("CLK")) for inst in chain if not is_spare(inst)}
        pure = roots == {clock}
        last = chain[-1].getName() if chain else "none"
        report(f"chain {index}", bool(chain) and ends and pure,
               f"{len(chain)} flops on {'/'.join(sorted(roots)) or 'none'}, ends at scan_out: {ends}",
               f"unbroken, all {clock}")
        report(f"chain {index} end", bool(chain) and "stage1" not in last, last, "no synchronizer first stage")

    # spare registers: their scan data comes from a tie cell and their Q feeds no scan input
    for name in spares:
        inst = block.findInst(name)
        scan_data = inst.findITerm("SCD").getNet()
        drivers = [iterm.getInst().getMaster().getName() for iterm in scan_data.getITerms()
                   if iterm.isOutputSignal()] if scan_data else []
        nexts, ports = chain_successors(inst.findITerm("Q").getNet())
        if name not in seen and (drivers not in (["sg13g2_tielo"], ["sg13g2_tiehi"]) or nexts or ports):
            stitched.append(f"{name} on a scan path")
    for item in stitched[:5]:
        print(f"  spare register {item}")
    print(f"  spare registers {len(spares)}: {' '.join(spares[:6])}{' ...' if len(spares) > 6 else ''}")
    report("spare registers out of the chains", not stitched, f"{len(stitched)} of {len(spares)} on a scan path", 0)
    chained = len([name for name in seen if not name.startswith("spare_")])
    report("scan flops in a chain", chained == len(flops) - len(spares),
           f"{chained} of {len(flops) - len(spares)}, spare registers left out", "all")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--config", default="flow/ccp_channel/config.mk")
    parser.add_argument("--unstitched", action="store_true",
                        help="a floorplan database, whose chains are stitched only after global placement")
    arguments = parser.parse_args()

    for path in (arguments.database, arguments.config):
        if not os.path.isfile(path):
            print(f"FAIL inputs: {path} does not exist")
            return 1

    db = odb.dbDatabase.create()
    try:
        db = odb.read_db(db, arguments.database)
        settings = read_settings(arguments.config)
    except Exception as error:
        print(f"FAIL inputs: {error}")
        return 1
    if db is None or db.getChip() is None:
        print(f"FAIL inputs: no design in {arguments.database}")
        return 1
    block = db.getChip().getBlock()

    checks = [
        ("outline", lambda: check_outline(block)),
        ("utilization", lambda: check_utilization(block)),
        ("spare groups", lambda: check_spares(block)),
        ("macros", lambda: check_macro_group(block)),
        ("pins", lambda: check_pins(block)),
        ("layers", lambda: check_layers(block, settings)),
    ]
    if arguments.unstitched:
        print("SKIP chains: the database is from before stitching")
    else:
        checks.append(("chains", lambda: check_chains(block)))
    for name, check in checks:
        try:
            check()
        except Exception as error:
            report(name, False, f"could not be read: {error}", "a figure")

    failed = results.count(False)
    print(f"{'FLOORPLAN PASS' if failed == 0 else 'FLOORPLAN FAIL'}: {len(results) - failed} of {len(results)} checks met")
    return 0 if failed == 0 else 1


sys.exit(main())
