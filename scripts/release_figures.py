"""Figures of two releases side by side, from two build folders that each
hold both levels' whole sign-off runs and the project's checks.

Besides what scripts/hold_figures.py reads (cells, cell area, hold buffers by
class, leakage, workload and idle power, slack of each level), it reads from
checks/: scan_shift.log (the longest chain), flat_timing.log (the flat
design's worst setup and hold of each mode and corner), clock_insertion.log
(insertion delay and skew of each clock) and liberty_ports.log (the largest
difference of a view against its layout, at a transition of 0 and in use).
A figure that cannot be read stops the script with an error.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_figures  # noqa: E402


def read(path):
    if not os.path.exists(path):
        raise ValueError(f"{path} is missing")
    return open(path).read()


def search(pattern, text, path):
    found = re.search(pattern, text, re.M)
    if not found:
        raise ValueError(f"{path}: no line matches {pattern!r}")
    return found


def check_figures(build):
    checks = os.path.join(build, "checks")
    out = {}

    path = os.path.join(checks, "scan_shift.log")
    found = search(r"^scan_shift: PASS .* longest (\d+)", read(path), path)
    out["longest scan chain, flops"] = int(found.group(1))
    out["shift cycles a pattern"] = int(found.group(1))

    path = os.path.join(checks, "flat_timing.log")
    text = read(path)
    search(r"^flat_timing: PASS", text, path)
    worst = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 7 and fields[0] in ("func", "scan_shift") and fields[1] in ("SS", "FF") \
                and re.fullmatch(r"-?\d+", fields[2]) and re.fullmatch(r"-?[\d.]+", fields[3]):
            for side, column in (("setup", 3), ("hold", 5)):
                key = f"flat {side} slack, {fields[0]} {fields[1]}, ps"
                value = float(fields[column])
                worst[key] = min(worst.get(key, value), value)
        if line.strip().startswith("clk_core to clk_fabric"):
            break
    if len(worst) != 8:
        raise ValueError(f"{path}: {len(worst)} of 8 flat slack figures read")
    out.update(sorted(worst.items()))

    path = os.path.join(checks, "clock_insertion.log")
    found = search(r"^clock_insertion: PASS clk_core insertion ([\d.]+) ps skew ([\d.]+) ps, "
                   r"clk_fabric insertion ([\d.]+) ps skew ([\d.]+) ps", read(path), path)
    out["clk_core insertion delay, ps"] = float(found.group(1))
    out["clk_core skew, ps"] = float(found.group(2))
    out["clk_fabric insertion delay, ps"] = float(found.group(3))
    out["clk_fabric skew, ps"] = float(found.group(4))

    path = os.path.join(checks, "liberty_ports.log")
    text = read(path)
    # The check compared the views in use from release 1.3 on; before, it
    # gave one figure, at a transition of 0.
    both = re.search(r"^liberty_ports: PASS at a transition of 0 largest ([-+][\d.]+) ps .*"
                     r"in use largest ([-+][\d.]+) ps", text, re.M)
    if both:
        out["largest Liberty difference at a transition of 0, ps"] = float(both.group(1))
        out["largest Liberty difference in use, ps"] = float(both.group(2))
    else:
        found = search(r"^liberty_ports: PASS largest difference ([-+][\d.]+) ps", text, path)
        out["largest Liberty difference at a transition of 0, ps"] = float(found.group(1))
        out["largest Liberty difference in use, ps"] = None
    return out


def level_rows(figures, level):
    rows = {}
    for key in ("cells", "cell area, um2", "hold buffers"):
        rows[key] = figures[level][key]
    for corner in ("SS", "FF"):
        for side in ("setup", "hold"):
            key = f"{side} slack, func {corner}, ps"
            rows[key] = figures[level][key]
    return rows


def number(value):
    if value is None:
        return "not measured"
    return hold_figures.number(value)


def table(title, before, after, labels):
    rows = [(key, number(before.get(key)), number(after.get(key))) for key in before]
    widths = [max(len(row[i]) for row in rows + [(title,) + tuple(labels)]) for i in range(3)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip((title,) + tuple(labels), widths)), rule]
    for row in rows:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--labels", nargs=2, default=["Before", "After"])
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs, for their pin directions")
    parser.add_argument("--tiles", type=int, default=8)
    args = parser.parse_args()
    try:
        sides = []
        for build in (args.before, args.after):
            figures = hold_figures.build_figures(build, args.lef, args.tiles)
            sides.append((figures, check_figures(build)))
    except (OSError, ValueError, KeyError) as error:
        print(f"release_figures: FAIL {error}")
        return 1
    (before, before_checks), (after, after_checks) = sides
    print("Generated by scripts/release_figures.py.")
    for level, title in (("tile", "Tile (besra_tile)"), ("top", "Top (besra_tc)")):
        print()
        print(table(title, level_rows(before, level), level_rows(after, level), args.labels))
    core_keys = ("full-load power at TT, mW", "idle power at TT, mW", "standard-cell leakage of 1,024 cores at TT, mW")
    print()
    whole_before = dict(before_checks, **{key: before["core"][key] for key in core_keys})
    whole_after = dict(after_checks, **{key: after["core"][key] for key in core_keys})
    whole_before["workload power of the top at TT, mW"] = before["top"]["workload power at TT, mW"]
    whole_after["workload power of the top at TT, mW"] = after["top"]["workload power at TT, mW"]
    print(table("Whole core", whole_before, whole_after, args.labels))
    for level, title in (("tile", "Tile"), ("top", "Top"), ("core", "Whole core")):
        print()
        print(hold_figures.table(f"{title}, hold buffers by class", {"classes": before[level]["classes"]},
                                 {"classes": after[level]["classes"]}, args.labels))
    return 0


if __name__ == "__main__":
    sys.exit(main())
