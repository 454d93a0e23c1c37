#!/usr/bin/env python3
"""Where the static drop lies, from the drop analysis's own tables.

Usage: ir_summary.py IR_FOLDER [FEED_TOML] [NET ...]

Reads NET.voltage.csv (each supply pin) and NET.current.csv (each segment)
and prints the drop at cells and register files, the ten worst pins, the
drop by distance from the nearest bump, and the segments with the most
current by layer pair, for the run records.
"""

import csv
import math
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

SUPPLY = 0.63


def bumps(net, feeds):
    text = Path(feeds).read_text()
    match = re.search(r"sources\.%s = \[(.*?)\n\]" % net, text, re.S)
    points = re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', match.group(1))
    return [(float(x), float(y)) for x, y in points]


def summary(folder, feeds_file, net):
    rows = list(csv.DictReader(open(folder / f"{net}.voltage.csv")))
    if not rows:
        sys.exit(f"{net}.voltage.csv has no rows")
    feeds = bumps(net, feeds_file)

    def drop(row):
        volts = float(row["Voltage"])
        return 1000 * (SUPPLY - volts if net == "VDD" else volts)

    cells = []
    macros = defaultdict(float)
    by_distance = defaultdict(list)
    for row in rows:
        value = drop(row)
        name = row["Instance"]
        if "u_macro" in name:
            macros[name] = max(macros[name], value)
            continue
        cells.append(value)
        x, y = float(row["X location"]), float(row["Y location"])
        distance = min(math.hypot(x - fx, y - fy) for fx, fy in feeds)
        by_distance[int(distance // 5) * 5].append(value)

    print(f"{net}: {len(cells)} cell pins, median {statistics.median(cells):.1f} mV, "
          f"95th percentile {sorted(cells)[int(0.95 * len(cells))]:.1f} mV, worst {max(cells):.1f} mV")
    worst = sorted(macros.items(), key=lambda item: -item[1])
    print(f"{net}: register files from {min(macros.values()):.1f} to {max(macros.values()):.1f} mV; worst:")
    for name, value in worst[:4]:
        print(f"    {value:6.1f} mV  {name}")
    print(f"{net}: cell drop by distance to the nearest feed point")
    for distance in sorted(by_distance):
        values = by_distance[distance]
        print(f"    {distance:3d} to {distance + 5:3d} um: {len(values):6d} pins, "
              f"median {statistics.median(values):5.1f} mV, worst {max(values):5.1f} mV")

    currents = defaultdict(list)
    for row in csv.DictReader(open(folder / f"{net}.current.csv")):
        pair = "-".join(sorted({row["Node0 Layer"], row["Node1 Layer"]}))
        currents[pair].append(abs(float(row["Current"])))
    print(f"{net}: segments by layer, count and largest current")
    for pair in sorted(currents, key=lambda key: -max(currents[key]))[:10]:
        values = currents[pair]
        print(f"    {pair:8s} {len(values):7d} segments, largest {1000 * max(values):7.3f} mA")


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    feeds = sys.argv[2] if len(sys.argv) > 2 else "signoff/bumps.toml"
    for net in sys.argv[3:] or ["VDD", "VSS"]:
        summary(folder, feeds, net)


if __name__ == "__main__":
    main()
