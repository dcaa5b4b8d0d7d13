#!/usr/bin/env python3
"""Scan shift check of one level in gate-level simulation."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chains as tracer  # noqa: E402

MINIMUM_COMPARED = 200

# Clock-to-output delay of the flop models, in the models' 1 ns unit. With zero-delay gates a flop
# deeper in the clock tree than its chain neighbor would otherwise take the neighbor's new value.
CLOCK_TO_OUTPUT = "0.01"

RESULT = re.compile(r"scan_shift chain (\d+) length (\d+) inverted ([01]) compared (\d+) mismatches (\d+) "
                    r"unknown (\d+) first_known (-?\d+)")
DETAIL = re.compile(r"scan_shift (mismatch|unknown) chain (\d+) shift (\d+)( expected [01])? got \S+")
DONE = re.compile(r"scan_shift done chains (\d+) shifts (\d+)")


class CheckError(Exception):
    pass


def flop_models(source, target):
    """Copy of the cell models with a clock-to-output delay on every flop and latch output."""
    text = open(source).read()
    text, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", rf"buf #({CLOCK_TO_OUTPUT}) (\1, \2);", text)
    if count == 0:
        raise CheckError(f"{source}: no flop outputs found to delay")
    with open(target, "w") as file:
        file.write(text)
    return count


def physical_cells_removed(source, target):
    """Copy of a netlist without the cells that have no pins (fill and taps)."""
    text = open(source).read()
    text, count = re.subn(r"^[ \t]*\S+[ \t]+\S+[ \t]*\(\);[ \t]*\n", "", text, flags=re.M)
    with open(target, "w") as file:
        file.write(text)
    return count


def dut_instance(table, clocks, resets):
    lines = [f"  {table['module']} dut ("]
    connections = []
    for port in table["inputs"] + table["outputs"]:
        width = table["widths"][port]
        if port in ("scan_in", "scan_out"):
            value = port
        elif port == "scan_en":
            value = "1'b1"
        elif port in clocks:
            value = "clock"
        elif port in resets:
            value = "1'b1"
        elif port in table["outputs"]:
            value = ""
        else:
            value = "1'b0" if width == 1 else "'0"
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines)


def write_bench(template, target, table, clocks, resets, shifts):
    text = open(template).read()
    chain_results = table["chains"]
    fields = {
        "CHAINS": str(len(chain_results)),
        "SHIFTS": str(shifts),
        "LENGTHS": ", ".join(str(chain["length"]) for chain in chain_results),
        "INVERTED": ", ".join(str(chain["inverted"]) for chain in chain_results),
        "DUT": dut_instance(table, clocks, resets),
    }
    for key, value in fields.items():
        if f"@{key}@" not in text:
            raise CheckError(f"{template}: no field @{key}@")
        text = text.replace(f"@{key}@", value)
    with open(target, "w") as file:
        file.write(text)


def read_log(path):
    """Per-chain results of the bench, and every line that is not one of its own."""
    results = {}
    details = []
    unparsed = []
    done = None
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise CheckError(f"no simulation log {path}")
    for line in lines:
        if not line.strip():
            continue
        match = RESULT.fullmatch(line.strip())
        if match:
            values = [int(value) for value in match.groups()]
            results[values[0]] = dict(zip(("chain", "length", "inverted", "compared", "mismatches", "unknown",
                                           "first_known"), values))
            continue
        if DETAIL.fullmatch(line.strip()):
            details.append(line.strip())
            continue
        match = DONE.fullmatch(line.strip())
        if match:
            done = (int(match.group(1)), int(match.group(2)))
            continue
        unparsed.append(line)
    return results, details, unparsed, done


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="top netlist first, then its blocks")
    parser.add_argument("--cells", required=True, help="cell models for the netlist's cell names")
    parser.add_argument("--model", action="append", default=[], help="macro models")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--first-stage", default="*first_stage*")
    parser.add_argument("--margin", type=int, default=256, help="shifts beyond the longest chain")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--time-limit", type=int, default=600)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    level = arguments.top
    failures = []
    started = time.time()
    os.makedirs(arguments.work, exist_ok=True)

    def finish(extra=None):
        if extra:
            failures.append(extra)
        seconds = time.time() - started
        if failures:
            print(f"scan {level}: FAIL in {seconds:.0f} s ({'; '.join(failures)})")
            return 1
        print(f"scan {level}: PASS in {seconds:.0f} s")
        return 0

    # Inputs
    inputs = arguments.netlist + [arguments.cells, arguments.simulator] + arguments.model
    template = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    missing = [path for path in inputs + [template] if not os.path.isfile(path)]
    if missing:
        return finish(f"missing {', '.join(missing)}")

    # Trace
    try:
        tables, order = tracer.trace_design(level, arguments.netlist, [arguments.cells] + arguments.model,
                                            arguments.first_stage)
    except tracer.NetlistError as error:
        return finish(f"trace: {error}")
    for name in order:
        for line in tracer.summary_lines(tables[name]):
            print(line)
    with open(os.path.join(arguments.work, "chains.json"), "w") as file:
        json.dump(tables, file, indent=1)
    table = tables[level]
    print(f"traced in {time.time() - started:.0f} s")

    bad_blocks = [name for name in order[:-1] if tables[name]["problems"]
                  or any(chain["errors"] for chain in tables[name]["chains"])]
    if bad_blocks:
        failures.append(f"block {', '.join(bad_blocks)} fails its own trace")
    failures.extend(table["problems"])
    for name in order:
        if tables[name]["unknown_masters"]:
            failures.append(f"no model for {', '.join(tables[name]['unknown_masters'])}")
    if len(table["chains"]) != arguments.chains:
        failures.append(f"{len(table['chains'])} chains in the netlist, {arguments.chains} expected")
    if not table["chains"]:
        return finish()
    clocks_seen = {clock.rstrip("~") for chain in table["chains"] for clock in chain["clocks"]}
    undriven = sorted(clock for clock in clocks_seen if clock not in arguments.clock)
    if undriven:
        failures.append(f"chains clocked from {', '.join(undriven)}, which the bench does not drive")
    for port in arguments.clock + arguments.reset:
        if port not in table["inputs"]:
            print(f"note: {level} has no port {port}")

    # Bench
    longest = max(chain["length"] for chain in table["chains"])
    shifts = longest + arguments.margin
    try:
        delayed = flop_models(arguments.cells, os.path.join(arguments.work, "cells.v"))
        sources = [os.path.join(arguments.work, "cells.v")]
        for index, netlist in enumerate(arguments.netlist):
            copy = os.path.join(arguments.work, f"netlist_{index}.v")
            physical_cells_removed(netlist, copy)
            sources.append(copy)
        write_bench(template, os.path.join(arguments.work, "scan_shift_tb.sv"), table, arguments.clock,
                    arguments.reset, shifts)
    except (CheckError, OSError) as error:
        return finish(f"bench: {error}")
    sources += arguments.model + [os.path.join(arguments.work, "scan_shift_tb.sv")]
    print(f"bench: {shifts} shifts, {delayed} flop outputs delayed by {CLOCK_TO_OUTPUT} ns")

    # Simulation
    log = os.path.join(arguments.work, "simulation.log")
    if os.path.exists(log):
        os.remove(log)
    command = [arguments.simulator, "scan_shift_tb", arguments.work, str(arguments.time_limit)] + sources
    status = subprocess.run(command).returncode
    if status != 0:
        failures.append(f"simulator exit {status}")
    try:
        results, details, unparsed, done = read_log(log)
    except CheckError as error:
        return finish(str(error))
    for line in unparsed[:10]:
        print(f"unparsed: {line}")
    if unparsed:
        failures.append(f"{len(unparsed)} simulation log lines not understood")
    if done is None:
        failures.append("the bench did not finish")
    elif done != (len(table["chains"]), shifts):
        failures.append(f"the bench ran {done[0]} chains and {done[1]} shifts, not {len(table['chains'])} and {shifts}")
    for line in details[:20]:
        print(line)

    # Per chain
    failed_chains = []
    for chain in table["chains"]:
        index = chain["chain"]
        result = results.get(index)
        reasons = list(chain["errors"])
        if result is None:
            reasons.append("no simulation result")
            compared = mismatches = unknown = 0
            first_known = -1
        else:
            compared, mismatches, unknown = result["compared"], result["mismatches"], result["unknown"]
            first_known = result["first_known"]
            if result["length"] != chain["length"] or result["inverted"] != chain["inverted"]:
                reasons.append("the bench was built for another trace")
            if chain["length"] == 0:
                reasons.append("no flops traced")
            if compared < MINIMUM_COMPARED:
                reasons.append(f"only {compared} shifts compared")
            if mismatches:
                reasons.append(f"{mismatches} mismatches")
            if unknown:
                reasons.append(f"{unknown} unknown outputs")
            if first_known < 0:
                reasons.append("the output never became known")
            elif first_known != chain["length"]:
                reasons.append(f"the simulation flushed after {first_known} shifts, the trace has {chain['length']} flops")
        status_word = "FAIL" if reasons else "PASS"
        if reasons:
            failed_chains.append(str(index))
        print(f"chain {index:2d} length {chain['length']:5d} inverted {chain['inverted']} "
              f"inverters {chain['inverters']:3d} clock {','.join(chain['clocks']) or '-'} compared {compared:4d} "
              f"mismatches {mismatches} unknown {unknown} flushed {first_known:5d} {status_word}"
              + "".join(f"; {reason}" for reason in reasons))
    print(f"scan flops on chains {table['on_chains']} of {table['scan_flops']} in the netlist"
          f" ({table['own_scan_flops']} in {level} itself"
          + (f", the rest in {len(table['blocks'])} blocks" if table["blocks"] else "") + ")")
    if table["on_chains"] != table["scan_flops"] and not table["problems"]:
        failures.append(f"{table['scan_flops'] - table['on_chains']} scan flops not on a chain")
    if failed_chains:
        failures.insert(0, f"chains {' '.join(failed_chains)}")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
