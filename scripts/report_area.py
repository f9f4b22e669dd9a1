#!/usr/bin/env python3
# Standard-cell area by unit

import argparse
import collections
import hashlib
import os
import re
import subprocess
import sys
import textwrap

NAME = "report_area"

# Cell families of the kit, by name without prefix and drive strength
KIT_PREFIX = "sg13g2_"
FAMILIES = {
    "register": "dfrbp dfrbpq sdfbbp sdfrbp sdfrbpq dlhq dlhr dlhrq dllr dllrq lgcp slgcp",
    "tie": "tiehi tielo",
    "physical": "fill decap antennanp",
    "logic": "a21o a21oi a221oi a22oi and2 and3 and4 buf dlygate4sd1 dlygate4sd2 dlygate4sd3 "
             "ebufn einvn inv mux2 mux4 nand2 nand2b nand3 nand3b nand4 nor2 nor2b nor3 nor4 "
             "o21ai or2 or3 or4 sighold xnor2 xor2",
}
FAMILY_KIND = {family: kind for kind, names in FAMILIES.items() for family in names.split()}

# Cells that the flow adds, by instance name. The timing repair also rebuilds
# logic under the name remapN, so those cells count here and not in a unit.
FLOW_ROWS = [
    ("timing repair", re.compile(r"(rebuffer|split|clone|remap)\d+|eco2?_(skew|split)_\w+")),
    ("electrical repair", re.compile(r"(fanout|load_slew|max_cap|max_length|wire)\d+")),
    ("hold repair", re.compile(r"hold\d+")),
    ("port buffers", re.compile(r"(input|output)\d+")),
    ("clock tree", re.compile(r"(clkbuf|clkload|delaybuf|clk_align_)\w*")),
    ("scan enable tree", re.compile(r"scan_enable_tree_\d+_\d+")),
    ("ECO buffers", re.compile(r"eco2?_(tap|drive|clock_leaf\d*|reset|scan_enable)_\w+")),
]
OTHER_ROWS = ["tie cells", "fill, tap and antenna"]


def say(text):
    print(f"{NAME}: {text}", flush=True)


def refuse(text):
    say(f"ERROR {text}")
    sys.exit(2)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef(path, masters, sites):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        refuse(f"missing LEF {path}")
    macro = site = pin = None
    properties = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif key == "MACRO" and len(words) > 1:
                macro = {"class": None, "width": 0.0, "height": 0.0, "pins": {}, "lef": path}
                masters[words[1]] = macro
                pin = None
            elif key == "SITE" and len(words) > 1 and macro is None:
                site = words[1]
            elif key == "END" and len(words) > 1:
                if macro is not None and pin is not None and words[1] == pin[0]:
                    pin = None
                elif macro is not None and words[1] in masters and masters[words[1]] is macro:
                    macro = None
                elif site is not None and words[1] == site:
                    site = None
            elif key == "CLASS" and macro is not None and pin is None and macro["class"] is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif key == "SIZE" and len(words) >= 4:
                width, height = float(words[1]), float(words[3])
                if macro is not None and pin is None:
                    macro["width"], macro["height"] = width, height
                elif site is not None:
                    sites[site] = (width, height)
            elif key == "PIN" and macro is not None and len(words) > 1:
                pin = [words[1], None, None]
                macro["pins"][words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin[1] = words[1].rstrip(";")
            elif key == "USE" and pin is not None:
                pin[2] = words[1].rstrip(";")


def def_statements(lines):
    """Yield the words of each statement, up to its semicolon. END lines have none."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif words == ["END"]:
                yield ["END", word]
                words = []
            else:
                words.append(word)
    if words:
        yield words


def read_def(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        refuse(f"missing DEF {path}")
    layout = {"path": path, "design": None, "dbu": None, "components": [], "declared": None,
              "nets": [], "rows": [], "die": None}
    section = None
    with open(path) as text:
        for words in def_statements(text):
            if not words:
                continue
            key = words[0]
            if key == "END":
                section = None
            elif section is None:
                if key == "DESIGN":
                    layout["design"] = words[1]
                elif key == "UNITS":
                    layout["dbu"] = int(words[3])
                elif key == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    layout["die"] = numbers[:4]
                elif key == "ROW":
                    layout["rows"].append((words[2], int(words[7]), int(words[9]),
                                           int(words[11]), int(words[12])))
                elif key == "COMPONENTS":
                    layout["declared"] = int(words[1])
                    section = key
                elif key in ("NETS", "SPECIALNETS", "PINS"):
                    section = key
            elif key != "-":
                continue
            elif section == "COMPONENTS":
                status = None
                for word in words[3:]:
                    if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                        status = word
                layout["components"].append((unescape(words[1]), words[2], status))
            elif section == "NETS":
                pins = []
                index = 2
                while index + 3 < len(words) and words[index] == "(":
                    pins.append((unescape(words[index + 1]), unescape(words[index + 2])))
                    index = words.index(")", index) + 1
                power = any(words[i] == "USE" and words[i + 1] in ("POWER", "GROUND")
                            for i in range(index, len(words) - 1))
                if not power:
                    layout["nets"].append((unescape(words[1]), pins))
    if layout["design"] is None or layout["declared"] is None or layout["dbu"] is None:
        refuse(f"{path} is no placed DEF (no DESIGN, UNITS or COMPONENTS)")
    if len(layout["components"]) != layout["declared"]:
        refuse(f"{path} declares {layout['declared']} components and holds {len(layout['components'])}")
    return layout


def split_path(name):
    """Split an instance name at the dots outside brackets."""
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            parts.append(name[start:index])
            start = index + 1
    parts.append(name[start:])
    return parts


def unit_of(name, level, split_units):
    """Unit of an instance, down to the sub-units of each split unit."""
    steps = []
    scope = ""
    for part in split_path(name)[:-1]:
        if re.search(r"\[\d+\]$", part):
            scope += re.sub(r"\[\d+\]", "[*]", part) + "."
        else:
            steps.append(scope + part)
            scope = ""
    if scope:
        steps.append(scope.rstrip("."))
    if not steps:
        return f"{level} (own)"
    depth = 1
    while ".".join(steps[:depth]) in split_units:
        if depth == len(steps):
            return f"{'.'.join(steps)} (own)"
        depth += 1
    return ".".join(steps[:depth])


def register_group(name):
    base = name.split("$", 1)[0]
    parts = split_path(base)
    parts[-1] = re.sub(r"(\[\d+\])+$", "", parts[-1])
    parts[:-1] = [re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1]]
    return ".".join(parts)


def plurality(votes):
    best = max(votes.values())
    return min(label for label, count in votes.items() if count == best)


def analyse(layout, masters, sites, split_units):
    level = layout["design"]
    dbu = layout["dbu"]
    names = [component[0] for component in layout["components"]]
    index_of = {name: index for index, name in enumerate(names)}
    count = len(names)

    # Classify every instance by its master, then by its name
    kind = [None] * count
    row = [None] * count
    label = [None] * count
    area = [0.0] * count
    unknown = collections.Counter()
    unclassified = []
    macros = []
    for index, (name, master_name, status) in enumerate(layout["components"]):
        master = masters.get(master_name)
        if master is None:
            unknown[master_name] += 1
            continue
        area[index] = master["width"] * master["height"]
        if area[index] <= 0.0:
            refuse(f"master {master_name} of {name} has no area in {master['lef']}")
        if status not in ("PLACED", "FIXED", "COVER"):
            refuse(f"{name} in {layout['path']} is not placed")
        cell_class = master["class"] or ""
        if cell_class.startswith(("BLOCK", "RING", "PAD")):
            kind[index] = "macro"
            macros.append(index)
            if "." in name:
                label[index] = unit_of(name, level, split_units)
            continue
        if not master_name.startswith(KIT_PREFIX):
            unclassified.append(f"{name} ({master_name}, class {cell_class or 'none'})")
            continue
        family = re.sub(r"_\d+$", "", master_name[len(KIT_PREFIX):])
        family_kind = FAMILY_KIND.get(family)
        if family_kind is None:
            unclassified.append(f"{name} (master {master_name} is in no cell family)")
            continue
        if family_kind == "physical" or cell_class.startswith(("CORE SPACER", "CORE ANTENNACELL",
                                                                 "CORE WELLTAP", "ENDCAP")):
            kind[index], row[index] = "flow", "fill, tap and antenna"
            continue
        if family_kind == "tie":
            kind[index], row[index] = "flow", "tie cells"
            continue
        flow_row = next((title for title, pattern in FLOW_ROWS if pattern.fullmatch(name)), None)
        if flow_row is not None:
            kind[index], row[index] = "flow", flow_row
            continue
        if "." in name or "$" in name:
            kind[index] = family_kind
            label[index] = unit_of(name, level, split_units)
        elif re.fullmatch(r"(eco2?)?_\d+_", name):
            kind[index] = family_kind
        else:
            unclassified.append(f"{name} ({master_name}): neither a flow name nor a synthesis name")
    if unknown:
        listing = ", ".join(f"{master} ({number})" for master, number in unknown.most_common(10))
        refuse(f"{sum(unknown.values())} instances of {layout['path']} have a master in no LEF: {listing}")
    if unclassified:
        for entry in unclassified[:20]:
            say(f"unclassified {entry}")
        refuse(f"{len(unclassified)} instances of {layout['path']} are unclassified")

    # Build the netlist graph, with flow cells as wires
    fanout = [[] for _ in range(count)]
    fanin = [[] for _ in range(count)]
    for net_name, pins in layout["nets"]:
        drivers = []
        loads = []
        for instance, pin_name in pins:
            if instance == "PIN":
                continue
            index = index_of.get(instance)
            if index is None:
                refuse(f"net {net_name} of {layout['path']} names no instance {instance}")
            pin = masters[layout["components"][index][1]]["pins"].get(pin_name)
            if pin is None:
                refuse(f"net {net_name} names pin {pin_name}, which {layout['components'][index][1]} lacks")
            if pin[2] in ("POWER", "GROUND"):
                continue
            if pin[1] == "OUTPUT":
                drivers.append(index)
            else:
                loads.append(index)
        for driver in drivers:
            fanout[driver].extend(loads)
        for load in loads:
            fanin[load].extend(drivers)

    def reach(start, edges):
        found = []
        seen = {start}
        stack = list(edges[start])
        while stack:
            index = stack.pop()
            if index in seen:
                continue
            seen.add(index)
            if kind[index] == "flow":
                stack.extend(edges[index])
            else:
                found.append(index)
        return found

    # Give unnamed logic the unit of its loads, nearest first, then of its drivers
    unnamed = [index for index in range(count) if kind[index] in ("logic", "register") and label[index] is None]
    method = collections.Counter()
    method["by name"] = sum(1 for index in range(count)
                            if kind[index] in ("logic", "register") and label[index] is not None)
    for edges, title in ((fanout, "by loads"), (fanin, "by drivers")):
        neighbours = {index: reach(index, edges) for index in unnamed}
        while unnamed:
            found = {}
            for index in unnamed:
                votes = collections.Counter(label[other] for other in neighbours[index]
                                            if label[other] is not None)
                if votes:
                    found[index] = plurality(votes)
                    if len(votes) > 1:
                        method["shared area"] += area[index]
            if not found:
                break
            for index, unit in found.items():
                label[index] = unit
            method[title] += len(found)
            unnamed = [index for index in unnamed if label[index] is None]
    for index in unnamed:
        label[index] = f"{level} (own)"
    method["by default"] = len(unnamed)

    # Sum the rows
    units = collections.defaultdict(lambda: {"register": 0.0, "logic": 0.0, "cells": 0, "registers": 0})
    flows = collections.defaultdict(lambda: {"area": 0.0, "cells": 0})
    groups = collections.defaultdict(lambda: {"bits": 0, "area": 0.0, "unit": None})
    for index in range(count):
        if kind[index] == "macro":
            continue
        if kind[index] == "flow":
            flows[row[index]]["area"] += area[index]
            flows[row[index]]["cells"] += 1
            continue
        entry = units[label[index]]
        entry[kind[index]] += area[index]
        entry["cells"] += 1
        if kind[index] == "register":
            entry["registers"] += 1
            group = groups[register_group(names[index])]
            group["bits"] += 1
            group["area"] += area[index]
            group["unit"] = label[index]
    cell_total = sum(area[index] for index in range(count) if kind[index] != "macro")
    row_total = sum(entry["register"] + entry["logic"] for entry in units.values()) + \
        sum(entry["area"] for entry in flows.values())
    if abs(cell_total - row_total) > 1e-6 * max(cell_total, 1.0):
        refuse(f"the rows of {level} add up to {row_total:.3f} um2, its standard cells to {cell_total:.3f} um2")
    row_cells = sum(entry["cells"] for entry in units.values()) + sum(entry["cells"] for entry in flows.values())
    if row_cells + len(macros) != count:
        refuse(f"the rows of {level} hold {row_cells + len(macros)} instances of {count}")

    # Measure the rows, which the floorplan cuts round each macro and its halo
    rows_area = 0.0
    for site_name, columns, lines, step_x, step_y in layout["rows"]:
        if site_name not in sites:
            refuse(f"site {site_name} of {layout['path']} is in no LEF")
        width, height = sites[site_name]
        rows_area += columns * lines * width * height
    die = layout["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / dbu / dbu if die else 0.0
    with open(layout["path"], "rb") as text:
        digest = hashlib.sha256(text.read()).hexdigest()[:12]
    return {
        "level": level, "path": layout["path"], "digest": digest, "units": units, "flows": flows, "groups": groups,
        "macros": [(names[index], layout["components"][index][1], area[index], label[index]) for index in macros],
        "cell_total": cell_total, "cells": count - len(macros), "rows_area": rows_area,
        "die_area": die_area, "method": method,
    }


def paragraph(text):
    return textwrap.fill(text, width=100, break_on_hyphens=False).split("\n") + [""]


def table(header, lines, aligns):
    widths = [max(len(str(cells[column])) for cells in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def format_line(cells):
        return "  ".join(str(cell).rjust(width) if align == "r" else str(cell).ljust(width)
                         for cell, width, align in zip(cells, widths, aligns)).rstrip()
    return [rule, format_line(header), rule] + [format_line(cells) for cells in lines] + [rule, ""]


def unit_order(units, split_units):
    """Rows of the unit table: each split unit as a subtotal over its parts, largest first."""
    def total(name):
        return units[name]["register"] + units[name]["logic"]

    def parent(path):
        owners = [unit for unit in split_units if path.startswith(unit + ".")]
        return max(owners, key=len) if owners else None

    children = collections.defaultdict(list)
    members = collections.defaultdict(list)
    for name in units:
        path = name[:-len(" (own)")] if name.endswith(" (own)") else name
        owner = path if name.endswith(" (own)") and path in split_units else parent(path)
        children[owner].append(name)
        while owner is not None:
            members[owner].append(name)
            if owner not in children[parent(owner)]:
                children[parent(owner)].append(owner)
            owner = parent(owner)

    def area(node):
        return sum(total(name) for name in members[node]) if node in members else total(node)

    order = []

    def visit(node):
        if node in members:
            order.append((node, members[node], True))
            for child in sorted(children[node], key=lambda child: (-area(child), child)):
                visit(child)
        else:
            order.append((node, [node], False))

    for node in sorted(children[None], key=lambda child: (-area(child), child)):
        visit(node)
    return order


def level_section(result, register_table, split_units):
    level = result["level"]
    units, flows = result["units"], result["flows"]
    cell_total = result["cell_total"]
    out = [level, "-" * len(level), ""]
    registers = sum(entry["register"] for entry in units.values())
    logic = sum(entry["logic"] for entry in units.values())
    flow_area = sum(entry["area"] for entry in flows.values())
    macro_area = sum(entry[2] for entry in result["macros"])
    method = result["method"]
    out += paragraph(f"``{level}`` is read from ``{result['path']}`` (sha256 {result['digest']}). "
                     f"Its {result['cells']} standard cells "
               f"take {cell_total:,.0f} um2, of which registers take {registers:,.0f} um2, logic "
               f"{logic:,.0f} um2 and the cells that the flow added {flow_area:,.0f} um2. "
               f"Of the synthesized cells, {method['by name']} are placed in a unit by their name, "
               f"{method['by loads']} by their loads, {method['by drivers']} by their drivers and "
               f"{method['by default']} fall to the level's own logic. Of the logic placed by its "
               f"loads or drivers, {method['shared area']:,.0f} um2 feeds more than one unit and is "
               f"counted with the unit that takes most of it.")

    # Units
    lines = []
    for name, members, subtotal in unit_order(units, split_units):
        register_area = sum(units[member]["register"] for member in members)
        logic_area = sum(units[member]["logic"] for member in members)
        cells = sum(units[member]["cells"] for member in members)
        register_cells = sum(units[member]["registers"] for member in members)
        shown = f"**{name} (all)**" if subtotal else (f"``{name}``" if " " not in name else name)
        lines.append([shown, f"{register_area:,.0f}", f"{logic_area:,.0f}",
                      f"{register_area + logic_area:,.0f}",
                      f"{100.0 * (register_area + logic_area) / cell_total:.1f}", register_cells, cells])
    for title in [title for title, _ in FLOW_ROWS] + OTHER_ROWS:
        entry = flows.get(title, {"area": 0.0, "cells": 0})
        lines.append([title, "", "", f"{entry['area']:,.0f}",
                      f"{100.0 * entry['area'] / cell_total:.1f}", "", entry["cells"]])
    register_cells = sum(entry["registers"] for entry in units.values())
    lines.append(["**standard cells**", f"{registers:,.0f}", f"{logic:,.0f}", f"{cell_total:,.0f}",
                  "100.0", register_cells, result["cells"]])
    out += table(["Unit", "Registers (um2)", "Logic (um2)", "Total (um2)", "Share (%)", "Register cells", "Cells"],
                 lines, "lrrrrrr")

    # Macros and utilization
    macro_lines = [[f"``{name}``", master, f"{macro:,.0f}", unit or ""]
                   for name, master, macro, unit in sorted(result["macros"], key=lambda entry: entry[0])]
    if macro_lines:
        macro_lines.append(["**macros**", "", f"{macro_area:,.0f}", ""])
        out += table(["Macro", "Master", "Area (um2)", "Unit"], macro_lines, "llrl")
    rows_area = result["rows_area"]
    utilization = 100.0 * cell_total / rows_area if rows_area else 0.0
    out += table(["Area", "um2"], [
        ["die", f"{result['die_area']:,.0f}"],
        ["macros", f"{macro_area:,.0f}"],
        ["placement rows (core less macros and halos)", f"{rows_area:,.0f}"],
        ["standard cells", f"{cell_total:,.0f}"],
        ["utilization of the rows", f"{utilization:.1f} %"],
    ], "lr")

    # Register groups
    if level in register_table:
        out += [f"Registers of {level}", "~" * len(f"Registers of {level}"), ""]
        out += paragraph("Each group is a register of the RTL without its bit index, and each bit is one "
                         "register cell. Copies made by a generate loop are counted together under ``[*]``.")
        lines = []
        groups = result["groups"]
        for name in sorted(groups, key=lambda name: (-groups[name]["area"], name)):
            group = groups[name]
            unit = group["unit"]
            lines.append([f"``{name}``", f"``{unit}``" if " " not in unit else unit, group["bits"],
                          f"{group['area']:,.0f}"])
        out += table(["Register", "Unit", "Bits", "Area (um2)"], lines, "llrr")
    return out, {"registers": registers, "logic": logic, "flow": flow_area, "total": cell_total,
                 "macros": macro_area, "utilization": utilization}


def read_summary(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        refuse(f"missing placement summary {path}")
    values = {}
    with open(path) as summary:
        for line in summary:
            words = line.split()
            if len(words) == 2:
                values[words[0]] = words[1]
    for key in ("level", "cells", "cell_area_um2", "macro_area_um2"):
        if key not in values:
            refuse(f"{path} gives no {key}")
    return values


def compare_summary(summary, path, result, macro_area):
    mismatches = []
    if int(summary["cells"]) != result["cells"]:
        mismatches.append(f"{summary['cells']} cells against {result['cells']}")
    if abs(float(summary["cell_area_um2"]) - result["cell_total"]) > 1.0:
        mismatches.append(f"{summary['cell_area_um2']} um2 of cells against {result['cell_total']:.0f}")
    if abs(float(summary["macro_area_um2"]) - macro_area) > 1.0:
        mismatches.append(f"{summary['macro_area_um2']} um2 of macros against {macro_area:.0f}")
    if mismatches:
        refuse(f"{result['level']} does not add up to {path}: {', '.join(mismatches)}")
    say(f"{result['level']} agrees with {path}")


def commit_text():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.split("\n")
    except (OSError, subprocess.CalledProcessError) as error:
        refuse(f"cannot read the git commit: {error}")
    changed = [line[3:] for line in changed if line.strip()]
    if not changed:
        return f"{commit}, tree clean"
    return f"{commit}, tree dirty ({len(changed)} tracked files changed: {', '.join(changed)})"


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area of placed levels by unit")
    parser.add_argument("--def", dest="defs", action="append", required=True, help="placed DEF, once a level")
    parser.add_argument("--lef", dest="lefs", action="append", required=True, help="LEF, once a file")
    parser.add_argument("--split", default="", help="units shown by their sub-units")
    parser.add_argument("--registers", default="", help="levels that get a table of register groups")
    parser.add_argument("--summary", action="append", default=[],
                        help="placement summary of the flow to agree with, by its level")
    parser.add_argument("--run", required=True, help="name of the flow run")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    masters = {}
    sites = {}
    for path in options.lefs:
        read_lef(path, masters, sites)
    say(f"read {len(options.lefs)} LEFs, {len(masters)} masters")
    split_units = set(options.split.split())
    register_table = set(options.registers.split())

    summaries = {}
    for path in options.summary:
        values = read_summary(path)
        summaries[values["level"]] = (values, path)

    sections = []
    totals = []
    for path in options.defs:
        say(f"reading {path}")
        layout = read_def(path)
        say(f"{layout['design']}: {len(layout['components'])} instances, {len(layout['nets'])} nets")
        result = analyse(layout, masters, sites, split_units)
        section, total = level_section(result, register_table, split_units)
        if result["level"] in summaries:
            values, summary_path = summaries.pop(result["level"])
            compare_summary(values, summary_path, result, total["macros"])
        sections.append(section)
        totals.append((result["level"], total))
        say(f"{result['level']}: registers {total['registers']:.0f} um2, logic {total['logic']:.0f} um2, "
            f"flow cells {total['flow']:.0f} um2, standard cells {total['total']:.0f} um2, "
            f"utilization {total['utilization']:.1f}%")

    for level, (values, path) in summaries.items():
        refuse(f"summary {path} is of {level}, which no DEF holds")

    title = "Standard-cell area by unit"
    lines = [title, "=" * len(title), ""]
    lines.append(f"Read from {', '.join('``' + path + '``' for path in options.defs)}. "
                 f"Run: {options.run}. Commit: {commit_text()}.")
    lines.append("")
    lines += paragraph(
        "The standard cells of ``drx_line`` and ``drx_top`` are summed from the DEFs read, from the LEF size of their "
        "masters. Registers are flip-flops, scan flip-flops, latches and clock gates. Synthesis names "
        "every register and macro by its hierarchy, so these fall to their unit by name. Its other "
        "cells carry no hierarchy, so each one is given the unit of its nearest loads, looking through "
        "the cells that the flow added, and where it has no loads in any unit, that of its drivers. "
        "Logic at a unit boundary can therefore be counted in the unit that it feeds. Buffers and "
        "logic that the flow added, tie cells and fill cells are not spread into the units but have "
        "rows of their own. Macros are listed apart and are not in the standard-cell totals. "
        "Utilization is the standard-cell area over the area of the placement rows, which the "
        "floorplan cuts round each macro and its halo. The table below counts the cells that the "
        "flow added, with the tie cells, as flow cells.")
    summary = [[level, f"{total['registers']:,.0f}", f"{total['logic']:,.0f}", f"{total['flow']:,.0f}",
                f"{total['total']:,.0f}", f"{total['macros']:,.0f}", f"{total['utilization']:.1f}"]
               for level, total in totals]
    lines += table(["Level", "Registers (um2)", "Logic (um2)", "Flow cells (um2)", "Standard cells (um2)",
                    "Macros (um2)", "Utilization (%)"], summary, "lrrrrrr")
    lines += paragraph(
        "This file is written by ``scripts/report_area.py`` through ``make area``. You can write it for "
        "another build with ``AREA_LINE_DEF``, ``AREA_TOP_DEF`` and ``AREA_OUT``, and with "
        "``AREA_SUMMARIES`` set empty where the build has no placement summaries.")
    for section in sections:
        lines += section
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")
    say(f"wrote {options.out}")


if __name__ == "__main__":
    main()
