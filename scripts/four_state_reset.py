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


def failing_files(log, files):
    """RTL files that Icarus reports errors in."""
    named = set()
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"(\S+?):\d+: error:", line)
        if match:
            named.add(Path(match.group(1)).resolve())
    return [path for path in files if path.resolve() in named]


def translate(files, failing, out_dir, timeout):
    """Writes the modules of the failing files as Yosys elaborates them (read_slang and proc, nothing mapped)."""
    if shutil.which("yosys") is None:
        raise CheckError("yosys not found")
    modules = []
    for path in failing:
        modules += re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.M)
    if not modules:
        raise CheckError("no module in " + " ".join(str(path) for path in failing))
    translated = out_dir / "translated.v"
    tops = " ".join(f"--top {name}" for name in modules)
    script = (f"read_slang {' '.join(str(path) for path in files)} {tops}; "
              f"select {' '.join(modules)}; write_verilog -noattr -selected {translated}")
    run(["yosys", "-q", "-p", script], out_dir / "yosys_translate.log", timeout)
    return modules, translated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--source", choices=("auto", "rtl", "netlist"), default="auto",
                        help="auto takes the RTL, with the modules that Icarus cannot elaborate taken from Yosys, "
                             "else the synthesized netlist")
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

    # Icarus 13 cannot elaborate assignments through variable indices into packed arrays of arrays. The modules
    # that hold them are simulated as Yosys elaborates their RTL, every other module as written.
    source = None
    if args.source in ("auto", "rtl") and not args.netlist:
        files = rtl_files(Path(args.rtl_root))
        log = out_dir / "icarus_build_rtl.log"
        try:
            build(files + models + [bench], level["top"], binary, log, args.timeout)
            source = f"RTL under {args.rtl_root}"
        except CheckError:
            errors = [line for line in log.read_text(errors="replace").splitlines() if "error" in line]
            first = errors[0] if errors else "no message"
            failing = failing_files(log, files)
            print(f"four_state: Icarus cannot build the RTL ({len(errors)} errors, first {first})")
            try:
                if not failing:
                    raise CheckError("the errors name no RTL file")
                modules, translated = translate(files, failing, out_dir, args.timeout)
                kept = [path for path in files if path not in failing]
                build(kept + [translated] + models + [bench], level["top"], binary,
                      out_dir / "icarus_build_translated.log", args.timeout)
                source = f"RTL under {args.rtl_root}, with {', '.join(modules)} as Yosys elaborates them"
                print(f"four_state: {', '.join(modules)} taken from Yosys (read_slang, proc)")
            except CheckError as error:
                if args.source == "rtl":
                    raise CheckError(f"Icarus cannot build the RTL, nor with the failing modules from Yosys: {error}")
                print(f"four_state: nor with the failing modules from Yosys ({error}), "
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
