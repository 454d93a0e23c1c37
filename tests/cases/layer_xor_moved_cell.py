"""Writes a copy of a routed GDS in which the logic cell nearest the die
centre is moved 0.5 um to the east, off the poly pitch, so that its base
layers no longer match."""

import sys

import klayout.db as db

SHIFT_UM = 0.5


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layer_xor_moved_cell.py GDS COPY")
    source, copy = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    centre = top.bbox().center()

    best = None
    for instance in top.each_inst():
        name = instance.cell.name
        if "_ASAP7_75t_" not in name or name.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        distance = instance.bbox().center().distance(centre)
        if best is None or distance < best[0]:
            best = (distance, instance)
    if best is None:
        sys.exit(f"no standard cell in {source}")

    instance = best[1]
    before = instance.bbox()
    instance.transform(db.Trans(db.Vector(round(SHIFT_UM / layout.dbu), 0)))
    layout.write(copy)
    print(f"moved {instance.cell.name} at ({before.left * layout.dbu:.3f}, {before.bottom * layout.dbu:.3f}) um "
          f"by {SHIFT_UM} um east")


if __name__ == "__main__":
    main()
