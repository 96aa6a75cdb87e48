#!/usr/bin/env python3
"""Fails unless the top's GDS and netlist hold the hardened lane in each of its instances."""

import argparse
import re
import sys

import klayout.db as kdb


def layer_counts(cell):
    layout = cell.layout()
    return {str(layout.get_info(index)): cell.shapes(index).size()
            for index in layout.layer_indexes() if cell.shapes(index).size()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--lane-gds", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top", default="fsed_top")
    parser.add_argument("--lane", default="fsed_lane")
    parser.add_argument("--instances", type=int, default=8)
    parser.add_argument("--black-box", action="append", default=[],
                        help="a cell that may stay empty, as the kit has no layout for it")
    args = parser.parse_args()
    errors = []

    top_layout = kdb.Layout()
    top_layout.read(args.top_gds)
    lane_layout = kdb.Layout()
    lane_layout.read(args.lane_gds)

    # one top cell, with the lane placed in it the given number of times
    tops = [cell.name for cell in top_layout.top_cells()]
    if tops != [args.top]:
        errors.append(f"{args.top_gds}: {len(tops)} top cells {tops[:5]}, expected [{args.top}]")
    top = top_layout.cell(args.top)
    lane = top_layout.cell(args.lane)
    if top is None or lane is None:
        errors.append(f"{args.top_gds}: cell {args.top} or {args.lane} missing")
    else:
        placed = sum(instance.size() for instance in top.each_inst()
                     if instance.cell_index == lane.cell_index())
        if placed != args.instances:
            errors.append(f"{args.top_gds}: {placed} instances of {args.lane}, expected {args.instances}")

        # the lane inside the top is the lane's own layout, not its abstract
        own = lane_layout.cell(args.lane)
        if own is None:
            errors.append(f"{args.lane_gds}: cell {args.lane} missing")
        else:
            if lane.bbox() != own.bbox():
                errors.append(f"{args.lane} bounding box {lane.bbox()} in the top, {own.bbox()} in its own GDS")
            if lane.child_instances() != own.child_instances():
                errors.append(f"{args.lane} has {lane.child_instances()} instances in the top, "
                              f"{own.child_instances()} in its own GDS")
            inside, alone = layer_counts(lane), layer_counts(own)
            if inside != alone:
                differ = sorted(set(inside.items()) ^ set(alone.items()))
                errors.append(f"{args.lane} shapes differ from its own GDS on {differ[:6]}")
            print(f"check_merge: {args.lane} in the top: {placed} instances, each with {lane.child_instances()} "
                  f"cell instances and {sum(inside.values())} shapes on {len(inside)} layers")

    # every cell below the top has a layout, apart from the listed black boxes
    empty = sorted(cell.name for cell in top_layout.each_cell()
                   if cell.bbox().empty() and cell.name not in args.black_box)
    if empty:
        errors.append(f"{args.top_gds}: cells without layout: {empty[:10]}")
    boxes = sorted(cell.name for cell in top_layout.each_cell() if cell.name in args.black_box)
    if boxes:
        print(f"check_merge: black boxes without layout in the kit: {boxes}")

    # the netlist instantiates the lane and leaves its module to the lane's netlist
    with open(args.top_netlist) as handle:
        netlist = handle.read()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", netlist, flags=re.M)
    if modules != [args.top]:
        errors.append(f"{args.top_netlist}: modules {modules}, expected [{args.top}]")
    lanes = re.findall(r"^\s*" + re.escape(args.lane) + r"\s+(\S+)\s*\(", netlist, flags=re.M)
    if len(lanes) != args.instances:
        errors.append(f"{args.top_netlist}: {len(lanes)} instances of {args.lane}, expected {args.instances}")
    else:
        print(f"check_merge: {args.top_netlist} instantiates {args.lane} as {' '.join(lanes)}")

    for error in errors:
        print(f"check_merge: {error}", file=sys.stderr)
    print(f"check_merge: {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
