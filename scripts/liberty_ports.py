import argparse
import os
import subprocess
import sys
import time

from cell_models import parse_groups, read_text

CORNERS = ("SS", "TT", "FF")
TOLERANCE_PS = 10.0
OUTPUT_LOAD_FF = 10.0           # the tile's constraints load every output with 10 fF
CLOCK = "clk_core"


# VIEW TABLES
def numbers(text):
    return [float(value) for value in text.replace('"', "").replace("\\", "").replace(",", " ").split()]


def table_value(group, templates, point):
    """The table interpolated (or extrapolated) at point, {variable: value}."""
    template = templates.get(group["name"], {})
    variables = [template.get("variable_1"), template.get("variable_2")]
    indices = []
    for number, variable in enumerate(variables, start=1):
        if variable is None:
            continue
        index = group["attrs"].get(f"index_{number}") or template.get(f"index_{number}")
        if index is None:
            raise ValueError(f"table of template {group['name']} has no index_{number}")
        indices.append((variable, numbers(index)))
    values = numbers(group["attrs"]["values"])
    if not indices:
        if len(values) != 1:
            raise ValueError(f"scalar table with {len(values)} values")
        return values[0]
    if len(indices) == 1:
        return interpolate(indices[0][1], values, point[indices[0][0]])
    (first, first_index), (second, second_index) = indices
    if len(values) != len(first_index) * len(second_index):
        raise ValueError(f"table of {len(values)} values for a {len(first_index)} x {len(second_index)} index")
    rows = [interpolate(second_index, values[i * len(second_index):(i + 1) * len(second_index)], point[second])
            for i in range(len(first_index))]
    return interpolate(first_index, rows, point[first])


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    for i in range(len(index) - 1):
        if at <= index[i + 1] or i == len(index) - 2:
            low, high = index[i], index[i + 1]
            return values[i] + (values[i + 1] - values[i]) * (at - low) / (high - low)


def view_figures(path):
    library = parse_groups(read_text(path))["groups"][0]
    templates = {group["name"]: group["attrs"] for group in library["groups"] if group["kind"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    pins = []
    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            pins.append(group)
        elif group["kind"] == "bus":
            pins += [pin for pin in group["groups"] if pin["kind"] == "pin"]
    constraint_point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    delay_point = {"related_pin_transition": 0.0, "input_net_transition": 0.0,
                   "total_output_net_capacitance": OUTPUT_LOAD_FF}
    figures = {}
    for pin in pins:
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            if timing["attrs"].get("related_pin") != CLOCK:
                continue
            kind = timing["attrs"].get("timing_type")
            tables = {group["kind"]: group for group in timing["groups"]}
            if kind in ("setup_rising", "hold_rising"):
                for edge, table in (("rise", "rise_constraint"), ("fall", "fall_constraint")):
                    if table in tables:
                        key = ("setup" if kind == "setup_rising" else "hold", pin["name"], edge)
                        figures[key] = table_value(tables[table], templates, constraint_point)
            elif kind == "rising_edge":
                # A timer adds the model's own pin capacitance to the load on
                # the net, so the arc is read at their sum.
                delay_point["total_output_net_capacitance"] = OUTPUT_LOAD_FF + float(pin["attrs"].get("capacitance", 0.0))
                # The model gives an early and a late arc; a timer takes the
                # least of them for hold and the greatest for setup.
                for edge, table in (("rise", "cell_rise"), ("fall", "cell_fall")):
                    if table in tables:
                        value = table_value(tables[table], templates, delay_point)
                        late = ("late", pin["name"], edge)
                        early = ("early", pin["name"], edge)
                        figures[late] = max(figures.get(late, value), value)
                        figures[early] = min(figures.get(early, value), value)
    if not figures:
        raise ValueError(f"{path} has no port timing")
    return figures


def layout_figures(path):
    """The figures, and the ports that the mode holds constant."""
    figures = {}
    constant = set()
    with open(path) as handle:
        for line in handle:
            kind, port, edge, value = line.rstrip("\n").split("\t")
            if kind == "constant":
                constant.add(port)
            else:
                figures[(kind, port, edge)] = float(value)
    if not figures:
        raise ValueError(f"{path} is empty")
    return figures, constant


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="the tile's sign-off output, with layout and parasitics")
    parser.add_argument("--views", required=True, help="folder of besra_tile_ss.lib, _tt.lib and _ff.lib")
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.build, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "liberty_ports.tcl")

    # ROUTED TILE AT EACH CORNER
    sessions = {}
    waiting = list(CORNERS)
    while waiting or sessions:
        while waiting and len(sessions) < args.jobs:
            corner = waiting.pop(0)
            environment = dict(os.environ, PORTS_CORNER=corner, FLAT_TILE=args.tile, FLAT_BUILD=args.build,
                               PORTS_OUT=os.path.join(args.build, f"{corner}.tsv"))
            if os.path.exists(environment["PORTS_OUT"]):
                os.remove(environment["PORTS_OUT"])
            log = open(os.path.join(args.build, f"{corner}.log"), "w")
            sessions[corner] = (subprocess.Popen(["sta", "-no_splash", "-threads", "1", "-exit", script],
                                                 stdout=log, stderr=subprocess.STDOUT, env=environment), log)
        for corner, (process, log) in list(sessions.items()):
            if process.poll() is not None:
                log.close()
                del sessions[corner]
        time.sleep(1)

    # COMPARISON
    faults = []
    misses = []
    worst = (0.0, None)
    summary = []
    for corner in CORNERS:
        try:
            view = view_figures(os.path.join(args.views, f"besra_tile_{corner.lower()}.lib"))
            layout, constant = layout_figures(os.path.join(args.build, f"{corner}.tsv"))
        except (OSError, ValueError, KeyError, IndexError) as error:
            faults.append(f"{corner}: {error} (see {args.build}/{corner}.log)")
            continue
        corner_worst = (0.0, None)
        worst_by_kind = {}
        for key in sorted(set(view) | set(layout)):
            if key[1] in constant:
                continue
            if key not in view:
                faults.append(f"{corner}: {key[0]} of {key[1]} ({key[2]}) is timed in the layout but not in the view")
                continue
            if key not in layout:
                faults.append(f"{corner}: {key[0]} of {key[1]} ({key[2]}) is in the view but has no path in the layout")
                continue
            difference = view[key] - layout[key]
            if abs(difference) > abs(corner_worst[0]):
                corner_worst = (difference, key)
            kind_worst = worst_by_kind.setdefault(key[0], (0.0, None))
            if abs(difference) > abs(kind_worst[0]):
                worst_by_kind[key[0]] = (difference, key)
            if abs(difference) > TOLERANCE_PS:
                misses.append((abs(difference), f"{corner}: {key[0]} of {key[1]} ({key[2]}) is {view[key]:.1f} ps "
                                                f"in the view and {layout[key]:.1f} in the layout"))
        if corner_worst[1]:
            summary.append(f"{corner} {corner_worst[0]:+.1f} ps ({corner_worst[1][0]} {corner_worst[1][1]} "
                           f"{corner_worst[1][2]})")
            print(f"{corner}: {len(view)} figures in the view, {len(layout)} from the layout, largest difference "
                  f"{summary[-1]}; not compared, as the mode holds them constant: {' '.join(sorted(constant))}")
            for kind, (difference, key) in sorted(worst_by_kind.items()):
                print(f"    {kind:6} largest difference {difference:+7.1f} ps at {key[1]} ({key[2]})")
        if abs(corner_worst[0]) >= abs(worst[0]):
            worst = corner_worst
    faults += [text for _, text in sorted(misses, reverse=True)]
    for fault in faults[:30]:
        print(fault)
    if len(faults) > 30:
        print(f"and {len(faults) - 30} more")
    verdict = "FAIL" if faults or len(summary) != len(CORNERS) else "PASS"
    figure = f"largest difference {worst[0]:+.1f} ps" if worst[1] else "no comparison"
    print(f"liberty_ports: {verdict} {figure} over {len(summary)} corners (at most {TOLERANCE_PS:.0f} ps), "
          f"{len(faults)} faults, {time.time() - started:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
