#!/usr/bin/env python3
"""Timing modes of a sign-off configuration."""

import sys
import tomllib


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: handoff_modes.py signoff/LEVEL.toml")
    path = sys.argv[1]
    try:
        with open(path, "rb") as source:
            config = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"handoff_modes: FAIL cannot read {path}: {error}")

    # Print each mode as name|SDC files|NAME=VALUE settings
    modes = config.get("mode", [])
    if not modes:
        sys.exit(f"handoff_modes: FAIL {path} names no [[mode]]")
    for mode in modes:
        files = mode.get("sdc", [])
        if isinstance(files, str):
            files = [files]
        if not mode.get("name") or not files:
            sys.exit(f"handoff_modes: FAIL a [[mode]] of {path} lacks its name or SDC")
        settings = " ".join(f"{name}={value}" for name, value in mode.get("vars", {}).items())
        print(f"{mode['name']}|{' '.join(files)}|{settings}")


if __name__ == "__main__":
    main()
