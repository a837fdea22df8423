#!/usr/bin/env python3
"""Show that a hand-off folder holds the released block: every file and checksum of the
release's manifest, and nothing else, whatever commit built it."""

import argparse
import sys
from pathlib import Path


def rows(path):
    header = {}
    files = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] in ("design", "release", "commit"):
            header[fields[0]] = fields[1]
        elif len(fields) == 3 and fields[0] != "path":
            files[fields[0]] = (fields[1], fields[2])
    return header, files


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("released", help="manifest of the release, as committed")
    parser.add_argument("built", help="manifest of the folder just collected")
    args = parser.parse_args()

    released_header, released = rows(args.released)
    built_header, built = rows(args.built)
    problems = []
    for key in ("design", "release"):
        if released_header.get(key) != built_header.get(key):
            problems.append(f"{key} is {built_header.get(key)}, the release says {released_header.get(key)}")
    for name, (size, digest) in sorted(released.items()):
        if name not in built:
            problems.append(f"{name} is missing")
        elif built[name] != (size, digest):
            problems.append(f"{name} differs from the release ({built[name][0]} bytes, {built[name][1][:16]})")
    problems += [f"{name} is not in the release" for name in sorted(set(built) - set(released))]
    if not released:
        problems.append("the release's manifest lists no file")

    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        print(f"start check: FAIL ({len(problems)} of {len(released)} files)")
        sys.exit(1)
    print(f"start check: pass, {len(released)} files of release {released_header['release']} "
          f"(commit {released_header.get('commit', '?')[:7]}) match")


if __name__ == "__main__":
    main()
