#!/usr/bin/env python3
"""Compare the routing of two DEFs of one design layer by layer: for each
layer, how many nets have other wires or vias there, and, for the layers
named, which nets and whether the ECO touched them."""
import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def routing(path):
    """Net name -> layer -> sorted tuple of shapes, from the NETS section."""
    nets = {}
    with open(path) as handle:
        inside = False
        name = None
        statement = []
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"-\s+(\S+)", text)
            if not match:
                continue
            name = match.group(1)
            layers = defaultdict(list)
            for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
                words = part.split()
                if not words:
                    continue
                layer = words[0]
                shape = " ".join(words[1:]).split("+")[0].strip().rstrip(";").strip()
                points = POINT.findall(shape)
                rest = POINT.sub("", shape).split()
                via = rest[-1] if rest else ""
                layers[layer].append((tuple(points), via))
                if via:
                    layers["via:" + via].append(tuple(points[-1:]))
            nets[name] = {layer: tuple(sorted(shapes)) for layer, shapes in layers.items()}
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the ECO's start DEF")
    parser.add_argument("--final", required=True, help="the ECO's final DEF")
    parser.add_argument("--touched", help="the ECO's touched nets, one a line")
    parser.add_argument("--list", nargs="*", default=[], help="layers whose changed nets are listed")
    args = parser.parse_args()

    start = routing(args.start)
    final = routing(args.final)
    if not start or not final:
        print("eco_layers: FAIL no routed nets read")
        return 1
    touched = set()
    if args.touched:
        touched = {line.strip() for line in open(args.touched) if line.strip()}

    changed = defaultdict(set)
    for name in set(start) | set(final):
        before = start.get(name, {})
        after = final.get(name, {})
        for layer in set(before) | set(after):
            if before.get(layer) != after.get(layer):
                changed[layer].add(name)

    layers = sorted({layer for net in list(start.values()) + list(final.values()) for layer in net})
    print(f"eco_layers: {len(start)} routed nets at the start, {len(final)} at the end")
    for layer in layers:
        print(f"layer {layer}: {len(changed[layer])} nets changed")
    for layer in args.list:
        names = sorted(changed[layer])
        inside = [name for name in names if name in touched]
        print(f"layer {layer}: {len(names)} nets changed, {len(inside)} of them touched by the ECO")
        for name in names:
            print(f"  {layer} {name} {'touched' if name in touched else 'not touched'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
