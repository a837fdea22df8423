#!/usr/bin/env python3
"""Collect the hand-off views of haarlem_ce with a manifest, or check a hand-off folder against its manifest."""

import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

MANIFEST = "MANIFEST.tsv"
ROOT = Path(__file__).resolve().parents[1]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checkout():
    """HEAD of the checkout, and whether tracked files differ from it."""
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    if head.returncode:
        sys.exit(f"handoff: no commit to name ({head.stderr.strip()})")
    # No optional locks, so that the check never rewrites the index of a checkout in use
    status = subprocess.run(["git", "--no-optional-locks", "status", "--porcelain", "--untracked-files=no"],
                            cwd=ROOT, capture_output=True, text=True, check=True)
    return head.stdout.strip(), bool(status.stdout.strip())


def collect(args):
    out = Path(args.out)
    base = Path(args.base).resolve() if args.base else None
    names = {}
    for source in map(Path, args.files):
        if not source.is_file():
            sys.exit(f"handoff: {source} is missing")
        inside = base is not None and base in source.resolve().parents
        name = source.resolve().relative_to(base).as_posix() if inside else source.name
        if name in names:
            sys.exit(f"handoff: {source} and {names[name]} would both be {name}")
        names[name] = source

    # Start from an empty folder, so that nothing of an earlier release stays behind. A folder
    # without a manifest is never removed, in case --out names the wrong one.
    if out.exists():
        if not (out / MANIFEST).is_file():
            sys.exit(f"handoff: {out} exists and holds no {MANIFEST}, so it is left alone")
        shutil.rmtree(out)
    out.mkdir(parents=True)

    commit, modified = checkout()
    rows = []
    for name, source in sorted(names.items()):
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        rows.append(f"{name}\t{target.stat().st_size}\t{sha256(target)}")
    lines = [f"design\t{args.design}", f"release\t{args.release}",
             f"commit\t{commit}\t{'modified' if modified else 'clean'}", "path\tbytes\tsha256"] + rows
    (out / MANIFEST).write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(rows)} files in {out}, release {args.release}, commit {commit[:12]}"
          f"{' with tracked files modified' if modified else ''}")
    return 0


def read_manifest(path):
    header, files = {}, {}
    in_files = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields == ["path", "bytes", "sha256"]:
            in_files = True
        elif in_files and len(fields) == 3 and fields[1].isdigit() and len(fields[2]) == 64:
            files[fields[0]] = (int(fields[1]), fields[2])
        elif not in_files and len(fields) >= 2:
            header[fields[0]] = fields[1:]
        else:
            sys.exit(f"handoff: line {number} of {path} is not understood: {line!r}")
    if not in_files or not files:
        sys.exit(f"handoff: {path} lists no files")
    return header, files


def check(args):
    folder = Path(args.folder)
    manifest = folder / MANIFEST
    if not manifest.is_file():
        print(f"handoff: FAIL (no {MANIFEST} in {folder})")
        return 1
    header, files = read_manifest(manifest)
    problems = []
    release = header.get("release", ["none"])[0]
    if args.release and release != args.release:
        problems.append(f"release {release} in the manifest, {args.release} expected")
    for name, (size, digest) in sorted(files.items()):
        path = folder / name
        if not path.is_file():
            problems.append(f"{name} is missing")
        elif path.stat().st_size != size:
            problems.append(f"{name} has {path.stat().st_size} bytes, the manifest {size}")
        elif sha256(path) != digest:
            problems.append(f"{name} differs from its SHA-256 in the manifest")
    present = {path.relative_to(folder).as_posix() for path in folder.rglob("*") if path.is_file()}
    problems += [f"{name} is not in the manifest" for name in sorted(present - set(files) - {MANIFEST})]

    for problem in problems:
        print(f"FAIL  {problem}")
    commit = " ".join(header.get("commit", ["none"]))
    if problems:
        print(f"handoff: FAIL ({len(problems)} problems in {folder}, release {release}, commit {commit})")
        return 1
    print(f"handoff: {len(files)} files as in the manifest, release {release}, commit {commit}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    collecting = commands.add_parser("collect", help="copy the files into a fresh hand-off folder")
    collecting.add_argument("files", nargs="+")
    collecting.add_argument("--out", required=True)
    collecting.add_argument("--base", help="folder whose layout is kept for the files under it")
    collecting.add_argument("--release", required=True)
    collecting.add_argument("--design", default="haarlem_ce")
    checking = commands.add_parser("check", help="hash a hand-off folder against its manifest")
    checking.add_argument("folder")
    checking.add_argument("--release", help="release that the manifest must give")
    args = parser.parse_args()
    return collect(args) if args.command == "collect" else check(args)


if __name__ == "__main__":
    sys.exit(main())
