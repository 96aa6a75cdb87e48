#!/usr/bin/env python3
"""Writes the pins of an abstract (LEF) as a list, or compares them with one."""

import argparse
import sys

from check_lef import read_lef


def pin_lines(path, cell):
    dbu, _, pins, _ = read_lef(path, cell)
    lines = []
    for name in sorted(pins):
        pin = pins[name]
        for layer, box in sorted(pin["shapes"]):
            coordinates = " ".join(f"{value / dbu:.4f}" for value in box)
            lines.append(f"{name} {pin['direction']} {pin['use']} {layer} {coordinates}")
    if not lines:
        raise ValueError(f"{path}: no pin shapes")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("write", "compare"))
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--list", required=True, help="pin list written, or compared with")
    parser.add_argument("--note", default="", help="first line of a written list")
    args = parser.parse_args()

    try:
        lines = pin_lines(args.lef, args.cell)
    except (OSError, ValueError, IndexError) as error:
        print(f"pins: FAIL {error}")
        return 1
    if args.action == "write":
        with open(args.list, "w") as handle:
            if args.note:
                handle.write(f"# {args.note}\n")
            handle.write("\n".join(lines) + "\n")
        print(f"pins: {len(lines)} pin shapes of {args.cell} written to {args.list}")
        return 0

    try:
        with open(args.list) as handle:
            reference = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"pins: FAIL {error}")
        return 1
    if not reference:
        print(f"pins: FAIL {args.list} holds no pin")
        return 1
    ours, theirs = set(lines), set(reference)
    if ours == theirs and len(lines) == len(reference):
        print(f"pins: PASS the {len(lines)} pin shapes of {args.lef} equal {args.list}")
        return 0
    for line in sorted(ours - theirs)[:10]:
        print(f"pins: only in {args.lef}: {line}")
    for line in sorted(theirs - ours)[:10]:
        print(f"pins: only in {args.list}: {line}")
    print(f"pins: FAIL {len(ours - theirs)} pin shapes differ from {args.list}, {len(theirs - ours)} missing")
    return 1


if __name__ == "__main__":
    sys.exit(main())
