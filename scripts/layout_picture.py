import argparse
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# STYLES
# Each layer is laid over the ones before it, with its share of every pixel's
# area times the gain as opacity. Frames are drawn last at full opacity.
STYLES = [
    ("cells_block", "#4a5a78", 1.0),
    ("cells_top", "#d0406a", 1.0),
    ("macro", "#a08a40", 1.0),
    ("straps", "#808080", 0.3),
    ("M1", "#d0d0d0", 1.0),
    ("M2", "#4f7cff", 1.0),
    ("M3", "#5fd35f", 1.0),
    ("M4", "#f39c38", 1.0),
    ("M5", "#e86ee8", 1.0),
    ("M6", "#56d4e9", 1.0),
    ("M7", "#f0e442", 1.0),
]
FRAMES = [
    ("die", "#909090", 1),
    ("macro", "#ffd54a", 2),
    ("block", "#ffffff", 2),
]


def kit_layers(tech_file):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    layers = {}
    for line in config.layer_map.to_string().splitlines():
        match = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", line)
        if match:
            layers[match[1]] = (int(match[2]), int(match[3]))
    return layers


def macro_outlines(lef_files):
    outlines = {}
    for lef_file in lef_files:
        lef = db.Layout()
        options = db.LoadLayoutOptions()
        options.lefdef_config.produce_cell_outlines = True
        options.lefdef_config.cell_outline_layer = "OUTLINE"
        lef.read(lef_file, options)
        outline = lef.find_layer(db.LayerInfo("OUTLINE"))
        for cell in lef.each_cell():
            if outline is not None and not cell.shapes(outline).is_empty():
                outlines[cell.name] = db.Region(cell.shapes(outline)).transformed(db.CplxTrans(lef.dbu))
    return outlines


def source_layer(layout, layers, name):
    if name not in layers:
        sys.exit(f"layout_picture: layer {name} is not in the layer map")
    return layout.find_layer(*layers[name])


def own_region(cell, layer_index):
    # Every shape is judged by its own box, not merged with the wires it touches.
    region = db.Region() if layer_index is None else db.Region(cell.shapes(layer_index))
    region.merged_semantics = False
    return region


def hairlines(region, width):
    # A strap becomes a line of the given width along its middle.
    lines = db.Region()
    for polygon in region.each():
        box = polygon.bbox()
        center = box.center()
        if box.width() >= box.height():
            lines.insert(db.Box(box.left, center.y - width // 2, box.right, center.y + width // 2))
        else:
            lines.insert(db.Box(center.x - width // 2, box.bottom, center.x + width // 2, box.top))
    return lines


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\0" + row.tobytes() for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a routed GDS as a PNG, with cells, macros and signal "
                                     "routing apart and the supply straps thin or hidden.")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro whose GDS cell may be empty")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--strap-width", type=float, default=0.1, help="narrowest supply strap in um")
    parser.add_argument("--rail-length", type=float, default=2.0, help="shortest row rail piece in um")
    parser.add_argument("--routing-gain", type=float, default=1.0, help="opacity of the wires per unit of coverage")
    parser.add_argument("--straps", choices=["thin", "hidden"], default="thin")
    parser.add_argument("--physical-cells", default=r"^(FILLER|DECAP|TAPCELL)",
                        help="pattern of the fill, decap and tap cells left undrawn")
    args = parser.parse_args()

    # LAYOUT
    layers = kit_layers(args.tech)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    boundary = source_layer(layout, layers, "BOUNDARY")
    die_area = source_layer(layout, layers, "DIEAREA")
    routing = {name: source_layer(layout, layers, name) for name in ROUTING_LAYERS}
    outlines = macro_outlines(args.lef)
    physical = re.compile(args.physical_cells)

    picture = {}
    for name in [style[0] for style in STYLES] + ["die", "block"]:
        picture[name] = layout.layer(db.LayerInfo(1000 + len(picture), 0, name))

    box = top.bbox()
    pixel = -(-box.width() // args.width)
    height = -(-box.height() // pixel)
    strap_width = round(args.strap_width / layout.dbu)
    rail_length = round(args.rail_length / layout.dbu)

    # MACROS
    for cell in layout.each_cell():
        if cell.name in outlines:
            cell.shapes(picture["macro"]).insert(outlines[cell.name].transformed(db.ICplxTrans(1.0 / layout.dbu)))

    # TOP AND HARD BLOCKS
    # A layout without hard blocks is itself drawn as one.
    blocks = [cell for cell in layout.each_cell() if not cell.is_leaf() and cell.name not in outlines]
    flat = len(blocks) == 1
    for cell in blocks:
        is_top = cell.cell_index() == top.cell_index()

        die = own_region(cell, die_area)
        if die.is_empty():
            die = db.Region(cell.bbox())
        cell.shapes(picture["die" if is_top and not flat else "block"]).insert(die)

        cells = db.Region()
        for instance in cell.each_inst():
            child = instance.cell
            if not child.is_leaf() or boundary is None or child.shapes(boundary).is_empty():
                continue
            if physical.search(child.name):
                continue
            outline = db.Region(child.shapes(boundary)).bbox()
            for trans in instance.cell_inst.each_cplx_trans():
                cells.insert(outline.transformed(trans))
        cell.shapes(picture["cells_top" if is_top and not flat else "cells_block"]).insert(cells.merged())

        # The rails along the row edges lie on M1 and M2 alike, a pixel apart
        # at this scale, so both copies are left out.
        rails = own_region(cell, routing["M1"]).with_bbox_width(rail_length, None, False)
        rails = rails.with_bbox_height(0, strap_width, False)
        straps = db.Region()
        for name, layer_index in routing.items():
            region = own_region(cell, layer_index)
            straps += region.with_bbox_min(strap_width, None, False)
            cell.shapes(picture[name]).insert(region.with_bbox_min(strap_width, None, True) - rails)
        if args.straps == "thin":
            cell.shapes(picture["straps"]).insert(hairlines(straps, pixel))

    if all(db.Region(top.begin_shapes_rec(picture[name])).is_empty() for name in routing):
        sys.exit(f"layout_picture: no signal wires on {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]} in {args.gds}")

    # COVERAGE
    def coverage(region):
        region.merge()
        grid = region.rasterize(box.p1, db.Vector(pixel, pixel), args.width, height)
        return numpy.clip(numpy.array(grid)[::-1] / pixel**2, 0.0, 1.0)

    def color(text):
        return numpy.array([int(text[index:index + 2], 16) for index in (1, 3, 5)]) / 255.0

    image = numpy.zeros((height, args.width, 3))
    for name, fill, gain in STYLES:
        if name in routing:
            gain *= args.routing_gain
        opacity = numpy.clip(gain * coverage(db.Region(top.begin_shapes_rec(picture[name]))), 0.0, 1.0)
        image = image * (1.0 - opacity[..., None]) + color(fill) * opacity[..., None]

    # FRAMES
    for name, line, width in FRAMES:
        outline = db.Region(top.begin_shapes_rec(picture[name]))
        frame = outline - outline.sized(-width * pixel)
        opacity = coverage(frame)
        image = image * (1.0 - opacity[..., None]) + color(line) * opacity[..., None]

    write_png(args.png, (image * 255.0 + 0.5).astype(numpy.uint8))


if __name__ == "__main__":
    main()
