#!/usr/bin/env python3
"""Fails when a netlist or layout holds the withdrawn fakeram_256x64 macro."""

import argparse
import gzip
import re
import sys

WITHDRAWN = "fakeram_256x64"
NETLISTS = (".v", ".sv", ".vg", ".v.gz", ".cdl", ".sp", ".spice")
LAYOUTS = (".gds", ".gds.gz", ".oas")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def netlist_hits(path):
    text = read_text(path)
    # comments are blanked, keeping the line breaks for the line numbers
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    word = re.compile(r"(?<![\w$])\\?" + WITHDRAWN + r"(?![\w$])")
    return [f"{path}:{number}: {line.strip()}"
            for number, line in enumerate(text.splitlines(), 1) if word.search(line)]


def layout_hits(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    return [f"{path}: cell {cell.name}" for cell in layout.each_cell() if cell.name == WITHDRAWN]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()

    failed = False
    for path in args.files:
        try:
            if path.endswith(LAYOUTS):
                hits = layout_hits(path)
            elif path.endswith(NETLISTS):
                hits = netlist_hits(path)
            else:
                print(f"check_withdrawn: {path}: not a netlist or layout this check reads", file=sys.stderr)
                failed = True
                continue
        except Exception as error:  # an unreadable file is a failure, never a pass
            print(f"check_withdrawn: {path}: {error}", file=sys.stderr)
            failed = True
            continue
        if hits:
            failed = True
            if not args.quiet:
                print("\n".join(f"check_withdrawn: {hit}" for hit in hits), file=sys.stderr)
        elif not args.quiet:
            print(f"check_withdrawn: {path}: clean")

    if failed:
        if not args.quiet:
            print(f"check_withdrawn: FAIL, {WITHDRAWN} found or a file could not be read", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
