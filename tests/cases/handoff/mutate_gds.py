#!/usr/bin/env python3
"""Bad copies of a GDS for the hand-off cases."""

import sys

import klayout.db as db


def main():
    mutation, source, target, cell_name = sys.argv[1:5]
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"mutate_gds: {source} holds no cell {cell_name}")

    # Leave the macro as an empty placeholder
    if mutation == "ghost":
        cell.prune_subcells()
        cell.clear_shapes()

    # Draw one box more on the macro's first layer
    elif mutation == "stale":
        layer = layout.layer_indexes()[0]
        cell.shapes(layer).insert(db.Box(0, 0, 1000, 1000))
    else:
        sys.exit(f"mutate_gds: no mutation {mutation}")
    layout.write(target)
    print(f"mutate_gds: {mutation} copy of {cell_name} in {target}")


if __name__ == "__main__":
    main()
