#!/usr/bin/env python3
"""The DRC windows that hold spare cells, as column,row lines for
scripts/drc_windows.py --need, from a level's spares report
(reports/spares.txt: cluster kind instance cell x y region, in um)."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spares")
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    args = parser.parse_args()

    windows = set()
    spares = 0
    for line in open(args.spares):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 7:
            print(f"spare_windows: FAIL unparsed line: {line.strip()}", file=sys.stderr)
            return 1
        x, y = float(fields[4]), float(fields[5])
        column = min(args.columns - 1, int(x / (args.width / args.columns)))
        row = min(args.rows - 1, int(y / (args.height / args.rows)))
        windows.add((column, row))
        spares += 1
    if not spares:
        print("spare_windows: FAIL no spare in the report", file=sys.stderr)
        return 1
    print(f"# {len(windows)} windows hold the {spares} spare cells of {args.spares}")
    for column, row in sorted(windows, key=lambda window: (window[1], window[0])):
        print(f"{column},{row}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
