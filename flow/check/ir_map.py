#!/usr/bin/env python3
"""Static IR map of one supply net, scaled from the sign-off run's pin voltages"""

import csv
import sys

BIN_UM = 2.0


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 128), (0, 192, 255), (0, 200, 0), (255, 230, 0), (230, 0, 0)]
    position = max(0.0, min(1.0, fraction)) * (len(stops) - 1)
    low = int(position)
    high = min(low + 1, len(stops) - 1)
    part = position - low
    return tuple(round(a + (b - a) * part) for a, b in zip(stops[low], stops[high]))


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: ir_map.py VOLTAGE_CSV NET NOMINAL_V SCALE OUT_PPM OUT_TXT")
    path, net, nominal, scale, out_ppm, out_txt = sys.argv[1:]
    nominal = float(nominal)
    scale = float(scale)

    # Pin voltages
    # Static drop is linear in the current, so each pin's drop is scaled to the asked power.
    points = []
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        needed = {"X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            sys.exit(f"ir_map: {path} lacks the columns {sorted(needed)}")
        for row in reader:
            x = float(row["X location"])
            y = float(row["Y location"])
            voltage = float(row["Voltage"])
            drop = (nominal - voltage) if net == "VDD" else voltage
            points.append((x, y, drop * scale))
    if not points:
        sys.exit(f"ir_map: {path} holds no pin voltage")

    # Bins
    # Each bin shows its largest drop, and bins without a supply pin stay black.
    width = max(x for x, _, _ in points)
    height = max(y for _, y, _ in points)
    columns = int(width / BIN_UM) + 1
    rows = int(height / BIN_UM) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column = int(x / BIN_UM)
        row = rows - 1 - int(y / BIN_UM)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    largest = max(drop for _, _, drop in points)
    where = max(points, key=lambda point: point[2])

    # Picture
    with open(out_ppm, "wb") as file:
        file.write(f"P6 {columns} {rows} 255\n".encode())
        for line in worst:
            for drop in line:
                pixel = (0, 0, 0) if drop is None else colour(drop / largest if largest > 0 else 0.0)
                file.write(bytes(pixel))

    # Figures
    with open(out_txt, "w") as file:
        file.write(f"{net}: {len(points)} supply pins from {path}\n")
        file.write(f"drop scaled by {scale} from the sign-off run's power, nominal {nominal} V\n")
        file.write(f"largest drop {largest * 1000:.2f} mV ({100 * largest / nominal:.3f}%) at "
                   f"({where[0]:.2f}, {where[1]:.2f}) um\n")
        file.write(f"map {columns} x {rows} bins of {BIN_UM} um, red at {largest * 1000:.2f} mV\n")


if __name__ == "__main__":
    main()
