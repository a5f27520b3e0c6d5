import argparse
import os
import re
import subprocess
import sys
import time

import netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CHAINS = 40


class Level:
    """One module with its nets joined through assigns, and the loads of each net."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        for index, (cell, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    entry = (index, pin, len(bits) - 1 - position)
                    self.loads.setdefault(self.find(bit), []).append(entry)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def port_bit(self, name, bit):
        return self.find(f"{name}[{bit}]")


# Scan loads of a net, reached through buffers and inverters: scan inputs of
# flops, scan inputs of tiles and scan_out ports.
def scan_sinks(level, net, invert, seen):
    net = level.find(net)
    if net in seen:
        return []
    seen.add(net)
    sinks = []
    for index, pin, bit in level.loads.get(net, []):
        cell, _, pins = level.module.instances[index]
        if SCAN_FLOP.match(cell) and pin == "SI":
            sinks.append(("flop", index, invert))
        elif cell == "besra_tile" and pin == "scan_in":
            sinks.append(("tile", (index, bit), invert))
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
            output = pins.get("Y")
            if output:
                sinks += scan_sinks(level, output[0], invert ^ bool(INVERTER.match(cell)), seen)
    _, msb, lsb = level.module.ports["scan_out"]
    for bit in range(lsb, msb + 1):
        if level.port_bit("scan_out", bit) == net:
            sinks.append(("port", bit, invert))
    return sinks


def trace(level, start_net, tile_level, where):
    """Flops and inversions from start_net to a scan_out port of level."""
    length = 0
    invert = False
    net = start_net
    visited = set()
    while True:
        sinks = scan_sinks(level, net, invert, set())
        if len(sinks) != 1:
            raise ValueError(f"{where}: {len(sinks)} scan loads after {length} flops")
        kind, target, invert = sinks[0]
        if kind == "port":
            return length, invert, target
        if kind == "flop":
            if target in visited:
                raise ValueError(f"{where}: the chain loops after {length} flops")
            visited.add(target)
            length += 1
            invert = not invert
            net = level.module.instances[target][2]["QN"][0]
            continue
        index, bit = target
        tile_name = level.module.instances[index][1]
        inner_length, inner_invert, inner_port = trace(tile_level, tile_level.port_bit("scan_in", bit), None,
                                                       f"{where} in {tile_name} chain {bit}")
        if inner_port != bit:
            raise ValueError(f"{where}: {tile_name} chain {bit} ends at scan_out[{inner_port}]")
        length += inner_length
        invert ^= inner_invert
        outputs = level.module.instances[index][2]["scan_out"]
        net = outputs[len(outputs) - 1 - bit]


def up_to_date(target, inputs):
    """The target is newer than every input; a missing input counts as new."""
    if not os.path.exists(target):
        return False
    made = os.path.getmtime(target)
    return all(os.path.exists(path) and os.path.getmtime(path) < made for path in inputs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--tile", required=True, help="the tile's final netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="models of macros")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--period-ns", type=float, default=5.0)
    parser.add_argument("--balanced", default=None,
                        help="chains FIRST-LAST whose lengths must lie within one flop of each other")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.build, exist_ok=True)

    # TRACE
    try:
        top = Level(netlist.read(args.top)["besra_tc"])
        tile = Level(netlist.read(args.tile)["besra_tile"])
        chains = []
        for chain in range(CHAINS):
            length, invert, end = trace(top, top.port_bit("scan_in", chain), tile, f"scan_in[{chain}]")
            if end != chain:
                raise ValueError(f"scan_in[{chain}] ends at scan_out[{end}]")
            chains.append((length, invert))
    except (OSError, KeyError, ValueError) as error:
        print(f"scan_shift: FAIL the chains could not be traced: {error}")
        return 1
    scan_flops = sum(1 for cell, _, _ in top.module.instances if SCAN_FLOP.match(cell)) + \
        8 * sum(1 for cell, _, _ in tile.module.instances if SCAN_FLOP.match(cell))
    traced = sum(length for length, _ in chains)
    for chain, (length, invert) in enumerate(chains):
        print(f"traced chain {chain}: {length} flops{', inverting' if invert else ''}")
    text = f"localparam int CHAINS = {CHAINS};\n"
    text += f"localparam int LONGEST = {max(length for length, _ in chains)};\n"
    text += "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(l) for l, _ in chains) + "};\n"
    text += "localparam bit CHAIN_INVERT [CHAINS] = '{" + ", ".join(str(int(i)) for _, i in chains) + "};\n"
    chains_path = os.path.join(args.build, "chains.svh")
    if not os.path.exists(chains_path) or open(chains_path).read() != text:
        with open(chains_path, "w") as out:
            out.write(text)

    # CELL MODELS
    cells = os.path.join(args.build, "cells.v")
    models = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "cell_models.py"),
                             "--liberty", *args.liberty, "--netlist", args.top, args.tile,
                             "--skip", "fakeram_256x64", "-o", cells], capture_output=True, text=True)
    if models.returncode != 0:
        print(f"scan_shift: FAIL no cell models: {models.stderr.strip()}")
        return 1

    # BUILD AND RUN
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    objects = os.path.join(args.build, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "-j", str(args.threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "-I" + os.path.abspath(args.build), "-Mdir", objects,
               bench, cells, *args.models, args.tile, args.top]
    binary = os.path.join(objects, "Vscan_shift_tb")
    if up_to_date(binary, [bench, cells, chains_path, *args.models, args.tile, args.top]):
        print("scan_shift: the simulation is up to date")
        built = subprocess.CompletedProcess(command, 0)
    else:
        with open(os.path.join(args.build, "build.log"), "w") as log:
            built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print(f"scan_shift: FAIL the netlists did not build, see {args.build}/build.log")
        return 1
    with open(os.path.join(args.build, "run.log"), "w") as log:
        run = subprocess.run([os.path.join(objects, "Vscan_shift_tb"), f"+period_ns={args.period_ns}"],
                             stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    with open(os.path.join(args.build, "run.log")) as log:
        lines = log.read().splitlines()

    # RESULTS
    results = {}
    for line in lines:
        match = re.match(r"chain (\d+): (PASS|FAIL) (.*)", line)
        if match:
            results[int(match.group(1))] = (match.group(2), match.group(3))
    failed = [chain for chain in range(CHAINS) if results.get(chain, ("FAIL",))[0] != "PASS"]
    for chain in range(CHAINS):
        if chain in results:
            print(f"chain {chain}: {results[chain][0]} {results[chain][1]}")
        else:
            print(f"chain {chain}: FAIL no result from the simulation")
    if traced != scan_flops:
        print(f"{scan_flops - traced} scan flops lie on no chain")
    longest = max(l for l, _ in chains)
    longest_chains = [chain for chain, (length, _) in enumerate(chains) if length == longest]
    print(f"longest chain: {longest} flops ({len(longest_chains)} chains, first {longest_chains[0]}), "
          f"{longest} shift cycles a pattern; shortest {min(l for l, _ in chains)}")
    balanced = True
    if args.balanced:
        first, last = (int(number) for number in args.balanced.split("-"))
        lengths = [chains[chain][0] for chain in range(first, last + 1)]
        balanced = max(lengths) - min(lengths) <= 1
        print(f"chains {first} to {last}: {min(lengths)} to {max(lengths)} flops, "
              f"{'within' if balanced else 'not within'} one flop of each other")
    verdict = "PASS" if run.returncode == 0 and not failed and traced == scan_flops and balanced else "FAIL"
    print(f"scan_shift: {verdict} {CHAINS - len(failed)} of {CHAINS} chains shift, "
          f"{traced} of {scan_flops} scan flops, longest {longest}, "
          f"{time.time() - started:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
