"""Draws the supply grid of a GDS as a PNG: M9, M8 and the M4 supply pins of
the register files, over the whole die or a window of it.

Usage: grid_picture.py GDS PNG [X0 Y0 X1 Y1]
"""

import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer, name, colour, stipple
LAYERS = [
    ((40, 0), "M4", 0x808080, 0),
    ((80, 0), "M8", 0xd05020, 0),
    ((85, 0), "V8", 0x000000, 0),
    ((90, 0), "M9", 0x2060c0, 5),
]


def main():
    if len(sys.argv) not in (3, 7):
        sys.exit(__doc__)
    gds_path, png_path = sys.argv[1], sys.argv[2]
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(gds_path, True)
    view.clear_layers()
    for (layer, datatype), name, colour, stipple in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = stipple
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    if len(sys.argv) == 7:
        x0, y0, x1, y1 = (float(value) for value in sys.argv[3:7])
        view.zoom_box(db.DBox(x0, y0, x1, y1))
    else:
        view.zoom_fit()
    view.save_image(png_path, 960, 620)


if __name__ == "__main__":
    main()
