import argparse
import math
import os
import subprocess
import sys
import time

from cell_models import parse_groups, read_text

CORNERS = ("SS", "TT", "FF")
TOLERANCE_PS = 10.0
COMPARED_ARCS = ("setup_rising", "hold_rising", "rising_edge")
CLOCK_ARCS = ("min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path")


# VIEW TABLES
def numbers(text):
    values = [float(value) for value in text.replace('"', "").replace("\\", "").replace(",", " ").split()]
    if not values or not all(math.isfinite(value) for value in values):
        raise ValueError(f"table values {text[:60]!r} are empty or not finite")
    return values


def table_value(group, templates, point, shift=0.0, clock_variable=None):
    """The table interpolated (or extrapolated) at point, {variable: value}.

    shift (ps) is added to every entry whose index of clock_variable is above
    0, which gives a view that is right at an ideal clock edge and wrong in
    use.
    """
    if group["name"] not in templates and group["name"] != "scalar":
        raise ValueError(f"table of unknown template {group['name']}")
    template = templates.get(group["name"], {})
    variables = [template.get("variable_1"), template.get("variable_2"), template.get("variable_3")]
    if variables[2] is not None:
        raise ValueError(f"template {group['name']} has three variables")
    indices = []
    for number, variable in enumerate(variables[:2], start=1):
        if variable is None:
            continue
        if variable not in point:
            raise ValueError(f"template {group['name']} is indexed by {variable}, which the check does not set")
        index = group["attrs"].get(f"index_{number}") or template.get(f"index_{number}")
        if index is None:
            raise ValueError(f"table of template {group['name']} has no index_{number}")
        indices.append((variable, numbers(index)))
    if "values" not in group["attrs"]:
        raise ValueError(f"table of template {group['name']} has no values")
    values = numbers(group["attrs"]["values"])
    if shift:
        width = len(indices[1][1]) if len(indices) == 2 else 1
        for position, (variable, index) in enumerate(indices):
            if variable != clock_variable:
                continue
            for i in range(len(values)):
                row = i // width if position == 0 else i % width
                if row < len(index) and index[row] > 0:
                    values[i] += shift
    if not indices:
        if len(values) != 1:
            raise ValueError(f"scalar table with {len(values)} values")
        return values[0]
    if len(indices) == 1:
        if len(values) != len(indices[0][1]):
            raise ValueError(f"table of {len(values)} values for an index of {len(indices[0][1])}")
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


def view_figures(path, loads, transitions, shift=0.0):
    """The figures {(kind, port, edge): ps}, each arc's clock, the pins and the faults of one view.

    Every arc is read at the transitions {port: {edge: ps}} that the layout
    was timed at, an output's arc at its load in the layout's constraints
    plus the view's own pin capacitance, as a timer adds them. A setup or
    hold table takes the clock's transition as related_pin_transition, and a
    clock-to-output table as input_net_transition.
    """
    def transition(port, edge):
        if port not in transitions or edge not in transitions[port]:
            raise ValueError(f"the layout gives no {edge} transition at {port}")
        return transitions[port][edge]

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
    figures = {}
    clocks = {}
    directions = {}
    faults = []
    for pin in pins:
        name = pin["name"]
        if name in directions:
            faults.append(f"pin {name} stands twice in the view")
        directions[name] = pin["attrs"].get("direction", "")
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            kind = timing["attrs"].get("timing_type", "combinational")
            clock = timing["attrs"].get("related_pin", "")
            if kind in CLOCK_ARCS:
                continue
            if kind not in COMPARED_ARCS:
                faults.append(f"arc {kind} of {name} from {clock or 'no pin'} is not one the check compares")
                continue
            tables = {group["kind"]: group for group in timing["groups"]}
            try:
                if kind in ("setup_rising", "hold_rising"):
                    sides = [("setup" if kind == "setup_rising" else "hold", edge, table)
                             for edge, table in (("rise", "rise_constraint"), ("fall", "fall_constraint"))]
                    points = {edge: {"related_pin_transition": transition(clock, "rise"),
                                     "constrained_pin_transition": transition(name, edge)} for edge in ("rise", "fall")}
                    clock_variable = "related_pin_transition"
                else:
                    if name not in loads:
                        faults.append(f"output {name} has an arc in the view but no load in the layout")
                        continue
                    point = {"input_net_transition": transition(clock, "rise"),
                             "total_output_net_capacitance": loads[name] + float(pin["attrs"].get("capacitance", 0.0))}
                    points = {"rise": point, "fall": point}
                    clock_variable = "input_net_transition"
                    sides = [(side, edge, table) for side in ("late", "early")
                             for edge, table in (("rise", "cell_rise"), ("fall", "cell_fall"))]
                for side, edge, table in sides:
                    if table not in tables:
                        continue
                    value = table_value(tables[table], templates, points[edge], shift, clock_variable)
                    key = (side, name, edge)
                    if clocks.setdefault(key, clock) != clock:
                        faults.append(f"{side} of {name} ({edge}) has arcs to {clocks[key]} and {clock}")
                    # The view gives an early and a late clock-to-output arc;
                    # a timer takes the greatest for setup and the least for
                    # hold.
                    if side == "late":
                        figures[key] = max(figures.get(key, value), value)
                    elif side == "early":
                        figures[key] = min(figures.get(key, value), value)
                    elif key in figures:
                        faults.append(f"{side} of {name} ({edge}) stands twice in the view")
                    else:
                        figures[key] = value
            except (ValueError, KeyError) as error:
                faults.append(f"{kind} arc of {name}: {error}")
    if not figures:
        raise ValueError(f"{path} has no port timing")
    return figures, clocks, directions, faults


def layout_figures(path):
    """The figures, the ports by direction, the outputs' loads, the ports by kind (constant, unused or clock),
    the slack of each input edge that only a set_max_delay bound times, and each input's transitions."""
    figures = {}
    ports = {}
    loads = {}
    special = {}
    bounds = {}
    transitions = {}
    with open(path) as handle:
        for line in handle:
            kind, port, edge, value = line.rstrip("\n").split("\t")
            if kind == "port":
                ports[port] = edge
            elif kind in ("constant", "unused", "clock"):
                special[port] = kind
            elif kind == "load":
                loads[port] = float(value)
            elif kind == "bound":
                bounds[(port, edge)] = float(value)
            elif kind == "transition":
                transitions.setdefault(port, {})[edge] = float(value)
            elif kind in ("setup", "hold", "late", "early"):
                figures[(kind, port, edge)] = float(value)
            else:
                raise ValueError(f"{path}: unknown line {line.strip()!r}")
    if not figures or not ports or not transitions:
        raise ValueError(f"{path} is empty")
    return figures, ports, loads, special, bounds, transitions


# LAYOUT SESSIONS
def run_sessions(sessions, jobs):
    """Runs {name: (environment, log)} with at most jobs sta sessions at a time."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "liberty_ports.tcl")
    running = {}
    waiting = list(sessions)
    while waiting or running:
        while waiting and len(running) < jobs:
            name = waiting.pop(0)
            environment, log_path = sessions[name]
            for output in ("PORTS_OUT", "PORTS_PIN_SLEWS"):
                if output in environment and os.path.exists(environment[output]):
                    os.remove(environment[output])
            log = open(log_path, "w")
            running[name] = (subprocess.Popen(["sta", "-no_splash", "-threads", "1", "-exit", script],
                                              stdout=log, stderr=subprocess.STDOUT, env=environment), log)
        for name, (process, log) in list(running.items()):
            if process.poll() is not None:
                log.close()
                del running[name]
        time.sleep(1)


# COMPARISON
def compare(label, view_path, layout_path, log_path, shift=0.0):
    """The faults, misses (difference, text), summary lines and the worst (difference, key) of one view,
    read at the transitions that the layout was timed at."""
    faults = []
    misses = []
    lines = []
    try:
        layout, ports, loads, special, bounds, transitions = layout_figures(layout_path)
        view, clocks, directions, view_faults = view_figures(view_path, loads, transitions, shift)
    except (OSError, ValueError, KeyError, IndexError) as error:
        return [f"{label}: {error} (see {log_path})"], [], [], None
    faults += [f"{label}: {fault}" for fault in view_faults]

    # PORTS
    for port in sorted(set(ports) | set(directions)):
        if port not in directions:
            faults.append(f"{label}: port {port} of the layout is not a pin of the view")
        elif port not in ports:
            faults.append(f"{label}: pin {port} of the view is not a port of the layout")
        elif directions[port] != ports[port]:
            faults.append(f"{label}: {port} is an {ports[port]} in the layout and an {directions[port]} in the view")

    # ARCS
    worst = (0.0, None)
    worst_by_kind = {}
    compared = 0
    for key in sorted(set(view) | set(layout)):
        if special.get(key[1]) in ("constant", "clock"):
            continue
        if key[0] == "setup" and (key[1], key[2]) in bounds:
            faults.append(f"{label}: setup of {key[1]} ({key[2]}) stands in the view, but the layout times it only "
                          f"by a set_max_delay bound, which an arc from the clock pin misstates")
            continue
        if key not in view:
            faults.append(f"{label}: {key[0]} of {key[1]} ({key[2]}) is timed in the layout but not in the view")
            continue
        if key not in layout:
            faults.append(f"{label}: {key[0]} of {key[1]} ({key[2]}) is in the view but has no path in the layout")
            continue
        compared += 1
        difference = view[key] - layout[key]
        if abs(difference) > abs(worst[0]) or worst[1] is None:
            worst = (difference, key)
        kind_worst = worst_by_kind.get(key[0])
        if kind_worst is None or abs(difference) > abs(kind_worst[0]):
            worst_by_kind[key[0]] = (difference, key)
        if abs(difference) > TOLERANCE_PS:
            misses.append((abs(difference), f"{label}: {key[0]} of {key[1]} ({key[2]}, {clocks[key]}) is "
                                            f"{view[key]:.1f} ps in the view and {layout[key]:.1f} in the layout"))
    untimed = sorted(port for port in set(ports) & set(directions)
                     if port not in special and not any(key[1] == port for key in set(view) | set(layout))
                     and not any(bound[0] == port for bound in bounds))
    if worst[1] is None:
        faults.append(f"{label}: no arc compared")
        return faults, misses, lines, None
    lines.append(f"{label}: {len(view)} figures in the view, {len(layout)} from the layout, {compared} compared, "
                 f"largest difference {worst[0]:+.1f} ps ({worst[1][0]} {worst[1][1]} {worst[1][2]})")
    groups = (("clock pins", [value for port, kind in special.items() if kind == "clock"
                              for value in transitions.get(port, {}).values()]),
              ("other inputs", [value for port, edges in transitions.items() if port not in special
                                for value in edges.values()]))
    if any(value for _, values in groups for value in values):
        lines.append("    at transitions of " + " and ".join(f"{min(values):.1f} to {max(values):.1f} ps on the {text}"
                                                            for text, values in groups if values))
    for kind in ("setup", "hold", "late", "early"):
        if kind in worst_by_kind:
            difference, key = worst_by_kind[kind]
            lines.append(f"    {kind:6} largest difference {difference:+7.1f} ps at {key[1]} ({key[2]}, {clocks[key]})")
    for kind, text in (("constant", "held constant by the mode"), ("unused", "unused inputs, with no arc in either"),
                       ("clock", "clock pins")):
        names = sorted(port for port, found in special.items() if found == kind)
        if names:
            lines.append(f"    not compared, {text}: {' '.join(names)}")
    if bounds:
        slacks = {}
        for (port, edge), slack in sorted(bounds.items()):
            slacks.setdefault(port, []).append(f"{edge} {slack:.1f}")
        lines.append("    not compared, no arc in the view and timed in the layout by a set_max_delay bound alone "
                     "(slack ps): " + ", ".join(f"{port} ({' '.join(found)})" for port, found in slacks.items()))
    if untimed:
        lines.append(f"    no arc in the view and no path in the layout: {' '.join(untimed)}")
    return faults, misses, lines, worst


def corner_figures(text, option):
    """{corner: ps} from 'SS:100 TT:60 FF:45', which must name every corner once."""
    figures = {}
    for item in text.split():
        corner, _, value = item.partition(":")
        if corner not in CORNERS or corner in figures:
            raise SystemExit(f"liberty_ports: FAIL {option} {text!r} names {corner!r} twice or no corner")
        try:
            figures[corner] = float(value)
        except ValueError:
            raise SystemExit(f"liberty_ports: FAIL {option} {text!r} gives no figure for {corner}")
    if set(figures) != set(CORNERS):
        raise SystemExit(f"liberty_ports: FAIL {option} {text!r} does not give every corner of {' '.join(CORNERS)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="the tile's sign-off output, with layout and parasitics")
    parser.add_argument("--tile-views", required=True, help="folder of besra_tile_ss.lib, _tt.lib and _ff.lib")
    parser.add_argument("--top", required=True, help="the top's sign-off output, with layout and parasitics")
    parser.add_argument("--top-views", required=True, help="folder of besra_tc_ss.lib, _tt.lib and _ff.lib")
    parser.add_argument("--clock-transition", required=True, metavar="'SS:PS TT:PS FF:PS'",
                        help="transition at the macro's clock pins in use, as the integration notes state")
    parser.add_argument("--input-transition", required=True, metavar="'SS:PS TT:PS FF:PS'",
                        help="transition at the macro's other inputs in use, as the integration notes state")
    parser.add_argument("--fault", metavar="LEVEL:CORNER:PS",
                        help="read that view with PS added to every table entry away from a clock transition of 0")
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.build, exist_ok=True)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    clock_transition = corner_figures(args.clock_transition, "--clock-transition")
    input_transition = corner_figures(args.input_transition, "--input-transition")
    fault = None
    if args.fault:
        level, corner, shift = args.fault.split(":")
        fault = (level, corner, float(shift))

    # ROUTED LAYOUTS AT EACH CORNER
    # One session for each level, corner and point, so that no corner takes
    # another's delays. The top in use also writes the slews at the tiles'
    # pins, so the tile is timed in use after it.
    levels = {"besra_tile": (args.tile, args.tile_views), "besra_tc": (args.top, args.top_views)}
    points = ("at a transition of 0", "in use")

    def session_name(level, corner, point):
        return f"{level}_{corner}" + ("_in_use" if point == "in use" else "")

    def session(level, corner, point, **extra):
        name = session_name(level, corner, point)
        signoff = levels[level][0]
        environment = {key: value for key, value in os.environ.items() if not key.startswith("PORTS_")}
        environment.update(PORTS_LEVEL=level, PORTS_CORNER=corner, FLAT_BUILD=args.build,
                           PORTS_NETLIST=os.path.join(signoff, "layout", "final.v"),
                           PORTS_SPEF=os.path.join(signoff, "parasitics", f"{corner}.spef"),
                           PORTS_SDC=os.path.join(root, "flow", level, "func.sdc"),
                           PORTS_TILE_VIEWS=args.tile_views,
                           PORTS_OUT=os.path.join(args.build, f"{name}.tsv"), **extra)
        return name, (environment, os.path.join(args.build, f"{name}.log"))

    pin_slews = {corner: os.path.join(args.build, f"besra_tile_{corner}_pin_slews.tsv") for corner in CORNERS}
    first = dict(session(level, corner, points[0]) for level in levels for corner in CORNERS)
    first.update(session("besra_tc", corner, "in use", PORTS_CLOCK_TRANSITION=str(clock_transition[corner]),
                         PORTS_INPUT_TRANSITION=str(input_transition[corner]), PORTS_PIN_SLEWS=pin_slews[corner])
                 for corner in CORNERS)
    run_sessions(first, args.jobs)
    run_sessions(dict(session("besra_tile", corner, "in use", PORTS_TRANSITIONS=pin_slews[corner])
                      for corner in CORNERS), args.jobs)

    # COMPARISON
    faults = {point: [] for point in points}
    worst = {point: (0.0, None) for point in points}
    compared = 0
    for point in points:
        misses = []
        for level, (_, views) in levels.items():
            for corner in CORNERS:
                name = session_name(level, corner, point)
                label = f"{level} {corner}" + (" in use" if point == "in use" else "")
                view_path = os.path.join(views, f"{level}_{corner.lower()}.lib")
                shift = fault[2] if fault and fault[:2] == (level, corner) else 0.0
                found, missed, lines, corner_worst = compare(label, view_path,
                                                             os.path.join(args.build, f"{name}.tsv"),
                                                             os.path.join(args.build, f"{name}.log"), shift)
                faults[point] += found
                misses += missed
                for line in lines:
                    print(line)
                if corner_worst is not None:
                    compared += 1
                    if worst[point][1] is None or abs(corner_worst[0]) >= abs(worst[point][0]):
                        worst[point] = (corner_worst[0], (level, corner) + corner_worst[1])
        faults[point] += [text for _, text in sorted(misses, reverse=True)]
    shown = [text for point in points for text in faults[point]]
    for text in shown[:40]:
        print(text)
    if len(shown) > 40:
        print(f"and {len(shown) - 40} more")
    expected = len(levels) * len(CORNERS) * len(points)
    verdict = "FAIL" if shown or compared != expected else "PASS"
    figures = []
    for point in points:
        difference, key = worst[point]
        arc = f"{difference:+.1f} ps ({' '.join(key[:3])} {key[3]} {key[4]})" if key else "none"
        figures.append(f"{point} largest {arc} with {len(faults[point])} faults")
    if fault:
        print(f"liberty_ports: the view of {fault[0]} at {fault[1]} is read with {fault[2]:+.1f} ps on every entry "
              f"away from a clock transition of 0")
    print(f"liberty_ports: {verdict} {', '.join(figures)}, over {compared} of {expected} views "
          f"(at most {TOLERANCE_PS:.0f} ps), {time.time() - started:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
