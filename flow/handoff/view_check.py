#!/usr/bin/env python3
"""Shell netlist for a level's timing view, and the comparison of its port slacks with the routed level's."""

import argparse
import math
import re
import sys

KINDS = ("setup rise", "setup fall", "hold rise", "hold fall")


def read_ports(netlist, level):
    with open(netlist) as handle:
        text = handle.read()
    header = re.search(r"^\s*module\s+" + re.escape(level) + r"\s*\((.*?)\);(.*?)^\s*(wire|\w+\s+\S+\s*\()",
                       text, flags=re.S | re.M)
    if not header:
        raise ValueError(f"{netlist}: no module {level}")
    ports = [name.strip() for name in header.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", header.group(2), flags=re.M)
    declared = {name: (direction, width, msb, lsb) for direction, width, msb, lsb, name in declarations}
    if sorted(declared) != sorted(ports):
        raise ValueError(f"{netlist}: ports and declarations of {level} differ")
    return ports, declared, text[header.end(2):]


def unconnected(netlist, level):
    ports, declared, body = read_ports(netlist, level)
    used = {name + (index or "") for name, index in re.findall(r"(?<![\w\\.$])([A-Za-z_]\w*)(\[\d+\])?", body)}
    bits = []
    for name in ports:
        _, width, msb, lsb = declared[name]
        if width:
            low, high = sorted((int(msb), int(lsb)))
            bits += [f"{name}[{index}]" for index in range(low, high + 1)]
        else:
            bits.append(name)
    return {bit for bit in bits if bit not in used}


def shell(args):
    try:
        ports, declared, _ = read_ports(args.netlist, args.level)
    except ValueError as error:
        print(f"view_check: {error}", file=sys.stderr)
        return 1

    lines = [f"module {args.level}_shell ({', '.join(ports)});"]
    lines += [f"  {declared[name][0]} {declared[name][1]}{name};" for name in ports]
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    lines += [f"  {args.level} u_{args.level} (\n    {connections});", "endmodule", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"view_check: {args.out}: {len(ports)} ports")
    return 0


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                continue
            slacks[fields[0]] = [float(value) if abs(float(value)) < 1e20 else math.inf for value in fields[1:]]
    return slacks


def compare(args):
    netlist = read_slacks(args.netlist_slacks)
    view = read_slacks(args.view_slacks)
    errors = []
    if not netlist or sorted(netlist) != sorted(view):
        errors.append(f"the two sessions time different ports ({len(netlist)} and {len(view)})")

    # An unconnected port shows its own budget as slack in the routed netlist,
    # so it is only held to have no arcs in the view.
    try:
        open_ports = unconnected(args.netlist, args.level)
    except ValueError as error:
        print(f"view_check: {error}", file=sys.stderr)
        return 1
    for port in sorted(open_ports & set(view)):
        if not all(math.isinf(slack) for slack in view[port]):
            errors.append(f"{port} is unconnected, but the view times it")
        del netlist[port], view[port]
    if open_ports:
        print(f"view_check: unconnected ports, without arcs in the view: {' '.join(sorted(open_ports))}")

    worst = {kind: (0.0, "") for kind in KINDS}
    timed = 0
    for port in sorted(set(netlist) & set(view)):
        for kind, routed, modelled in zip(KINDS, netlist[port], view[port]):
            if math.isinf(routed) and math.isinf(modelled):
                continue
            if math.isinf(routed) != math.isinf(modelled):
                errors.append(f"{port} {kind}: {routed} routed, {modelled} in the view")
                continue
            timed += 1
            difference = modelled - routed
            if abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, port)

    for kind in KINDS:
        difference, port = worst[kind]
        print(f"view_check: {kind} largest difference {difference:+.2f} ps ({port or 'none'})")
    largest = max(abs(difference) for difference, _ in worst.values())
    if largest > args.limit:
        errors.append(f"largest difference {largest:.2f} ps over the limit of {args.limit} ps")
    for error in errors[:20]:
        print(f"view_check: {error}", file=sys.stderr)
    if len(errors) > 20:
        print(f"view_check: {len(errors) - 20} more", file=sys.stderr)
    print(f"view_check: {timed} port slacks compared, largest difference {largest:.2f} ps, limit {args.limit} ps")
    print(f"view_check: {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    shell_command = commands.add_parser("shell")
    shell_command.add_argument("netlist")
    shell_command.add_argument("level")
    shell_command.add_argument("out")
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("netlist_slacks")
    compare_command.add_argument("view_slacks")
    compare_command.add_argument("--netlist", required=True)
    compare_command.add_argument("--level", required=True)
    compare_command.add_argument("--limit", type=float, required=True)
    args = parser.parse_args()
    return shell(args) if args.command == "shell" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
