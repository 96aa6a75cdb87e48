#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's routed netlist."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
MAX_LENGTH = 600
EXTRA_CYCLES = 256
PERIOD_NS = 10
CELL_GROUPS = ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")
FLAVOURS = ("RVT", "LVT", "SLVT")
MODELS = ("tb/models/ICGx1_ASAP7_75t.v", "tb/models/fakeram7_256x32.v")

LEVELS = {
    "lane": {
        "top": "fsed_lane",
        "netlist": "build/fsed_lane/results/6_final.v",
        "chains": 8,
    },
    "top": {
        "top": "fsed_top",
        "netlist": "build/fsed_top/results/6_final.v",
        "lane": "build/fsed_lane/results/6_final.v",
        "chains": 72,
        "lanes": 8,
        "lane_chains": 8,
        "apb_chains": (71,),
    },
}


class CheckError(Exception):
    pass


# netlist reading

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.S | re.X)


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"netlist: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "skip":
            tokens.append(match.group(kind))
    if position != len(text):
        raise CheckError(f"netlist: cannot read {text[position:position + 40]!r}")
    return tokens


def constant_bits(token):
    if "'" not in token:
        value = int(token)
        return ["1'b1" if value >> bit & 1 else "1'b0" for bit in reversed(range(32))]
    size, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 1, "o": 3, "h": 4, "d": 0}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    if base == 0:
        value = int(digits)
        width = int(size or 32)
        return ["1'b1" if value >> bit & 1 else "1'b0" for bit in reversed(range(width))]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += [f"1'b{'z' if digit == '?' else digit}"] * base
        else:
            value = int(digit, 16)
            bits += ["1'b1" if value >> bit & 1 else "1'b0" for bit in reversed(range(base))]
    width = int(size) if size else len(bits)
    bits = ["1'b0"] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.ranges = {}
        self.instances = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"netlist: expected {expected!r}, found {token!r}")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token not in (",", "input", "output", "inout", "wire"):
                    module.order.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "logic"):
                self.declaration(module, token)
            elif token == "assign":
                while True:
                    target = self.expression(module)
                    self.take("=")
                    source = self.expression(module)
                    for out_bit, in_bit in zip(target, source[-len(target):]):
                        module.instances.append(("$assign", f"assign {out_bit}", {"A": [in_bit], "Y": [out_bit]}))
                    if self.take() == ";":
                        break
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        bounds = None
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek() == "[":
            bounds = self.range()
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise CheckError(f"netlist: bad declaration near {name}")

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{token}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return module.bits(token)

    def instance(self, module, master):
        if self.peek() == "#":
            raise CheckError(f"netlist: parameters on {master} are not expected in a netlist")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def read_netlist(path):
    return Parser(tokenize(Path(path).read_text())).modules()


PORT_DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)")


def read_cell_pins(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for chunk in re.split(r"\bmodule\s+", text)[1:]:
            name = re.match(r"[A-Za-z_]\w*", chunk).group(0)
            body = chunk.split("endmodule")[0]
            pins = {}
            for kind, msb, lsb, pin in PORT_DECLARATION.findall(body):
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                pins[pin] = (kind, int(msb) if msb else None, int(lsb) if lsb else None, width)
            cells[name] = pins
    return cells


def module_pins(module):
    pins = {}
    for name, kind in module.ports.items():
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            pins[name] = (kind, msb, lsb, abs(msb - lsb) + 1)
        else:
            pins[name] = (kind, None, None, 1)
    return pins


# connectivity

def base_cell(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "", master)


def gate_kind(master):
    """(family, inverting) of a cell that can pass one input through."""
    if master == "$assign":
        return "buffer", False
    base = base_cell(master)
    if re.match(r"(BUF|HB\d)x", base):
        return "buffer", False
    if re.match(r"(INV|CKINVDC)x", base):
        return "buffer", True
    match = re.match(r"(N?AND|N?OR)\d+x", base)
    if match:
        return match.group(1), match.group(1).startswith("N")
    return None, False


class Graph:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.pin_net = []
        for index, (master, name, pins) in enumerate(module.instances):
            if master == "$assign":
                directions = {"A": ("input", None, None, 1), "Y": ("output", None, None, 1)}
            elif master in cells:
                directions = cells[master]
            else:
                raise CheckError(f"{module.name}: no model for cell {master} ({name})")
            nets = {}
            for pin, bits in pins.items():
                if pin not in directions:
                    raise CheckError(f"{module.name}: {name} ({master}) has no pin {pin}")
                kind, msb, lsb, width = directions[pin]
                if bits and len(bits) != width:
                    raise CheckError(f"{module.name}: {name}.{pin} has {len(bits)} bits, not {width}")
                for offset, net in enumerate(bits):
                    bit_pin = pin if msb is None else f"{pin}[{msb - offset if msb >= lsb else msb + offset}]"
                    nets[bit_pin] = net
                    if kind == "output":
                        self.drivers[net] = (index, bit_pin)
                    else:
                        self.loads.setdefault(net, []).append((index, bit_pin))
            self.pin_net.append(nets)
        for port, kind in module.ports.items():
            for net in module.bits(port):
                if kind == "input":
                    self.drivers[net] = ("port", net)
                else:
                    self.loads.setdefault(net, []).append(("port", net))

    def master(self, index):
        return self.module.instances[index][0]

    def name(self, index):
        return self.module.instances[index][1]

    def constants(self, high_ports):
        """Nets held constant in shift mode, through buffers and inverters."""
        value = {"1'b1": 1, "1'b0": 0}
        for port in high_ports:
            for net in self.module.bits(port):
                value[net] = 1
        for index, (master, _, _) in enumerate(self.module.instances):
            base = base_cell(master)
            if base.startswith("TIEHI"):
                value[self.pin_net[index].get("H")] = 1
            elif base.startswith("TIELO"):
                value[self.pin_net[index].get("L")] = 0
        value.pop(None, None)
        pending = list(value)
        while pending:
            net = pending.pop()
            for index, pin in self.loads.get(net, []):
                if index == "port":
                    continue
                family, inverting = gate_kind(self.master(index))
                if family != "buffer" or pin != "A":
                    continue
                output = self.pin_net[index].get("Y")
                if output is not None and output not in value:
                    value[output] = value[net] ^ inverting
                    pending.append(output)
        return value

    def reach(self, net, constant, stops):
        """Endpoints that follow net through buffers, inverters and enabled gates.

        stops(index, pin) names an endpoint at an instance pin, or None. The
        result lists (endpoint, inverted) pairs; a scan_out port is ("port", net).
        """
        found = []
        seen = set()
        pending = [(net, False)]
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for index, pin in self.loads.get(current, []):
                if index == "port":
                    if pin.startswith("scan_out["):
                        found.append((("port", pin), inverted))
                    continue
                stop = stops(index, pin)
                if stop is not None:
                    found.append((stop, inverted))
                    continue
                family, inverting = gate_kind(self.master(index))
                if family is None:
                    continue
                nets = self.pin_net[index]
                output = nets.get("Y")
                others = [other for name, other in nets.items() if name not in (pin, "Y")]
                if family == "buffer":
                    passing = True
                elif family in ("AND", "NAND"):
                    passing = all(constant.get(other) == 1 for other in others)
                else:
                    passing = all(constant.get(other) == 0 for other in others)
                if passing and output is not None:
                    pending.append((output, inverted ^ inverting))
        return found

    def clock_root(self, net):
        """The input port behind a clock net, through buffers and clock gates."""
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            index, pin = driver
            if index == "port":
                return pin
            master = self.master(index)
            family, _ = gate_kind(master)
            if family == "buffer":
                net = self.pin_net[index].get("A")
            elif base_cell(master).startswith("ICG"):
                net = self.pin_net[index].get("CLK")
            else:
                return f"{self.name(index)} ({master})"
        return None


def is_scan_flop(master):
    return base_cell(master).startswith("SDFH")


def is_flop(master):
    return re.match(r"(DFF|DHL|DLL|SDF|ICG_LATCH)", base_cell(master)) is not None


class Chain:
    def __init__(self, number):
        self.number = number
        self.length = 0
        self.inverted = False
        self.clocks = set()
        self.lanes = []
        self.flops = []
        self.errors = []


def trace_module(graph, chains, lane_chains=None):
    """Walks every chain of one module, entering lane instances where given."""
    module = graph.module
    constant = graph.constants(("scan_en", "test_mode"))
    flops = [index for index, (master, _, _) in enumerate(module.instances) if is_scan_flop(master)]
    others = [graph.name(index) for index, (master, _, _) in enumerate(module.instances)
              if is_flop(master) and not is_scan_flop(master)]
    problems = [f"{name} is not a scan flop" for name in others[:10]]

    def stops(index, pin):
        master = graph.master(index)
        if is_scan_flop(master) and pin == "SI":
            return ("flop", index)
        if lane_chains is not None and master == "fsed_lane" and pin.startswith("scan_in["):
            return ("lane", index, int(pin[8:-1]))
        return None

    on_chain = {}
    results = []
    for number in range(chains):
        chain = Chain(number)
        results.append(chain)
        net = f"scan_in[{number}]"
        if graph.drivers.get(net) != ("port", net):
            chain.errors.append(f"no port {net}")
            continue
        inverted = False
        where = net
        while True:
            found = graph.reach(net, constant, stops)
            if not found:
                chain.errors.append(f"broken after {where}: it reaches no SI pin or scan_out port")
                break
            if len(found) > 1:
                names = ", ".join(describe(graph, endpoint) for endpoint, _ in found[:4])
                chain.errors.append(f"forks after {where} into {names}")
                break
            endpoint, flip = found[0]
            inverted ^= flip
            if endpoint[0] == "port":
                if endpoint[1] != f"scan_out[{number}]":
                    chain.errors.append(f"ends on {endpoint[1]}")
                break
            if endpoint[0] == "lane":
                _, index, lane_chain = endpoint
                name = graph.name(index)
                inner = lane_chains[lane_chain]
                match = re.fullmatch(r"u_lane(\d+)", name)
                lane = int(match.group(1)) if match else None
                chain.lanes.append((name, lane, lane_chain))
                chain.flops.append(f"{name}.chain[{lane_chain}] ({inner.length} flops)")
                chain.length += inner.length
                inverted ^= inner.inverted
                clock = graph.clock_root(graph.pin_net[index].get("clk"))
                chain.clocks.add(clock)
                key = (index, lane_chain)
                if key in on_chain:
                    chain.errors.append(f"enters {name} chain {lane_chain} again, after chain {on_chain[key]}")
                    break
                on_chain[key] = number
                net = graph.pin_net[index].get(f"scan_out[{lane_chain}]")
                where = f"{name}.scan_out[{lane_chain}]"
                if net is None:
                    chain.errors.append(f"{where} is not connected")
                    break
                continue
            index = endpoint[1]
            name = graph.name(index)
            if index in on_chain:
                chain.errors.append(f"reaches {name} again, which is on chain {on_chain[index]}")
                break
            on_chain[index] = number
            chain.length += 1
            inverted ^= True
            chain.flops.append(name)
            nets = graph.pin_net[index]
            if constant.get(nets.get("SE")) != 1:
                chain.errors.append(f"{name}.SE is not held high by scan_en")
            chain.clocks.add(graph.clock_root(nets.get("CLK")))
            if chain.length > 4 * MAX_LENGTH:
                chain.errors.append("runs on past every plausible length (a loop?)")
                break
            net = nets.get("QN")
            where = name
            if net is None:
                chain.errors.append(f"{name}.QN is not connected")
                break
        chain.inverted = inverted
    missing = [graph.name(index) for index in flops if index not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, for example {', '.join(missing[:3])}")
    if lane_chains is not None:
        lanes = [index for index, (master, _, _) in enumerate(module.instances) if master == "fsed_lane"]
        for index in lanes:
            for lane_chain in range(len(lane_chains)):
                if (index, lane_chain) not in on_chain:
                    problems.append(f"{graph.name(index)} chain {lane_chain} is on no chain of the top")
    return results, problems, len(flops)


def describe(graph, endpoint):
    if endpoint[0] == "port":
        return endpoint[1]
    if endpoint[0] == "lane":
        return f"{graph.name(endpoint[1])}.scan_in[{endpoint[2]}]"
    return f"{graph.name(endpoint[1])}.SI"


# cell models

def liberty_dir():
    kit = ROOT / "build/kit/asap7/lib/NLDM"
    if kit.is_dir():
        return kit
    return FLOW_HOME / "platforms/asap7/lib/NLDM"


def cell_models(out_dir):
    """Verilog models of the standard cells, written by yosys from the Liberty."""
    library = liberty_dir()
    files = []
    for group in CELL_GROUPS:
        for flavour in FLAVOURS:
            found = sorted(library.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no {group} {flavour} Liberty at TT in {library}")
            files.append(found[0])
    target = out_dir / "asap7_cells.v"
    stamp = out_dir / "asap7_cells.src"
    source = "\n".join(str(path) for path in files)
    if target.exists() and stamp.exists() and stamp.read_text() == source:
        return target
    if shutil.which("yosys") is None:
        raise CheckError("yosys not found")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in files)
    out_dir.mkdir(parents=True, exist_ok=True)
    result = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {target}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not target.exists():
        raise CheckError(f"yosys read_liberty failed: {result.stderr.strip()[-400:]}")
    stamp.write_text(source)
    return target


# testbench

def write_bench(path, module, chains, cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {chains};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("")
    clocks = [name for name in ("clk", "apb_pclk") if name in module.ports]
    for name in clocks:
        lines.append(f"  logic {name} = 1'b0;")
    lines.append("  logic [CHAINS-1:0] scan_in = '0;")
    lines.append("  logic [CHAINS-1:0] next_in;")
    lines.append("  wire [CHAINS-1:0] scan_out;")
    lines.append("")
    connections = []
    for name in module.order:
        kind = module.ports[name]
        if name in clocks or name in ("scan_in", "scan_out"):
            value = name
        elif kind != "input":
            value = ""
        elif name in ("rst_n", "apb_presetn", "scan_en", "test_mode"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{name}({value})")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // both clocks at the shift rate, in phase")
    for name in clocks:
        lines.append(f"  always #{PERIOD_NS / 2} {name} = ~{name};")
    lines += [
        "",
        "  initial begin",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge clk);",
        "      for (int chain = 0; chain < CHAINS; chain++)",
        "        next_in[chain] = 1'($urandom);",
        "      $display(\"SHIFT %0d %b %b\", cycle, scan_out, next_in);",
        "      scan_in = next_in;",
        "    end",
        "    $display(\"SHIFT END\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def read_shift_log(text, chains):
    outputs = []
    inputs = []
    ended = False
    for line in text.splitlines():
        fields = line.split()
        if fields[:2] == ["SHIFT", "END"]:
            ended = True
        elif len(fields) == 4 and fields[0] == "SHIFT":
            if int(fields[1]) != len(outputs) or len(fields[2]) != chains or len(fields[3]) != chains:
                raise CheckError(f"simulation log: bad line {line!r}")
            outputs.append(fields[2][::-1])
            inputs.append(fields[3][::-1])
    if not ended:
        raise CheckError("simulation log: the testbench did not finish")
    return outputs, inputs


def judge_chain(chain, outputs, inputs):
    """Checks scan_out against scan_in delayed by the traced length."""
    column_in = [row[chain.number] for row in inputs]
    column_out = [row[chain.number] for row in outputs]
    length = chain.length
    unknown = [cycle for cycle in range(length, len(column_out)) if column_out[cycle] not in "01"]
    if unknown:
        return False, f"scan_out unknown ({column_out[unknown[0]]}) in {len(unknown)} cycles after the first {length}"
    compared = range(length, len(column_out))
    if len(compared) < 64:
        return False, f"only {len(compared)} bits compared"
    polarity = {int(column_out[cycle]) ^ int(column_in[cycle - length]) for cycle in compared}
    if len(polarity) != 1:
        measured = measure_lag(column_in, column_out)
        found = f"the data returns after {measured} cycles" if measured else "no delay reproduces the data"
        return False, f"mismatch at the traced length {length}; {found}"
    observed = polarity.pop() == 1
    if observed != chain.inverted:
        return False, f"polarity {'inverted' if observed else 'true'}, traced {'inverted' if chain.inverted else 'true'}"
    return True, f"{len(compared)} bits back after {length} cycles, {'inverted' if observed else 'true'}"


def measure_lag(column_in, column_out):
    for lag in range(1, len(column_out) - 32):
        cycles = range(lag, len(column_out))
        if all(column_out[cycle] in "01" for cycle in cycles):
            if len({int(column_out[cycle]) ^ int(column_in[cycle - lag]) for cycle in cycles}) == 1:
                return lag
    return None


def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        # its own process group, so that a time-out also ends the compilers that it started
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s (log {log})")
    if returncode != 0:
        tail = Path(log).read_text(errors="replace").strip().splitlines()[-5:]
        raise CheckError(f"{Path(command[0]).name} exited {returncode} (log {log}): " + " | ".join(tail))
    return time.time() - start


def simulate(simulator, args, out_dir, sources):
    """Runs the bench and returns (start state, log text) for each start."""
    starts = []
    if simulator == "verilator":
        if shutil.which("verilator") is None:
            raise CheckError("verilator not found")
        build = out_dir / "obj"
        if build.exists():
            shutil.rmtree(build)
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique",
                   "--top-module", "scan_shift_tb", "-j", str(args.jobs), "--threads", "1",
                   "-Mdir", str(build), "-o", "scan_shift_tb"] + [str(path) for path in sources]
        seconds = run(command, out_dir / "verilator_build.log", args.timeout)
        print(f"scan_shift: verilator build {seconds:.0f} s")
        binary = build / "scan_shift_tb"
        # Verilator has two states, so it starts from random contents and from all ones
        for name, plusargs in (("random1", ["+verilator+rand+reset+2", "+verilator+seed+1"]),
                               ("random2", ["+verilator+rand+reset+2", "+verilator+seed+2"]),
                               ("ones", ["+verilator+rand+reset+1", "+verilator+seed+3"])):
            log = out_dir / f"verilator_{name}.log"
            seconds = run([str(binary)] + plusargs, log, args.timeout)
            print(f"scan_shift: verilator run from {name} {seconds:.0f} s")
            starts.append((f"verilator {name}", log.read_text(errors="replace")))
    else:
        if shutil.which("iverilog") is None:
            raise CheckError("iverilog not found")
        binary = out_dir / "scan_shift_tb.vvp"
        command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb"] + [str(path) for path in sources]
        seconds = run(command, out_dir / "icarus_build.log", args.timeout)
        print(f"scan_shift: icarus build {seconds:.0f} s")
        log = out_dir / "icarus_unknown.log"
        seconds = run(["vvp", "-n", str(binary)], log, args.timeout)
        print(f"scan_shift: icarus run from unknown {seconds:.0f} s")
        starts.append(("icarus unknown", log.read_text(errors="replace")))
    return starts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--netlist", help="netlist of the level (default: its routed netlist)")
    parser.add_argument("--lane-netlist", help="lane netlist for the top (default: the lane's routed netlist)")
    parser.add_argument("--out", help="output folder (default: build/own/scan_<level>)")
    parser.add_argument("--simulator", choices=("verilator", "icarus", "both"), default="both",
                        help="icarus starts every flop unknown; verilator starts from random contents")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs, at most 4")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    args = parser.parse_args()
    args.jobs = max(1, min(args.jobs, 4))
    level = LEVELS[args.level]
    out_dir = Path(args.out) if args.out else ROOT / f"build/own/scan_{args.level}"
    start = time.time()
    try:
        ok = check(args, level, out_dir)
    except CheckError as error:
        print(f"scan_shift: FAIL {error}")
        return 1
    except Exception as error:
        print(f"scan_shift: FAIL the check itself stopped: {type(error).__name__}: {error}")
        return 1
    print(f"scan_shift: {time.time() - start:.0f} s in all")
    return 0 if ok else 1


def check(args, level, out_dir):
    netlist = Path(args.netlist or ROOT / level["netlist"])
    if not netlist.is_file():
        raise CheckError(f"no netlist {netlist}")
    out_dir.mkdir(parents=True, exist_ok=True)
    models = [ROOT / path for path in MODELS]
    for path in models:
        if not path.is_file():
            raise CheckError(f"no model {path}")
    cells_file = cell_models(ROOT / "build/own/cells")
    cells = read_cell_pins([cells_file] + models)

    sources = [cells_file] + models
    lane_chains = None
    problems = []
    if "lane" in level:
        lane_netlist = Path(args.lane_netlist or ROOT / level["lane"])
        if not lane_netlist.is_file():
            raise CheckError(f"no lane netlist {lane_netlist}")
        lane_module = read_netlist(lane_netlist).get("fsed_lane")
        if lane_module is None:
            raise CheckError(f"{lane_netlist} has no module fsed_lane")
        lane_chains, lane_problems, lane_flops = trace_module(Graph(lane_module, cells), level["lane_chains"])
        problems += [f"lane: {problem}" for problem in lane_problems]
        for chain in lane_chains:
            problems += [f"lane chain {chain.number}: {error}" for error in chain.errors]
        print(f"scan_shift: lane netlist {lane_netlist}, {lane_flops} scan flops, chains "
              + " ".join(str(chain.length) for chain in lane_chains))
        cells["fsed_lane"] = module_pins(lane_module)
        sources.append(lane_netlist)

    modules = read_netlist(netlist)
    if level["top"] not in modules:
        raise CheckError(f"{netlist} has no module {level['top']}")
    module = modules[level["top"]]
    graph = Graph(module, cells)
    chains, own_problems, flops = trace_module(graph, level["chains"], lane_chains)
    problems += own_problems
    print(f"scan_shift: netlist {netlist}, {flops} scan flops of its own, {len(chains)} chains")

    # chain rules of the specification
    for chain in chains:
        if chain.errors:
            continue
        if chain.length == 0:
            chain.errors.append("holds no flop")
        if chain.length > MAX_LENGTH:
            chain.errors.append(f"{chain.length} flops, more than the limit of {MAX_LENGTH}")
        clocks = sorted(str(clock) for clock in chain.clocks)
        if len(clocks) != 1:
            chain.errors.append(f"mixes clocks {', '.join(clocks)}")
        elif "apb_chains" in level:
            wanted = "apb_pclk" if chain.number in level["apb_chains"] else "clk"
            if clocks[0] != wanted:
                chain.errors.append(f"clocked by {clocks[0]}, not {wanted}")
        if lane_chains is not None:
            per_lane = level["lane_chains"]
            own = chain.number >= level["lanes"] * per_lane
            expected = [] if own else [(chain.number // per_lane, chain.number % per_lane)]
            seen = [(lane, lane_chain) for _, lane, lane_chain in chain.lanes]
            if seen != expected:
                chain.errors.append(f"passes lane chains {seen}, not {expected}")

    with open(out_dir / "chains.txt", "w") as handle:
        for chain in chains:
            for position, name in enumerate(chain.flops):
                handle.write(f"{chain.number} {position} {name}\n")

    longest = max(chain.length for chain in chains)
    cycles = min(longest, 4 * MAX_LENGTH) + EXTRA_CYCLES
    bench = out_dir / "scan_shift_tb.sv"
    write_bench(bench, module, level["chains"], cycles)
    sources = sources + [netlist, bench]
    simulators = ("verilator", "icarus") if args.simulator == "both" else (args.simulator,)
    starts = []
    for simulator in simulators:
        starts += simulate(simulator, args, out_dir, sources)

    failed = 0
    verdicts = []
    for chain in chains:
        notes = list(chain.errors)
        for name, text in starts:
            outputs, inputs = read_shift_log(text, level["chains"])
            passed, note = judge_chain(chain, outputs, inputs)
            if not passed:
                notes.append(f"{name} start: {note}")
            detail = note
        clock = ",".join(sorted(str(clock) for clock in chain.clocks)) or "-"
        lanes = " via " + " ".join(f"{name}[{lane_chain}]" for name, _, lane_chain in chain.lanes) if chain.lanes else ""
        if notes:
            failed += 1
            verdicts.append(f"chain {chain.number:2d}: FAIL {chain.length} flops, {clock}{lanes}: {'; '.join(notes)}")
        else:
            verdicts.append(f"chain {chain.number:2d}: PASS {chain.length} flops, {clock}{lanes}, {detail}")
    for line in verdicts:
        print(f"scan_shift: {line}")
    for problem in problems:
        print(f"scan_shift: {problem}")
    lengths = [chain.length for chain in chains]
    summary = f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all"
    if failed or problems:
        print(f"scan_shift: FAIL {failed} of {len(chains)} chains, {len(problems)} other faults; {summary}")
        return False
    print(f"scan_shift: PASS {summary}, from {len(starts)} start states ({', '.join(name for name, _ in starts)})")
    return True


if __name__ == "__main__":
    sys.exit(main())
