#!/usr/bin/env python3
"""Scan shift simulation of the scan-inserted netlists of both levels, or of one revision's routed netlists."""

import argparse
import re
import shutil
import sys
import threading
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gate_sim
import scan_chains
from gate_sim import ROOT, CheckError

BENCH = ROOT / "tests/scan_shift/scan_shift_tb.sv"
HIERARCHY = ROOT / "tests/scan_shift/hierarchy.vlt"
LEVELS = ("mld_port", "mld_top")
# --break swaps two SI pins in the middle of this chain of the level's own netlist
BROKEN_CHAIN = {"mld_port": 1, "mld_top": 4}
TIMEOUT_S = 900


def trace(level, work, models, broken, rev):
    netlist, report, skipped = gate_sim.copy_netlist(level, work, rev)
    gate_sim.print_physical(level, skipped)
    directions = scan_chains.read_pin_directions(models)
    children = {}
    child_reports = {}
    netlists = [netlist]
    if level == "mld_top":
        port_netlist, port_report, port_skipped = gate_sim.copy_netlist("mld_port", work, rev)
        gate_sim.print_physical("mld_top, its mld_port", port_skipped)
        port = scan_chains.load_level(port_netlist, directions)
        if port.errors:
            raise CheckError("mld_port chains are broken, so the top's cannot be traced")
        children["mld_port"] = port
        child_reports["mld_port"] = scan_chains.read_report(port_report)
        netlists.insert(0, port_netlist)

    traced = scan_chains.load_level(netlist, directions, children)
    if broken:
        chain = BROKEN_CHAIN[level]
        if chain in traced.errors:
            raise CheckError(f"{level} chain {chain} is already broken")
        names = scan_chains.break_chain(netlist, traced, chain, netlist)
        print(f"{level}: deliberate fault, SI pins of {names[0]} and {names[1]} swapped (chain {chain})")
        traced = scan_chains.load_level(netlist, directions, children)

    results, flops = scan_chains.check_level(traced, report, child_reports)
    on_chains = sum(result["length"] or 0 for result in results)
    level_faults = []
    if not traced.errors and on_chains != flops:
        level_faults.append(f"only {on_chains} on chains")
    plusargs = []
    for result in results:
        # The bench compares at the flow's length, so a chain that lost or gained a flop fails there too.
        plusargs += [f"+chain{result['chain']}_length={result['expected']}", f"+chain{result['chain']}_invert={result['invert']}"]
    return netlists, results, flops, level_faults, plusargs


def simulate_icarus(work, models, netlists, plusargs):
    binary = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", binary, BENCH, *models, *netlists]
    stale = gate_sim.build_needed(binary, command, [BENCH, *models, *netlists])
    if stale:
        gate_sim.finish(gate_sim.start(command, work / "build.log"), "iverilog", work / "build.log", TIMEOUT_S)
        stale[0].write_text(stale[1])
    log = work / "shift_four_state.log"
    gate_sim.finish(gate_sim.start(["vvp", "-n", binary, *plusargs], log), "vvp", log, TIMEOUT_S)
    return [("four-state, Icarus", log)]


# Verilator is two-state, so the run is repeated from two start states: an output that depends
# on the start state shows as a mismatch in one of them.
def simulate_verilator(work, models, netlists, plusargs, jobs):
    objects = work / "obj"
    binary = objects / "scan_shift"
    verilate = [
        "verilator", "--main", "--exe", "--timing", "--hierarchical", "--top-module", "scan_shift_tb",
        "-DSCAN_TOP", "-Wno-fatal", "--timescale", "1ns/1ps", "--x-initial", "unique",
        "--Mdir", objects, "-o", "scan_shift", HIERARCHY, BENCH, *models, *netlists,
    ]
    stale = gate_sim.build_needed(binary, verilate, [HIERARCHY, BENCH, *models, *netlists])
    if stale:
        # Verilator's parallel build can verilate the partition twice at once into one folder,
        # so the models are verilated one after the other and only the C++ is built in parallel.
        shutil.rmtree(objects, ignore_errors=True)
        gate_sim.finish(gate_sim.start(verilate, work / "verilate.log"), "verilator", work / "verilate.log", TIMEOUT_S)
        compile_command = ["make", "-C", objects, "-j", jobs, "-f", "Vscan_shift_tb.mk"]
        gate_sim.finish(gate_sim.start(compile_command, work / "build.log"), "C++ build", work / "build.log", TIMEOUT_S)
        stale[0].write_text(stale[1])
    runs = []
    starts = {
        "ones": ["+verilator+rand+reset+1"],
        "random": ["+verilator+rand+reset+2", "+verilator+seed+5", "+seed=2"],
    }
    for name, options in starts.items():
        log = work / f"shift_{name}_start.log"
        gate_sim.finish(gate_sim.start([binary, *plusargs, *options], log), "scan_shift", log, TIMEOUT_S)
        runs.append((f"two-state from a {name} start, Verilator", log))
    return runs


def judge(level, results, flops, level_faults, runs):
    chain_line = re.compile(r"^chain (\d+): (.*)$")
    failures = []
    outcome = {result["chain"]: list(result["faults"]) for result in results}
    for what, log in runs:
        summary = gate_sim.last_line(log, "scan-shift bench:")
        if summary is None:
            raise CheckError(f"{level}: the {what} run ended without a verdict, see {log.relative_to(ROOT)}")
        print(f"{level} ({what}): {summary.removeprefix('scan-shift bench: ')}")
        seen = set()
        for line in log.read_text().splitlines():
            match = chain_line.match(line)
            if match:
                seen.add(int(match.group(1)))
                if not line.endswith("pass"):
                    outcome[int(match.group(1))].append(f"{what}: {match.group(2)}")
        for chain in outcome:
            if chain not in seen:
                outcome[chain].append(f"{what}: no result")

    print(f"{level}: {flops} scan flops" + (f", {'; '.join(level_faults)}" if level_faults else ", all on chains"))
    print(f"  {'chain':<6}{'flops':>6}{'report':>8}  {'inverts':<8}{'clock':<10}{'route':<36}result")
    for result in results:
        hops = result["hops"]
        route = f"{hops[0]} to {hops[-1]} ({len(hops)} partitions)" if hops else "own flops"
        length = result["length"] if result["length"] is not None else "-"
        inverts = "-" if result["length"] is None else ("yes" if result["invert"] else "no")
        faults = outcome[result["chain"]]
        print(f"  {result['chain']:<6}{length:>6}{result['expected']:>8}  {inverts:<8}{','.join(result['clocks']) or '-':<10}"
              f"{route:<36}{'pass' if not faults else 'FAIL'}")
        for fault in faults:
            print(f"        {fault}")
        if faults:
            failures.append(f"{level} chain {result['chain']}")
    if level_faults:
        failures.append(f"{level} flops off the chains")
    return failures


def run_level(level, models, broken, rev, jobs, outcome):
    try:
        folder = "scan_shift" if rev is None else f"scan_shift_{rev}"
        work = ROOT / "build" / folder / (level + ("-broken" if broken else ""))
        netlists, results, flops, level_faults, plusargs = trace(level, work, models, broken, rev)
        if level == "mld_port":
            runs = simulate_icarus(work, models, netlists, plusargs)
        else:
            runs = simulate_verilator(work, models, netlists, plusargs, jobs)
        outcome[level] = (results, flops, level_faults, runs)
    except Exception as error:
        outcome[level] = error


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=LEVELS, action="append", help="default: both")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="simulate copies with one chain broken, to see the check fail")
    parser.add_argument("--rev", choices=("a", "b"),
                        help="the routed netlists build/LEVEL-REV/final.v (default: the scan netlists)")
    parser.add_argument("--jobs", type=int, default=4, help="processes in all (default: 4)")
    options = parser.parse_args()
    levels = options.level or list(LEVELS)

    try:
        gate_sim.require_tools("yosys", "iverilog", "vvp", "verilator", "make")
        models = gate_sim.cell_models()
    except CheckError as error:
        print(f"scan-sim: FAIL, {error}")
        return 1

    # The four-state run takes one core while Verilator builds the top on the others.
    outcome = {}
    jobs = max(1, options.jobs - 1 if len(levels) > 1 else options.jobs)
    workers = [threading.Thread(target=run_level, args=(level, models, options.broken, options.rev, jobs, outcome))
               for level in levels]
    for worker in workers:
        worker.start()
    for worker in workers:
        worker.join()

    failures = []
    chains = 0
    for level in levels:
        if isinstance(outcome[level], Exception):
            print(f"{level}: could not run: {outcome[level]}")
            failures.append(f"{level} did not run")
            continue
        results, flops, level_faults, runs = outcome[level]
        chains += len(results)
        try:
            failures += judge(level, results, flops, level_faults, runs)
        except CheckError as error:
            print(f"{level}: {error}")
            failures.append(f"{level} did not finish")

    netlists = "" if options.rev is None else f" of the routed netlists of revision {options.rev}"
    if failures:
        print(f"scan-sim: FAIL, {chains} chains{netlists} checked ({', '.join(failures)})")
        return 1
    print(f"scan-sim: {chains} chains{netlists}, all pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
