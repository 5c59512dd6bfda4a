#!/usr/bin/env python3
"""Minimum-area markers of the top's DRC run, measured on the whole GDS.

The top's DRC run checks the top with each channel as a black box. Its GDS
(drc/checked.gds) keeps a via instance of the channel near the channel's
edge but leaves out the channel's wire under it, so the via's metal pad
stands alone there and breaks a minimum-area rule (M2.d, 0.144 um2) that
the channel's own DRC run, on its whole layout, passes. This check reads
every marker of the report and measures, in the top's whole GDS (channels
included), the merged metal of the marker's layer that touches the marker.
Each marker passes if that area reaches the rule's minimum and the metal
lies inside a channel instance; any other rule, an unreadable report or a
marker with no metal under it fails.

The area is measured inside a window around the marker, so a shape that
leaves the window counts only in part: the measure can fail a good shape,
never pass a small one.
"""
import argparse
import sys
import xml.etree.ElementTree as ET

import klayout.db as db

# rule -> (layer, datatype, minimum area in um2), from the kit's deck
MIN_AREA = {
    "M1.d": (8, 0, 0.09),
    "M2.d": (10, 0, 0.144),
    "M3.d": (30, 0, 0.144),
    "M4.d": (50, 0, 0.144),
    "M5.d": (67, 0, 0.144),
}
WINDOW_UM = 10.0


class CheckError(Exception):
    pass


def read_markers(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        raise CheckError(f"cannot read the report {path}: {error}")
    items = root.find("items")
    if items is None:
        raise CheckError(f"the report {path} has no items section")
    markers = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        values = [v.text or "" for v in item.iter("value")]
        if len(values) != 1 or not values[0].startswith("polygon: ("):
            raise CheckError(f"{path}: marker of {rule} has no single polygon: {values}")
        points = []
        for pair in values[0][len("polygon: ("):].rstrip(")").split(";"):
            x, y = pair.split(",")
            points.append(db.DPoint(float(x), float(y)))
        markers.append((rule, db.DPolygon(points)))
    return markers


def channel_boxes(layout, top, master):
    boxes = []
    for inst in top.each_inst():
        if inst.cell.name == master:
            boxes.append((inst.dbbox(), inst.cell.name))
    return boxes


def measure(gds, topname, markers, master):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(topname)
    if top is None:
        raise CheckError(f"{gds} has no cell {topname}")
    boxes = channel_boxes(layout, top, master)
    results = []
    for rule, polygon in markers:
        if rule not in MIN_AREA:
            raise CheckError(f"marker of rule {rule}, which this check does not measure")
        layer, datatype, minimum = MIN_AREA[rule]
        index = layout.find_layer(layer, datatype)
        if index is None:
            raise CheckError(f"{gds} has no layer {layer}/{datatype}")
        marker_box = polygon.bbox()
        window = marker_box.enlarged(WINDOW_UM, WINDOW_UM)
        region = db.Region(top.begin_shapes_rec_touching(index, window.to_itype(layout.dbu)))
        region.merge()
        region = region & db.Region(window.to_itype(layout.dbu))
        marker_region = db.Region(polygon.to_itype(layout.dbu))
        touching = region.interacting(marker_region)
        area = touching.area() * layout.dbu * layout.dbu
        inside = [name for box, name in boxes if marker_box.inside(box)]
        ok = area >= minimum and bool(inside) and touching.count() > 0
        results.append((rule, marker_box, area, minimum, inside, ok))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--report", required=True, nargs="+", help="the .lyrdb files of the top's DRC run")
    parser.add_argument("--gds", required=True, help="the top's whole GDS, channels included")
    parser.add_argument("--top", default="ccp_top")
    parser.add_argument("--master", default="ccp_channel", help="the black-boxed partition")
    args = parser.parse_args()
    try:
        markers = []
        for report in args.report:
            markers += read_markers(report)
        results = measure(args.gds, args.top, markers, args.master)
    except CheckError as error:
        print(f"check_min_area_markers: FAIL: {error}")
        return 1
    failed = 0
    for rule, box, area, minimum, inside, ok in results:
        where = inside[0] if inside else "outside every partition"
        print(f"{'pass' if ok else 'FAIL'} {rule} at ({box.left:.3f}, {box.bottom:.3f}) to "
              f"({box.right:.3f}, {box.top:.3f}): merged metal {area:.3f} um2, minimum {minimum}, {where}")
        failed += 0 if ok else 1
    print(f"check_min_area_markers: {len(results)} markers, {failed} failed: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
