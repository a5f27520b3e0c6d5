"""Which windows of a die the sign-off command's DRC runs drew.

Each run leaves one GDS for each window it checked (drc/window*.gds in its
output folder), clipped from the layout with whole shapes. A window is named
by the column and row of the die's grid (COLUMNS x ROWS) that holds the mean
centre of its shapes, the boundary layer left out. Prints each run's windows
and the union, and fails when a run folder holds no window.

With --def each window of the grid is also classed by what lies under it: a
tile, the band between the two tile rows, a channel between the tiles of a
row, or an edge strip between the tiles and the die edge. A window with any
of the top's own area under it takes the top's kind with the most area there,
and only a window wholly over tiles is a tile window.
"""
import argparse
import glob
import math
import re
import sys

import klayout.db as db

from def_file import Def

BOUNDARY_LAYER = 235
CELL_SCALE = 1.0  # um, both sides of a shape counted as cell-scale
TILE_MASTER = "besra_tile"
TOP_KINDS = ("band", "channel", "edge strip")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")


def window_of(path, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = top.dbbox()
    total_x = total_y = count = 0
    cell_scale = db.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            continue
        for shape in top.shapes(index).each():
            shape_box = shape.dbbox()
            centre = shape_box.center()
            total_x += centre.x
            total_y += centre.y
            count += 1
            if shape_box.width() < CELL_SCALE and shape_box.height() < CELL_SCALE:
                cell_scale += shape_box
    if count == 0:
        raise ValueError(f"{path}: no shapes")
    column = min(columns - 1, int((total_x / count - box.left) / (box.width() / columns)))
    row = min(rows - 1, int((total_y / count - box.bottom) / (box.height() / rows)))

    # The cell-scale shapes span the window and the whole shapes that cross its edges by about 1.4 um, so
    # their centre finds a window that stands mostly over a bank, where long wires pull the mean aside.
    by_cells = None
    if not cell_scale.empty():
        by_cells = (min(columns - 1, int((cell_scale.center().x - box.left) / (box.width() / columns))),
                    min(rows - 1, int((cell_scale.center().y - box.bottom) / (box.height() / rows))))
    return (column, row), box, by_cells


def read_masters(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        found = 0
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise ValueError(f"{path}: macro {name} has no SIZE")
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
            found += 1
        if not found:
            raise ValueError(f"{path}: no MACRO read")
    return masters


def placed_boxes(layout, masters):
    """(name, master, box in DEF units) of every component."""
    boxes = []
    for name, (master, location) in layout.components.items():
        if master not in masters:
            raise ValueError(f"{layout.path}: master {master} of {name} is in no LEF given")
        if location is None:
            raise ValueError(f"{layout.path}: {name} is not placed")
        width, height, _ = masters[master]
        x, y, orient = location
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        left, bottom = round(x * layout.units), round(y * layout.units)
        boxes.append((name, master, db.Box(left, bottom, left + round(width * layout.units),
                                           bottom + round(height * layout.units))))
    return boxes


def floorplan(layout, boxes):
    """Regions of the tiles and of each kind of the top's own area, in DEF units."""
    tiles = [box for _, master, box in boxes if master == TILE_MASTER]
    if not tiles:
        raise ValueError(f"{layout.path}: no instance of {TILE_MASTER}")
    rows = {}
    for box in tiles:
        rows.setdefault(box.bottom, []).append(box)
    if len(rows) != 2:
        raise ValueError(f"{layout.path}: tiles stand in {len(rows)} rows, not two")
    south, north = (sorted(rows[bottom], key=lambda box: box.left) for bottom in sorted(rows))
    band_bottom = max(box.top for box in south)
    band_top = min(box.bottom for box in north)
    if band_top <= band_bottom:
        raise ValueError(f"{layout.path}: the tile rows overlap")
    die = db.Box(*(round(value * layout.units) for value in layout.die))
    regions = {"tile": db.Region(tiles)}
    regions["band"] = db.Region(db.Box(die.left, band_bottom, die.right, band_top))
    regions["channel"] = db.Region()
    for row in (south, north):
        bottom = min(box.bottom for box in row)
        top = max(box.top for box in row)
        for west, east in zip(row, row[1:]):
            if east.left < west.right:
                raise ValueError(f"{layout.path}: tiles overlap at x = {east.left / layout.units}")
            if east.left > west.right:
                regions["channel"].insert(db.Box(west.right, bottom, east.left, top))
    regions["edge strip"] = db.Region(die) - regions["tile"] - regions["band"] - regions["channel"]
    return die, regions


def classify(args, files_read):
    layout = Def(args.layout)
    masters = read_masters(args.lef)
    boxes = placed_boxes(layout, masters)
    die, regions = floorplan(layout, boxes)
    units = layout.units
    drawn = set()
    for path, box, window, by_cells in files_read:
        if (round(box.left * units), round(box.bottom * units), round(box.right * units), round(box.top * units)) != \
                (die.left, die.bottom, die.right, die.top):
            raise ValueError(f"{path}: die {box} differs from the DEF's")
        if by_cells and by_cells != window:
            print(f"drc_windows: {path} is window {window[0]},{window[1]} by its mean shape centre and "
                  f"{by_cells[0]},{by_cells[1]} by its cell-scale shapes, which the classes take")
        drawn.add(by_cells or window)
    column_width = die.width() / args.columns
    row_height = die.height() / args.rows

    # TOP'S OWN CELLS PER WINDOW
    cells = {}
    for _, master, box in boxes:
        if master == TILE_MASTER:
            continue
        kind = masters[master][2]
        slot = 2 if kind in PHYSICAL_CLASSES else 1 if kind.startswith("BLOCK") else 0
        first_column = max(0, math.floor((box.left - die.left) / column_width))
        last_column = min(args.columns - 1, math.ceil((box.right - die.left) / column_width) - 1)
        first_row = max(0, math.floor((box.bottom - die.bottom) / row_height))
        last_row = min(args.rows - 1, math.ceil((box.top - die.bottom) / row_height) - 1)
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                cells.setdefault((column, row), [0, 0, 0])[slot] += 1

    # CLASS PER WINDOW
    classes = {}
    window_boxes = {}
    for column in range(args.columns):
        for row in range(args.rows):
            window = db.Box(round(die.left + column * column_width), round(die.bottom + row * row_height),
                            round(die.left + (column + 1) * column_width), round(die.bottom + (row + 1) * row_height))
            under = db.Region(window)
            areas = {kind: (regions[kind] & under).area() for kind in TOP_KINDS}
            if any(areas.values()):
                classes[(column, row)] = max(TOP_KINDS, key=lambda kind: (areas[kind], -TOP_KINDS.index(kind)))
            else:
                classes[(column, row)] = "tile"
            window_boxes[(column, row)] = window

    print(f"drc_windows: classes of the {args.columns * args.rows} windows under {args.layout}; a window with any "
          "of the top's own area takes the top's kind with most area under it")
    print(f"{'class':<12}{'windows':>9}{'drawn':>7}{'never':>7}")
    for kind in ("tile",) + TOP_KINDS:
        members = [window for window, name in classes.items() if name == kind]
        hit = sum(1 for window in members if window in drawn)
        print(f"{kind:<12}{len(members):>9}{hit:>7}{len(members) - hit:>7}")
    print(f"{'all':<12}{len(classes):>9}{len(drawn):>7}{len(classes) - len(drawn):>7}")

    never = [window for window in sorted(classes, key=lambda window: (window[1], window[0]))
             if window not in drawn and classes[window] != "tile" and window in cells]
    print(f"drc_windows: {len(never)} windows never drawn hold the top's own cells "
          "(column,row, box in um, class, cells, banks, fill and tap cells)")
    for column, row in never:
        box = window_boxes[(column, row)]
        logic, banks, physical = cells[(column, row)]
        print(f"  {column},{row}  {box.left / units:.3f} {box.bottom / units:.3f} {box.right / units:.3f} "
              f"{box.top / units:.3f}  {classes[(column, row)]}  {logic}  {banks}  {physical}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--map", action="store_true",
                        help="also print the grid, north row first: how many runs drew each window (9 for 9 or more), '.' for none")
    parser.add_argument("--def", dest="layout",
                        help="also class every window by what lies under it (tile, band, channel or edge strip), "
                             f"from this DEF's die area and {TILE_MASTER} instances")
    parser.add_argument("--lef", action="append", default=[],
                        help="with --def, a LEF giving the SIZE of masters in the DEF; every master needs one")
    parser.add_argument("--need", help="windows that must be drawn, column,row one a line (# starts a comment)")
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs with a DRC check")
    args = parser.parse_args()
    if args.layout and not args.lef:
        print("drc_windows: FAIL --def needs the LEF files of its masters (--lef)")
        return 1
    union = set()
    drawn = {}
    files_read = []
    for run in args.runs:
        files = sorted(glob.glob(f"{run}/drc/window*.gds"))
        if not files:
            print(f"drc_windows: FAIL {run} holds no window GDS")
            return 1
        windows = set()
        for path in files:
            window, box, by_cells = window_of(path, args.columns, args.rows)
            windows.add(window)
            files_read.append((path, box, window, by_cells))
        for window in windows:
            drawn[window] = drawn.get(window, 0) + 1
        union |= windows
        print(f"{run}: {len(files)} window files, {len(windows)} windows")
    total = args.columns * args.rows
    missing = [(c, r) for c in range(args.columns) for r in range(args.rows) if (c, r) not in union]
    print(f"drc_windows: {len(union)} of {total} windows drawn by the union")
    if args.map:
        for row in reversed(range(args.rows)):
            print("".join(str(min(drawn[(c, row)], 9)) if (c, row) in drawn else "." for c in range(args.columns)))
    if missing and len(missing) <= 40:
        print("not drawn: " + " ".join(f"{c},{r}" for c, r in missing))
    if args.need:
        needed = set()
        for line in open(args.need):
            line = line.split("#")[0].strip()
            if line:
                column, row = (int(value) for value in line.split(","))
                needed.add((column, row))
        left = sorted(needed - union)
        print(f"drc_windows: {len(needed) - len(left)} of {len(needed)} needed windows drawn")
        if left:
            print("needed, not drawn: " + " ".join(f"{c},{r}" for c, r in left))
    if args.layout:
        try:
            classify(args, files_read)
        except (OSError, ValueError) as error:
            print(f"drc_windows: FAIL {error}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
