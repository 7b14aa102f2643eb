#!/usr/bin/env python3

import argparse
import hashlib
import os
import shutil
import subprocess
import sys


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="the run that made the layout, as runs/runs.csv names it")
    parser.add_argument("--clean", action="store_true", help="fail on a working tree with changes")
    parser.add_argument("--note", action="append", default=[], help="a line for the manifest")
    parser.add_argument("files", nargs="+", metavar="SOURCE=NAME")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    if changed and args.clean:
        sys.exit(f"handoff: the working tree has {len(changed)} changed files, and a release needs a clean one")

    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)

    rows = []
    for item in args.files:
        source, _, name = item.partition("=")
        if not name or not os.path.isfile(source) or os.path.getsize(source) == 0:
            sys.exit(f"handoff: {source} is missing or empty")
        target = os.path.join(args.out, name)
        shutil.copyfile(source, target)
        rows.append((name, os.path.getsize(target), digest(target), source))

    state = "clean" if not changed else f"with {len(changed)} changed files"
    lines = [
        "ZEVIO-TEX hand-off manifest",
        "",
        f"commit   {commit} ({state})",
        f"run      {args.run}",
        "written  by scripts/handoff.py (make handoff)",
        "",
        f"{'file':<26} {'bytes':>11}  sha256",
    ]
    for name, size, sha, source in rows:
        lines.append(f"{name:<26} {size:>11}  {sha}")
    if args.note:
        lines.append("")
        lines.extend(args.note)
    lines.append("")
    lines.append("from")
    for name, size, sha, source in rows:
        lines.append(f"{name:<26} {source}")
    with open(os.path.join(args.out, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:7 + len(rows)]))


if __name__ == "__main__":
    main()
