"""Which windows of a die the sign-off command's DRC runs drew.

Each run leaves one GDS for each window it checked (drc/window*.gds in its
output folder), clipped from the layout with whole shapes. A window is named
by the column and row of the die's grid (COLUMNS x ROWS) that holds the mean
centre of its shapes, the boundary layer left out. Prints each run's windows
and the union, and fails when a run folder holds no window.
"""
import argparse
import glob
import sys

import klayout.db as db

BOUNDARY_LAYER = 235


def window_of(path, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = top.dbbox()
    total_x = total_y = count = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            continue
        for shape in top.shapes(index).each():
            centre = shape.dbbox().center()
            total_x += centre.x
            total_y += centre.y
            count += 1
    if count == 0:
        raise ValueError(f"{path}: no shapes")
    column = min(columns - 1, int((total_x / count - box.left) / (box.width() / columns)))
    row = min(rows - 1, int((total_y / count - box.bottom) / (box.height() / rows)))
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--map", action="store_true",
                        help="also print the grid, north row first: how many runs drew each window (9 for 9 or more), '.' for none")
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs with a DRC check")
    args = parser.parse_args()
    union = set()
    drawn = {}
    for run in args.runs:
        files = sorted(glob.glob(f"{run}/drc/window*.gds"))
        if not files:
            print(f"drc_windows: FAIL {run} holds no window GDS")
            return 1
        windows = {window_of(path, args.columns, args.rows) for path in files}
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
