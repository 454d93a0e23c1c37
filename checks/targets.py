"""The targets that the sign-off command does not measure, on a placed or
routed DEF: the SLVT share of cells, the spares' share of cell area and
their reach to every core point, and the core's aspect ratio."""

import argparse
import math
import re
import sys


def master_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(float(x) / scale, float(y) / scale, int(count), float(step) / scale)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    if not rows:
        sys.exit(f"FAIL: {path} has no rows")
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s[^;]*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        cells.append((name, master, int(x) / scale, int(y) / scale))
    if not cells:
        sys.exit(f"FAIL: {path} has no placed cells")
    return rows, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--slvt-share", type=float, default=32.0)
    parser.add_argument("--spare-share", type=float, default=2.0)
    parser.add_argument("--spare-reach", type=float, default=25.0)
    parser.add_argument("--aspect", type=float, default=1.6)
    arguments = parser.parse_args()

    sizes = master_sizes(arguments.lefs)
    rows, cells = read_def(arguments.def_path)
    failed = 0

    def judge(condition, text):
        nonlocal failed
        print(("pass: " if condition else "fail: ") + text)
        if not condition:
            failed += 1

    logic = [c for c in cells if not re.search(r"TAPCELL|FILLER|fakeregfile", c[1])]
    missing = sorted({c[1] for c in logic if c[1] not in sizes})
    if missing:
        sys.exit("FAIL: no LEF size for " + " ".join(missing[:5]))
    slvt = sum(1 for c in logic if c[1].endswith("_SL"))
    share = 100.0 * slvt / len(logic)
    judge(share <= arguments.slvt_share, f"SLVT share {share:.1f}% of {len(logic)} cells (at most {arguments.slvt_share}%)")

    area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in logic)
    spares = [c for c in logic if c[0].startswith("spare_") and not c[1].startswith("TIE")]
    spare_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in spares)
    judge(100.0 * spare_area / area >= arguments.spare_share,
          f"spares {spare_area:.1f} um2, {100.0 * spare_area / area:.2f}% of {area:.1f} um2 (at least {arguments.spare_share}%)")

    left = min(r[0] for r in rows)
    bottom = min(r[1] for r in rows)
    right = max(r[0] + r[2] * r[3] for r in rows)
    height = rows[1][1] - rows[0][1] if len(rows) > 1 else 0.27
    top = max(r[1] for r in rows) + height
    kinds = {}
    for name, master, x, y in spares:
        kind = re.sub(r"_ASAP7_75t_\w+$", "", master)
        width, tall = sizes[master]
        kinds.setdefault(kind, []).append((x + width / 2, y + tall / 2))
    judge(len(kinds) >= 8, f"{len(kinds)} spare types ({', '.join(sorted(kinds))})")
    step = 2.5
    for kind, places in sorted(kinds.items()):
        worst = 0.0
        y = bottom
        while y <= top:
            x = left
            while x <= right:
                nearest = min(math.hypot(x - px, y - py) for px, py in places)
                worst = max(worst, nearest)
                x += step
            y += step
        judge(worst <= arguments.spare_reach, f"every core point within {arguments.spare_reach} um of a {kind} ({worst:.1f} um at most)")

    aspect = (right - left) / (top - bottom)
    judge(abs(aspect - arguments.aspect) <= 0.01 * arguments.aspect,
          f"core {right - left:.3f} x {top - bottom:.3f} um, aspect {aspect:.3f} (target {arguments.aspect})")

    print("TARGETS CHECK " + ("FAILED" if failed else "PASSED"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
