#!/usr/bin/env python3
# DRC with the kit's macros read in

import argparse
import glob
import hashlib
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb


def say(text):
    print(f"drc_with_macros: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def run_deck(deck, gds, top, folder, threads, options):
    """Run the kit's deck on one layout and return its marker database."""
    os.makedirs(folder, exist_ok=True)
    for old in glob.glob(os.path.join(folder, "*.lyrdb")):
        os.remove(old)
    command = [sys.executable, deck, f"--path={gds}", f"--topcell={top}", f"--run_dir={folder}",
               f"--mp={threads}"] + options
    say(f"running the deck on {top} in {folder}")
    with open(os.path.join(folder, "deck.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(folder, "deck.log")) as log:
        text = log.read()

    # The deck exits 1 on markers as well as on a failed run, so judge the run
    # by its own closing line and report
    if "Traceback" in text or "Total DRC Run time" not in text:
        fail(f"the deck did not finish on {gds} (exit {result.returncode}, see {folder}/deck.log)")
    reports = glob.glob(os.path.join(folder, "*_full.lyrdb")) or glob.glob(os.path.join(folder, "*.lyrdb"))
    if len(reports) != 1:
        fail(f"the deck left {len(reports)} marker databases in {folder}")
    return reports[0]


def cell_transforms(report, cell_id, top_name, seen=()):
    """List the transformations from a report cell to the top cell."""
    cell = report.cell_by_id(cell_id)
    if cell.name() == top_name:
        return [db.DCplxTrans()]
    if cell_id in seen:
        fail(f"the report's cell {cell.name()} references itself")
    found = []
    for reference in cell.each_reference():
        for upper in cell_transforms(report, reference.parent_cell_id, top_name, seen + (cell_id,)):
            found.append(upper * reference.trans)
    if not found:
        fail(f"the report's cell {cell.name()} has no way to the top cell {top_name}")
    return found


def markers(path, top_name):
    """Read every marker of a report as a rule name and a box in the top cell."""
    report = rdb.ReportDatabase("markers")
    try:
        report.load(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    found = []
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        transforms = cell_transforms(report, item.cell_id(), top_name)
        values = list(item.each_value())
        if not values:
            fail(f"{path}: a marker of {rule} has no value")
        for value in values:
            for kind in ("box", "edge_pair", "polygon", "edge", "path"):
                if getattr(value, f"is_{kind}")():
                    box = getattr(value, kind)().bbox()
                    break
            else:
                fail(f"{path}: a marker of {rule} has a value of no known shape: {value}")
            for transform in transforms:
                found.append((rule, transform * box))
    return found


def key_of(rule, box):
    return (rule, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))


def placements(gds, top_name, macros):
    """Find each placement of the named macros in the layout."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{gds} has no cell {top_name}")
    found = []
    for name in macros:
        cell = layout.cell(name)
        if cell is None:
            fail(f"{gds} has no cell {name}")
        walk = top.begin_instances_rec()
        walk.targets = [cell.cell_index()]
        while not walk.at_end():
            transform = (walk.trans() * walk.inst_trans()).to_itrans(layout.dbu)
            found.append((name, db.DCplxTrans(transform), (transform * cell.dbbox())))
            walk.next()
    return found


def digest(path, options):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    hasher.update(" ".join(options).encode())
    return hasher.hexdigest()[:16]


def finished_run(args, gds, top, folder):
    """Reuse a finished run of the deck on the same layout, or make one."""
    report = glob.glob(os.path.join(folder, "*_full.lyrdb")) or glob.glob(os.path.join(folder, "*.lyrdb"))
    if len(report) == 1 and os.path.isfile(os.path.join(folder, "done")):
        say(f"reusing the deck's run on {top} in {folder}")
        return report[0]
    if os.path.isfile(os.path.join(folder, "done")):
        os.remove(os.path.join(folder, "done"))
    report = run_deck(args.deck, gds, top, folder, args.threads, args.deck_option)
    open(os.path.join(folder, "done"), "w").close()
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the merged layout, macros' layouts inside")
    parser.add_argument("--top", required=True, help="its top cell")
    parser.add_argument("--macro-gds", nargs="+", required=True, help="the kit's layout of each macro")
    parser.add_argument("--deck", required=True, help="the kit's DRC runner")
    parser.add_argument("--work", required=True, help="folder for the deck's runs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--deck-option", action="append", default=[], help="option passed to the deck")
    args = parser.parse_args()

    for path in [args.gds, args.deck] + args.macro_gds:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # Run the deck on each macro alone, once for each content of its layout
    kit_markers = {}
    for path in args.macro_gds:
        layout = db.Layout()
        layout.read(path)
        name = layout.top_cell().name
        folder = os.path.join(args.work, "macros", f"{name}.{digest(path, [args.deck] + args.deck_option)}")
        kit_markers[name] = markers(finished_run(args, path, name, folder), name)
        say(f"{len(kit_markers[name])} markers in {name} alone")

    # Run the deck on the whole layout
    folder = os.path.join(args.work, f"{args.top}.{digest(args.gds, [args.deck] + args.deck_option)}")
    found = markers(finished_run(args, args.gds, args.top, folder), args.top)
    say(f"{len(found)} markers in {args.top}")

    # Expect each macro's own markers wherever it is placed
    placed = placements(args.gds, args.top, list(kit_markers))
    if not placed:
        fail(f"{args.top} places none of {', '.join(kit_markers)}")
    expected = set()
    for name, transform, outline in placed:
        say(f"{name} placed at {outline}")
        for rule, box in kit_markers[name]:
            expected.add(key_of(rule, transform * box))

    # Sort the markers into the kit's own and the project's
    counts = {}
    project = []
    for rule, box in found:
        owner = "kit" if key_of(rule, box) in expected else "project"
        counts[(owner, rule)] = counts.get((owner, rule), 0) + 1
        if owner == "project":
            project.append((rule, box))
    for (owner, rule), count in sorted(counts.items()):
        say(f"{count} markers of {rule}, the {owner}'s")
    if project:
        for rule, box in project[:10]:
            holders = [name for name, _, outline in placed if outline.touches(box)]
            place = f" at {' and '.join(holders)}" if holders else ""
            say(f"{rule} at {box}{place}")
        fail(f"{len(project)} markers of the project's making in {args.top}")
    say(f"PASS {args.top}: every marker lies inside a macro and is the macro's own when run alone")


if __name__ == "__main__":
    main()
