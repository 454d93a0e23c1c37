"""Streams a routed DEF to GDS and puts the kit's cell layouts in place of
the LEF abstracts. The register files have no layout in the kit and stay as
their abstracts."""

import sys

import klayout.db as db


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: gds_merge.py TECH.lyt DEF OUT.gds LEF.. -- GDS..")
    tech_path, def_path, out_path = sys.argv[1:4]
    rest = sys.argv[4:]
    split = rest.index("--")
    lef_paths, gds_paths = rest[:split], rest[split + 1:]

    tech = db.Technology()
    tech.load(tech_path)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = lef_paths
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    macros = set()
    for path in lef_paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macros.add(words[1])
    used = {layout.cell(index).name for index in top.each_child_cell()} & macros
    drawn = set()
    for path in gds_paths:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
    missing = sorted(name for name in used - drawn if not name.startswith("fakeregfile"))
    if missing:
        sys.exit("cells without a layout in the kit: " + " ".join(missing[:20]))

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in gds_paths:
        layout.read(path, merge)

    # library cells that the design does not place are dropped
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.is_top():
            cell.prune_cell()

    layout.write(out_path)
    print(f"wrote {out_path}: {len(used)} cell types under {top.name}")


if __name__ == "__main__":
    main()
