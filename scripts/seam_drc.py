"""DRC and pin contact across the seam between two abutted cores.

Cores of a row abut east edge to west edge. This check places two copies of
the final top side by side, cuts a strip of MARGIN um on either side of the
shared edge, and runs the flow's KLayout DRC deck for the kit over it. It runs
the same deck over the same strip with only the west copy and with only the
east copy. A marker of the pair that neither single copy has, by rule and
place, belongs to the seam.

It also lists every shape of either copy that touches the shared edge. Each
must meet exactly one shape of the other copy, on the same layer and over the
same span: its partner pin, stream_out_NAME on the west copy's east edge
against stream_in_NAME on the east copy's west edge. A shape that meets
nothing, meets more than one shape, meets a shape of another name, or meets
it over another span fails.

--move-pin NAME moves that pin of the layout up by --tracks tracks of its
layer before the copies are placed, to show that the check fails on a pin
that misses its partner.

Prints 'seam_drc: PASS' or 'seam_drc: FAIL' with the figures, and fails when
the deck cannot run or leaves no report.
"""
import argparse
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

BOUNDARY = (235, 0)
LABEL_DATATYPE = 2
PIN_DATATYPE = 251
DRAWING_DATATYPES = (0, PIN_DATATYPE)


def lef_pitches(path):
    """{layer name: pitch in um} from a technology LEF."""
    pitches = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["PITCH"] and layer:
                pitches[layer] = float(words[1])
            elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
                layer = None
    return pitches


def labels(layout, cell):
    """[(text, layer number, point)] of the cell's own labels."""
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != LABEL_DATATYPE:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                found.append((shape.text_string, info.layer, shape.text_pos))
    return found


def move_pin(layout, cell, name, tracks, pitches, layer_names):
    """Moves the pin NAME (its label and the drawn shapes under the label) by tracks tracks up."""
    matches = [(text, layer, point) for text, layer, point in labels(layout, cell) if text == name]
    if len(matches) != 1:
        raise ValueError(f"pin {name}: {len(matches)} labels")
    _, layer, point = matches[0]
    layer_name = layer_names.get(layer)
    if layer_name not in pitches:
        raise ValueError(f"pin {name} is on layer {layer}, whose pitch the LEF does not give")
    step = int(round(tracks * pitches[layer_name] / layout.dbu))
    moved = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer:
            continue
        for shape in list(cell.shapes(index).each()):
            if shape.is_text() and shape.text_string == name:
                shape.transform(db.Trans(0, step))
                moved += 1
            elif not shape.is_text() and info.datatype in DRAWING_DATATYPES and shape.polygon is not None \
                    and shape.polygon.inside(point):
                shape.transform(db.Trans(0, step))
                moved += 1
    if moved < 2:
        raise ValueError(f"pin {name}: moved only {moved} shapes")
    return step * layout.dbu, moved


def edge_shapes(layout, cell, x, side):
    """[(layer, datatype, box, names)] of the drawn shapes of cell (hierarchy flattened) with an edge on x.

    side 'right' takes shapes whose right edge is x, 'left' those whose left edge is x.
    """
    found = []
    box = cell.bbox()
    probe = db.Box(x - 1, box.bottom, x + 1, box.top)
    label_points = {}
    for text, layer, point in labels(layout, cell):
        label_points.setdefault(layer, []).append((text, point))
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY or info.datatype == LABEL_DATATYPE:
            continue
        shapes = cell.begin_shapes_rec_touching(index, probe)
        while not shapes.at_end():
            shape = shapes.shape()
            if not shape.is_text():
                polygon = shape.polygon.transformed(shapes.trans())
                bbox = polygon.bbox()
                if (side == "right" and bbox.right == x) or (side == "left" and bbox.left == x):
                    names = {text for text, point in label_points.get(info.layer, []) if polygon.inside(point)}
                    found.append([info.layer, info.datatype, bbox, names])
            shapes.next()
    # A drawn wire that ends on the edge short of its label takes the names of
    # the pin shapes of its layer that it overlaps.
    for shape in found:
        if shape[1] == PIN_DATATYPE:
            continue
        for other in found:
            if other[1] == PIN_DATATYPE and other[0] == shape[0] and shape[2].overlaps(other[2]):
                shape[3] |= other[3]
    return [(layer, datatype, box, sorted(names)) for layer, datatype, box, names in found]


def partner(name):
    if name.startswith("stream_out_"):
        return "stream_in_" + name[len("stream_out_"):]
    if name.startswith("stream_in_"):
        return "stream_out_" + name[len("stream_in_"):]
    return None


def pin_contacts(west, east):
    """Faults of the shapes on the shared edge: west has the west copy's east-edge shapes, east the other's."""
    faults = []
    pairs = 0

    def meets(a, b):
        return a[0] == b[0] and a[1] == b[1] and a[2].top >= b[2].bottom and b[2].top >= a[2].bottom

    for here, there, side in ((west, east, "west copy"), (east, west, "east copy")):
        for shape in here:
            layer, datatype, box, names = shape
            met = [other for other in there if meets(shape, other)]
            what = f"{side} {layer}/{datatype} {'/'.join(names) or 'unnamed'} at y {box.bottom}..{box.top}"
            if not names:
                faults.append(f"{what}: a shape without a pin name on the edge")
                continue
            if len(met) != 1:
                faults.append(f"{what}: meets {len(met)} shapes across the edge")
                continue
            other = met[0]
            if any(partner(name) not in other[3] for name in names):
                faults.append(f"{what}: meets {'/'.join(other[3]) or 'an unnamed shape'}, not its partner")
                continue
            if (other[2].bottom, other[2].top) != (box.bottom, box.top):
                faults.append(f"{what}: meets its partner over y {other[2].bottom}..{other[2].top}, not the same span")
                continue
            if side == "west copy":
                pairs += 1
    return pairs, faults


def strip(layout, core, name, offsets, box):
    """A new cell with copies of core at the x offsets (dbu), cut to box; its index."""
    holder = layout.create_cell(name + "_whole")
    for offset in offsets:
        holder.insert(db.CellInstArray(core.cell_index(), db.Trans(offset, 0)))
    index = layout.clip(holder.cell_index(), box)
    # Flat, so that every marker has the strip's own coordinates and the
    # three runs compare by place.
    layout.flatten(index, -1, True)
    layout.rename_cell(index, name)
    return index


def write_cell(layout, index, path):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.add_cell(index)
    layout.write(path, options)


def run_deck(klayout, deck, gds, report, log):
    started = time.time()
    with open(log, "w") as handle:
        status = subprocess.call([klayout, "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                                 stdout=handle, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(report):
        raise RuntimeError(f"the deck failed on {gds} (status {status}), see {log}")
    return time.time() - started


def markers(path):
    """{(rule, geometry text)} of a report database."""
    database = rdb.ReportDatabase("")
    database.load(path)
    found = set()
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        values = sorted(value.to_s() for value in item.each_value())
        found.add((rule, tuple(values)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", default="besra_tc")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--margin", type=float, default=5.0, help="um on either side of the shared edge")
    parser.add_argument("--move-pin", help="a pin to move before the copies are placed")
    parser.add_argument("--tracks", type=int, default=1)
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()
    started = time.time()
    # The deck resolves a relative report path against the layout's folder,
    # so every path it gets is absolute.
    args.build = os.path.abspath(args.build)
    args.gds = os.path.abspath(args.gds)
    args.deck = os.path.abspath(args.deck)
    os.makedirs(args.build, exist_ok=True)

    layout = db.Layout()
    layout.read(args.gds)
    core = layout.cell(args.cell)
    if core is None:
        print(f"seam_drc: FAIL {args.gds} has no cell {args.cell}")
        return 1
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None or core.shapes(boundary).is_empty():
        print(f"seam_drc: FAIL {args.cell} has no boundary shape on {BOUNDARY[0]}/{BOUNDARY[1]}")
        return 1
    outline = core.bbox_per_layer(boundary)
    width = outline.width()
    layer_names = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
    if args.move_pin:
        pitches = lef_pitches(args.tech_lef)
        distance, moved = move_pin(layout, core, args.move_pin, args.tracks, pitches, layer_names)
        print(f"moved pin {args.move_pin} up by {args.tracks} track(s), {distance:.3f} um ({moved} shapes)")

    # PINS ON THE SHARED EDGE
    west = edge_shapes(layout, core, outline.right, "right")
    # In the pair both sets lie on the shared edge; only their y spans matter.
    east = edge_shapes(layout, core, outline.left, "left")
    pairs, faults = pin_contacts(west, east)
    print(f"shared edge: {len(west)} shapes of the west copy and {len(east)} of the east copy touch it, "
          f"{pairs} partner pairs meet")
    for fault in faults[:20]:
        print(f"  fault: {fault}")
    if len(faults) > 20:
        print(f"  ... and {len(faults) - 20} more faults")

    # STRIPS
    margin = int(round(args.margin / layout.dbu))
    seam = outline.left + width
    box = db.Box(seam - margin, outline.bottom, seam + margin, outline.top)
    cells = {
        "pair": strip(layout, core, "seam_pair", (0, width), box),
        "west": strip(layout, core, "seam_west", (0,), box),
        "east": strip(layout, core, "seam_east", (width,), box),
    }
    found = {}
    times = {}
    for name, index in cells.items():
        gds = os.path.join(args.build, f"{name}.gds")
        write_cell(layout, index, gds)
        report = os.path.join(args.build, f"{name}.lyrdb")
        if os.path.exists(report):
            os.remove(report)
        try:
            times[name] = run_deck(args.klayout, args.deck, gds, report, os.path.join(args.build, f"{name}.log"))
            found[name] = markers(report)
        except Exception as error:  # a deck that cannot run fails the check
            print(f"seam_drc: FAIL {error}")
            return 1
        print(f"strip {name}: {len(found[name])} markers ({times[name]:.0f} s)")

    added = sorted(found["pair"] - found["west"] - found["east"])
    lost = sorted((found["west"] | found["east"]) - found["pair"])
    rules = {}
    for rule, _ in added:
        rules[rule] = rules.get(rule, 0) + 1
    print(f"seam markers: {len(added)} that the pair adds to the single copies"
          + (": " + ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())) if rules else ""))
    for rule, values in added[:20]:
        print(f"  {rule}: {' '.join(values)}")
    print(f"single-copy markers that the pair does not repeat: {len(lost)}")

    strip_um = f"{2 * args.margin:g} x {outline.height() * layout.dbu:g} um"
    verdict = "FAIL" if faults or added else "PASS"
    print(f"seam_drc: {verdict} {len(added)} seam markers in a {strip_um} strip, {pairs} of {len(west)} edge shapes "
          f"meet their partner, {len(faults)} pin faults ({time.time() - started:.0f} s)")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
