#!/usr/bin/env python3
"""Worst places of a sign-off static IR drop map, per supply net.

Reads ir/VDD.voltage.csv and ir/VSS.voltage.csv of a sign-off run folder (one row per supply pin:
instance, terminal, layer, x, y, voltage) and prints, for each net, the drop at the worst pins,
taking one pin per place: a pin counts as a new place only if it lies more than RADIUS um from
every place already printed, in x or in y.

    python3 flow/scripts/ir_places.py RUN_FOLDER [PLACES] [RADIUS]

The supply is 0.70 V. A missing map, or a row that can't be read, stops it with an error.
"""
import csv
import sys
from pathlib import Path

SUPPLY = 0.70


def drops(path, net):
    if not path.is_file():
        sys.exit(f"ir_places: ERROR: {path} is missing")
    rows = []
    with path.open() as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[-1].strip() != "Voltage":
            sys.exit(f"ir_places: ERROR: {path} has no Voltage column")
        for row in reader:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"ir_places: ERROR: {path}: can't read {row}")
            drop = SUPPLY - volts if net == "VDD" else volts
            rows.append((drop * 1000, x, y, row[0]))
    if not rows:
        sys.exit(f"ir_places: ERROR: {path} has no rows")
    return sorted(rows, reverse=True)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: ir_places.py RUN_FOLDER [PLACES] [RADIUS]")
    folder = Path(sys.argv[1]) / "ir"
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 3
    radius = float(sys.argv[3]) if len(sys.argv) > 3 else 5.0
    for net in ("VDD", "VSS"):
        rows = drops(folder / f"{net}.voltage.csv", net)
        places = []
        for drop, x, y, instance in rows:
            if all(abs(x - px) > radius or abs(y - py) > radius for _, px, py, _ in places):
                places.append((drop, x, y, instance))
                if len(places) == count:
                    break
        print(f"{net}: worst {rows[0][0]:.2f} mV ({rows[0][0] / SUPPLY / 10:.2f}% of {SUPPLY:.2f} V)")
        for drop, x, y, instance in places:
            print(f"    {drop:6.2f} mV at ({x:.2f}, {y:.2f}) {instance}")


if __name__ == "__main__":
    main()
