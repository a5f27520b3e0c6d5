"""Hold slack at FF of every top end whose worst hold path starts in a tile,
timed through the tile's Liberty view and in the flat design, side by side."""
import argparse
import os
import statistics
import subprocess
import sys
import time


def run_session(side, environment, log_path):
    with open(log_path, "w") as log:
        status = subprocess.run(["sta", "-no_splash", "-threads", str(environment["VIEW_THREADS"]), "-exit",
                                 os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_hold_ends.tcl")],
                                stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0:
        raise RuntimeError(f"{side} session failed (status {status}, see {log_path})")


def read_ends(path):
    ends = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}: unparsed line {line.strip()!r}")
            ends[fields[0]] = (float(fields[1]), fields[2])
    if not ends:
        raise ValueError(f"{path} holds no end")
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's sign-off output")
    parser.add_argument("--tile", required=True, help="the tile's sign-off output")
    parser.add_argument("--tile-views", required=True, help="folder of besra_tile_ff.lib")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.build, exist_ok=True)
    environment = dict(os.environ, FLAT_TOP=args.top, FLAT_TILE=args.tile, FLAT_BUILD=args.build,
                       VIEW_LIB=os.path.join(args.tile_views, "besra_tile_ff.lib"), VIEW_THREADS=str(args.threads))
    view_path = os.path.join(args.build, "view.tsv")
    flat_path = os.path.join(args.build, "flat.tsv")
    try:
        for path in (view_path, flat_path):
            if os.path.exists(path):
                os.remove(path)
        run_session("view", dict(environment, VIEW_SIDE="view", VIEW_OUT=view_path),
                    os.path.join(args.build, "view.log"))
        run_session("flat", dict(environment, VIEW_SIDE="flat", VIEW_OUT=flat_path, VIEW_ENDS=view_path),
                    os.path.join(args.build, "flat.log"))
        view = read_ends(view_path)
        flat = read_ends(flat_path)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"view_hold_ends: FAIL {error}")
        return 1
    missing = sorted(set(view) - set(flat))
    if missing:
        print(f"view_hold_ends: FAIL {len(missing)} ends have no flat figure, first {missing[0]}")
        return 1

    differences = sorted(((view[end][0] - flat[end][0], end) for end in view), reverse=True)
    print(f"{'end':48} {'view':>8} {'flat':>8} {'view-flat':>10}  flat startpoint")
    for difference, end in differences[:10]:
        print(f"{end:48} {view[end][0]:8.1f} {flat[end][0]:8.1f} {difference:+10.1f}  {flat[end][1]}")
    median = statistics.median(difference for difference, _ in differences)
    print(f"view_hold_ends: {len(differences)} ends, view minus flat from {differences[-1][0]:+.1f} to "
          f"{differences[0][0]:+.1f} ps (median {median:+.1f}), worst slack view {min(v[0] for v in view.values()):.1f} "
          f"flat {min(f[0] for f in flat.values()):.1f} ps, {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
