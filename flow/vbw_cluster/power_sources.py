#!/usr/bin/env python3
# Bump feed points of signoff/vbw_cluster.toml, from the M9 straps in the cluster grid's DEF
import re
import sys

BUMP_PITCH = 50.0
PAD_HALF = 8.0
BEGIN = "# Bump feed points, written by flow/vbw_cluster/power_sources.py from the grid stage's DEF"
END = "# End of bump feed points"


def read_def(path):
    units = None
    die = None
    straps = {"VDD": set(), "VSS": set()}
    net = None
    in_special = False
    with open(path) as text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                match = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match and net in straps and match.group(2) == match.group(4):
                    straps[net].add(int(match.group(2)))
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    return die[0] / units, die[1] / units, {net: sorted(x / units for x in xs) for net, xs in straps.items()}


def columns_of(straps):
    # The M9 straps of one bump column stand within its pad, and columns of one net 100 um apart.
    columns = []
    for strap in straps:
        if columns and strap - columns[-1][-1] <= 2 * PAD_HALF:
            columns[-1].append(strap)
        else:
            columns.append([strap])
    return columns


def main():
    def_path, toml_path = sys.argv[1], sys.argv[2]
    width, height, straps = read_def(def_path)
    rows = int(height // BUMP_PITCH)
    first_y = (height - (rows - 1) * BUMP_PITCH) / 2
    found = sorted((sum(column) / len(column), net, column)
                   for net in ("VDD", "VSS") for column in columns_of(straps[net]))
    if not found:
        sys.exit(f"{def_path}: no M9 straps")
    for (x, net, _), (next_x, next_net, _) in zip(found, found[1:]):
        if net == next_net or abs(next_x - x - BUMP_PITCH) > 0.01:
            sys.exit(f"bump columns at x {x:.3f} ({net}) and {next_x:.3f} ({next_net}) are not alternate on a {BUMP_PITCH:.0f} um pitch")
    if found[0][0] < PAD_HALF or found[-1][0] > width - PAD_HALF:
        sys.exit(f"a bump pad leaves the die ({found[0][0]:.3f} to {found[-1][0]:.3f} um in {width:.3f} um)")
    columns = len(found)
    points = {"VDD": [], "VSS": []}
    # Each bump feeds the M9 straps of its net under its 16 um pad, at the bump's row.
    for x, net, under in found:
        for row in range(rows):
            y = first_y + row * BUMP_PITCH
            points[net].extend(f'["M9", {strap:.3f}, {y:.3f}]' for strap in under)
    block = [BEGIN]
    block.append(f"# {columns} columns by {rows} rows of bumps on a {BUMP_PITCH:.0f} um pitch, die {width:.3f} x {height:.3f} um")
    for net in ("VDD", "VSS"):
        block.append(f"sources.{net} = [")
        block.extend(f"  {point}," for point in points[net])
        block.append("]")
    block.append(END)
    text = open(toml_path).read()
    start = text.find(BEGIN)
    stop = text.find(END)
    if start < 0 or stop < 0:
        sys.exit(f"{toml_path}: no bump feed point block")
    text = text[:start] + "\n".join(block) + text[stop + len(END):]
    open(toml_path, "w").write(text)
    print(f"{columns} x {rows} bumps, {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points")


main()
