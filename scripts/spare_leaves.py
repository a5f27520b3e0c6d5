#!/usr/bin/env python3
"""Distance from each spare flop of a routed DEF to the clock buffer that
drives its clock pin, for the run record."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    text = open(args.def_file).read()

    # PLACED CELLS
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section):
        cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # CLOCK DRIVERS OF THE SPARE FLOPS
    distances = []
    faults = []
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split(";\n"):
        pins = re.findall(r"\( (\S+) (\S+) \)", block)
        flops = [cell for cell, pin in pins if pin == "CLK" and cell.startswith("spare_")]
        if not flops:
            continue
        drivers = [cell for cell, pin in pins if pin == "Y" and cell in cells]
        for flop in flops:
            if len(drivers) != 1 or not re.match(r"BUF|CKINV|INV", cells[drivers[0]][0]):
                faults.append(flop)
                continue
            _, fx, fy = cells[flop]
            _, dx, dy = cells[drivers[0]]
            distances.append((abs(fx - dx) + abs(fy - dy)) / units)

    spares = sum(1 for name in cells if name.startswith("spare_") and re.search(r"_flop_", name))
    if faults or len(distances) != spares or not distances:
        print(f"spare_leaves: FAIL {len(faults)} spare flops without one buffer on their clock, "
              f"{len(distances)} of {spares} measured")
        return 1
    print(f"spare_leaves: {len(distances)} spare flops on clock buffers, "
          f"{sum(distances) / len(distances):.1f} um away on average, at most {max(distances):.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
