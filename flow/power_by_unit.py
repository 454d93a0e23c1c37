#!/usr/bin/env python3
"""Sums the sign-off power step's instance table by part of the block.

usage: power_by_unit.py INSTANCES_TSV [MACRO_MW_WINDOW MACRO_MW_BUFFER]

The table (power/instances.tsv of a sign-off run) gives each instance's
Liberty power in watts. The parts, taken in this order:
  window files       cell fakeregfile_32x46
  codeword buffers   cell fakeregfile_64x64
  clock tree         instances named clkbuf*, and every ICG cell
  echo, decoder, FFE/DFE/monitor, control
                     the other instances whose names start with the unit's
                     instance name (registers keep their names, and so do
                     the cells that the RTL places)
  other logic        the rest: gates named by synthesis, and repair buffers
The stated macro power (1.2 mW a window file and 2.0 mW a buffer unless
given) is added below the table, as the sign-off adds it.
"""
import csv
import sys

PARTS = [
    ("window files, Liberty", lambda name, cell: cell == "fakeregfile_32x46"),
    ("codeword buffers, Liberty", lambda name, cell: cell == "fakeregfile_64x64"),
    ("clock tree and clock gates", lambda name, cell: name.startswith("clkbuf") or cell.startswith("ICG")),
    ("echo canceller (u_echo)", lambda name, cell: name.startswith("u_echo")),
    ("decoder (u_decoder)", lambda name, cell: name.startswith("u_decoder")),
    ("FFE, DFE and monitor", lambda name, cell: name.startswith(("u_ffe", "u_dfe", "u_monitor"))),
    ("bridges, registers, reset, ADC capture",
     lambda name, cell: name.startswith(("u_bridge", "u_regs", "u_reset", "u_adc"))),
    ("logic without a unit in its name", lambda name, cell: True),
]


def main():
    if len(sys.argv) not in (2, 4):
        sys.exit(__doc__)
    window_mw, buffer_mw = (1.2, 2.0) if len(sys.argv) == 2 else map(float, sys.argv[2:4])
    sums = {part: 0.0 for part, _ in PARTS}
    counts = {"fakeregfile_32x46": [], "fakeregfile_64x64": []}
    rows = 0
    with open(sys.argv[1]) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for row in reader:
            name = row["instance"].replace("\\", "")
            cell = row["cell"]
            power = float(row["total_w"]) * 1e3
            rows += 1
            for part, test in PARTS:
                if test(name, cell):
                    sums[part] += power
                    break
            if cell in counts:
                counts[cell].append(power)
    if rows == 0:
        sys.exit("FAIL: the instance table is empty")
    if len(counts["fakeregfile_32x46"]) != 24 or len(counts["fakeregfile_64x64"]) != 4:
        sys.exit(f"FAIL: {len(counts['fakeregfile_32x46'])} window files and "
                 f"{len(counts['fakeregfile_64x64'])} buffers, not 24 and 4")
    table = sum(sums.values())
    stated = 24 * window_mw + 4 * buffer_mw
    for part, _ in PARTS:
        print(f"{part:40} {sums[part]:8.2f}")
    print(f"{'instance table':40} {table:8.2f}")
    print(f"{'with the stated macro power':40} {table + stated:8.2f}")
    for cell, label in (("fakeregfile_32x46", "window file"), ("fakeregfile_64x64", "codeword buffer")):
        values = counts[cell]
        print(f"{label}, Liberty: {min(values):.3f} to {max(values):.3f} mW")
    print(f"{rows} instances")


if __name__ == "__main__":
    main()
