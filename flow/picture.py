"""Draws a placed or routed DEF as a PNG, one colour for each unit."""

import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_echo.g_slice", "dense slices", 0x2f7ed8),
    ("u_echo.g_window", "windows", 0x8bbc21),
    ("u_echo", "echo root and history", 0x0d233a),
    ("u_ffe", "FFE", 0xf28f43),
    ("u_dfe", "DFE", 0xc42525),
    ("u_decoder", "decoder", 0x910000),
    ("u_", "control", 0x77a1e5),
    ("spare", "spares", 0xffff00),
]


def unit_of(name):
    name = name.replace("\\", "")
    for prefix, _, _ in UNITS:
        if name.startswith(prefix) or (prefix == "spare" and "spare" in name):
            return prefix
    return None


def read_def(path):
    scale = 1000.0
    die = None
    cells = []
    macros = []
    sizes = {}
    component = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as stream:
        text = stream.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text)
    die = [int(value) / scale for value in box.groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for line in section.split(";"):
        match = component.match(line.replace("\n", " "))
        if match:
            name, master, x, y, _ = match.groups()
            cells.append((name, master, int(x) / scale, int(y) / scale))
    return die, cells


def master_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    lef_paths = sys.argv[3:]
    sizes = master_sizes(lef_paths)
    die, cells = read_def(def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rxdsp")
    layers = {}
    for index, (prefix, _, _) in enumerate(UNITS):
        layers[prefix] = layout.layer(index + 1, 0)
    other = layout.layer(20, 0)
    macro = layout.layer(21, 0)
    outline = layout.layer(22, 0)

    top.shapes(outline).insert(db.DBox(die[0], die[1], die[2], die[3]))
    for name, master, x, y in cells:
        width, height = sizes.get(master, (0.0, 0.0))
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith("fakeregfile"):
            top.shapes(macro).insert(box)
            continue
        if "TAPCELL" in master or "TIE" in master or "FILLER" in master:
            continue
        unit = unit_of(name)
        top.shapes(layers[unit] if unit else other).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "rxdsp"
    for prefix, label, colour in UNITS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(prefix) + 1}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.name = label
        view.insert_layer(view.end_layers(), properties)
    for source, colour, pattern in (("20/0@1", 0xbbbbbb, 0), ("21/0@1", 0x404040, 5), ("22/0@1", 0x000000, 1)):
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = colour
        properties.frame_color = 0x000000 if source != "20/0@1" else colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 960, 620)


if __name__ == "__main__":
    main()
