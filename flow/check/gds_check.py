"""Read-back of a level's GDS against its abstract (KLayout)."""

import argparse
import re
import sys

import klayout.db as db


def outline(lef_path):
    text = open(lef_path).read()
    name = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    width, height = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M).groups()
    return name, float(width), float(height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("--empty", action="append", default=[], help="cell that may have no layout")
    parser.add_argument("--block", action="append", default=[], help="NAME=COUNT of a hardened block in the top")
    args = parser.parse_args()
    failures = 0

    def result(passed, name, text):
        nonlocal failures
        print("%-4s %-12s %s" % ("PASS" if passed else "FAIL", name, text))
        failures += 0 if passed else 1

    name, width, height = outline(args.lef)
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        result(False, "outline", "%s: top cells %s, expected %s alone" % (args.gds, " ".join(tops), name))
        return 1
    top = layout.top_cell()
    box = top.dbbox()
    result(abs(box.width() - width) < 0.002 and abs(box.height() - height) < 0.002, "outline",
           "%s: top cell %s, %.3f x %.3f um against the abstract's %.3f x %.3f um, %d cells"
           % (args.gds, name, box.width(), box.height(), width, height, layout.cells()))

    # Every cell that the top calls has a layout, but those named as empty.
    empty = sorted({layout.cell(index).name for index in top.called_cells()
                    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")})
    unexpected = [cell for cell in empty if cell not in args.empty]
    result(not unexpected, "cells", "cells without layout: %s" % (", ".join(empty) if empty else "none"))

    # Hardened blocks merged in
    for entry in args.block:
        block, count = entry.split("=")
        cell = layout.cell(block)
        placed = [instance for instance in top.each_inst() if instance.cell.name == block]
        inside = cell.hierarchy_levels() if cell else 0
        result(cell is not None and len(placed) == int(count) and not cell.is_empty() and inside > 0, "block",
               "%s placed %d times (expected %s), its own layout %d levels deep with %d instances"
               % (block, len(placed), count, inside, cell.child_instances() if cell else 0))

    print("%s gds %s: %d item(s) failed" % ("FAIL" if failures else "PASS", name, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
