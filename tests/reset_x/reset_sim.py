#!/usr/bin/env python3
"""Four-state reset simulation in Icarus Verilog of the scan netlists of both levels, or of one revision's routed netlists."""

import argparse
import re
import sys
import threading
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan_shift"))

import gate_sim
from gate_sim import ROOT, CheckError

BENCH = ROOT / "tests/reset_x/reset_x_tb.sv"
PACKAGE = ROOT / "rtl/mld_pkg.sv"
LEVELS = ("mld_port", "mld_top")
TIMEOUT_S = 900


def run_level(level, models, no_reset, rev, outcome):
    try:
        work = ROOT / "build" / ("reset_x" if rev is None else f"reset_x_{rev}") / level
        netlist, _, skipped = gate_sim.copy_netlist(level, work, rev)
        gate_sim.print_physical(level, skipped)
        netlists = [netlist]
        defines = []
        if level == "mld_top":
            netlist, _, skipped = gate_sim.copy_netlist("mld_port", work, rev)
            gate_sim.print_physical("mld_top, its mld_port", skipped)
            netlists.insert(0, netlist)
            defines = ["-DRESET_TOP"]

        binary = work / "reset_x.vvp"
        command = ["iverilog", "-g2012", *defines, "-o", binary, PACKAGE, BENCH, *models, *netlists]
        stale = gate_sim.build_needed(binary, command, [PACKAGE, BENCH, *models, *netlists])
        if stale:
            gate_sim.finish(gate_sim.start(command, work / "build.log"), "iverilog", work / "build.log", TIMEOUT_S)
            stale[0].write_text(stale[1])

        log = work / ("no_reset.log" if no_reset else "reset.log")
        plusargs = ["+no_reset"] if no_reset else []
        gate_sim.finish(gate_sim.start(["vvp", "-n", binary, *plusargs], log), "vvp", log, TIMEOUT_S)
        outcome[level] = log
    except Exception as error:
        outcome[level] = error


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=LEVELS, action="append", help="default: both")
    parser.add_argument("--no-reset", action="store_true",
                        help="hold both resets high throughout, to see the check fail")
    parser.add_argument("--rev", choices=("a", "b"),
                        help="the routed netlists build/LEVEL-REV/final.v (default: the scan netlists)")
    options = parser.parse_args()
    levels = options.level or list(LEVELS)

    try:
        gate_sim.require_tools("yosys", "iverilog", "vvp")
        models = gate_sim.cell_models()
    except CheckError as error:
        print(f"reset-sim: FAIL, {error}")
        return 1

    outcome = {}
    workers = [threading.Thread(target=run_level, args=(level, models, options.no_reset, options.rev, outcome)) for level in levels]
    for worker in workers:
        worker.start()
    for worker in workers:
        worker.join()

    failures = []
    outputs = 0
    for level in levels:
        log = outcome[level]
        if isinstance(log, Exception):
            print(f"{level}: could not run: {log}")
            failures.append(f"{level} did not run")
            continue
        verdict = gate_sim.last_line(log, "reset-x bench:")
        if verdict is None or not re.search(r"\bpass$", verdict):
            failures.append(level)
        for line in log.read_text().splitlines():
            if re.match(r"^reset-x bench: (core_rst_n|apb_rst_n|resets) ", line) or re.match(r"^\w+: (known|unknown) ", line):
                print(f"{level}: {line.removeprefix('reset-x bench: ')}")
            if re.match(r"^\w+: known in all ", line):
                outputs += 1
        if verdict is None:
            print(f"{level}: the run ended without a verdict, see {log.relative_to(ROOT)}")
        else:
            print(f"{level}: {verdict.removeprefix('reset-x bench: ')}")

    netlists = "" if options.rev is None else f", routed netlists of revision {options.rev}"
    if failures:
        print(f"reset-sim: FAIL{netlists} ({', '.join(failures)})")
        return 1
    print(f"reset-sim: {outputs} control outputs on {len(levels)} level{'s' if len(levels) > 1 else ''} known after reset{netlists}, all pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
