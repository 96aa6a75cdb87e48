#!/usr/bin/env python3
"""Four-state reset simulation in Icarus: no control output is unknown after reset."""

import argparse
import re
import shutil
import sys
import time
from pathlib import Path

from scan_shift import ROOT, MODELS, CheckError, cell_models, run

RTL = ["rtl/common/fsed_pkg.sv", "rtl/common/sram_256x32.sv", "rtl/common/clock_gate.sv",
       "rtl/common/sync_cell.sv", "rtl/common/reset_sync.sv", "rtl/lane/*.sv", "rtl/top/*.sv"]

LEVELS = {
    "top": {
        "bench": "tb/own/four_state_tb.sv",
        "top": "four_state_tb",
        "netlists": ["build/fsed_top/results/1_synth.v", "build/fsed_lane/results/1_synth.v"],
        # apb_pclk phases against clk, in ns
        "runs": [["+apb_phase=3.3"], ["+apb_phase=7.9"]],
    },
    "lane": {
        "bench": "tb/own/four_state_lane_tb.sv",
        "top": "four_state_lane_tb",
        "netlists": ["build/fsed_lane/results/1_synth.v"],
        "runs": [[]],
    },
}


def rtl_files(root):
    files = []
    for pattern in RTL:
        found = sorted(root.glob(pattern))
        if not found:
            raise CheckError(f"no RTL {pattern}")
        files += [path for path in found if path not in files]
    return files


def build(sources, top, binary, log, timeout):
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", top] + [str(path) for path in sources]
    return run(command, log, timeout)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--source", choices=("auto", "rtl", "netlist"), default="auto",
                        help="auto takes the RTL when Icarus can build it, else the synthesized netlist")
    parser.add_argument("--netlist", action="append",
                        help="netlist to simulate instead of the synthesized ones (repeat for the lane)")
    parser.add_argument("--rtl-root", default=str(ROOT), help="folder that holds rtl/ (default: the repository)")
    parser.add_argument("--out", help="output folder (default: build/own/four_state_<level>)")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool run")
    args = parser.parse_args()
    level = LEVELS[args.level]
    out_dir = Path(args.out) if args.out else ROOT / f"build/own/four_state_{args.level}"
    start = time.time()
    try:
        ok = check(args, level, out_dir)
    except CheckError as error:
        print(f"four_state: FAIL {error}")
        return 1
    except Exception as error:
        print(f"four_state: FAIL the check itself stopped: {type(error).__name__}: {error}")
        return 1
    print(f"four_state: {time.time() - start:.0f} s in all")
    return 0 if ok else 1


def check(args, level, out_dir):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise CheckError("iverilog or vvp not found")
    out_dir.mkdir(parents=True, exist_ok=True)
    bench = ROOT / level["bench"]
    models = [ROOT / path for path in MODELS]
    for path in [bench] + models:
        if not path.is_file():
            raise CheckError(f"no file {path}")
    binary = out_dir / "four_state.vvp"

    source = None
    if args.source in ("auto", "rtl") and not args.netlist:
        log = out_dir / "icarus_build_rtl.log"
        try:
            build(rtl_files(Path(args.rtl_root)) + models + [bench], level["top"], binary, log, args.timeout)
            source = f"RTL under {args.rtl_root}"
        except CheckError:
            errors = [line for line in log.read_text(errors="replace").splitlines() if "error" in line]
            first = errors[0] if errors else "no message"
            if args.source == "rtl":
                raise CheckError(f"Icarus cannot build the RTL ({len(errors)} errors, first {first})")
            print(f"four_state: Icarus cannot build the RTL ({len(errors)} errors, first {first}), "
                  "so the synthesized netlist is simulated")
    if source is None:
        netlists = [Path(path) for path in args.netlist] if args.netlist else [ROOT / path for path in level["netlists"]]
        for path in netlists:
            if not path.is_file():
                raise CheckError(f"no netlist {path}")
        cells_file = cell_models(ROOT / "build/own/cells")
        seconds = build([cells_file] + models + netlists + [bench], level["top"], binary,
                        out_dir / "icarus_build_netlist.log", args.timeout)
        source = "netlist " + " ".join(str(path) for path in netlists)
        print(f"four_state: icarus build {seconds:.0f} s")

    failed = 0
    for number, plusargs in enumerate(level["runs"]):
        log = out_dir / f"run{number}.log"
        seconds = run(["vvp", "-n", str(binary)] + plusargs, log, args.timeout)
        lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("FOUR_STATE")]
        verdict = lines[-1] if lines else ""
        name = " ".join(plusargs) or "default"
        for line in lines[:-1]:
            print(f"four_state: {name}: {line[len('FOUR_STATE '):]}")
        if verdict != "FOUR_STATE PASS":
            failed += 1
            print(f"four_state: {name}: FAIL ({verdict or 'no verdict'}, log {log}) in {seconds:.0f} s")
        else:
            print(f"four_state: {name}: PASS in {seconds:.0f} s")

    if failed:
        print(f"four_state: FAIL {failed} of {len(level['runs'])} runs, on the {source}")
        return False
    print(f"four_state: PASS {len(level['runs'])} runs, on the {source}")
    return True


if __name__ == "__main__":
    sys.exit(main())
