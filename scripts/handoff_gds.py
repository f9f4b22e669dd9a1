#!/usr/bin/env python3
"""Hand-off GDS of a routed level."""

import argparse
import re
import shutil
import sys

import klayout.db as db


def say(text):
    print(f"handoff_gds: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def def_masters(path):
    masters = set()
    inside = False
    try:
        with open(path) as source:
            for line in source:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                    if found:
                        masters.add(found.group(1))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not masters:
        fail(f"{path} places no component")
    return masters


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    return layout


def missing_masters(layout, masters):
    missing = []
    for name in sorted(masters):
        cell = layout.cell(name)
        if cell is None:
            missing.append(f"{name} (no cell)")
        elif cell.bbox().empty():
            missing.append(f"{name} (empty cell)")
    return missing


def contents(cell):
    # Name each shape by its layer and each instance by its cell, so that
    # two layouts compare without regard to their indexes
    layout = cell.layout()
    found = set()
    for layer in layout.layer_indexes():
        info = str(layout.get_info(layer))
        for shape in cell.shapes(layer).each():
            found.add((info, str(shape)))
    for instance in cell.each_inst():
        array = (instance.na, instance.nb, str(instance.da), str(instance.db)) if instance.is_regular_array() else ()
        found.add((layout.cell(instance.cell_index).name, str(instance.dcplx_trans), array))
    return found


def compare(layout, block):
    # Look for each of the block's cells, with all it holds, in the layout
    # The flow's merge joins cells of the same name from several files, and
    # the kit's SRAMs share cell names whose labels differ, so extra contents
    # are counted and named, not refused.
    top = block.top_cells()[0]
    lost = {}
    extra = {}
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = block.cell(index)
        copy = layout.cell(cell.name)
        if copy is None:
            lost[cell.name] = "the whole cell"
            continue
        want = contents(cell)
        got = contents(copy)
        if want - got:
            lost[cell.name] = f"{len(want - got)} of {len(want)} shapes and instances"
        if got - want:
            extra[cell.name] = len(got - want)
    return lost, extra


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the flow's final GDS")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF of the level")
    parser.add_argument("--top", required=True, help="the level's cell name")
    parser.add_argument("--merge", action="append", default=[], help="GDS of a macro, merged where its cell is missing")
    parser.add_argument("--match", action="append", default=[], help="GDS whose top cell the output must hold unchanged")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Check the top cell and every placed master
    layout = read_layout(options.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.top]:
        fail(f"{options.gds} has top cells {tops}, not {options.top} alone")
    masters = def_masters(options.def_path)
    missing = missing_masters(layout, masters)
    say(f"{options.gds}: {layout.cells()} cells, {len(masters)} masters placed, {len(missing)} without layout")

    # Merge the macros that the flow's GDS lacks
    # A merged file replaces a cell of the same name, so that an empty
    # placeholder gives way to the macro's own layout.
    merged = False
    if missing:
        if not options.merge:
            fail(f"no layout for {', '.join(missing)}, and no GDS to merge")
        settings = db.LoadLayoutOptions()
        settings.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        for path in options.merge:
            say(f"merging {path}")
            try:
                layout.read(path, settings)
            except Exception as error:
                fail(f"cannot merge {path}: {error}")
        merged = True
        missing = missing_masters(layout, masters)
        if missing:
            fail(f"still no layout for {', '.join(missing)} after the merge")

    # Compare each block with its own GDS
    for path in options.match:
        block = read_layout(path)
        if len(block.top_cells()) != 1:
            fail(f"{path} has {len(block.top_cells())} top cells")
        name = block.top_cells()[0].name
        lost, extra = compare(layout, block)
        if lost:
            fail(f"{name} in {options.top} lacks part of {path}: "
                 + ", ".join(f"{cell} ({what})" for cell, what in sorted(lost.items())[:5]))
        say(f"{name} in {options.top} holds all of {path}")
        if extra:
            say(f"  {len(extra)} of its cells hold more, from cells of the same name in other files: "
                + ", ".join(f"{cell} ({count})" for cell, count in sorted(extra.items())[:6])
                + (f" and {len(extra) - 6} more" if len(extra) > 6 else ""))

    # Write the merged layout, or copy the flow's file as it stands
    if merged:
        layout.write(options.out)
        say(f"wrote {options.out} with the merged macros")
    else:
        shutil.copyfile(options.gds, options.out)
        say(f"copied {options.gds} to {options.out}: it holds every placed master")


if __name__ == "__main__":
    main()
