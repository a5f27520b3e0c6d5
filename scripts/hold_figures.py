"""Before-and-after figures of the hold padding, for the tile, the top and the
whole core (eight tiles and the top), from two build folders that each hold
both levels' whole sign-off runs and the idle-power check.

For each build folder it reads:
  signoff/besra_tile and signoff/besra_tc: layout/final.def (hold buffers by
      path class, with scripts/hold_buffers.py), power/instances.tsv (leakage
      of the standard cells and of the hold buffers at TT, as sign-off's
      power check computed it; the banks and tiles are left out), and
      report.json (cells, cell area, workload power at TT with the tiles and
      banks, setup and hold slack of func mode at SS and FF);
  checks/idle_power.log: idle power and full-load power of the whole core at
      TT, from the idle-power check.
A figure that cannot be read stops the script with an error; none is left
blank or taken as zero.
"""
import argparse
import collections
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_buffers  # noqa: E402

PHYSICAL = hold_buffers.PHYSICAL


def level_figures(signoff, lefs):
    report = json.load(open(os.path.join(signoff, "report.json")))
    figures = report["figures"]
    components, nets = hold_buffers.read_def(os.path.join(signoff, "layout", "final.def"))
    netlist = hold_buffers.Netlist(components, nets, hold_buffers.read_lef_directions(lefs))
    total, counts, _examples = hold_buffers.classify(netlist, ["hold", "hold_cost"])
    pattern = hold_buffers.hold_pattern(["hold", "hold_cost"])
    macros = set(master for (master, _pin) in netlist.directions)
    leakage = 0.0
    hold_leakage = 0.0
    rows = 0
    with open(os.path.join(signoff, "power", "instances.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            # Standard cells only: the banks' leakage is their model's
            # estimate, and the tiles' is counted in the tile's own run.
            if row["cell"] in macros:
                continue
            value = float(row["leakage_w"])
            leakage += value
            if pattern.match(row["instance"]):
                hold_leakage += value
    if rows == 0:
        raise ValueError(f"{signoff}: power/instances.tsv holds no instance")
    cells = [name for name, master in components.items()
             if master not in macros and not master.startswith(PHYSICAL)]
    out = {
        "cells": len(cells),
        "cell area, um2": figures["cell_area_um2"],
        "hold buffers": total,
        "classes": counts,
        "standard-cell leakage at TT, uW": 1e6 * leakage,
        "of it in hold buffers, uW": 1e6 * hold_leakage,
        "workload power at TT, mW": figures["power_mw"],
    }
    for corner in ("SS", "FF"):
        for side in ("setup", "hold"):
            key = f"{side}_slack_func_{corner}_ns"
            if key not in figures:
                raise ValueError(f"{signoff}: report.json has no figure {key}")
            out[f"{side} slack, func {corner}, ps"] = 1e3 * figures[key]
    return out


def idle_figures(path):
    text = open(path).read()
    found = re.search(r"^idle_power: PASS idle ([\d.]+) mW is ([\d.]+)% of full load ([\d.]+) mW", text, re.M)
    if not found:
        raise ValueError(f"{path}: no passing idle_power line")
    return float(found.group(3)), float(found.group(1))


def build_figures(build, lefs, tiles):
    tile = level_figures(os.path.join(build, "signoff", "besra_tile"), lefs)
    top = level_figures(os.path.join(build, "signoff", "besra_tc"), lefs)
    full, idle = idle_figures(os.path.join(build, "checks", "idle_power.log"))
    core = {}
    for key in ("cells", "cell area, um2", "hold buffers", "standard-cell leakage at TT, uW", "of it in hold buffers, uW"):
        core[key] = tiles * tile[key] + top[key]
    core["classes"] = collections.Counter()
    for name, count in tile["classes"].items():
        core["classes"][f"tile: {name}"] += tiles * count
    for name, count in top["classes"].items():
        core["classes"][f"top: {name}"] += count
    core["standard-cell leakage of 1,024 cores at TT, mW"] = 1024 * core["standard-cell leakage at TT, uW"] / 1e3
    core["full-load power at TT, mW"] = full
    core["idle power at TT, mW"] = idle
    return {"tile": tile, "top": top, "core": core}


def number(value):
    if isinstance(value, int):
        return f"{value:,}"
    return f"{value:,.1f}" if abs(value) >= 10 else f"{value:.2f}"


def table(title, before, after, labels):
    rows = []
    keys = [key for key in before if key != "classes"]
    for key in keys:
        rows.append((key, number(before[key]), number(after[key])))
    names = sorted(set(before["classes"]) | set(after["classes"]),
                   key=lambda name: -(before["classes"].get(name, 0) + after["classes"].get(name, 0)))
    for name in names:
        rows.append((f"  hold buffers, {name}", number(before["classes"].get(name, 0)),
                     number(after["classes"].get(name, 0))))
    widths = [max(len(row[i]) for row in rows + [(title,) + tuple(labels)]) for i in range(3)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip((title,) + tuple(labels), widths)), rule]
    for row in rows:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="build folder of the earlier layouts")
    parser.add_argument("--after", required=True, help="build folder of the new layouts")
    parser.add_argument("--labels", nargs=2, default=["Before", "After"])
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs, for their pin directions")
    parser.add_argument("--tiles", type=int, default=8)
    args = parser.parse_args()
    before = build_figures(args.before, args.lef, args.tiles)
    after = build_figures(args.after, args.lef, args.tiles)
    print("Generated by scripts/hold_figures.py.")
    for level, title in (("tile", "Tile (besra_tile)"), ("top", "Top (besra_tc)"),
                         ("core", f"Whole core ({args.tiles} tiles and the top)")):
        print()
        print(table(title, before[level], after[level], args.labels))
    return 0


if __name__ == "__main__":
    sys.exit(main())
