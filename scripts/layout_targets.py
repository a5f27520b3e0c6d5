import argparse
import re
import sys

import netlist
from def_file import Def

SLVT_SHARE = 0.28
TILE_START = 0.58
START_TOLERANCE = 0.02          # the floorplan sets the core from the synthesized area in whole rows and sites
CHANNEL_UM = 12.0
ASPECT = (1.2, 1.4)
TILES = 8


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


class Results:
    def __init__(self):
        self.items = []

    def add(self, name, passed, text):
        self.items.append((name, passed, text))
        print(f"{name:18} {'PASS' if passed else 'FAIL'}  {text}")


# SLVT SHARE
def slvt_counts(path, top):
    module = netlist.read(path)[top]
    cells = [cell for cell, _, _ in module.instances if re.search(r"_ASAP7_75t_[A-Z]+$", cell)]
    if not cells:
        raise ValueError(f"{path}: no standard cells")
    slvt = sum(1 for cell in cells if cell.endswith("_ASAP7_75t_SL"))
    tiles = sum(1 for cell, _, _ in module.instances if cell == "besra_tile")
    return len(cells), slvt, tiles


def check_slvt(results, args):
    tile_cells, tile_slvt, _ = slvt_counts(args.tile_netlist, "besra_tile")
    top_cells, top_slvt, tiles = slvt_counts(args.top_netlist, "besra_tc")
    if tiles != TILES:
        results.add("slvt", False, f"the top holds {tiles} tiles, not {TILES}")
        return
    for name, slvt, cells in (("slvt_tile", tile_slvt, tile_cells), ("slvt_top", top_slvt, top_cells),
                              ("slvt_overall", TILES * tile_slvt + top_slvt, TILES * tile_cells + top_cells)):
        share = slvt / cells
        results.add(name, share <= SLVT_SHARE, f"{100 * share:.2f}% SLVT ({slvt} of {cells} cells, at most "
                                               f"{100 * SLVT_SHARE:.0f}%)")


# TILE UTILIZATION
def check_utilization(results, tile, synth_results):
    area = None
    with open(synth_results) as handle:
        for line in handle:
            match = re.match(r"area\s+([0-9.]+)\s*$", line)
            if match:
                area = float(match.group(1))
    if area is None:
        results.add("tile_utilization", False, f"no cell area in {synth_results}")
        return
    if not tile.rows:
        results.add("tile_utilization", False, f"{tile.path} has no rows")
        return
    x0 = min(row[1] for row in tile.rows)
    y0 = min(row[2] for row in tile.rows)
    x1 = max(row[1] + row[3] * row[5] for row in tile.rows)
    y1 = max(row[2] + (row[4] - 1) * row[6] for row in tile.rows) + 0.27
    core = (x1 - x0) * (y1 - y0)
    share = area / core
    results.add("tile_utilization", abs(share - TILE_START) <= START_TOLERANCE,
                f"{100 * share:.2f}% ({area:.1f} um2 of synthesized cells in {core:.1f} um2 of core, "
                f"start {100 * TILE_START:.0f}% within {100 * START_TOLERANCE:.0f} points)")


# CHANNELS AND OUTLINE
def check_floorplan(results, top, tile):
    width, height = tile.width(), tile.height()
    placed = [(name, location) for name, (master, location) in top.components.items() if master == "besra_tile"]
    if len(placed) != TILES or any(location is None for _, location in placed):
        results.add("channels", False, f"{len(placed)} placed tiles in {top.path}, not {TILES}")
    else:
        rows = {}
        for name, (x, y, orient) in placed:
            across, up = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
            rows.setdefault(round(y, 3), []).append((x, x + across, name))
        channels = []
        for y, row in sorted(rows.items()):
            row.sort()
            for left, right in zip(row, row[1:]):
                channels.append((right[0] - left[1], left[2], right[2]))
        if not channels:
            results.add("channels", False, "no two tiles stand side by side")
        else:
            widest = max(channels)
            narrowest = min(channels)
            results.add("channels", widest[0] <= CHANNEL_UM and narrowest[0] >= 0,
                        f"{len(channels)} channels of {narrowest[0]:.3f} to {widest[0]:.3f} um "
                        f"(widest between {widest[1]} and {widest[2]}, at most {CHANNEL_UM} um)")
    aspect = top.width() / top.height()
    results.add("aspect", ASPECT[0] <= aspect <= ASPECT[1],
                f"die {top.width():.3f} x {top.height():.3f} um, east-west over north-south {aspect:.3f} "
                f"({ASPECT[0]} to {ASPECT[1]})")


# ROUTING LAYERS
def check_layers(results, name, layout, signal_top, supply_top):
    faults = []
    wires = 0
    for net, layers in layout.net_layers.items():
        for layer, count in layers.items():
            wires += count
            level = layer_level(layer)
            if level is None or level > signal_top:
                faults.append(f"signal net {net} has wires on {layer}")
    for net, layers in layout.special_layers.items():
        for layer in layers:
            level = layer_level(layer)
            if level is None or level > supply_top:
                faults.append(f"supply net {net} has wires on {layer}")
    for pin, data in layout.pins.items():
        top_level = supply_top if data["use"] in ("POWER", "GROUND") else signal_top
        for layer, *_ in data["shapes"]:
            level = layer_level(layer)
            if level is None or level > top_level:
                faults.append(f"pin {pin} on {layer}")
    if wires == 0:
        faults.append(f"no routed signal wires in {layout.path}")
    for fault in faults[:10]:
        print(f"    {fault}")
    results.add(name, not faults, f"{wires} signal wire segments, signals up to M{signal_top}, supplies up to "
                                  f"M{supply_top}, {len(faults)} faults")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-synth", required=True, help="the tile synthesis results, with its cell area")
    args = parser.parse_args()
    results = Results()
    try:
        check_slvt(results, args)
        tile = Def(args.tile_def)
        top = Def(args.top_def)
        check_utilization(results, tile, args.tile_synth)
        check_floorplan(results, top, tile)
        check_layers(results, "layers_tile", tile, 5, 5)
        check_layers(results, "layers_top", top, 7, 9)
    except (OSError, ValueError, KeyError) as error:
        results.add("inputs", False, str(error))
    failed = [name for name, passed, _ in results.items if not passed]
    verdict = "FAIL" if failed else "PASS"
    print(f"layout_targets: {verdict} {len(results.items) - len(failed)} of {len(results.items)} targets met"
          + (f", failed: {' '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
