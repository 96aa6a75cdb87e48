#!/usr/bin/env python3
"""Functional patch of a routed top from two synthesized netlists.

Compares each register's fan-in cone in the release's synthesis and in the
patched one, and writes the cones of new and changed registers as a Tcl
script for flow/eco/functional_eco.tcl.
"""

import argparse
import gzip
import itertools
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402

FLOP = re.compile(r"^(DFFHQN|SDFH|DFFLQN|DLL|DHL)")
CONSTANTS = {"1'b0": 0, "1'b1": 1}
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
LOGIC_GROUPS = ("SIMPLE", "AO", "OA", "INVBUF")
FLAVOURS = ("RVT", "LVT", "SLVT")


def register_name(instance):
    return instance.split("$", 1)[0]


def read_functions(library):
    """Output functions of the logic cells, as Python expressions of their pins."""
    functions = {}
    for group in LOGIC_GROUPS:
        for flavour in FLAVOURS:
            paths = sorted(library.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not paths:
                raise SystemExit(f"cone_patch: no {group} {flavour} Liberty in {library}")
            opener = gzip.open if paths[0].suffix == ".gz" else open
            with opener(paths[0], "rt") as source:
                cell = None
                pin = None
                for line in source:
                    match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if match:
                        cell = match.group(1)
                        continue
                    match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if match and cell and pin:
                        text = match.group(1)
                        expression = re.sub(r"!\s*", "~", text).replace("*", "&").replace("+", "|")
                        expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"v['\1']", expression)
                        functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


class Netlist:
    def __init__(self, path, cells):
        modules = scan_shift.read_netlist(path)
        tops = [module for module in modules.values() if module.name == "fsed_top"]
        if len(tops) != 1:
            raise SystemExit(f"cone_patch: no module fsed_top in {path}")
        self.module = tops[0]
        self.cells = cells
        self.driver = {}
        self.instances = {}
        self.registers = {}
        for master, name, pins in self.module.instances:
            if master not in cells:
                raise SystemExit(f"cone_patch: no pins for cell {master} ({name}) in {path}")
            self.instances[name] = (master, pins)
            for pin, bits in pins.items():
                kind = cells[master][pin][0]
                if kind == "output":
                    for index, bit in enumerate(reversed(bits)):
                        if bit in self.driver:
                            raise SystemExit(f"cone_patch: {bit} has two drivers in {path}")
                        self.driver[bit] = (name, pin, index)
            if FLOP.match(master):
                register = register_name(name)
                if register in self.registers:
                    raise SystemExit(f"cone_patch: two flip-flops of register {register} in {path}")
                self.registers[register] = name
        self.memo = {}
        self.values = {}
        self.index = {name: number for number, name in enumerate(self.instances)}

    def value(self, bit, functions, leaves):
        """Bit-parallel value of a net over random leaf values."""
        if bit in self.values:
            return self.values[bit]
        leaf = self.leaf(bit)
        if leaf is not None:
            if leaf[0] == "const":
                result = MASK if CONSTANTS[leaf[1]] else 0
            else:
                if leaf not in leaves:
                    leaves[leaf] = random.getrandbits(PATTERNS)
                result = leaves[leaf]
        else:
            name, pin, _ = self.driver[bit]
            master, pins = self.instances[name]
            if master not in functions or pin not in functions[master]:
                raise SystemExit(f"cone_patch: no function for {master} pin {pin}")
            inputs = {}
            for input_pin, bits in pins.items():
                if self.cells[master][input_pin][0] == "input":
                    inputs[input_pin] = self.value(bits[0], functions, leaves)
            result = eval(functions[master][pin], {}, {"v": inputs}) & MASK
        self.values[bit] = result
        return result

    def write_gates(self, bit, prefix, sink, leaf_names, functions, written):
        """BLIF of the cone behind a bit; returns the BLIF name of the bit."""
        leaf = self.leaf(bit)
        if leaf is not None:
            if leaf[0] == "const":
                name = f"const{CONSTANTS[leaf[1]]}"
            else:
                name = leaf_names.setdefault(leaf, f"leaf{len(leaf_names)}")
            return name
        name, pin, _ = self.driver[bit]
        output = f"{prefix}_{self.index[name]}_{pin}"
        if output in written:
            return output
        written.add(output)
        master, pins = self.instances[name]
        inputs = sorted(input_pin for input_pin in pins if self.cells[master][input_pin][0] == "input")
        names = [self.write_gates(pins[input_pin][0], prefix, sink, leaf_names, functions, written)
                 for input_pin in inputs]
        rows = []
        for combination in itertools.product((0, 1), repeat=len(inputs)):
            values = {input_pin: value for input_pin, value in zip(inputs, combination)}
            if eval(functions[master][pin], {}, {"v": values}) & 1:
                rows.append("".join(str(value) for value in combination) + " 1")
        sink.append(f".names {' '.join(names)} {output}")
        sink.extend(rows)
        return output

    def is_leaf_instance(self, name):
        master = self.instances[name][0]
        return FLOP.match(master) or master not in self.cells or master == "fsed_lane"

    def leaf(self, bit):
        """A cone's leaf as a name that both netlists share, else None."""
        if bit in CONSTANTS:
            return ("const", bit)
        if bit not in self.driver:
            if bit.split("[")[0] in self.module.ports:
                return ("port", bit)
            raise SystemExit(f"cone_patch: {bit} has no driver")
        name, pin, index = self.driver[bit]
        master = self.instances[name][0]
        if FLOP.match(master):
            return ("register", register_name(name), pin)
        if master == "fsed_lane":
            return ("macro", name, pin, index)
        return None

    def signature(self, bit):
        """Structure of the cone behind a bit, down to registers, macros and ports."""
        if bit in self.memo:
            return self.memo[bit]
        leaf = self.leaf(bit)
        if leaf is not None:
            result = leaf
        else:
            name, pin, _ = self.driver[bit]
            master, pins = self.instances[name]
            inputs = []
            for input_pin in sorted(pins):
                if self.cells[master][input_pin][0] == "input":
                    inputs.append((input_pin, self.signature(pins[input_pin][0])))
            result = ("gate", master, pin, tuple(inputs))
        self.memo[bit] = result
        return result

    def cone(self, bit, gates, stops=()):
        """Names of the gates behind a bit, down to the leaves and the stops."""
        if self.leaf(bit) is not None or bit in stops:
            return
        name = self.driver[bit][0]
        if name in gates:
            return
        gates.add(name)
        master, pins = self.instances[name]
        for pin, bits in pins.items():
            if self.cells[master][pin][0] == "input":
                self.cone(bits[0], gates, stops)

    def register_inputs(self, register):
        """Data inputs of a register's flip-flop, each with its bit."""
        master, pins = self.instances[self.registers[register]]
        return {pin: bits[0] for pin, bits in pins.items()
                if self.cells[master][pin][0] == "input" and pin != "CLK"}


def prove(release, patched, pairs, functions, out_path):
    """Indices of the (release bit, patched bit) pairs that ABC proves equal.

    The two netlists' cones meet in one miter, whose outputs ABC sweeps; an
    output that it cannot prove constant counts as unequal.
    """
    lines = []
    leaf_names = {}
    written = set()
    for number, (old_bit, new_bit) in enumerate(pairs):
        old = release.write_gates(old_bit, "old", lines, leaf_names, functions, written)
        new = patched.write_gates(new_bit, "new", lines, leaf_names, functions, written)
        lines += [f".names {old} {new} diff{number}", "10 1", "01 1"]
    header = [".model miter", ".inputs " + " ".join(sorted(leaf_names.values())),
              ".outputs " + " ".join(f"diff{number}" for number in range(len(pairs))),
              ".names const0", ".names const1", "1"]
    miter = out_path.with_suffix(".blif")
    swept = out_path.with_name(out_path.stem + "_swept.blif")
    miter.write_text("\n".join(header + lines + [".end", ""]))
    result = subprocess.run(["yosys-abc", "-c", f"read_blif {miter}; strash; fraig -C 100000; write_blif {swept}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not swept.exists():
        raise SystemExit(f"cone_patch: abc failed: {result.stdout[-400:]}{result.stderr[-400:]}")
    proved = set()
    for match in re.finditer(r"^\.names (diff\d+)\n((?: ?[01]\n)*)", swept.read_text(), re.M):
        output, rows = match.groups()
        if rows.strip() in ("", "0"):
            proved.add(int(output[4:]))
    return proved


def compare(release, patched, functions, out_dir):
    """Registers of both netlists whose next state differs."""
    pairs = []
    owners = []
    for register in sorted(set(patched.registers) & set(release.registers)):
        old_inputs = release.register_inputs(register)
        new_inputs = patched.register_inputs(register)
        if set(old_inputs) != set(new_inputs):
            raise SystemExit(f"cone_patch: {register} has other pins in the two netlists")
        for pin in sorted(old_inputs):
            pairs.append((old_inputs[pin], new_inputs[pin]))
            owners.append(register)
    proved = prove(release, patched, pairs, functions, out_dir / "registers.blif")
    return sorted({owners[number] for number in range(len(pairs)) if number not in proved})


def shared_nets(release, patched, bits, functions, leaves, routed, out_dir):
    """Patched nets that equal a gate output of the release, proved, each with that gate and pin.

    The patch then reads the routed gate instead of a copy of its cone. Only
    gates that are still in the routed design count (the flow removes
    synthesis buffers). Candidates come from equal values over random leaves.
    """
    by_value = {}
    for bit, (name, pin, _) in release.driver.items():
        if release.leaf(bit) is None and database_name(name) in routed:
            by_value.setdefault(release.value(bit, functions, leaves), (bit, name, pin))
    candidates = []
    for bit in sorted(bits):
        match = by_value.get(patched.value(bit, functions, leaves))
        if match is not None:
            candidates.append((bit, match))
    proved = prove(release, patched, [(match[0], bit) for bit, match in candidates], functions,
                   out_dir / "shared.blif")
    return {bit: (match[1], match[2]) for number, (bit, match) in enumerate(candidates) if number in proved}


def read_cells(out_dir, lane_stub):
    models = scan_shift.cell_models(out_dir)
    cells = scan_shift.read_cell_pins([models, lane_stub])
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="the release's synthesized netlist")
    parser.add_argument("patched", help="the patched synthesized netlist")
    parser.add_argument("--lane-stub", required=True)
    parser.add_argument("--liberty", required=True, type=Path, help="folder of the kit's Liberty files")
    parser.add_argument("--instances", required=True, type=Path, help="instance names of the routed database")
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()
    random.seed(1)
    functions = read_functions(options.liberty)
    options.out.mkdir(parents=True, exist_ok=True)
    cells = read_cells(options.out, options.lane_stub)
    release = Netlist(options.release, cells)
    patched = Netlist(options.patched, cells)

    added = sorted(set(patched.registers) - set(release.registers))
    removed = sorted(set(release.registers) - set(patched.registers))
    changed = compare(release, patched, functions, options.out)
    print(f"cone_patch: {len(added)} registers added, {len(removed)} removed, {len(changed)} with another cone")
    for register in changed:
        print(f"changed {register}")
    if removed:
        raise SystemExit("cone_patch: a removed register is not handled; the patch only adds and changes registers")
    gates = set()
    for register in added + changed:
        for bit in patched.register_inputs(register).values():
            patched.cone(bit, gates)
    bits = set()
    for name in gates:
        master, pins = patched.instances[name]
        bits.update(pins[pin][0] for pin in pins if patched.cells[master][pin][0] == "output")
    routed = set(options.instances.read_text().split())
    shared = shared_nets(release, patched, bits, functions, {}, routed, options.out)
    print(f"cone_patch: {len(shared)} of the cones' {len(bits)} nets equal a routed gate's output")
    write_patch(patched, added, changed, shared, options.out / "patch.tcl")


def tcl_word(text):
    return "{" + text + "}"


def database_name(name):
    """A netlist name as the database holds it: no escape, brackets escaped."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("[", "\\[").replace("]", "\\]")


def write_patch(patched, added, changed, shared, path):
    """The new cells and connections, as calls of the procs of functional_eco.tcl."""
    gates = set()
    for register in added + changed:
        for bit in patched.register_inputs(register).values():
            patched.cone(bit, gates, shared)
    new_registers = set(added)

    def reference(bit):
        if bit in shared:
            return f"gate {tcl_word(database_name(shared[bit][0]))} {shared[bit][1]}"
        leaf = patched.leaf(bit)
        if leaf is None:
            return f"net {tcl_word(bit)}"
        if leaf[0] == "const":
            return f"const {CONSTANTS[leaf[1]]}"
        if leaf[0] == "port":
            return f"port {tcl_word(bit.lstrip(chr(92)))}"
        if leaf[0] == "register":
            if leaf[1] in new_registers:
                return f"net {tcl_word(bit)}"
            return f"register {tcl_word(database_name(patched.registers[leaf[1]]))} {leaf[2]}"
        _, name, pin, index = leaf
        master = patched.instances[name][0]
        _, msb, lsb, _ = patched.cells[master][pin]
        if msb is None:
            return f"macro {tcl_word(database_name(name))} {pin}"
        number = lsb + index if msb >= lsb else lsb - index
        return f"macro {tcl_word(database_name(name))} {tcl_word(f'{pin}[{number}]')}"

    lines = []
    for name in sorted(gates):
        master, pins = patched.instances[name]
        connections = []
        for pin in sorted(pins):
            bit = pins[pin][0]
            if patched.cells[master][pin][0] == "output":
                connections.append(f"{pin} {{net {tcl_word(bit)}}}")
            else:
                connections.append(f"{pin} {{{reference(bit)}}}")
        lines.append(f"eco_gate {tcl_word(name)} {master} {{{' '.join(connections)}}}")
    for register in added:
        name = patched.registers[register]
        master, pins = patched.instances[name]
        clock = pins["CLK"][0]
        lines.append(f"eco_flop {tcl_word(database_name(name))} {master} {tcl_word(clock)} "
                     f"{{{reference(pins['D'][0])}}} {{net {tcl_word(pins['QN'][0])}}}")
    for register in changed:
        name = patched.registers[register]
        for pin, bit in sorted(patched.register_inputs(register).items()):
            lines.append(f"eco_connect {tcl_word(database_name(name))} {pin} {{{reference(bit)}}}")
    path.write_text("\n".join(lines) + "\n")
    print(f"cone_patch: {len(gates)} gates and {len(added)} flip-flops to add, {len(changed)} registers to reconnect")


if __name__ == "__main__":
    main()
