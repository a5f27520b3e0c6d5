import argparse
import os
import re
import subprocess
import sys
import time

IDLE_SHARE = 0.15
MIN_ANNOTATED = 0.95            # share of the pins with activity from the simulation
MIN_LOAD = 0.9                  # vectors a cycle on stream_in in the full-load window
HERE = os.path.dirname(os.path.abspath(__file__))


def run(command, log_path, **options):
    with open(log_path, "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, **options).returncode


def tail(path, lines=5):
    try:
        with open(path) as handle:
            return " | ".join(handle.read().splitlines()[-lines:])
    except OSError:
        return "no log"


# Verilator's SAIF counts the time before $dumpvars as time at 0, and the
# first value at $dumpvars as a toggle. The duration and T0 are cut back to
# the window, and a net that holds 1 through the window loses that toggle, so
# that activity is toggles over the window alone.
def window_saif(path, start_ps, end_ps):
    with open(path) as handle:
        text = handle.read()
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not scale or not duration:
        raise ValueError(f"{path} has no TIMESCALE or DURATION")
    unit = int(scale.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[scale.group(2)]
    if abs(end_ps - int(duration.group(1)) * unit) > 1000:
        raise ValueError(f"{path} lasts {int(duration.group(1)) * unit} ps, the run ended at {end_ps} ps")
    window = round((end_ps - start_ps) / unit)

    def net(match):
        one, z, x, toggles = (int(match.group(i)) for i in (1, 2, 3, 4))
        if one + z + x > window:
            raise ValueError(f"{path}: a net is high for {one} of a window of {window}")
        if one == window and toggles == 1:
            toggles = 0
        return f"(T0 {window - one - z - x}) (T1 {one}) (TZ {z}) (TX {x}) (TB 0) (TC {toggles})"

    text, count = re.subn(r"\(T0 -?\d+\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)", net, text)
    if count == 0:
        raise ValueError(f"{path} holds no net")
    text = text.replace(duration.group(0), f"(DURATION {window})", 1)
    with open(path, "w") as handle:
        handle.write(text)
    return count


def window_of(log_path):
    with open(log_path) as handle:
        text = handle.read()
    start = re.search(r"POWER window from (\d+) ps", text)
    end = re.search(r"POWER window to (\d+) ps, (\d+) cycles, (\d+) vectors", text)
    if not start or not end:
        raise ValueError(f"{log_path} gives no window: {tail(log_path)}")
    return int(start.group(1)), int(end.group(1)), int(end.group(2)), int(end.group(3))


def up_to_date(target, inputs):
    """The target is newer than every input; a missing input counts as new."""
    if not os.path.exists(target):
        return False
    made = os.path.getmtime(target)
    return all(os.path.exists(path) and os.path.getmtime(path) < made for path in inputs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's sign-off output, with layout and parasitics")
    parser.add_argument("--tile", required=True, help="the tile's sign-off output, with layout and parasitics")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty for the cell models")
    parser.add_argument("--rtl", nargs="+", required=True, help="the testbench and the models it needs")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    started = time.time()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    netlists = [os.path.join(args.tile, "layout", "final.v"), os.path.join(args.top, "layout", "final.v")]
    for path in netlists:
        if not os.path.exists(path):
            print(f"idle_power: FAIL no netlist {path}")
            return 1

    # CELL MODELS
    cells = os.path.join(build, "cells.v")
    if run([sys.executable, os.path.join(HERE, "cell_models.py"), "--liberty", *args.liberty, "--netlist", *netlists,
            "--skip", "fakeram_256x64", "-o", cells], os.path.join(build, "cells.log")):
        print(f"idle_power: FAIL no cell models: {tail(os.path.join(build, 'cells.log'))}")
        return 1

    # The timer takes activity at the pins of cells, so the cell models are
    # recorded with their pins, and the bank model is not. The top is kept
    # as a module of its own: inlined into the testbench, its nets and cells
    # were left out of the record.
    control = os.path.join(build, "trace.vlt")
    text = "`verilator_config\n" + "".join(f'tracing_off -file "*{os.path.basename(path)}"\n'
                                            for path in args.rtl if not path.endswith("_tb.sv"))
    text += 'no_inline -module "besra_tc"\n'

    if not os.path.exists(control) or open(control).read() != text:
        with open(control, "w") as out:
            out.write(text)

    # SIMULATIONS
    # Both are built side by side, sharing the threads.
    runs = {"workload": "power_workload_tb", "idle": "power_idle_tb"}
    shares = {"workload": max(1, args.threads - 1), "idle": 1}
    builds = {}
    for name, top in runs.items():
        objects = os.path.join(build, name)
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", top,
                   "--trace-saif", "--trace-underscore", "--trace-max-array", "1",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY",
                   "-j", str(shares[name]), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "-Mdir", objects,
                   control, os.path.join(HERE, f"{top}.sv"), *args.rtl, cells, *netlists]
        sources = [control, os.path.join(HERE, f"{top}.sv"), *args.rtl, cells, *netlists]
        if up_to_date(os.path.join(objects, f"V{top}"), sources):
            print(f"{name}: the simulation is up to date")
            continue
        log = open(os.path.join(build, f"{name}.build.log"), "w")
        builds[name] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log)
    for name, (process, log) in builds.items():
        process.wait()
        log.close()
        if process.returncode:
            print(f"idle_power: FAIL the {name} run did not build: {tail(os.path.join(build, f'{name}.build.log'))}")
            return 1

    windows = {}
    for name, top in runs.items():
        saif = os.path.join(build, f"{name}.saif")
        if os.path.exists(saif):
            os.remove(saif)
        log = os.path.join(build, f"{name}.log")
        code = run([os.path.join(build, name, f"V{top}"), f"+power_file={saif}", "+test=workload"], log, timeout=3600)
        try:
            start, end, cycles, vectors = window_of(log)
            nets = window_saif(saif, start, end)
        except (OSError, ValueError) as error:
            print(f"idle_power: FAIL the {name} run gave no activity (exit {code}): {error}")
            return 1
        windows[name] = (start, end, cycles, vectors)
        print(f"{name}: window {start / 1000:.1f} to {end / 1000:.1f} ns, {cycles} cycles, {vectors} vectors, "
              f"{nets} nets recorded")
    load = windows["workload"][3] / windows["workload"][2]
    if load < MIN_LOAD:
        print(f"idle_power: FAIL the workload window carries {load:.2f} vectors a cycle, not full load")
        return 1

    # POWER AT TT
    sessions = {}
    for name in runs:
        environment = dict(os.environ, FLAT_TOP=args.top, FLAT_TILE=args.tile, FLAT_BUILD=build, POWER_NAME=name,
                           POWER_SAIF=os.path.join(build, f"{name}.saif"), POWER_SCOPE=f"{runs[name]}/"
                           + ("bench/dut" if name == "workload" else "dut"))
        log = open(os.path.join(build, f"{name}.power.log"), "w")
        sessions[name] = (subprocess.Popen(["sta", "-no_splash", "-threads", "1", "-exit",
                                            os.path.join(HERE, "idle_power.tcl")],
                                           stdout=log, stderr=subprocess.STDOUT, env=environment), log)
    for process, log in sessions.values():
        process.wait()
        log.close()
    power = {}
    for name in sessions:
        with open(os.path.join(build, f"{name}.power.log")) as handle:
            text = handle.read()
        match = re.search(r"^power \S+ total (\S+) macro (\S+) cells (\S+)", text, re.M)
        annotated = re.search(r"^activity (\d+) of (\d+) pins", text, re.M)
        if not match or not annotated:
            print(f"idle_power: FAIL no power for the {name} run: {tail(os.path.join(build, f'{name}.power.log'))}")
            return 1
        power[name] = float(match.group(3))
        share = int(annotated.group(1)) / int(annotated.group(2))
        print(f"{name}: standard cells {1e3 * power[name]:.3f} mW, banks {1e3 * float(match.group(2)):.3f} mW, "
              f"activity on {annotated.group(1)} of {annotated.group(2)} pins ({100 * share:.1f}%)")
        if share < MIN_ANNOTATED:
            print(f"idle_power: FAIL the {name} run gives activity for {100 * share:.1f}% of the pins, "
                  f"under {100 * MIN_ANNOTATED:.0f}%")
            return 1
    share = power["idle"] / power["workload"]
    verdict = "PASS" if share <= IDLE_SHARE else "FAIL"
    print(f"idle_power: {verdict} idle {1e3 * power['idle']:.3f} mW is {100 * share:.1f}% of full load "
          f"{1e3 * power['workload']:.3f} mW (at most {100 * IDLE_SHARE:.0f}%), TT, {time.time() - started:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
