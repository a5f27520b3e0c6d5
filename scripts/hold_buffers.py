"""Hold buffers of a routed level, by the class of path that each one pads.

Reads the final DEF and the macro LEFs (for pin directions); with --liberty,
also the cells' area and leakage from the typical Liberty, for the level's
standard cells and for the hold buffers alone. A buffer is a hold buffer when
its instance name is one of the --prefix names and a number, as the flow's hold
repairs name them: hold for the tool's repair, hold_cost for the flow's repair
by cost (flow/lib/hold.tcl).
"""
import argparse
import collections
import gzip
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
CLOCK_PINS = {"CLK"}


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                found = re.search(r"DIRECTION\s+(\S+)", pin_body)
                directions[(macro, pin.replace("\\", ""))] = found.group(1) if found else "INPUT"
    return directions


# Physical cells without logic, which the cell figures leave out.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def read_liberty(paths):
    """Area (um2) and leakage (nW) of each cell. The leakage is the sum over the
    supply pins of the group without a condition, or else the mean of the
    conditional ones."""
    cells = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
        scale = {"pW": 1e-3, "nW": 1.0, "uW": 1e3}.get(unit.group(1) if unit else "", None)
        if scale is None:
            raise ValueError(f"{path}: no leakage_power_unit read")
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            area = re.search(r"^\s*area\s*:\s*([\d.eE+-]+)", body, re.M)
            if not area:
                raise ValueError(f"{path}: cell {name} has no area")
            plain, conditional = 0.0, collections.defaultdict(list)
            found_plain = False
            for group in re.findall(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", body, re.S):
                value = float(re.search(r"value\s*:\s*([\d.eE+-]+)", group).group(1))
                supply = re.search(r"related_pg_pin\s*:\s*\"?(\w+)", group)
                supply = supply.group(1) if supply else ""
                if "when" in group:
                    conditional[supply].append(value)
                else:
                    plain += value
                    found_plain = True
            leakage = plain if found_plain else sum(sum(v) / len(v) for v in conditional.values())
            cells[name] = (float(area.group(1)), leakage * scale)
    if not cells:
        raise ValueError("no cells read from the Liberty files")
    return cells


def read_def(path):
    text = open(path).read()
    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        components[name.replace("\\", "")] = master
    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S).group(1)
    for statement in re.split(r"\s;\s", section):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin.replace("\\", ""))
                                        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if not components or not nets:
        raise ValueError(f"{path}: no components or nets read")
    return components, nets


class Netlist:
    def __init__(self, components, nets, directions):
        self.components = components
        self.directions = directions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pin_net = {}
        self.inst_pins = collections.defaultdict(list)
        self.macros = set(master for (master, _pin) in directions)
        for net, pins in nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
                self.inst_pins[inst].append(pin)
                if self.is_output(inst, pin):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def is_output(self, inst, pin):
        if inst == "PIN":
            return True
        master = self.components.get(inst)
        if master is None:
            raise ValueError(f"pin {inst}/{pin} on no component")
        if (master, pin) in self.directions:
            return self.directions[(master, pin)] == "OUTPUT"
        return pin in OUTPUT_PINS

    def master(self, inst):
        return self.components.get(inst, "PORT")

    def is_macro(self, inst):
        return self.master(inst) in self.macros

    def is_buffer(self, inst):
        return re.match(r"(BUF|HB|INV)", self.master(inst)) is not None

    def through_buffers(self, net, skip):
        """Driver of net, walking back through buffers and inverters for which skip() holds."""
        while True:
            driver = self.driver.get(net)
            if driver is None:
                return None, net
            inst, pin = driver
            if inst != "PIN" and self.is_buffer(inst) and skip(inst):
                net = self.pin_net[(inst, "A")]
                continue
            return driver, net

    def clock_path(self, inst):
        """(root, gate, leaf net) of a flop's clock pin."""
        net = self.pin_net.get((inst, "CLK"))
        leaf = net
        gate = None
        while net is not None:
            driver = self.driver.get(net)
            if driver is None:
                return None, gate, leaf
            source, pin = driver
            if source == "PIN":
                return pin, gate, leaf
            master = self.master(source)
            if master.startswith("ICG"):
                gate = gate or source
                net = self.pin_net[(source, "CLK")]
            elif self.is_buffer(source):
                net = self.pin_net[(source, "A")]
            else:
                return master, gate, leaf
        return None, gate, leaf


def hold_pattern(prefixes):
    return re.compile("(?:" + "|".join(re.escape(prefix) for prefix in prefixes) + r")\d+$")


def classify(netlist, hold_prefixes):
    pattern = hold_pattern(hold_prefixes)
    is_hold = lambda inst: pattern.match(inst) is not None
    holds = [name for name in netlist.components if is_hold(name)]
    counts = collections.Counter()
    examples = {}
    for hold in holds:
        # Endpoint: the loads behind the chain that this buffer belongs to.
        net = netlist.pin_net[(hold, "Y")]
        frontier = [net]
        sinks = []
        while frontier:
            current = frontier.pop()
            for inst, pin in netlist.loads[current]:
                if inst != "PIN" and is_hold(inst):
                    frontier.append(netlist.pin_net[(inst, "Y")])
                else:
                    sinks.append((inst, pin))
        driver, _ = netlist.through_buffers(netlist.pin_net[(hold, "A")], lambda inst: True)
        kind = kind_of(netlist, driver, sinks)
        counts[kind] += 1
        examples.setdefault(kind, (driver, sinks[:2]))
    return len(holds), counts, examples


def kind_of(netlist, driver, sinks):
    if driver is None:
        return "undriven"
    source, source_pin = driver
    if source == "PIN":
        source_kind = "port"
    elif netlist.is_macro(source):
        source_kind = "tile" if netlist.master(source).startswith("besra_tile") else "bank"
    else:
        source_kind = "flop" if netlist.master(source).startswith(("SDF", "DFF")) else "logic"
    kinds = set()
    for sink, pin in sinks:
        if sink == "PIN":
            kinds.add("to port")
        elif netlist.is_macro(sink):
            kinds.add("to tile pin" if netlist.master(sink).startswith("besra_tile") else "to bank pin")
        elif pin == "SI":
            if source_kind == "tile":
                kinds.add("shift from tile pin")
                continue
            if source_kind != "flop":
                kinds.add(f"shift from {source_kind}")
                continue
            source_root, source_gate, source_leaf = netlist.clock_path(source)
            sink_root, sink_gate, sink_leaf = netlist.clock_path(sink)
            if source_root != sink_root:
                kinds.add("shift between clk_core and clk_fabric")
            elif source_leaf == sink_leaf:
                kinds.add("shift within one leaf")
            elif source_gate == sink_gate:
                kinds.add("shift within one gate, between leaves")
            else:
                kinds.add("shift between gates")
        else:
            kinds.add(f"functional from {source_kind}")
    if source_kind == "tile" and not any(kind.startswith("shift") for kind in kinds):
        return "from tile pin"
    return " + ".join(sorted(kinds)) if kinds else "no load"


# PATH ENDS
# The classes above name the cells on either side of a hold buffer, so one
# path padded at its start and another padded at its end fall into different
# classes. The classes by path ends follow the padded net through logic, to
# the registers, banks, tiles and ports where the paths start and end, so that
# they do not depend on where along a path the repair put its cells.
SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL", "ASYNC")
CONE_LIMIT = 20000


def is_sequential(netlist, inst):
    return inst == "PIN" or netlist.is_macro(inst) or netlist.master(inst).startswith(SEQUENTIAL)


def point_kind(netlist, inst, pin, side):
    if inst == "PIN":
        return "port"
    if netlist.is_macro(inst):
        return "tile" if netlist.master(inst).startswith("besra_tile") else "bank"
    if side == "end" and pin == "SI":
        return "scan input"
    if netlist.master(inst).startswith("ICG"):
        return "clock gate"
    return "register"


def path_ends(netlist, start_net, side):
    """Kinds of the points where the paths through start_net begin (side
    'start', walking back) or end (side 'end', walking forward)."""
    kinds = set()
    seen = set()
    frontier = [start_net]
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(seen) > CONE_LIMIT:
            kinds.add("cone over the limit")
            break
        if side == "start":
            driver = netlist.driver.get(net)
            if driver is None:
                kinds.add("undriven")
                continue
            inst, pin = driver
            if is_sequential(netlist, inst):
                kinds.add(point_kind(netlist, inst, pin, side))
                continue
            for other in netlist.inst_pins[inst]:
                if other in CLOCK_PINS or netlist.is_output(inst, other):
                    continue
                frontier.append(netlist.pin_net[(inst, other)])
        else:
            for inst, pin in netlist.loads[net]:
                if is_sequential(netlist, inst):
                    kinds.add(point_kind(netlist, inst, pin, side))
                    continue
                for other in netlist.inst_pins[inst]:
                    if netlist.is_output(inst, other):
                        frontier.append(netlist.pin_net[(inst, other)])
    return kinds


def classify_by_path(netlist, hold_prefixes):
    pattern = hold_pattern(hold_prefixes)
    counts = collections.Counter()
    for hold in netlist.components:
        if not pattern.match(hold):
            continue
        starts = path_ends(netlist, netlist.pin_net[(hold, "A")], "start")
        ends = path_ends(netlist, netlist.pin_net[(hold, "Y")], "end")
        counts[f"{'+'.join(sorted(starts))} to {'+'.join(sorted(ends))}"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--prefix", nargs="+", default=["hold", "hold_cost"])
    parser.add_argument("--liberty", nargs="*", default=[],
                        help="typical Liberty files of the cells, for area and leakage")
    args = parser.parse_args()
    components, nets = read_def(args.def_path)
    netlist = Netlist(components, nets, read_lef_directions(args.lef))
    total, counts, examples = classify(netlist, args.prefix)
    if total == 0:
        print("hold_buffers: no hold buffers found")
        return 1
    print(f"{'path class':48s} {'buffers':>8s} {'share':>7s}")
    for kind, count in counts.most_common():
        print(f"{kind:48s} {count:8d} {100.0 * count / total:6.1f}%")
    print(f"{'all':48s} {total:8d}")
    for kind, (driver, sinks) in examples.items():
        print(f"example {kind}: {driver} -> {sinks}")
    print()
    print(f"{'path ends (through logic)':48s} {'buffers':>8s} {'share':>7s}")
    for kind, count in classify_by_path(netlist, args.prefix).most_common():
        print(f"{kind:48s} {count:8d} {100.0 * count / total:6.1f}%")
    if args.liberty:
        library = read_liberty(args.liberty)
        macros = set(master for (master, _pin) in netlist.directions)
        groups = {"standard cells": [], "hold buffers": []}
        for name, master in components.items():
            if master in macros or master.startswith(PHYSICAL):
                continue
            if master not in library:
                print(f"hold_buffers: FAIL, no Liberty cell {master} (instance {name})")
                return 1
            groups["standard cells"].append(master)
            if hold_pattern(args.prefix).match(name):
                groups["hold buffers"].append(master)
        print(f"{'cells, without fill, decap and tap cells':48s} {'cells':>8s} {'area um2':>10s} {'leakage uW':>11s}")
        for group, masters in groups.items():
            area = sum(library[master][0] for master in masters)
            leakage = sum(library[master][1] for master in masters) / 1000.0
            print(f"{group:48s} {len(masters):8d} {area:10.1f} {leakage:11.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
