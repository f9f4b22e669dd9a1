#!/usr/bin/env python3
"""Manifest of the hand-off views."""

import argparse
import datetime
import hashlib
import os
import subprocess
import sys


def fail(text):
    sys.exit(f"handoff_manifest: FAIL {text}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def stamp(path):
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M UTC")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="the hand-off folder")
    parser.add_argument("--level", action="append", required=True, nargs=3, metavar=("LEVEL", "RUN", "DATABASE"),
                        help="a level, the run it came from and its routed database")
    options = parser.parse_args()

    # Name the commit and whether the work tree differs from it
    commit = git("rev-parse", "--short", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = f"work tree dirty, {len(changed)} paths changed or new" if changed else "work tree clean"

    lines = [
        "Lobito-DRX hand-off views",
        "",
        f"Commit {commit} ({tree}), written {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC.",
        "",
    ]
    rows = []
    for level, run, database in options.level:
        folder = os.path.join(options.root, level)
        if not os.path.isfile(database):
            fail(f"cannot read {database}")
        files = sorted(name for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name))) \
            if os.path.isdir(folder) else []
        if not files:
            fail(f"{folder} holds no view")
        lines.append(f"{level}: run {run or 'not named'}, routed database {os.path.relpath(database)} of {stamp(database)}, "
                     f"sha256 {sha256(database)[:16]}.")
        for name in files:
            path = os.path.join(folder, name)
            if os.path.getsize(path) == 0:
                fail(f"{path} is empty")
            rows.append((sha256(path), os.path.getsize(path), f"{level}/{name}"))
            print(f"handoff_manifest: {level}/{name}", flush=True)

    # List every file with its size and checksum
    width = max(len(f"{size:,}") for _, size, _ in rows)
    lines += ["", f"{'sha256':64}  {'bytes':>{width}}  file"]
    lines += [f"{digest}  {size:>{width},}  {name}" for digest, size, name in rows]
    with open(os.path.join(options.root, "manifest.txt"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(rows)} files in {os.path.join(options.root, 'manifest.txt')}")


if __name__ == "__main__":
    main()
