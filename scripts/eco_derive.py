#!/usr/bin/env python3
# Functional patch from the patched synthesis onto a routed netlist

import argparse
import random
import re
import sys
import threading
from collections import defaultdict

SCAN_TWINS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
              "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}
HELD_PORTS = {"scan_en": 0}
SKIPPED_SINKS = ("SCD", "SCE")
exit_status = 0


def say(text):
    print(f"eco_derive: {text}", flush=True)


def fail(text):
    global exit_status
    say(f"ERROR {text}")
    exit_status = 2
    raise SystemExit(2)


def family(master):
    return re.sub(r"_\d+$", "", master)


class Library:
    """Pin directions, output functions and sequential cells from Liberty."""

    def __init__(self, paths):
        self.directions = defaultdict(dict)
        self.functions = defaultdict(dict)
        self.sequential = set()
        self.gates = set()
        self.compiled = {}
        for path in paths:
            self.read(path)
        if not self.directions:
            fail("no cells in the Liberty files")

    def read(self, path):
        cell = pin = None
        with open(path) as source:
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    self.sequential.add(cell)
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    self.gates.add(cell)
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin:
                    self.directions[cell][pin] = match.group(1)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    self.functions[cell][pin] = match.group(1)

    def direction(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            fail(f"no Liberty view of {master}")
        if pin in pins:
            return pins[pin]
        base = re.sub(r"\[\d+\]$", "", pin)
        if base in pins:
            return pins[base]
        fail(f"{master} has no pin {pin}")

    def is_leaf(self, master):
        """Registers, latches and blocks end a cone; clock gates do not."""
        if master in self.gates:
            return False
        return master in self.sequential or not master.startswith("sg13g2_")

    def evaluate(self, master, pin, values, mask):
        if master in self.gates:
            enable = values.get("GATE", 0) | values.get("SCE", 0)
            return values["CLK"] & enable
        compiled = self.compiled.get((master, pin))
        if compiled is None:
            function = self.functions[master].get(pin)
            if function is None:
                fail(f"{master}/{pin} has no function")
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"values['{m.group(1)}']", expression)
            expression = re.sub(r"\b1\b", "mask", expression)
            compiled = eval(f"lambda values, mask: ({expression}) & mask")
            self.compiled[(master, pin)] = compiled
        return compiled(values, mask)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[(){},.;\[\]:=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    # Escaped names keep their brackets escaped, as the layout database holds them
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            yield token[1:].replace("[", "\\[").replace("]", "\\]")
        else:
            yield token


class Netlist:
    """One flat gate-level module: instances with pin-to-net maps, and ports."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.cells = {}
        self.ports = {}
        with open(path) as source:
            self.parse(list(tokens(source.read())))
        self.index()

    def parse(self, stream):
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        modules = 0
        while position < len(stream):
            word = take()
            if word == "module":
                modules += 1
                if modules > 1:
                    fail(f"{self.path} holds more than one module")
                while take() != ";":
                    pass
            elif word in ("input", "output", "inout", "wire"):
                bits = None
                if stream[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    bits = range(min(high, low), max(high, low) + 1)
                while True:
                    name = take()
                    if word != "wire":
                        for net in ([f"{name}[{bit}]" for bit in bits] if bits else [name]):
                            self.ports[net] = word
                    if take() == ";":
                        break
            elif word == "assign":
                fail(f"{self.path}: an assign statement is not read")
            elif word == "endmodule":
                continue
            else:
                name = take()
                self.cells[name] = (word, self.connections(take, word))

    def connections(self, take, master):
        if take() != "(":
            fail(f"{self.path}: an instance of {master} is not understood")
        pins = {}
        while True:
            token = take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                fail(f"{self.path}: unexpected {token} in an instance of {master}")
            pin = take()
            take()
            nets = []
            depth = 0
            while True:
                token = take()
                if token in ("(", "{"):
                    depth += 1
                elif token == "}":
                    depth -= 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif token != ",":
                    nets.append(token)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        take()
        return pins

    def rename(self, names):
        self.cells = {names.get(name, name): cell for name, cell in self.cells.items()}
        self.index()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if re.match(r"\d+'", net):
                    continue
                if self.library.direction(master, pin) == "output":
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for net, kind in self.ports.items():
            if kind == "input":
                self.driver[net] = ("<port>", net)
            else:
                self.loads[net].append(("<port>", net))

    def leaf(self, net):
        """The identity of a cone's end, or None for a gate's output."""
        constant = re.match(r"1'b([01])$", net)
        if constant:
            return ("const", constant.group(1))
        if net not in self.driver:
            fail(f"{self.path}: net {net} has no driver")
        name, pin = self.driver[net]
        if name == "<port>":
            return ("port", net)
        master = self.cells[name][0]
        if self.library.is_leaf(master):
            return ("cell", name, pin)
        if master.startswith("sg13g2_tie"):
            return ("const", "1" if "hi" in master else "0")
        return None


class Simulation:
    """Random bit-parallel values of nets, the same leaves drawing the same bits."""

    def __init__(self, netlist, width, seed):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.memo = {}

    def leaf_value(self, leaf):
        if leaf[0] == "const":
            return self.mask if leaf[1] == "1" else 0
        if leaf[0] == "port" and leaf[1] in HELD_PORTS:
            return self.mask if HELD_PORTS[leaf[1]] else 0
        draw = random.Random(f"{self.seed}:{leaf}")
        value = 0
        # Quarters of the patterns lean to 0 or 1, so that wide decodes fire
        quarter = self.width // 4
        for index, chance in enumerate((0.5, 0.5, 0.06, 0.94)):
            for bit in range(quarter):
                if draw.random() < chance:
                    value |= 1 << (index * quarter + bit)
        return value

    def value(self, net, path=()):
        if net in self.memo:
            return self.memo[net]
        leaf = self.netlist.leaf(net)
        if leaf is not None:
            result = self.leaf_value(leaf)
        else:
            if net in path:
                fail(f"{self.netlist.path}: combinational loop through {net}")
            name, out_pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[name]
            inputs = {}
            for pin, pin_net in pins.items():
                if pin != out_pin and self.netlist.library.direction(master, pin) != "output":
                    inputs[pin] = self.value(pin_net, path + (net,))
            result = self.netlist.library.evaluate(master, out_pin, inputs, self.mask)
        self.memo[net] = result
        return result


class Shapes:
    """Structural identities of nets, shared between netlists, buffers seen through."""

    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def of(self, netlist, memo, net, path=()):
        if net in memo:
            return memo[net]
        leaf = netlist.leaf(net)
        if leaf is not None:
            result = self.intern(leaf)
        else:
            if net in path:
                fail(f"{netlist.path}: combinational loop through {net}")
            name, out_pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            inputs = tuple(sorted((pin, self.of(netlist, memo, pin_net, path + (net,)))
                                  for pin, pin_net in pins.items()
                                  if pin != out_pin and netlist.library.direction(master, pin) != "output"))
            if family(master) in ("sg13g2_buf", "sg13g2_dlygate4sd1", "sg13g2_dlygate4sd2", "sg13g2_dlygate4sd3"):
                result = inputs[0][1]
            else:
                result = self.intern((family(master), out_pin, inputs))
        memo[net] = result
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the frozen layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scope", required=True, nargs="+", help="instance prefixes of the changed modules")
    parser.add_argument("--prefix", default="eco", help="first word of the new cells' and nets' names")
    parser.add_argument("--except-reason", default="the gates of the old read data cone that the patched synthesis's cone of rsp_rdata[15:0] replaces are left without loads and swept",
                        help="reason of the [frozen] except list")
    parser.add_argument("--out", required=True, help="patch, as calls of the ECO stage")
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--except-out", help="sign-off's list of the swept start cells")
    args = parser.parse_args()

    library = Library(args.liberty)
    say(f"reading {args.synth} and {args.routed}")
    synth = Netlist(args.synth, library)
    routed = Netlist(args.routed, library)
    say(f"{len(synth.cells)} and {len(routed.cells)} cells")

    # New registers, and none lost
    def registers(netlist):
        return {name for name, (master, _) in netlist.cells.items() if library.is_leaf(master)}

    # A register whose reset or enable synthesis maps another way keeps its
    # name up to the mapping's suffix: take the routed name for it
    def base(name):
        return re.sub(r"\$_[A-Z]+_[A-Z0-9]+_$", "", name)

    synth_registers = registers(synth)
    routed_registers = registers(routed)
    routed_by_base = defaultdict(list)
    for name in routed_registers - synth_registers:
        routed_by_base[base(name)].append(name)
    renamed = {}
    for name in sorted(synth_registers - routed_registers):
        found = routed_by_base.get(base(name), [])
        if base(name) != name and len(found) == 1 and base(found[0]) != found[0]:
            renamed[name] = found[0]
    if renamed:
        synth.rename(renamed)
        synth_registers = registers(synth)
        say(f"{len(renamed)} registers take their routed names: "
            + ", ".join(f"{name} as {routed_name}" for name, routed_name in sorted(renamed.items())[:2])
            + (" and more" if len(renamed) > 2 else ""))
    # A register that the routed netlist lacks is new, unless its outputs'
    # nets are there: then the layout lost it
    missing = sorted(synth_registers - routed_registers)
    lost = [name for name in missing
            if any(pin_net in routed.loads or pin_net in routed.driver
                   for pin, pin_net in synth.cells[name][1].items()
                   if library.direction(synth.cells[name][0], pin) == "output")]
    new_registers = [name for name in missing if name not in lost]
    if lost:
        fail(f"the routed layout lacks {len(lost)} registers of the synthesis, first {lost[0]}")
    for name in new_registers:
        if not name.startswith(tuple(args.scope)):
            fail(f"new register {name} lies outside {' '.join(args.scope)}")
        if synth.cells[name][0] not in SCAN_TWINS:
            fail(f"new register {name} is a {synth.cells[name][0]}, which has no scan twin here")
    say(f"{len(new_registers)} new registers")

    # Sinks whose values part, or whose cones reach a new register
    synth_values = Simulation(synth, args.width, 1)
    routed_values = Simulation(routed, args.width, 1)
    reaches_new = {}

    def reaches(net, path=()):
        if net in reaches_new:
            return reaches_new[net]
        leaf = synth.leaf(net)
        if leaf is not None:
            result = leaf[0] == "cell" and leaf[1] in new_registers
        else:
            name, out_pin = synth.driver[net]
            master, pins = synth.cells[name]
            result = any(reaches(pin_net, path + (net,)) for pin, pin_net in pins.items()
                         if pin != out_pin and library.direction(master, pin) != "output")
        reaches_new[net] = result
        return result

    changed = []
    for name, (master, pins) in sorted(synth.cells.items()):
        if not library.is_leaf(master) or name in new_registers:
            continue
        routed_pins = routed.cells[name][1]
        for pin, net in sorted(pins.items()):
            if library.direction(master, pin) == "output" or pin in SKIPPED_SINKS:
                continue
            if pin not in routed_pins:
                fail(f"{name}/{pin} is missing in the routed layout")
            if reaches(net) or synth_values.value(net) != routed_values.value(routed_pins[pin]):
                changed.append((name, pin))
    for net, kind in sorted(synth.ports.items()):
        if kind == "output" and not net.startswith("scan_out"):
            if reaches(net) or synth_values.value(net) != routed_values.value(net):
                fail(f"output port {net} changed, and the patch takes registers only")
    outside = [f"{name}/{pin}" for name, pin in changed if not name.startswith(tuple(args.scope))]
    if outside:
        fail(f"{len(outside)} changed sinks lie outside {' '.join(args.scope)}, first {outside[0]}")
    say(f"{len(changed)} changed sinks: " + ", ".join(f"{name}/{pin}" for name, pin in changed[:4])
        + (" and more" if len(changed) > 4 else ""))

    # Routed nets by shape, for reuse where the patched cone matches
    shapes = Shapes()
    routed_memo = {}
    synth_memo = {}
    by_shape = {}
    for net, (name, pin) in routed.driver.items():
        if name != "<port>" and routed.leaf(net) is None:
            by_shape.setdefault(shapes.of(routed, routed_memo, net), net)

    # Routed nets of the changed sinks' old cones by their values, for reuse
    # of logic that the patched synthesis shaped otherwise. A match on values
    # alone is taken only where the inputs are few enough to try every case.
    old_cone = set()
    waiting = [routed.cells[name][1][pin] for name, pin in changed]
    while waiting:
        net = waiting.pop()
        if net in old_cone or routed.leaf(net) is not None:
            continue
        old_cone.add(net)
        name, out_pin = routed.driver[net]
        master, pins = routed.cells[name]
        waiting.extend(pin_net for pin, pin_net in pins.items()
                       if pin != out_pin and library.direction(master, pin) != "output")
    by_value = {}
    for net in sorted(old_cone):
        by_value.setdefault(routed_values.value(net), net)
    say(f"{len(old_cone)} nets in the old cones of the changed sinks")

    def support(netlist, net, found, seen):
        if net in seen:
            return
        seen.add(net)
        leaf = netlist.leaf(net)
        if leaf is not None:
            if leaf[0] != "const":
                found.add(leaf)
            return
        name, out_pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        for pin, pin_net in pins.items():
            if pin != out_pin and library.direction(master, pin) != "output":
                support(netlist, pin_net, found, seen)

    def same_logic(synth_net, routed_net, limit=16):
        """Both nets give the same value for every case of their inputs."""
        leaves = set()
        support(synth, synth_net, leaves, set())
        support(routed, routed_net, leaves, set())
        if len(leaves) > limit:
            return False
        leaves = sorted(leaves)
        cases = 1 << len(leaves)
        mask = (1 << cases) - 1
        values = {}
        for index, leaf in enumerate(leaves):
            block = 1 << index
            pattern = ((1 << block) - 1) << block
            value = 0
            for start in range(0, cases, 2 * block):
                value |= pattern << start
            values[leaf] = value & mask
        results = []
        for netlist, net in ((synth, synth_net), (routed, routed_net)):
            trial = Simulation(netlist, cases, 0)
            trial.leaf_value = lambda leaf, values=values, trial=trial: (
                trial.mask if leaf == ("const", "1") else 0 if leaf[0] == "const" else values[leaf])
            results.append(trial.value(net))
        return results[0] == results[1]

    lines = []
    added = []
    reused = set()
    built = {}

    def build(net):
        """The routed net that carries the patched synthesis's net."""
        if net in built:
            return built[net]
        leaf = synth.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                fail(f"a constant ({net}) feeds the patch, and no tie cell is made here")
            if leaf[0] == "port":
                result = net
            elif leaf[1] in new_registers:
                result = f"{args.prefix}_q_{leaf[1]}"
            else:
                result = routed.cells[leaf[1]][1].get(leaf[2])
                if result is None:
                    fail(f"the routed layout has no {leaf[1]}/{leaf[2]}")
            built[net] = result
            return result
        shape = shapes.of(synth, synth_memo, net)
        if shape in by_shape:
            reused.add(by_shape[shape])
            built[net] = by_shape[shape]
            return built[net]
        if not reaches(net):
            match = by_value.get(synth_values.value(net))
            if match is not None and same_logic(net, match):
                reused.add(match)
                built[net] = match
                return match
        name, out_pin = synth.driver[net]
        master, pins = synth.cells[name]
        cell = f"{args.prefix}{name}" if name.startswith("_") else f"{args.prefix}_{name}"
        result = f"{args.prefix}_net{net}" if net.startswith("_") else f"{args.prefix}_{net}"
        built[net] = result
        inputs = [(pin, build(pin_net)) for pin, pin_net in sorted(pins.items())
                  if pin != out_pin and library.direction(master, pin) != "output"]
        lines.append(f"eco_cell {{{cell}}} {master}")
        lines.append(f"eco_connect {{{cell}}} {out_pin} {{{result}}}")
        for pin, pin_net in inputs:
            lines.append(f"eco_connect {{{cell}}} {pin} {{{pin_net}}}")
        added.append(cell)
        return result

    # Make the new registers first, so that cones can end on them
    header = ["# new registers, as scan twins"]
    for name in new_registers:
        master = synth.cells[name][0]
        header.append(f"eco_register {{{name}}} {SCAN_TWINS[master]} {{{args.prefix}_q_{name}}}")
    sinks = []
    for name in new_registers:
        master, pins = synth.cells[name]
        for pin, net in sorted(pins.items()):
            if library.direction(master, pin) == "output" or pin in ("CLK", "RESET_B"):
                continue
            sinks.append(f"eco_connect {{{name}}} {pin} {{{build(net)}}}")
    moved_from = []
    for name, pin in changed:
        moved_from.append(routed.cells[name][1][pin])
        sinks.append(f"eco_reconnect {{{name}}} {pin} {{{build(synth.cells[name][1][pin])}}}")

    # Find the clock and reset that synthesis gave the new registers among
    # the routed nets; the ECO stage buffers them
    sources = []
    for name in new_registers:
        pins = synth.cells[name][1]
        for pin in ("CLK", "RESET_B"):
            count = len(added)
            source = build(pins[pin])
            if len(added) != count:
                fail(f"{name}/{pin} has no routed net of the same logic")
            sources.append(f"eco_source {{{name}}} {pin} {{{source}}}")

    # Sweep the routed gates that the moved sinks leave without loads
    loads = {net: len(found) for net, found in routed.loads.items()}
    for net in moved_from:
        loads[net] -= 1
    for net in reused:
        loads[net] = loads.get(net, 0) + 1
    for line in lines + sinks:
        match = re.match(r"eco_(?:re)?connect \{[^}]*\} \S+ \{([^}]*)\}", line)
        if match and match.group(1) in routed.driver:
            loads[match.group(1)] = loads.get(match.group(1), 0) + 1
    removed = []
    waiting = list(moved_from)
    while waiting:
        net = waiting.pop()
        if loads.get(net, 0) > 0 or net not in routed.driver:
            continue
        name, out_pin = routed.driver[net]
        if name == "<port>" or routed.leaf(net) is not None or name in removed:
            continue
        master, pins = routed.cells[name]
        removed.append(name)
        for pin, pin_net in pins.items():
            if pin != out_pin and pin_net in loads:
                loads[pin_net] -= 1
                waiting.append(pin_net)

    with open(args.out, "w") as patch:
        patch.write("# Generated by scripts/eco_derive.py from the patched synthesis and the routed netlist\n")
        patch.write(f"# {len(new_registers)} registers, {len(added)} gates added, {len(reused)} routed nets reused,"
                    f" {len(changed)} sinks moved, {len(removed)} cells swept\n")
        patch.write("\n".join(header + lines) + "\n")
        patch.write("# sinks of the changed and new cones\n" + "\n".join(sinks) + "\n")
        patch.write("# clock and reset sources of the new registers\n" + "\n".join(sources) + "\n")
        patch.write("# cells left without loads\n" + "\n".join(f"eco_remove {{{name}}}" for name in removed) + "\n")
    if args.except_out:
        with open(args.except_out, "w") as listing:
            listing.write("# Generated by scripts/eco_derive.py (make eco-except): the start cells that the\n"
                          "# patch sweeps, for the ECO's [frozen] check\n")
            listing.write("[frozen]\nexcept = [\n")
            for index in range(0, len(removed), 8):
                listing.write("  " + ", ".join(f'"{name}"' for name in sorted(removed)[index:index + 8]) + ",\n")
            listing.write("]\n")
            listing.write(f'reason = "{args.except_reason}"\n')
    say(f"{len(added)} gates added, {len(reused)} routed nets reused, {len(changed)} sinks moved,"
        f" {len(removed)} cells swept, wrote {args.out}")


if __name__ == "__main__":
    # Cones run deep, so the recursion gets room
    sys.setrecursionlimit(500000)
    threading.stack_size(1024 * 1024 * 1024)
    def run():
        global exit_status
        try:
            main()
        except SystemExit:
            raise
        except Exception as error:
            say(f"ERROR {type(error).__name__}: {error}")
            exit_status = 1

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(exit_status)
