#!/usr/bin/env python3
"""Writes the hand-off manifest: every file of the level folders with its size, SHA-256 and the command that made it."""

import argparse
import glob
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="the hand-off folder")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--records", required=True, help="folder of the stages' command records")
    parser.add_argument("--note", action="append", default=[], help="a line for the manifest's head")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # path (from the hand-off folder) and command, one tab-separated pair a line
    commands = {}
    for record in sorted(glob.glob(os.path.join(args.records, "*.txt"))):
        with open(record) as handle:
            for line in handle:
                if line.strip():
                    path, command = line.rstrip("\n").split("\t", 1)
                    commands[os.path.relpath(path, args.root)] = command

    files = sorted(os.path.relpath(path, args.root)
                   for level in args.levels
                   for path in glob.glob(os.path.join(args.root, level, "*")) if os.path.isfile(path))
    errors = [f"{path}: no command recorded" for path in files if path not in commands]
    errors += [f"{path}: recorded but missing" for path in sorted(commands) if path not in files]
    errors += [f"{path}: empty" for path in files if os.path.getsize(os.path.join(args.root, path)) == 0]
    if not files:
        errors.append("no files")
    if errors:
        for error in errors:
            print(f"manifest: {error}", file=sys.stderr)
        print("manifest: FAIL")
        return 1

    lines = [f"# {note}" for note in args.note]
    lines.append("# file, bytes, sha256, command")
    for path in files:
        full = os.path.join(args.root, path)
        lines.append(f"{path}\t{os.path.getsize(full)}\t{sha256(full)}\t{commands[path]}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
