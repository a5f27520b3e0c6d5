import argparse
import json
import re
import sys


# Drop on each rail from the sign-off report's ir check, in percent of the
# supply: {net: percent}, or a reason why there is none.
def rail_drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"cannot read {path}: {error}"
    check = report.get("checks", {}).get("ir")
    if check is None:
        return None, f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})"
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if not match:
            return None, f"{path}: {name} gives no drop: {item.get('text', '')!r}"
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        return None, f"{path}: the ir check ({check.get('status')}) gives no drop for any rail"
    return drops, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="the tile's report.json")
    parser.add_argument("--top", required=True, help="the top's report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply on each rail")
    args = parser.parse_args()

    tile, tile_reason = rail_drops(args.tile)
    top, top_reason = rail_drops(args.top)
    if tile is None or top is None:
        print(f"ir_drop: FAIL {'; '.join(reason for reason in (tile_reason, top_reason) if reason)}")
        return 1

    faults = []
    worst = None
    print(f"{'rail':8} {'tile %':>8} {'top %':>8} {'sum %':>8} {'limit %':>8}")
    for rail in sorted(set(tile) | set(top)):
        if rail not in tile or rail not in top:
            faults.append(f"{rail} is analysed in only one level")
            continue
        total = tile[rail] + top[rail]
        print(f"{rail:8} {tile[rail]:8.3f} {top[rail]:8.3f} {total:8.3f} {args.limit:8.3f}")
        if total > args.limit:
            faults.append(f"{rail} drops {total:.3f}% across both levels, over {args.limit}%")
        if worst is None or total > worst[1]:
            worst = (rail, total)
    for fault in faults:
        print(fault)
    verdict = "FAIL" if faults or worst is None else "PASS"
    figure = f"worst {worst[0]} {worst[1]:.3f}% of the supply (limit {args.limit}%)" if worst else "no rail in both levels"
    print(f"ir_drop: {verdict} {figure}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
