#!/usr/bin/env python3
"""Compares the result files of two build folders: netlists, DEF, LEF,
Liberty and SDC byte for byte, SPEF without its *DATE line, and GDS with the
dates of its library and structure headers cleared."""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

# results of each level and of the hand-off, relative to a build folder
LEVEL_FILES = ("results/1_synth.v", "results/6_final.v", "results/6_final.def", "results/6_final.spef",
               "results/6_final.sdc", "results/6_final.gds")
VIEW_FILES = ("views/fsed_lane.lef", "views/fsed_lane_slow.lib", "views/fsed_lane_typical.lib",
              "views/fsed_lane_fast.lib")
BGNLIB = 0x0102
BGNSTR = 0x0502


def gds_digest(path):
    """Digest of a GDS stream with the 12 date words of BGNLIB and BGNSTR zeroed."""
    digest = hashlib.sha256()
    data = path.read_bytes()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: header record of {length} bytes at byte {position}")
            record = record[:4] + bytes(24)
        digest.update(record)
        position += length
        if kind == 0x0400:
            break
    return digest.hexdigest()


def spef_digest(path):
    """Digest of a SPEF file without the *DATE line of its header."""
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE "):
                digest.update(line)
    return digest.hexdigest()


def file_digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    if path.suffix == ".spef":
        return spef_digest(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", type=Path, help="build folder")
    parser.add_argument("second", type=Path, help="build folder")
    parser.add_argument("--file", action="append", default=[],
                        help="file relative to both folders (repeatable); default: each level's results")
    parser.add_argument("--level", action="append", default=[],
                        help="level folder under the build folders, such as fsed_lane (repeatable)")
    args = parser.parse_args()

    files = list(args.file)
    for level in args.level:
        files += [f"{level}/{name}" for name in LEVEL_FILES]
        if level.startswith("fsed_lane"):
            files += [f"{level}/{name}" for name in VIEW_FILES]
    if not files:
        print("compare_builds: FAIL no file named (give --file or --level)")
        return 1

    differ = 0
    for name in files:
        paths = (args.first / name, args.second / name)
        missing = [str(path) for path in paths if not path.is_file()]
        if missing:
            print(f"compare_builds: MISSING {name}: {', '.join(missing)}")
            differ += 1
            continue
        try:
            digests = [file_digest(path) for path in paths]
        except ValueError as error:
            print(f"compare_builds: FAIL {error}")
            differ += 1
            continue
        same = digests[0] == digests[1]
        how = "dates cleared" if name.endswith((".gds", ".spef")) else "bytes"
        print(f"compare_builds: {'equal' if same else 'DIFFER'} {name} ({how})")
        differ += not same
    verdict = "PASS" if not differ else "FAIL"
    print(f"compare_builds: {verdict} {len(files) - differ} of {len(files)} files equal")
    return 0 if not differ else 1


if __name__ == "__main__":
    sys.exit(main())
