#!/usr/bin/env python3
# Layouts for the DRC check with macros

import sys

import klayout.db as db

METAL2 = (10, 0)
folder = sys.argv[1]


def new_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    metal2 = layout.layer(*METAL2)
    return layout, metal2


def add_macro(layout, metal2):
    """Draw a macro with Metal2 0.025 um inside its north and south edges and
    a Metal2 line under the width rule of its own."""
    macro = layout.create_cell("CASE_MACRO")
    for box in ((1, 0.025, 19, 1), (1, 9, 19, 9.975), (5, 3, 5.1, 6)):
        macro.shapes(metal2).insert(db.DBox(*box))
    return macro


def write_case(name, lift, extra=None):
    layout, metal2 = new_layout()
    macro = add_macro(layout, metal2)
    top = layout.create_cell("CASE_TOP")
    top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(0, 0)))
    top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(0, lift)))
    if extra:
        top.shapes(metal2).insert(db.DBox(*extra))
    layout.write(f"{folder}/{name}.gds")
    print(f"make_cases: {folder}/{name}.gds")


# Write the macro alone, as the kit delivers it
layout, metal2 = new_layout()
add_macro(layout, metal2)
layout.write(f"{folder}/macro.gds")
print(f"make_cases: {folder}/macro.gds")

# Stack two copies one row apart, then edge to edge, then one row apart with
# a wire of the top level beside the macro's own narrow line
write_case("spaced", 13.78)
write_case("abutted", 10.0)
write_case("intruded", 13.78, (5.2, 3, 5.6, 6))

# Leave the macro out of the top level
layout, metal2 = new_layout()
top = layout.create_cell("CASE_TOP")
top.shapes(metal2).insert(db.DBox(0, 0, 4, 4))
layout.write(f"{folder}/no_macro.gds")
print(f"make_cases: {folder}/no_macro.gds")
