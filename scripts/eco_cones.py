#!/usr/bin/env python3
"""Cut the fan-in cones of the changed and added registers out of a patched
synthesized netlist, and write them as an edit list for the routed top.

A cone runs back from a register's D pin through combinational cells and ends
at register outputs, macro outputs and ports. Every cone cell is brought in
as a new cell; the edit list names the cone's boundary by register, macro or
port, which the layout script finds by name in the routed database. The
report gives the cells and nets that the ECO is expected to add and reroute.
"""
import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|DLH|ASYNC)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


def fail(message):
    sys.exit(f"eco_cones: {message}")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = {}
    cells = {}
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            kind, _, high, low, name = match.groups()
            if high is None:
                ports[name] = kind
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = kind
            continue
        if first in KEYWORDS:
            if first == "assign":
                fail(f"assignments are not handled: {statement[:80]}")
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        master, name, pins = match.groups()
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, net in PIN.findall(pins):
            connections[pin] = net
        cells[name] = (master, connections)
    return ports, cells


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def split_concatenation(text):
    inner = text.strip()[1:-1]
    parts = []
    for part in inner.split(","):
        part = part.strip()
        if part.startswith("\\"):
            part = part + " "
        parts.append(part)
    return parts


def read_registers(path):
    instances = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            instances[fields[0]] = fields[2]
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the patched design's synthesized netlist")
    parser.add_argument("--registers", required=True, help="its register record")
    parser.add_argument("--base-registers", required=True, help="the released design's register record")
    parser.add_argument("--changes", required=True, help="the changed registers, one RTL name a line")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs")
    parser.add_argument("--edits", required=True, help="edit list to write (Tcl)")
    parser.add_argument("--report", required=True, help="summary to write")
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    ports, cells = read_netlist(args.netlist)
    registers = read_registers(args.registers)
    base_registers = read_registers(args.base_registers)

    changed = [line.split("#")[0].strip() for line in open(args.changes)]
    changed = [name for name in changed if name]
    added = sorted(set(registers) - set(base_registers))
    dropped = sorted(set(base_registers) - set(registers))
    if dropped:
        fail(f"registers of the released design are missing: {dropped[:5]}")
    for name in changed:
        if name not in registers:
            fail(f"changed register {name} is not in the patched netlist")
        if registers[name] != base_registers[name]:
            fail(f"changed register {name} has another instance name: {registers[name]}")

    # DRIVERS
    drivers = {}
    loads = defaultdict(list)
    for name, (master, connections) in cells.items():
        if master not in directions:
            fail(f"no LEF for {master}")
        for pin, net in list(connections.items()):
            if net.startswith("{"):
                # A block's bus, most significant bit first.
                bits = [net_name(bit) for bit in split_concatenation(net)]
                del connections[pin]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
        for pin, net in connections.items():
            net = net_name(net)
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{master} has no pin {pin}")
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    sequential = {name for name, (master, _) in cells.items() if SEQUENTIAL.match(master)}
    macros = {name for name, (master, _) in cells.items() if not master.endswith("_ASAP7_75t_L")
              and not master.endswith("_ASAP7_75t_SL") and not master.endswith("_ASAP7_75t_R")}
    targets = [registers[name] for name in changed + added]
    new_flops = {registers[name] for name in added}

    # CONES
    cone = []
    seen = set()
    boundary = {}

    def walk(net):
        if net in boundary or net in seen:
            return
        if net in ports and ports[net] == "input":
            boundary[net] = ("port", net)
            return
        if net not in drivers:
            fail(f"net {net} has no driver")
        driver, pin = drivers[net]
        if driver in sequential:
            if driver in new_flops:
                seen.add(net)
                return
            boundary[net] = ("register", driver, pin)
            return
        if driver in macros:
            boundary[net] = ("register", driver, pin)
            return
        if net in ports and ports[net] == "output":
            boundary[net] = ("output", net)
            return
        seen.add(net)
        cone.append(driver)
        master, connections = cells[driver]
        for input_pin, input_net in sorted(connections.items()):
            if directions[master][input_pin] != "OUTPUT":
                walk(net_name(input_net))

    for target in targets:
        master, connections = cells[target]
        walk(net_name(connections["D"]))
    cone = sorted(set(cone))

    # A cone cell may also serve logic outside the cones, which keeps its own
    # cells in the database; an added flop may feed nothing else.
    inside = set(cone) | set(targets)
    for name in sorted(new_flops):
        master, connections = cells[name]
        for pin, net in connections.items():
            if directions[master][pin] != "OUTPUT":
                continue
            for load, load_pin in loads[net_name(net)]:
                if load not in inside and not (load_pin == "CLK"):
                    fail(f"{name}/{pin} also drives {load}/{load_pin}, outside the cones")

    # EDIT LIST
    names = {name: f"eco1_cell_{index}" for index, name in enumerate(cone, 1)}
    for name in new_flops:
        names[name] = name
    internal = sorted(seen)
    net_names = {net: f"eco1_net_{index}" for index, net in enumerate(internal, 1)}

    def database_name(name):
        # The database keeps the brackets of instance names escaped.
        return name.replace("[", "\\[").replace("]", "\\]")

    def reference(net):
        if net in net_names:
            return f"{{new {net_names[net]}}}"
        kind = boundary[net]
        if kind[0] == "register":
            return f"{{register {{{database_name(kind[1])}}} {kind[2]}}}"
        return f"{{{kind[0]} {{{kind[1]}}}}}"

    lines = ["# Generated by scripts/eco_cones.py from the patched design's netlist; do not edit.", ""]
    lines.append("set eco_nets {")
    for net in internal:
        lines.append(f"    {net_names[net]}")
    lines.append("}")
    lines.append("set eco_cells {")
    for name in cone:
        master, connections = cells[name]
        pins = " ".join(f"{{{pin} {reference(net_name(net))}}}" for pin, net in sorted(connections.items()))
        lines.append(f"    {{{names[name]} {master} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_changed_flops {")
    for name in changed:
        instance = registers[name]
        net = net_name(cells[instance][1]["D"])
        lines.append(f"    {{{{{database_name(instance)}}} {reference(net)}}}")
    lines.append("}")
    base_instances = set(base_registers.values())
    gates = {}
    lines.append("set eco_added_flops {")
    for name in added:
        instance = registers[name]
        master, connections = cells[instance]
        clock = net_name(connections["CLK"])
        if clock not in ports:
            # Behind a clock gate: the gate's released registers give the leaf.
            peers = sorted(other for other, (other_master, other_connections) in cells.items()
                           if other in sequential and other not in new_flops and other in base_instances
                           and net_name(other_connections.get("CLK", "")) == clock)
            if not peers:
                fail(f"added register {name} is clocked by {clock}, which clocks no released register")
            clock = f"gate_{len(gates)}"
            gates[clock] = peers
        output = net_name(connections["QN"])
        output_ref = net_names.get(output)
        lines.append(f"    {{{{{database_name(instance)}}} {master} {reference(net_name(connections['D']))} "
                     f"{clock} {output_ref if output_ref else '{}'}}}")
    lines.append("}")
    # Registers of the released netlist that each clock port drives unbuffered,
    # whose leaf nets can take a new flop of that clock.
    for clock in ("clk_core", "clk_fabric"):
        members = sorted(name for name in cells if name in sequential and name not in new_flops
                         and SEQUENTIAL.match(cells[name][0]).group(1) == "DFF"
                         and net_name(cells[name][1].get("CLK", "")) == clock)
        lines.append(f"set eco_clock_peers({clock}) {{")
        for name in members:
            lines.append(f"    {{{database_name(name)}}}")
        lines.append("}")
    for gate, peers in sorted(gates.items()):
        lines.append(f"set eco_clock_peers({gate}) {{")
        for name in peers:
            lines.append(f"    {{{database_name(name)}}}")
        lines.append("}")
    open(args.edits, "w").write("\n".join(lines) + "\n")

    # REPORT
    by_master = defaultdict(int)
    for name in cone:
        by_master[cells[name][0]] += 1
    boundary_kinds = defaultdict(int)
    for kind in boundary.values():
        boundary_kinds[kind[0]] += 1
    report = [
        "# Generated by scripts/eco_cones.py; do not edit.",
        f"changed registers {len(changed)}: {' '.join(changed)}",
        f"added registers {len(added)}: {' '.join(added)}",
        f"cone cells {len(cone)}",
        f"cells to add {len(cone) + len(added)} (cone cells and added flops, before repair)",
        f"new nets {len(internal)}",
        "boundary nets " + ", ".join(f"{kind} {count}" for kind, count in sorted(boundary_kinds.items())),
        f"added registers behind clock gates {len(gates)}",
        f"nets to reroute at least {len(internal) + len(boundary) + len(changed)} "
        "(new nets, boundary nets that gain loads, changed registers' old D nets)",
        "cone cells by master: " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())),
    ]
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report[1:]))


if __name__ == "__main__":
    main()
