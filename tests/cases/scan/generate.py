#!/usr/bin/env python3
"""Copy a slice netlist with one scan input moved onto a flop of another chain."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scan"))
import chains  # noqa: E402


def text_name(name):
    return name + " " if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--top", default="vbw_slice")
    parser.add_argument("--chain", type=int, required=True, help="chain whose flop gets the moved scan input")
    parser.add_argument("--onto", type=int, required=True, help="chain whose flop then drives it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    tables, _ = chains.trace_design(arguments.top, [arguments.netlist], arguments.models, "*first_stage*")
    table = tables[arguments.top]
    broken = table["chains"][arguments.chain]
    other = table["chains"][arguments.onto]
    if broken["errors"] or other["errors"]:
        sys.exit("the source netlist's chains do not trace")
    position = len(broken["flops"]) // 2
    target_name = broken["flops"][position]
    driver_name = other["flops"][len(other["flops"]) // 2]

    # The middle flop of one chain takes its scan input from the middle flop of the other, so the first
    # half of its own chain drops out and the second half follows the other chain's first half.
    instances = {chains.display(instance.name): instance
                 for instance in chains.read_modules([arguments.netlist])[arguments.top].instances}
    target = instances[target_name]
    new_net = instances[driver_name].pins["QN"][0]
    old_net = target.pins["SI"][0]

    text = open(arguments.netlist).read()
    start = re.search(re.escape(target.master) + r"\s+" + re.escape(text_name(target.name)) + r"\s*\(", text)
    if not start:
        sys.exit(f"cannot find {target_name}")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    pin = re.search(r"\.SI\(\s*" + re.escape(text_name(old_net)) + r"\s*\)", statement)
    if not pin:
        sys.exit(f"cannot find the SI pin of {target_name}")
    statement = statement[:pin.start()] + f".SI({text_name(new_net)})" + statement[pin.end():]
    with open(arguments.out, "w") as file:
        file.write(text[:start.start()] + statement + text[end:])

    print(f"moved the SI pin of {target_name} (chain {arguments.chain}, flop {position + 1} of "
          f"{len(broken['flops'])}) from {chains.display(old_net)} to the QN output of {driver_name} "
          f"(chain {arguments.onto}, flop {len(other['flops']) // 2 + 1} of {len(other['flops'])})")


if __name__ == "__main__":
    main()
