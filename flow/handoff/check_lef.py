#!/usr/bin/env python3
"""Compares a level's abstract (LEF) with its routed database."""

import argparse
import re
import sys


def read_lef(path, cell):
    with open(path) as handle:
        tokens = re.sub(r"#.*", "", handle.read()).replace(";", " ; ").split()
    dbu = None
    macro = None
    pins = {}
    obstructions = {}
    index = 0
    pin = None
    layer = None
    section = None
    while index < len(tokens):
        token = tokens[index]
        if token == "DATABASE" and tokens[index + 1] == "MICRONS":
            dbu = int(tokens[index + 2])
            index += 3
            continue
        if token == "MACRO":
            if macro is not None:
                raise ValueError(f"{path}: more than one MACRO")
            macro = {"name": tokens[index + 1]}
            index += 2
            continue
        if macro is None:
            index += 1
            continue
        if token == "CLASS" and section is None:
            macro["class"] = tokens[index + 1]
        elif token == "SIZE":
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
        elif token == "FOREIGN":
            macro["foreign"] = tokens[index + 1:index + 4]
        elif token == "ORIGIN":
            macro["origin"] = (float(tokens[index + 1]), float(tokens[index + 2]))
        elif token == "PIN" and section is None:
            pin = tokens[index + 1]
            if pin in pins:
                raise ValueError(f"{path}: pin {pin} twice")
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
            section = "pin"
            index += 2
            continue
        elif token == "OBS":
            section = "obs"
        elif token == "END" and section == "pin" and tokens[index + 1] == pin:
            section = None
            index += 2
            continue
        elif token == "END" and section == "obs" and tokens[index + 1] == ";":
            section = None
        elif token == "END" and section is None and tokens[index + 1] == macro["name"]:
            break
        elif token == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = tokens[index + 1]
        elif token == "USE" and section == "pin":
            pins[pin]["use"] = tokens[index + 1]
        elif token == "LAYER":
            layer = tokens[index + 1]
        elif token == "RECT":
            values = tokens[index + 1:index + 5]
            if values[0] == "MASK":
                values = tokens[index + 3:index + 7]
            box = tuple(round(float(value) * dbu) for value in values)
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if section == "pin":
                pins[pin]["shapes"].add((layer, box))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
        elif token in ("POLYGON", "VIA"):
            raise ValueError(f"{path}: {token} in the abstract is not read")
        index += 1
    if macro is None or macro["name"] != cell:
        raise ValueError(f"{path}: no MACRO {cell}")
    if dbu is None:
        raise ValueError(f"{path}: no DATABASE MICRONS")
    return dbu, macro, pins, obstructions


def read_dump(path):
    pins = {}
    extents = {}
    die = None
    dbu = None
    pin = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "dbu":
                dbu = int(fields[1])
            elif fields[0] == "die":
                die = tuple(int(value) for value in fields[1:5])
            elif fields[0] == "pin":
                pin = fields[1]
                pins[pin] = {"direction": fields[2], "use": fields[3], "shapes": set()}
            elif fields[0] == "shape":
                pins[pin]["shapes"].add((fields[1], tuple(int(value) for value in fields[2:6])))
            elif fields[0] == "extent":
                extents[fields[1]] = tuple(int(value) for value in fields[2:6])
            else:
                raise ValueError(f"{path}: line not read: {line.strip()}")
    if dbu is None or die is None or not extents:
        raise ValueError(f"{path}: incomplete")
    return dbu, die, pins, extents


def route_points(def_path):
    """Points of every routed signal wire, by layer."""
    with open(def_path) as handle:
        text = handle.read()
    found = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, flags=re.S | re.M)
    if not found:
        raise ValueError(f"{def_path}: no NETS section")
    points = {}
    segment = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+((?:\(\s*[\d*-]+\s+[\d*-]+(?:\s+\d+)?\s*\)\s*)+)")
    point = re.compile(r"\(\s*([\d*-]+)\s+([\d*-]+)")
    for match in segment.finditer(found.group(1)):
        x = y = None
        layer_points = points.setdefault(match.group(1), set())
        for text_x, text_y in point.findall(match.group(2)):
            x = x if text_x == "*" else int(text_x)
            y = y if text_y == "*" else int(text_y)
            layer_points.add((x, y))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cell", required=True)
    args = parser.parse_args()

    try:
        dbu, macro, lef_pins, obstructions = read_lef(args.lef, args.cell)
        db_dbu, die, db_pins, extents = read_dump(args.dump)
        points = route_points(args.def_path)
    except (OSError, ValueError, IndexError) as error:
        print(f"check_lef: {error}")
        return 1
    faults = []
    if dbu != db_dbu:
        faults.append(f"units {dbu} against the database's {db_dbu}")

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    size = tuple(round(value * dbu) for value in macro.get("size", (0, 0)))
    if size != (width, height):
        faults.append(f"SIZE {macro.get('size')} against the die's {width / dbu} by {height / dbu}")
    if macro.get("class") != "BLOCK":
        faults.append(f"CLASS {macro.get('class')}")
    if macro.get("origin", (0, 0)) != (0, 0):
        faults.append(f"ORIGIN {macro['origin']}")

    # pins
    for name in sorted(set(db_pins) - set(lef_pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(lef_pins) - set(db_pins)):
        faults.append(f"pin {name} not in the database")
    edge_pins = 0
    shape_count = 0
    for name in sorted(set(db_pins) & set(lef_pins)):
        ours, theirs = lef_pins[name], db_pins[name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                faults.append(f"pin {name}: {key} {ours[key]} against {theirs[key]}")
        shapes = {(layer, (box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1]))
                  for layer, box in theirs["shapes"]}
        if ours["shapes"] != shapes:
            extra = sorted(ours["shapes"] - shapes)[:2]
            lost = sorted(shapes - ours["shapes"])[:2]
            faults.append(f"pin {name}: shapes differ, abstract only {extra}, database only {lost}")
        shape_count += len(ours["shapes"])
        if ours["use"] in ("SIGNAL", "CLOCK"):
            on_edge = any(box[0] <= 0 or box[1] <= 0 or box[2] >= width or box[3] >= height
                          for _, box in ours["shapes"])
            if on_edge:
                edge_pins += 1
            else:
                faults.append(f"pin {name}: no shape on the outline")

    # Every shape of the level on a routing layer must lie under that layer's
    # obstructions, or on a pin of that layer: the special wires and the
    # instances by their extent, the signal wires by their points.
    def inside(box, x, y):
        return box[0] <= x <= box[2] and box[1] <= y <= box[3]

    routing = sorted({layer for layer in list(extents) + list(points) if re.fullmatch(r"M\d+", layer)},
                     key=lambda layer: int(layer[1:]))
    pin_shapes = {}
    for pin in lef_pins.values():
        for layer, box in pin["shapes"]:
            pin_shapes.setdefault(layer, []).append(box)
    point_count = 0
    for layer in routing:
        blocked = obstructions.get(layer, [])
        if layer in extents:
            x0, y0, x1, y1 = (value - die[index % 2] for index, value in enumerate(extents[layer]))
            if not any(inside(box, x0, y0) and inside(box, x1, y1) for box in blocked):
                faults.append(f"layer {layer}: shapes over ({x0 / dbu}, {y0 / dbu}) to ({x1 / dbu}, {y1 / dbu}) "
                              "are not under one obstruction")
        outside = [(x, y) for x, y in points.get(layer, ())
                   if not any(inside(box, x - die[0], y - die[1]) for box in blocked + pin_shapes.get(layer, []))]
        point_count += len(points.get(layer, ()))
        if outside:
            faults.append(f"layer {layer}: {len(outside)} wire points neither under an obstruction nor on a pin, "
                          f"first at ({outside[0][0] / dbu}, {outside[0][1] / dbu})")

    for fault in faults[:40]:
        print(f"check_lef: {args.cell}: {fault}")
    if len(faults) > 40:
        print(f"check_lef: {args.cell}: {len(faults) - 40} more")
    verdict = "FAIL" if faults else "pass"
    print(f"check_lef: {args.cell}: {len(lef_pins)} pins ({edge_pins} signal pins on the outline, "
          f"{shape_count} shapes), outline {width / dbu} by {height / dbu} um, "
          f"{point_count} wire points and the extents on {' '.join(routing)} under obstructions or pins: {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
