#!/usr/bin/env python3
"""Static drop of one rail in bins over the die, from sign-off's ir/NET.voltage.csv."""

import argparse
import csv
import sys

SUPPLY_V = 0.7


def read_points(path, net):
    points = []
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        wanted = {"Instance", "X location", "Y location", "Voltage"}
        if rows.fieldnames is None or not wanted <= set(rows.fieldnames):
            raise SystemExit(f"drop_map: {path} has no columns {sorted(wanted)}")
        for row in rows:
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except ValueError:
                raise SystemExit(f"drop_map: {path}:{rows.line_num}: can't read {row}")
            drop = SUPPLY_V - volts if net == "VDD" else volts
            points.append((x, y, 1000.0 * drop, row["Instance"]))
    if not points:
        raise SystemExit(f"drop_map: {path} has no points")
    return points


def table(points, width, height, columns, rows):
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop, _ in points:
        column = min(columns - 1, max(0, int(x / width * columns)))
        row = min(rows - 1, max(0, int(y / height * rows)))
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    return worst


def self_test():
    points = [(5.0, 5.0, 2.0, "a"), (15.0, 5.0, 7.5, "b"), (15.0, 15.0, 1.0, "c"), (16.0, 6.0, 3.0, "d")]
    worst = table(points, 20.0, 20.0, 2, 2)
    if worst != [[2.0, 7.5], [None, 1.0]]:
        print(f"drop_map: self-test FAIL: {worst}")
        return 1
    broken = table(points[:1] + [(5.0, 5.0, 9.0, "e")], 20.0, 20.0, 2, 2)
    if broken == [[2.0, 7.5], [None, 1.0]]:
        print("drop_map: self-test FAIL: a changed map gave the same table")
        return 1
    print("drop_map: self-test PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", nargs="?", help="ir/VDD.voltage.csv or ir/VSS.voltage.csv")
    parser.add_argument("--net", choices=("VDD", "VSS"))
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--bin", type=float, default=16.2, help="bin width in um (default 16.2)")
    parser.add_argument("--rows", type=int, default=5)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not (args.voltages and args.net and args.die):
        parser.error("give the voltage file, --net and --die")

    points = read_points(args.voltages, args.net)
    width, height = args.die
    columns = max(1, round(width / args.bin))
    worst = table(points, width, height, columns, args.rows)
    x, y, drop, instance = max(points, key=lambda point: point[2])
    print(f"{args.net}: worst {drop:.1f} mV ({100 * drop / (1000 * SUPPLY_V):.2f}%) at {instance} ({x:.2f}, {y:.2f}),"
          f" bins of {width / columns:.1f} x {height / args.rows:.1f} um, worst mV in each, north row first")
    print("y \\ x    " + " ".join(f"{width * (c + 0.5) / columns:5.0f}" for c in range(columns)))
    for row in reversed(range(args.rows)):
        cells = " ".join("    ." if value is None else f"{value:5.1f}" for value in worst[row])
        print(f"{height * (row + 0.5) / args.rows:5.1f}    {cells}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
