#!/usr/bin/env python3
"""Flat timing of the top and its eight lanes in OpenSTA, against each level's own timing."""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

LANES = 8
CORNERS = ("slow", "fast", "typical")
MODES = ("func", "shift")
UNITS = {"S": 1.0, "MS": 1e-3, "US": 1e-6, "NS": 1e-9, "PS": 1e-12, "FS": 1e-15,
         "F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
CLASSES = (("lane", "inside a lane"), ("lane_in", "top to lane"), ("lane_out", "lane to top"),
           ("top", "top only"))
EDGE_CLASSES = ("lane_in", "lane_out")


def fail(message):
    print(f"flat_timing: FAIL {message}")
    sys.exit(1)


# spef stitching
# OpenSTA keeps the top's part and a lane's part of a net that crosses the
# lane's edge as two parasitic networks, so read_spef -path leaves every
# load behind a lane port out of its driver's network. The two parts are
# joined here into one net of a flat SPEF, at the lane's pin.

class Spef:
    def __init__(self, path):
        self.names = {}
        self.ports = []
        self.nets = []
        scale = {}
        section = "header"
        part = None
        net = None
        with open(path) as source:
            lines = source.read().split("\n")
        for line in lines:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                net = {"name": name, "total": float(total) * scale["C"] / 1e-12, "conn": [], "cap": [], "res": []}
                self.nets.append(net)
                section = "net"
            elif section == "net":
                if line == "*CONN":
                    part = "conn"
                elif line == "*CAP":
                    part = "cap"
                elif line == "*RES":
                    part = "res"
                elif line.startswith("*INDUC"):
                    part = None
                elif line == "*END":
                    section = "body"
                elif part:
                    net[part].append(line.split())
            elif line == "*NAME_MAP":
                section = "map"
            elif line == "*PORTS":
                section = "ports"
            elif section == "map" and line.startswith("*") and line.split()[0][1:].isdigit():
                key, name = line.split(None, 1)
                self.names[key] = name
            elif section == "ports" and (not line.startswith("*") or line[1:2].isdigit()):
                self.ports.append(line.split())
            else:
                fields = line.split()
                if fields[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
                    scale[fields[0][1]] = float(fields[1]) * UNITS[fields[2].upper()]
        self.scale_c = scale["C"] / 1e-12
        self.scale_r = scale["R"]

    def resolve(self, token):
        base, colon, rest = token.partition(":")
        return self.names.get(base, base) + colon + rest


def stitch(top_path, lane_path, output, port_output):
    top = Spef(top_path)
    lane = Spef(lane_path)
    lane_ports = {fields[0] for fields in lane.ports}
    lane_port_set = {lane.resolve(port) for port in lane_ports}

    def lane_node(token, prefix, instance):
        name = lane.resolve(token)
        if ":" not in name and name in lane_port_set:
            return f"{instance}:{name}"
        return prefix + name

    def cap_value(value, scale):
        return f"{float(value) * scale:.6g}"

    # lane nets that reach a port, by port
    port_net = {}
    for net in lane.nets:
        for fields in net["conn"]:
            if fields[0] == "*P":
                port_net.setdefault(lane.resolve(fields[1]), []).append(net)

    stitched = 0
    joined = set()
    with open(output, "w") as sink, open(port_output, "w") as port_sink:
        for stream in (sink, port_sink):
            stream.write('*SPEF "ieee 1481-1999"\n*DESIGN "fsed_top"\n*DATE ""\n*VENDOR ""\n'
                         '*PROGRAM "flat_timing.py"\n*VERSION ""\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n'
                         "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n"
                         "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n")
            stream.write("*PORTS\n")
            for fields in top.ports:
                stream.write(" ".join([top.resolve(fields[0])] + fields[1:]) + "\n")
            stream.write("\n")

        def write_net(name, total, conn, cap, res):
            text = (f"*D_NET {name} {total:.6g}\n*CONN\n"
                    + "\n".join(" ".join(fields) for fields in conn) + "\n*CAP\n"
                    + "\n".join(" ".join([str(i + 1)] + fields) for i, fields in enumerate(cap)) + "\n*RES\n"
                    + "\n".join(" ".join([str(i + 1)] + fields) for i, fields in enumerate(res)) + "\n*END\n\n")
            sink.write(text)
            if any(fields[0] == "*P" for fields in conn):
                port_sink.write(text)

        def lane_parts(net, lane_index, skip_ports, top_name=None):
            prefix = f"u_lane{lane_index}/"
            instance = f"u_lane{lane_index}"
            own = lane.resolve(net["name"]) + ":"

            # The lane's internal nodes of a joined net are renamed as nodes of
            # the top's net. Named as nodes of another net, OpenSTA keeps their
            # ground capacitance and silently drops their coupling.
            def node(token):
                name = lane.resolve(token)
                if top_name is not None and name.startswith(own) and name[len(own):].isdigit():
                    return f"{top_name}:{1000000 * (lane_index + 1) + int(name[len(own):])}"
                return lane_node(token, prefix, instance)
            conn = []
            for fields in net["conn"]:
                if fields[0] == "*P":
                    if not skip_ports:
                        conn.append(["*I", f"{instance}:{lane.resolve(fields[1])}"] + fields[2:])
                    continue
                conn.append([fields[0], prefix + lane.resolve(fields[1])] + fields[2:])
            cap = [[node(token) for token in fields[1:-1]]
                   + [cap_value(fields[-1], lane.scale_c)] for fields in net["cap"]]
            res = [[node(fields[1]), node(fields[2]),
                    cap_value(fields[3], lane.scale_r)] for fields in net["res"]]
            return conn, cap, res

        for net in top.nets:
            name = top.resolve(net["name"])
            conn = [[fields[0], top.resolve(fields[1])] + fields[2:] for fields in net["conn"]]
            cap = [[top.resolve(token) for token in fields[1:-1]] + [cap_value(fields[-1], top.scale_c)]
                   for fields in net["cap"]]
            res = [[top.resolve(fields[1]), top.resolve(fields[2]), cap_value(fields[3], top.scale_r)]
                   for fields in net["res"]]
            total = net["total"]
            for fields in net["conn"]:
                match = re.fullmatch(r"u_lane(\d+):(.+)", top.resolve(fields[1]))
                if not match or int(match.group(1)) >= LANES:
                    continue
                lane_index = int(match.group(1))
                for part in port_net.get(match.group(2), []):
                    if (lane_index, id(part)) in joined:
                        continue
                    joined.add((lane_index, id(part)))
                    more_conn, more_cap, more_res = lane_parts(part, lane_index, True, name)
                    conn += more_conn
                    cap += more_cap
                    res += more_res
                    total += part["total"]
                    stitched += 1
            write_net(name, total, conn, cap, res)

        alone = 0
        for lane_index in range(LANES):
            prefix = f"u_lane{lane_index}/"
            for net in lane.nets:
                if (lane_index, id(net)) in joined:
                    continue
                if any(fields[0] == "*P" for fields in net["conn"]):
                    alone += 1
                conn, cap, res = lane_parts(net, lane_index, False)
                write_net(prefix + lane.resolve(net["name"]), net["total"], conn, cap, res)
    return stitched, alone


def view_insertion(path):
    with open(path) as source:
        text = source.read()
    start = re.search(r'pin\("?clk"?\)', text)
    if not start:
        return None
    values = []
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(kind + r'.*?cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)', text[start.start():], re.S)
        if not match:
            return None
        values.append(float(match.group(1)))
    return sum(values) / 2


def up_to_date(output, inputs):
    if not os.path.exists(output):
        return False
    return all(os.path.getmtime(path) <= os.path.getmtime(output) for path in inputs)


# sessions

def references_of(report):
    found = {}
    if os.path.exists(report):
        with open(report) as source:
            for line in source:
                fields = line.split()
                if fields and fields[0] == "reference":
                    found[fields[4]] = fields[5]
    return found


def run_session(options, view, corner, mode, threads, own_job=None):
    name = f"{view}_{corner}_{mode}"
    report = os.path.join(options.out, f"{name}.txt")
    log = os.path.join(options.out, f"{name}.log")
    if os.path.exists(report):
        os.remove(report)

    # the flat session counts port budgets from the top's own reference registers
    reference = ""
    if own_job is not None:
        own_name, own_status, _, own_report, _ = own_job.result()
        found = references_of(own_report) if own_status == "ok" else {}
        if not found:
            with open(log, "w") as sink:
                sink.write(f"flat_timing: {own_name} gave no port budget reference\n")
            return name, f"not run, {own_name} gave no port budget reference", 0.0, report, log
        reference = " ".join(f"{{{clock}}} {{{pin}}}" for clock, pin in sorted(found.items()))
    env = dict(os.environ)
    env.update({
        "FLAT_VIEW": view, "FLAT_CORNER": corner, "FLAT_MODE": mode, "FLAT_KIT": options.kit,
        "FLAT_TOP_NETLIST": options.top_netlist, "FLAT_TOP_SPEF": options.top_spef,
        "FLAT_TOP_SDC": options.top_sdc, "FLAT_LANE_NETLIST": options.lane_netlist,
        "FLAT_LANE_SPEF": options.lane_spef, "FLAT_LANE_SDC": options.lane_sdc,
        "FLAT_LANE_VIEWS": options.lane_views, "FLAT_REPORT": report,
        "FLAT_SPEF": options.flat_spef if view == "flat" else "",
        "FLAT_REFERENCE": reference,
    })
    command = [options.sta, "-no_init", "-exit", "-threads", str(threads), options.script]
    started = time.time()
    status = "ok"
    with open(log, "w") as sink:
        try:
            result = subprocess.run(command, stdout=sink, stderr=subprocess.STDOUT, env=env,
                                    timeout=options.timeout)
            if result.returncode != 0:
                status = f"exit {result.returncode}"
        except subprocess.TimeoutExpired:
            status = f"time-out after {options.timeout} s"
    return name, status, time.time() - started, report, log


def parse(report, log):
    slacks = {}
    arrivals = {}
    unclocked = None
    done = False
    if os.path.exists(report):
        with open(report) as source:
            for line in source:
                fields = line.split()
                if fields[0] == "slack":
                    _, _, _, _, check, group, wns, tns, failing, endpoints = fields
                    slacks[(check, group)] = (float(wns), float(tns), int(failing), int(endpoints))
                elif fields[0] == "arrival":
                    arrivals[fields[4]] = (float(fields[5]), int(fields[6]))
                elif fields[0] == "reference":
                    arrivals[f"reference {fields[4]}"] = fields[5]
                elif fields[0] == "mean_reference":
                    arrivals[f"mean_reference {fields[4]}"] = fields[5]
                elif fields[0] == "unclocked":
                    unclocked = int(fields[4])
                elif fields[0] == "done":
                    done = True
    partial = None
    with open(log) as source:
        for line in source:
            match = re.match(r"Found (\d+) partially unannotated drivers", line)
            if match:
                partial = int(match.group(1))
    return done, slacks, arrivals, unclocked, partial


def combine(slacks, check, groups):
    found = [slacks[(check, group)] for group in groups if (check, group) in slacks]
    if not found:
        return None
    return (min(item[0] for item in found), sum(item[1] for item in found),
            sum(item[2] for item in found), sum(item[3] for item in found))


def figure(item):
    if item is None:
        return f"{'no paths':>30}"
    return f"{item[0]:10.1f} {item[1]:10.1f} {item[2]:4d}/{item[3]:<5d}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default="build/fsed_top/results/6_final.v")
    parser.add_argument("--top-spef", default="build/fsed_top/results/6_final.spef")
    parser.add_argument("--lane-netlist", default="build/fsed_lane/results/6_final.v")
    parser.add_argument("--lane-spef", default="build/fsed_lane/results/6_final.spef")
    parser.add_argument("--lane-views", default="build/fsed_lane/views")
    parser.add_argument("--top-sdc", default="constraints/fsed_top.sdc")
    parser.add_argument("--lane-sdc", default="constraints/fsed_lane.sdc")
    parser.add_argument("--kit", default="build/kit/asap7")
    parser.add_argument("--out", default="build/own/flat")
    parser.add_argument("--script", default="scripts/flat_timing.tcl")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sessions", type=int, default=2, help="sessions run side by side")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--spef-by-path", action="store_true",
                        help="read the lane's SPEF with read_spef -path for each lane instead of stitching")
    parser.add_argument("--tolerance", type=float, default=5.0,
                        help="ps by which a class inside one level may differ from that level's own WNS")
    parser.add_argument("--edge-tolerance", type=float, default=10.0,
                        help="ps by which a class across a lane's edge may differ from the top's own WNS")
    options = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    inputs = [options.top_netlist, options.top_spef, options.lane_netlist, options.lane_spef,
              options.top_sdc, options.lane_sdc, options.kit, options.script,
              os.path.join(options.kit, "lib/NLDM/fakeram7_256x32.lib")]
    inputs += [os.path.join(options.lane_views, f"fsed_lane_{corner}.lib") for corner in options.corners]
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        fail("missing " + " ".join(missing))
    os.makedirs(options.out, exist_ok=True)

    options.flat_spef = ""
    if not options.spef_by_path:
        options.flat_spef = os.path.join(options.out, "flat.spef")
        if up_to_date(options.flat_spef, [options.top_spef, options.lane_spef, __file__]):
            print(f"flat_timing: {options.flat_spef} is up to date")
        else:
            started = time.time()
            try:
                stitched, alone = stitch(options.top_spef, options.lane_spef, options.flat_spef + ".part",
                                         options.flat_spef[:-len(".spef")] + "_ports.spef")
            except (KeyError, ValueError, IndexError, OSError) as error:
                fail(f"the SPEF files could not be stitched: {error!r}")
            os.replace(options.flat_spef + ".part", options.flat_spef)
            print(f"flat_timing: stitched {stitched} lane port nets into the top's nets, "
                  f"{alone} left apart, in {time.time() - started:.0f} s")

    # Each flat session waits for the top's own session of its corner and
    # mode, which is submitted ahead of it and so has always started.
    threads = max(1, options.threads // max(1, options.sessions))
    results = {}
    problems = []
    started = time.time()
    with ThreadPoolExecutor(max_workers=max(1, options.sessions)) as pool:
        jobs = []
        for corner in options.corners:
            for mode in options.modes:
                own_job = pool.submit(run_session, options, "top", corner, mode, threads)
                jobs.append(own_job)
                jobs.append(pool.submit(run_session, options, "flat", corner, mode, threads, own_job))
        jobs += [pool.submit(run_session, options, "lane", corner, mode, threads)
                 for corner in options.corners for mode in options.modes]
        for job in jobs:
            name, status, seconds, report, log = job.result()
            done, slacks, arrivals, unclocked, partial = parse(report, log)
            print(f"flat_timing: session {name} {status}, {seconds:.0f} s")
            if status != "ok" or not done:
                problems.append(f"session {name} {status if status != 'ok' else 'wrote no complete report'} ({log})")
                continue
            if not slacks:
                problems.append(f"session {name} reported no paths ({log})")
            if unclocked:
                problems.append(f"session {name} has {unclocked} registers without a clock arrival")
            if partial:
                problems.append(f"session {name} has {partial} partially annotated nets ({log})")
            results[name] = (slacks, arrivals)
    print(f"flat_timing: {len(jobs)} sessions in {time.time() - started:.0f} s")

    # slack table
    header = (f"{'corner':8} {'mode':6} {'check':6} {'paths':14} {'flat WNS':>10} {'TNS':>10} {'fail/ends':>10}"
              f"   {'own WNS':>10} {'TNS':>10} {'fail/ends':>10}   {'delta':>7} {'agrees':>9}  own level")
    print()
    print(header)
    print("-" * len(header))
    failures = []
    disagreements = []
    for corner in options.corners:
        for mode in options.modes:
            flat = results.get(f"flat_{corner}_{mode}")
            top = results.get(f"top_{corner}_{mode}")
            lane = results.get(f"lane_{corner}_{mode}")
            for check in ("setup", "hold"):
                for group, label in CLASSES + (("other", "lane to lane"),):
                    if group == "lane":
                        flat_item = flat and combine(flat[0], check, [f"lane{k}" for k in range(LANES)])
                        own_item = lane and combine(lane[0], check, ["lane"])
                        own_label = "lane alone"
                    elif group == "other":
                        flat_item = flat and combine(flat[0], check, ["other"])
                        own_item = None
                        own_label = ""
                        if not flat_item:
                            continue
                    else:
                        flat_item = flat and combine(flat[0], check, [group])
                        own_item = top and combine(top[0], check, [group])
                        own_label = "top with lane views"
                    delta = (f"{flat_item[0] - own_item[0]:7.1f}" if flat_item and own_item else f"{'':7}")
                    agreement = ""
                    if own_label:
                        limit = options.edge_tolerance if group in EDGE_CLASSES else options.tolerance
                        if not flat_item or not own_item:
                            agreement = "no paths"
                            disagreements.append(f"{check} {corner} {mode} {label}: paths in only one of "
                                                 f"flat timing and the {own_label}")
                        elif abs(flat_item[0] - own_item[0]) <= limit:
                            agreement = f"{'within':>6} {limit:<2.0f}"
                        else:
                            agreement = f"{'OUT':>6} {limit:<2.0f}"
                            disagreements.append(f"{check} {corner} {mode} {label}: flat {flat_item[0]:.1f} ps, "
                                                 f"{own_label} {own_item[0]:.1f} ps, {flat_item[0] - own_item[0]:+.1f} ps "
                                                 f"against a tolerance of {limit:.0f} ps")
                    print(f"{corner:8} {mode:6} {check:6} {label:14} {figure(flat_item)}   "
                          f"{figure(own_item)}   {delta} {agreement:>9}  {own_label}")
                    if flat_item and flat_item[0] < 0:
                        failures.append(f"{check} {corner} {mode} {label} {flat_item[0]:.1f} ps "
                                        f"({flat_item[2]} endpoints, TNS {flat_item[1]:.1f} ps)")
                if lane:
                    for group, label in (("lane_in", "lane inputs"), ("lane_out", "lane outputs")):
                        print(f"{corner:8} {mode:6} {check:6} {label:14} {'':30}   "
                              f"{figure(combine(lane[0], check, [group]))}   {'':7} {'':9}  lane alone, port budgets")
            print()

    # clock arrival
    print(f"{'corner':8} {'mode':6} {'top regs':>9} {'lane regs':>10} {'lane-top':>9} {'lanes min':>10} "
          f"{'lanes max':>10} {'lane pin':>9} {'pin, views':>11} {'insertion':>10} {'in view':>8} "
          f"{'planned pin':>12}")
    for corner in options.corners:
        for mode in options.modes:
            flat = results.get(f"flat_{corner}_{mode}")
            top = results.get(f"top_{corner}_{mode}")
            lane = results.get(f"lane_{corner}_{mode}")
            if not flat or "top" not in flat[1]:
                continue
            arrivals = flat[1]
            top_mean = arrivals["top"][0]
            lane_means = [arrivals[f"lane{k}"][0] for k in range(LANES) if f"lane{k}" in arrivals]
            counts = [arrivals[f"lane{k}"][1] for k in range(LANES) if f"lane{k}" in arrivals]
            lane_mean = sum(m * c for m, c in zip(lane_means, counts)) / max(1, sum(counts))
            pins = [arrivals[f"u_lane{k}_pin"][0] for k in range(LANES) if f"u_lane{k}_pin" in arrivals]
            view_pins = [top[1][f"u_lane{k}_pin"][0] for k in range(LANES)
                         if top and f"u_lane{k}_pin" in top[1]]
            pin_mean = sum(pins) / len(pins) if pins else None
            insertion = lane_mean - pin_mean if pin_mean is not None else None
            in_view = view_insertion(os.path.join(options.lane_views, f"fsed_lane_{corner}.lib"))
            planned = top[1]["top"][0] - in_view if top and "top" in top[1] and in_view is not None else None

            def number(value, width):
                return f"{value:{width}.1f}" if value is not None else f"{'-':>{width}}"
            print(f"{corner:8} {mode:6} {top_mean:9.1f} {lane_mean:10.1f} {lane_mean - top_mean:9.1f} "
                  f"{min(lane_means):10.1f} {max(lane_means):10.1f} "
                  f"{number(pin_mean, 9)} "
                  f"{number(sum(view_pins) / len(view_pins) if view_pins else None, 11)} "
                  f"{number(insertion, 10)} {number(in_view, 8)} {number(planned, 12)}")
    print("(ps; mean of the early and late arrival at the flip-flops' clock pins; lane pin from the flat and the "
          "views' sessions; insertion from the lane pin to the lane's registers, flat and in the lane's view; "
          "planned pin = top registers minus the view's insertion)")
    for corner in options.corners:
        flat = results.get(f"flat_{corner}_{options.modes[0]}")
        if flat:
            pins = " ".join(f"{flat[1][f'u_lane{k}_pin'][0]:.1f}" for k in range(LANES)
                            if f"u_lane{k}_pin" in flat[1])
            print(f"flat_timing: lane clock pins at {corner}, lanes 0 to 7: {pins}")
    for name in sorted(results):
        view, corner, mode = name.split("_")
        if view != "lane" and mode == options.modes[0]:
            for key, pin in sorted(results[name][1].items()):
                if key.startswith("reference"):
                    clock = key.split()[1]
                    mean = results[name][1].get(f"mean_reference {clock}")
                    aside = f" (the mean over its own registers gives {mean})" if mean and mean != pin else ""
                    print(f"flat_timing: port budgets of {clock} in {view} {corner} {mode} count from {pin}{aside}")
    print()

    for problem in problems:
        print(f"flat_timing: {problem}")
    for failure in failures:
        print(f"flat_timing: negative slack, {failure}")
    for disagreement in disagreements:
        print(f"flat_timing: disagrees with the own level, {disagreement}")
    print(f"flat_timing: agreement with each level's own WNS is required within {options.tolerance:.0f} ps "
          f"inside a level and {options.edge_tolerance:.0f} ps across a lane's edge")
    if problems or failures or disagreements:
        reasons = []
        if problems:
            reasons.append(f"{len(problems)} sessions or inputs not usable")
        if failures:
            worst = min(failures, key=lambda text: float(re.search(r"(-?\d+\.\d) ps", text).group(1)))
            reasons.append(f"{len(failures)} negative flat slacks, worst {worst}")
        if disagreements:
            reasons.append(f"{len(disagreements)} classes outside the tolerance of the own level's timing")
        fail(", ".join(reasons))
    print("flat_timing: PASS")


if __name__ == "__main__":
    main()
