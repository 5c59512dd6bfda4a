import os
import sys

HOLD_LIMIT_PCT = 10.0
# latest first; hold repair runs with the clock tree, so nothing before 4_cts counts
STAGES = ["6_final", "6_1_fill", "5_3_fillcell", "5_2_route", "5_1_grt", "4_cts"]


def fail(message):
    print(f"hold_area: FAIL {message}")
    sys.exit(1)


def database(path):
    if path.endswith(".odb"):
        return path if os.path.basename(path)[:-4] in STAGES and os.path.isfile(path) else None
    for stage in STAGES:
        candidate = os.path.join(path, stage + ".odb")
        if os.path.isfile(candidate):
            return candidate
    return None


def is_spare(inst):
    return inst.getName().startswith("spare_")


# the spare groups' delay cells wait for an ECO and are never hold cells
def is_hold_cell(inst):
    if is_spare(inst):
        return False
    return inst.getName().startswith("hold") or inst.getMaster().getName().startswith("sg13g2_dlygate")


# cell classes by master; hold and spare cells are also standard cells
def classify(block):
    micron = block.getDbUnitsPerMicron()
    area = {"hold": 0.0, "spare": 0.0, "cells": 0.0, "taps": 0.0, "fill": 0.0, "macros": 0.0}
    count = {key: 0 for key in area}
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight() / micron / micron
        kind = master.getType()
        name = master.getName()
        if master.isBlock():
            key = "macros"
        elif master.isFiller() or name.startswith(("sg13g2_fill", "sg13g2_decap")):
            key = "fill"
        elif kind == "CORE_WELLTAP" or kind.startswith("ENDCAP"):
            key = "taps"
        elif kind.startswith("CORE"):
            key = "cells"
        else:
            raise ValueError(f"{inst.getName()} has master {name} of type {kind}, which no class takes")
        area[key] += size
        count[key] += 1
        if key == "cells" and is_hold_cell(inst):
            area["hold"] += size
            count["hold"] += 1
        if is_spare(inst):
            if key != "cells":
                raise ValueError(f"spare cell {inst.getName()} has master {name} of type {kind}, not a standard cell")
            area["spare"] += size
            count["spare"] += 1
    return area, count


if __name__ == "__main__":
    import odb

    if len(sys.argv) < 2:
        fail("usage: check_hold_area.py LEVEL=RESULTS_DIR_OR_ODB ...")

    misses = 0
    for argument in sys.argv[1:]:
        level, _, given = argument.partition("=")
        path = database(given)
        if path is None:
            misses += 1
            print(f"hold_area: {level} MISS no database after hold repair in {given} ({', '.join(STAGES)})")
            continue
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        chip = db.getChip()
        if chip is None or chip.getBlock() is None:
            fail(f"{level}: {path} holds no block")
        block = chip.getBlock()
        if block.getName() != level:
            fail(f"{path} holds {block.getName()}, not {level}")
        micron = block.getDbUnitsPerMicron()

        try:
            area, count = classify(block)
        except ValueError as error:
            fail(f"{level}: {error}")

        if count["cells"] == 0:
            fail(f"{level}: {path} holds no standard cells")
        share = 100.0 * area["hold"] / area["cells"]
        verdict = "ok" if share < HOLD_LIMIT_PCT else "MISS"
        misses += verdict != "ok"
        print(f"hold_area: {level} database {path}")
        print(f"hold_area: {level} hold cells {count['hold']}, {area['hold']:.0f} um2 of {area['cells']:.0f} um2 "
              f"standard-cell area ({count['cells']} cells): {share:.2f}% (limit under {HOLD_LIMIT_PCT}%)  {verdict}")
        spare_delay = sum(1 for inst in block.getInsts()
                          if is_spare(inst) and inst.getMaster().getName().startswith("sg13g2_dlygate"))
        print(f"hold_area: {level} spare cells {count['spare']}, {area['spare']:.0f} um2 "
              f"({100.0 * area['spare'] / area['cells']:.2f}% of the standard-cell area, counted in it), "
              f"their {spare_delay} delay cells not counted as hold cells")

        if level == "ccp_channel":
            core = block.getCoreArea()
            core_area = core.dx() * core.dy() / micron / micron
            used = area["cells"] + area["taps"] + area["macros"]
            print(f"hold_area: {level} utilization {100.0 * used / core_area:.1f}% with spare cells, "
                  f"{100.0 * (used - area['spare']) / core_area:.1f}% without (cells {area['cells']:.0f} with "
                  f"{area['spare']:.0f} of spare cells, taps {area['taps']:.0f}, macros {area['macros']:.0f} um2 "
                  f"over a core of {core_area:.0f} um2)")

    if misses:
        fail(f"{misses} levels missing or over the hold-buffer limit")
    print("hold_area: PASS")
