#!/usr/bin/env python3
"""Netlist check of the hand-off."""

import argparse
import collections
import re
import sys

PHYSICAL_CLASSES = {"CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST"}


def fail(text):
    print(f"handoff_netlists: FAIL {text}", flush=True)
    sys.exit(1)


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def physical_masters(lefs):
    names = set()
    for path in lefs:
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", read(path), re.S | re.M):
            found = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", macro.group(2), re.M)
            if found and " ".join(found.group(1).split()) in PHYSICAL_CLASSES:
                names.add(macro.group(1))
    return names


def def_components(path):
    counts = collections.Counter()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", read(path), re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    for found in re.finditer(r"^[ \t]*-[ \t]+\S+[ \t]+(\S+)", section.group(1), re.M):
        counts[found.group(1)] += 1
    return counts


def netlist_instances(path, masters):
    counts = collections.Counter()
    for found in re.finditer(r"^[ \t]+(\S+)[ \t]+\S", read(path), re.M):
        if found.group(1) in masters:
            counts[found.group(1)] += 1
    return counts


def differences(want, got):
    lines = []
    for master in sorted(set(want) | set(got)):
        if want[master] != got[master]:
            lines.append(f"{master} {got[master]} for {want[master]}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="a LEF of the cells, for their classes")
    parser.add_argument("--physical", required=True, help="the netlist with every cell")
    parser.add_argument("--logic", required=True, help="the netlist without physical-only cells")
    options = parser.parse_args()

    components = def_components(options.def_path)
    physical = physical_masters(options.lef)
    if not physical & set(components):
        fail(f"none of the LEFs' physical-only cells is placed in {options.def_path}")
    logic = collections.Counter({master: count for master, count in components.items() if master not in physical})

    # Compare each netlist, master by master, with the placed components
    failed = False
    for path, want in ((options.physical, components), (options.logic, logic)):
        got = netlist_instances(path, set(components))
        wrong = differences(want, got)
        if wrong:
            failed = True
            print(f"handoff_netlists: FAIL {path}: {', '.join(wrong[:5])}"
                  f"{f' and {len(wrong) - 5} more' if len(wrong) > 5 else ''}", flush=True)
        else:
            print(f"handoff_netlists: PASS {path}: {sum(got.values())} instances of {len(got)} masters, as placed",
                  flush=True)
    left_out = sum(count for master, count in components.items() if master in physical)
    print(f"handoff_netlists: {left_out} physical-only cells ({', '.join(sorted(physical & set(components)))})"
          f" are left out of {options.logic}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
