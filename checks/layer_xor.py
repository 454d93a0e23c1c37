"""Layer-by-layer XOR of a metal-only respin's GDS against the GDS it was
made from. Differences may lie only on the routing metals and vias."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTING = re.compile(r"^(M[1-9]|V[1-9])(\.PIN|\.LABEL)?$")


def routing_layers(tech_path):
    """GDS layer and datatype of each routing metal and via, from the layer
    map that streams the DEF's wires, vias and pins."""
    root = ElementTree.parse(tech_path).getroot()
    text = root.findtext("reader-options/lefdef/layer-map") or ""
    entries = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        sys.exit(f"FAIL: no layer map in {tech_path}")
    layers = {}
    for name, layer, datatype in entries:
        if ROUTING.match(name):
            layers[(int(layer), int(datatype))] = name
    if not any(name.startswith("M") for name in layers.values()) or \
            not any(name.startswith("V") for name in layers.values()):
        sys.exit(f"FAIL: the layer map of {tech_path} names no routing metal or via")
    return layers


def layer_names(tech_path):
    """Names of the drawn layers from the properties file beside the
    technology, where there is one."""
    root = ElementTree.parse(tech_path).getroot()
    properties = root.findtext("layer-properties_file")
    names = {}
    if not properties:
        return names
    path = os.path.join(os.path.dirname(tech_path), properties)
    if not os.path.exists(path):
        return names
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        match = re.match(r"(\d+)/(\d+)", source)
        if match:
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
            names[(int(match.group(1)), int(match.group(2)))] = label.strip()
    return names


def read(path):
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        sys.exit(f"FAIL: {path} is missing or empty")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL: {path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_index(layout, key):
    index = layout.find_layer(db.LayerInfo(*key))
    if index is None:
        index = layout.insert_layer(db.LayerInfo(*key))
    return index


def texts(layout, top, index):
    found = set()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    arguments = parser.parse_args()

    started = time.time()
    routing = routing_layers(arguments.tech)
    names = layer_names(arguments.tech)
    reference, reference_top = read(arguments.reference)
    candidate, candidate_top = read(arguments.candidate)
    if abs(reference.dbu - candidate.dbu) > 1e-12:
        sys.exit(f"FAIL: database units differ ({reference.dbu} and {candidate.dbu})")
    if reference_top.name != candidate_top.name:
        sys.exit(f"FAIL: top cells differ ({reference_top.name} and {candidate_top.name})")

    keys = sorted({(info.layer, info.datatype) for layout in (reference, candidate)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})

    # XOR in tiles, each tile clipped, on all layers in one pass
    processor = db.TilingProcessor()
    processor.dbu = reference.dbu
    processor.tile_size(arguments.tile, arguments.tile)
    processor.threads = arguments.threads
    results = {}
    statements = []
    for number, key in enumerate(keys):
        processor.input(f"a{number}", reference_top.begin_shapes_rec(layer_index(reference, key)))
        processor.input(f"b{number}", candidate_top.begin_shapes_rec(layer_index(candidate, key)))
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        statements.append(f"_output(x{number}, a{number} ^ b{number}, true)")
    processor.queue(";\n".join(statements))
    processor.execute("layer XOR")

    rows = []
    failures = []
    for key in keys:
        difference = results[key].merged()
        area = difference.area() * reference.dbu * reference.dbu
        count = difference.count()
        text_changes = len(texts(reference, reference_top, layer_index(reference, key)) ^
                           texts(candidate, candidate_top, layer_index(candidate, key)))
        kind = "routing" if key in routing else "base"
        name = routing.get(key) or names.get(key, "")
        rows.append((key, name, kind, area, count, text_changes))
        if kind == "base" and (count or text_changes):
            box = difference.bbox()
            where = ""
            if count:
                where = (f" around ({box.left * reference.dbu:.3f}, {box.bottom * reference.dbu:.3f})"
                         f" to ({box.right * reference.dbu:.3f}, {box.top * reference.dbu:.3f}) um")
            failures.append(f"fail: base layer {key[0]}/{key[1]} ({name or 'unnamed'}) differs by "
                            f"{area:.4f} um2 in {count} polygons and {text_changes} texts{where}")

    lines = [f"reference {arguments.reference}", f"candidate {arguments.candidate}",
             f"tiles of {arguments.tile:g} um, {arguments.threads} threads, {time.time() - started:.0f} s", "",
             f"{'layer':<9} {'name':<16} {'kind':<8} {'area um2':>12} {'polygons':>9} {'texts':>6}"]
    for key, name, kind, area, count, text_changes in rows:
        lines.append(f"{key[0]}/{key[1]:<{8 - len(str(key[0]))}} {name[:16]:<16} {kind:<8} "
                     f"{area:>12.4f} {count:>9} {text_changes:>6}")
    changed = [row for row in rows if row[4] or row[5]]
    lines.append("")
    lines.append(f"layers that differ: {', '.join(f'{r[0][0]}/{r[0][1]}' for r in changed) or 'none'}")
    lines.extend(failures)
    lines.append("LAYER XOR " + ("FAILED" if failures else "PASSED"))
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
