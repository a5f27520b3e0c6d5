import argparse
import os
import shutil
import subprocess
import sys
import time

MODES = ("func", "scan_shift")
TOLERANCE_PS = 0.01


def run_sessions(sessions, jobs):
    """Runs {name: (environment, log)} as sta sessions, at most jobs at a time; the names that failed."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sdc.tcl")
    running = {}
    waiting = list(sessions)
    failed = []
    while waiting or running:
        while waiting and len(running) < jobs:
            name = waiting.pop(0)
            environment, log_path = sessions[name]
            log = open(log_path, "w")
            running[name] = (subprocess.Popen(["sta", "-no_splash", "-threads", "1", "-exit", script],
                                              stdout=log, stderr=subprocess.STDOUT, env=environment), log)
        for name, (process, log) in list(running.items()):
            if process.poll() is not None:
                log.close()
                if process.returncode != 0 or not os.path.exists(sessions[name][0]["HANDOFF_OUT"]):
                    failed.append(name)
                del running[name]
        time.sleep(1)
    return failed


def read_slacks(path):
    """{port: (setup, hold)} in ps, None where no path passes, and the design's worst pair."""
    ports = {}
    design = None
    with open(path) as handle:
        for line in handle:
            kind, name, setup, hold = line.rstrip("\n").split("\t")
            values = tuple(None if value == "-" else float(value) for value in (setup, hold))
            if kind == "design":
                design = values
            else:
                ports[name] = values
    if design is None or not ports:
        raise ValueError(f"{path} holds no slacks")
    return ports, design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's sign-off output, with layout and parasitics")
    parser.add_argument("--tile-views", required=True, help="folder of the tile's Liberty views")
    parser.add_argument("--out", required=True, help="folder that receives besra_tc_MODE.sdc")
    parser.add_argument("--build", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--compare-only", action="store_true", help="compare the files already in --out")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.build, exist_ok=True)
    os.makedirs(args.out, exist_ok=True)
    common = dict(os.environ, HANDOFF_TOP=args.top, HANDOFF_TILE_VIEWS=args.tile_views,
                  HANDOFF_CORNER=args.corner, FLAT_BUILD=args.build)

    # STANDALONE CONSTRAINTS
    written = {mode: os.path.join(args.out, f"besra_tc_{mode}.sdc") for mode in MODES}
    sessions = {}
    for mode in MODES:
        if args.compare_only:
            continue
        if os.path.exists(written[mode]):
            os.remove(written[mode])
        sessions[f"write_{mode}"] = (dict(common, HANDOFF_ROLE="write", HANDOFF_MODE=mode, HANDOFF_OUT=written[mode]),
                                     os.path.join(args.build, f"write_{mode}.log"))
    failed = run_sessions(sessions, args.jobs)
    missing = [path for path in written.values() if not os.path.exists(path)]
    if failed or missing:
        print(f"handoff_sdc: FAIL, no constraints from {' '.join(failed + missing)} (see {args.build})")
        return 1

    # PORT SLACKS
    # The standalone files are read from a folder of their own, as chip
    # integration receives them.
    alone = os.path.join(args.build, "alone")
    os.makedirs(alone, exist_ok=True)
    sessions = {}
    for mode in MODES:
        copy = os.path.join(alone, os.path.basename(written[mode]))
        shutil.copyfile(written[mode], copy)
        for source, sdc in (("project", "project"), ("alone", copy)):
            name = f"slacks_{mode}_{source}"
            out = os.path.join(args.build, f"{name}.tsv")
            if os.path.exists(out):
                os.remove(out)
            sessions[name] = (dict(common, HANDOFF_ROLE="slacks", HANDOFF_MODE=mode, HANDOFF_SDC=sdc, HANDOFF_OUT=out),
                              os.path.join(args.build, f"{name}.log"))
    failed = run_sessions(sessions, args.jobs)
    if failed:
        print(f"handoff_sdc: FAIL, no slacks from {' '.join(failed)} (see {args.build})")
        return 1

    # COMPARISON
    faults = []
    worst = 0.0
    compared = 0
    for mode in MODES:
        try:
            project, project_design = read_slacks(os.path.join(args.build, f"slacks_{mode}_project.tsv"))
            standalone, standalone_design = read_slacks(os.path.join(args.build, f"slacks_{mode}_alone.tsv"))
        except (OSError, ValueError) as error:
            faults.append(f"{mode}: {error}")
            continue
        mode_worst = {"setup": (0.0, None), "hold": (0.0, None)}
        for port in sorted(set(project) | set(standalone)):
            if port not in project or port not in standalone:
                faults.append(f"{mode}: port {port} is timed with one set of constraints only")
                continue
            for side, first, second in zip(("setup", "hold"), project[port], standalone[port]):
                if (first is None) != (second is None):
                    faults.append(f"{mode}: {side} of {port} has a path with one set of constraints only")
                    continue
                if first is None:
                    continue
                compared += 1
                difference = second - first
                if abs(difference) > abs(mode_worst[side][0]) or mode_worst[side][1] is None:
                    mode_worst[side] = (difference, port)
                if abs(difference) > TOLERANCE_PS:
                    faults.append(f"{mode}: {side} slack of {port} is {first:.3f} ps with the project's constraints "
                                  f"and {second:.3f} standalone")
        for side, (difference, port) in mode_worst.items():
            worst = max(worst, abs(difference))
            print(f"{mode} {side:5}: largest port slack difference {difference:+.3f} ps"
                  + (f" at {port}" if port else ", no port compared"))
        for side, first, second in zip(("setup", "hold"), project_design, standalone_design):
            print(f"{mode} {side:5}: worst slack of the design {first:.1f} ps with the project's constraints, "
                  f"{second:.1f} standalone")
            if abs(first - second) > TOLERANCE_PS:
                faults.append(f"{mode}: worst {side} slack of the design differs by {second - first:+.3f} ps")
    for fault in faults[:30]:
        print(fault)
    verdict = "FAIL" if faults or not compared else "PASS"
    print(f"handoff_sdc: {verdict} largest difference {worst:.3f} ps over {compared} port slacks of "
          f"{len(MODES)} modes at {args.corner} (at most {TOLERANCE_PS} ps), {len(faults)} faults, "
          f"{time.time() - started:.0f} s; written {' '.join(written.values())}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
