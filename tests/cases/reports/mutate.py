#!/usr/bin/env python3
"""Bad copies of the reports' inputs."""
import re
import sys


def plain(name):
    return name.replace("\\", "")


def spef_scale(source, target, net, factor):
    """Make one net longer: its resistance and capacitance grow by factor."""
    text = open(source).read()
    index = None
    for line in text[text.index("*NAME_MAP"):text.index("*PORTS") if "*PORTS" in text else None].splitlines():
        parts = line.split()
        if len(parts) == 2 and plain(parts[1]) == net:
            index = parts[0]
            break
    if index is None:
        sys.exit(f"mutate: no net {net} in {source}")
    start = text.index(f"*D_NET {index} ")
    end = text.index("*END", start)
    section = text[start:end].splitlines()
    scaled = []
    part = None
    for line in section:
        fields = line.split()
        if line.startswith("*D_NET"):
            line = f"*D_NET {index} {float(fields[2]) * factor:g}"
        elif line.startswith("*"):
            part = line.strip()
        elif part in ("*CAP", "*RES") and len(fields) >= 3:
            fields[-1] = f"{float(fields[-1]) * factor:g}"
            line = " ".join(fields)
        scaled.append(line)
    open(target, "w").write(text[:start] + "\n".join(scaled) + "\n" + text[end:])


def def_move(source, target, instance, dx, dy):
    """Move one placed component by dx, dy micrometres."""
    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"(- " + re.escape(instance) + r" \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))")
    match = pattern.search(text)
    if not match:
        sys.exit(f"mutate: no placed {instance} in {source}")
    x = int(match.group(2)) + round(dx * units)
    y = int(match.group(3)) + round(dy * units)
    text = text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + text[match.end():]
    open(target, "w").write(text)


def spef_garble(source, target):
    """Break the syntax halfway through the file."""
    text = open(source).read()
    middle = text.index("*D_NET", len(text) // 2)
    open(target, "w").write(text[:middle] + "*D_NET ( broken\n" + text[middle:])


if __name__ == "__main__":
    command = sys.argv[1]
    if command == "spef-scale":
        spef_scale(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]))
    elif command == "def-move":
        def_move(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]), float(sys.argv[6]))
    elif command == "spef-garble":
        spef_garble(sys.argv[2], sys.argv[3])
    else:
        sys.exit(f"mutate: unknown command {command}")
