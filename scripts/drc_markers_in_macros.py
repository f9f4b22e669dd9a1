#!/usr/bin/env python3
# DRC markers against the kit's macros

import argparse
import sys

import klayout.db as db
import klayout.rdb as rdb


def say(text):
    print(f"drc_markers: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def marker_boxes(path):
    report = rdb.ReportDatabase("markers")
    try:
        report.load(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    boxes = []
    for item in report.each_item():
        category = report.category_by_id(item.category_id()).name()
        found = False
        for value in item.each_value():
            for kind in ("box", "edge_pair", "polygon", "edge", "path", "text"):
                if getattr(value, f"is_{kind}")():
                    shape = getattr(value, kind)()
                    boxes.append((category, shape.bbox()))
                    found = True
                    break
            else:
                fail(f"{path}: a marker of {category} has a value of no known shape: {value}")
        if not found:
            fail(f"{path}: a marker of {category} has no value")
    return boxes


def macro_boxes(path, names):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    top = layout.top_cell()
    targets = []
    for name in names:
        cell = layout.cell(name)
        if cell is None:
            fail(f"{path} has no cell {name}")
        targets.append(cell.cell_index())
    boxes = []
    walk = top.begin_instances_rec()
    walk.targets = targets
    while not walk.at_end():
        placed = walk.trans() * walk.inst_trans() * walk.inst_cell().bbox()
        boxes.append((walk.inst_cell().name, placed.to_dtype(layout.dbu)))
        walk.next()
    if not boxes:
        fail(f"{path} places none of {', '.join(names)}")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the layout that the deck ran on")
    parser.add_argument("--markers", required=True, nargs="+", help="the deck's marker databases")
    parser.add_argument("--macros", required=True, nargs="+", help="cells whose inside is the kit's")
    parser.add_argument("--inside", required=True, nargs="+", help="rule categories that must lie inside the macros")
    args = parser.parse_args()

    macros = macro_boxes(args.gds, args.macros)
    say(f"{len(macros)} placements of {len(args.macros)} macros in {args.gds}")
    markers = []
    for path in args.markers:
        found = marker_boxes(path)
        say(f"{len(found)} markers in {path}")
        markers += found

    # Sort the markers by whether one macro's outline holds them, or two
    # abutting macros' outlines together
    places = {}
    outside = []
    for category, box in markers:
        holder = next((name for name, outline in macros if outline.contains(box.p1) and outline.contains(box.p2)), None)
        if holder is None:
            touching = [name for name, outline in macros if outline.touches(box)]
            holder = f"the abutment of {touching[0]} and {touching[1]}" if len(touching) == 2 else None
            if holder is not None and not any(outline.contains(box.p1) for name, outline in macros) \
                    and not any(outline.contains(box.p2) for name, outline in macros):
                holder = None
        if holder is None:
            holder = "no macro"
        places[(category, holder)] = places.get((category, holder), 0) + 1
        if category in args.inside and not holder.startswith("RM") and holder not in args.macros:
            outside.append((category, box, holder))
    for (category, holder), count in sorted(places.items()):
        say(f"{count} markers of {category} in {holder}")
    unseen = [category for category in args.inside if not any(category == name for name, _ in places)]
    if unseen:
        say(f"no marker of {', '.join(unseen)}")
    if outside:
        for category, box, holder in outside[:10]:
            say(f"not inside one macro: {category} at {box} ({holder})")
        fail(f"{len(outside)} markers of {', '.join(args.inside)} lie outside the macros")
    say(f"PASS every marker of {', '.join(args.inside)} lies inside a macro")

if __name__ == "__main__":
    main()
