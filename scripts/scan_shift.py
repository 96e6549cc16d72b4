#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a gate-level netlist in Icarus."""

import argparse
import os
import random
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import cell_models  # noqa: E402
import netlist  # noqa: E402

ROOT = os.path.dirname(HERE)
# the signed-off layout is the last ECO round of the flow; CHECK_VARIANT names another
RESULTS = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/queich_usbl", os.environ.get("CHECK_VARIANT", "eco3"))
CHAINS = 6

# chains exist from the stitching stage after global placement onwards
STITCH_STAGE = (3, 2)

TAIL_BITS = 64


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def stage_key(name):
    match = re.match(r"(\d+)_(?:(\d+)_)?[A-Za-z]", name)
    if not match:
        return None
    return (int(match.group(1)), int(match.group(2)) if match.group(2) else 100)


def stage_names():
    """The flow's own stage outputs, so that experiments left in the results folder are never read."""
    names = ["6_final"]
    with open(os.path.join(ROOT, "flow/stages.mk")) as handle:
        for line in handle:
            match = re.match(r"\$\(RESULTS\)/([0-9][^:/ ]*)\.odb:", line)
            if match:
                names.append(match.group(1))
    return names


def latest_database(results):
    found = [(stage_key(name), name) for name in stage_names()
             if stage_key(name) and stage_key(name) >= STITCH_STAGE
             and os.path.exists(os.path.join(results, name + ".odb"))]
    if not found:
        fail(f"no stitched database (stage {STITCH_STAGE[0]}_{STITCH_STAGE[1]} or later) in {results}")
    return os.path.join(results, max(found)[1] + ".odb")


def write_netlist(database, out_dir):
    path = os.path.join(out_dir, "netlist.v")
    script = os.path.join(out_dir, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{database}}}\nwrite_verilog {{{path}}}\n")
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                                capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        fail(f"openroad timed out writing the netlist of {database}")
    if result.returncode != 0 or not os.path.exists(path):
        fail(f"openroad could not write the netlist of {database}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return path


class Library:
    """Pin roles and logic functions of the Liberty cells."""

    def __init__(self):
        self.cells = {}
        for path in cell_models.LIBERTY:
            for library in cell_models.parse_liberty(path).groups:
                for cell in library.find("cell"):
                    self.cells[cell.args[0]] = self._describe(cell)

    @staticmethod
    def _describe(cell):
        info = {"inputs": [], "outputs": {}, "kind": "logic"}
        for name, pin in cell_models.pin_list(cell):
            direction = pin.attr("direction")
            if direction == "input":
                info["inputs"].append(name)
            elif direction in ("output", "inout"):
                function = pin.attr("function") or pin.attr("state_function")
                info["outputs"][name] = function
        if cell.attr("clock_gating_integrated_cell"):
            info["kind"] = "clock_gate"
            info["clock"] = [n for n, p in cell_models.pin_list(cell)
                             if p.attr("clock_gate_clock_pin") in ("true", True)][0]
        elif cell.find("ff"):
            test = cell.find("test_cell")
            info["kind"] = "scan_flop" if test else "flop"
            info["clock"] = cell.find("ff")[0].attr("clocked_on")
            if test:
                for name, pin in cell_models.pin_list(test[0]):
                    role = pin.attr("signal_type")
                    if role == "test_scan_in":
                        info["scan_in"] = name
                    elif role == "test_scan_enable":
                        info["scan_enable"] = name
        elif cell.find("latch"):
            latch = cell.find("latch")[0]
            info["kind"] = "latch"
            info["data"] = latch.attr("data_in")
            info["enable"] = latch.attr("enable")
        return info

    def evaluate(self, master, output, values):
        function = self.cells[master]["outputs"][output]
        expression = cell_models.boolean(function, python=True)
        return eval(expression, {}, dict(values)) & 1


class Design:
    def __init__(self, path, library):
        self.net = netlist.Netlist(path)
        self.library = library
        self.drivers = {}
        unknown = set()
        for name, (master, pins) in self.net.instances.items():
            cell = library.cells.get(master)
            if cell is None:
                if not cell_models.PHYSICAL.match(master) and not master.startswith("RM_IHPSG13"):
                    unknown.add(master)
                for pin, net in pins.items():
                    for bit in net if isinstance(net, list) else [net]:
                        if bit and master.startswith("RM_IHPSG13") and pin.startswith("A_DOUT"):
                            self.drivers[bit] = (name, pin)
                continue
            for pin in cell["outputs"]:
                net = pins.get(pin)
                if net:
                    self.drivers[net] = (name, pin)
        if unknown:
            fail("cells without a Liberty model: " + ", ".join(sorted(unknown)))

    def pin_net(self, instance, pin):
        return self.net.instances[instance][1].get(pin)

    def source(self, net, depth=0):
        """Walks back through one-input cells: ('port', name, parity), ('const', value) or ('pin', inst, pin, parity)."""
        parity = 0
        for _ in range(64):
            net = self.net.resolve(net)
            if net in ("1'b0", "1'b1"):
                return ("const", int(net[-1]) ^ parity)
            if net in self.net.ports and self.net.ports[net] == "input":
                return ("port", net, parity)
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net, parity)
            instance, pin = driver
            master, pins = self.net.instances[instance]
            cell = self.library.cells.get(master)
            if cell is None or cell["kind"] != "logic":
                return ("pin", instance, pin, parity)
            if not cell["inputs"]:
                return ("const", self.library.evaluate(master, pin, {}) ^ parity)
            if len(cell["inputs"]) != 1:
                return ("pin", instance, pin, parity)
            inverted = self.library.evaluate(master, pin, {cell["inputs"][0]: 0})
            parity ^= inverted
            net = pins.get(cell["inputs"][0])
        return ("pin", None, None, parity)

    def shift_value(self, net):
        """Value of a net held by the tester in shift: test_mode, scan_en and ties are 1, 1 and constant."""
        origin = self.source(net)
        if origin[0] == "const":
            return origin[1]
        if origin[0] == "port" and origin[1] in ("test_mode", "scan_en"):
            return 1 ^ origin[2]
        return None

    def clock_root(self, net):
        """Clock port behind buffers, inverters and clock gates, with its inversion."""
        parity = 0
        for _ in range(256):
            origin = self.source(net)
            if origin[0] == "port":
                return (origin[1], parity ^ origin[2])
            if origin[0] != "pin" or origin[1] is None:
                return (f"?{net}", parity)
            parity ^= origin[3]
            master, pins = self.net.instances[origin[1]]
            cell = self.library.cells[master]
            if cell["kind"] != "clock_gate":
                return (f"?{origin[1]}", parity)
            net = pins.get(cell["clock"])
        return (f"?{net}", parity)

    def element_clock(self, instance):
        master, pins = self.net.instances[instance]
        cell = self.library.cells[master]
        if cell["kind"] == "latch":
            enable = cell_models.boolean(cell["enable"])
            match = re.fullmatch(r"(~?)(\w+)", enable)
            root, parity = self.clock_root(pins.get(match.group(2)))
            # a latch open while its clock is low belongs to that clock's rising edge
            return (root, parity ^ (0 if match.group(1) else 1))
        clock = re.fullmatch(r"(~?)(\w+)", cell_models.boolean(cell["clock"]))
        root, parity = self.clock_root(pins.get(clock.group(2)))
        return (root, parity ^ (1 if clock.group(1) else 0))

    def trace(self, index):
        """Scan flops of chain index, from scan_in to scan_out, with lockup latches and inversion."""
        net = f"scan_out[{index}]"
        if net not in self.net.ports:
            fail(f"{self.net.path}: no port {net}")
        flops = []
        latches = []
        order = []
        parity = 0
        for _ in range(len(self.net.instances) + 16):
            net = self.net.resolve(net)
            if net in self.net.ports and self.net.ports[net] == "input":
                if net != f"scan_in[{index}]":
                    fail(f"chain at scan_out[{index}] starts at {net}")
                flops.reverse()
                order.reverse()
                return flops, latches, order, parity
            driver = self.drivers.get(net)
            if driver is None:
                fail(f"chain {index}: net {net} has no driver")
            instance, pin = driver
            master, pins = self.net.instances[instance]
            cell = self.library.cells.get(master)
            kind = cell["kind"] if cell else "macro"
            if kind == "scan_flop":
                flops.append(instance)
                order.append(instance)
                net = pins.get(cell["scan_in"])
            elif kind == "latch":
                latches.append(instance)
                order.append(instance)
                net = pins.get(cell["data"])
            elif kind == "logic":
                held = {}
                free = []
                for name in cell["inputs"]:
                    value = self.shift_value(pins.get(name))
                    if value is None:
                        free.append(name)
                    else:
                        held[name] = value
                if len(free) != 1:
                    fail(f"chain {index}: cannot follow the scan path back through {instance} ({master}), "
                         f"{len(free)} inputs not held in shift")
                low = self.library.evaluate(master, pin, {**held, free[0]: 0})
                high = self.library.evaluate(master, pin, {**held, free[0]: 1})
                if low == high:
                    fail(f"chain {index}: {instance} ({master}) blocks the scan path in shift")
                parity ^= low
                net = pins.get(free[0])
            else:
                fail(f"chain {index}: scan path reaches {instance} ({master}, {kind})")
            if net is None:
                fail(f"chain {index}: {instance} has its scan input unconnected")
        fail(f"chain {index}: the scan path loops")


def stimulus_bits(length, seed):
    generator = random.Random(seed)
    body = [(0, 0, 1, 1)[i % 4] for i in range(4 * ((length + 3) // 4))]
    tail = [generator.randint(0, 1) for _ in range(TAIL_BITS)]
    return body + tail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", help="database to read (default: the latest stitched one)")
    parser.add_argument("--netlist", help="gate-level netlist to read instead of a database")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--write-netlist", metavar="PATH", help="only write the database's netlist to PATH")
    args = parser.parse_args()

    if args.write_netlist:
        database = os.path.abspath(args.db) if args.db else latest_database(RESULTS)
        out_dir = os.path.dirname(os.path.abspath(args.write_netlist))
        os.makedirs(out_dir, exist_ok=True)
        os.replace(write_netlist(database, out_dir), os.path.abspath(args.write_netlist))
        print(f"scan_shift: {database} written to {args.write_netlist}")
        return

    os.makedirs(args.out, exist_ok=True)
    started = time.time()
    if args.netlist:
        path = os.path.abspath(args.netlist)
        if not os.path.exists(path):
            fail(f"no netlist {path}")
        print(f"scan_shift: netlist {path}")
        label = os.path.basename(path)
    else:
        database = os.path.abspath(args.db) if args.db else latest_database(RESULTS)
        if not os.path.exists(database):
            fail(f"no database {database}")
        print(f"scan_shift: database {database}")
        path = write_netlist(database, args.out)
        label = os.path.basename(database)
        print(f"scan_shift: netlist written to {path}")

    library = Library()
    design = Design(path, library)
    scan_flops = {name for name, (master, _) in design.net.instances.items()
                  if library.cells.get(master, {}).get("kind") == "scan_flop"}
    plain_flops = sorted(name for name, (master, _) in design.net.instances.items()
                         if library.cells.get(master, {}).get("kind") == "flop")

    # chains by structure
    chains = []
    problems = []
    seen = {}
    for index in range(CHAINS):
        flops, latches, order, parity = design.trace(index)
        for flop in flops:
            if flop in seen:
                problems.append(f"{flop} is on chains {seen[flop]} and {index}")
            seen[flop] = index
        domains = {element: design.element_clock(element) for element in order}
        changes = 0
        previous = None
        latch_between = False
        for element in order:
            domain = domains[element]
            if element in latches:
                if previous is not None and domain != previous:
                    problems.append(f"chain {index}: lockup latch {element} opens on {domain}, "
                                    f"the flop before it is clocked by {previous}")
                latch_between = True
                continue
            if previous is not None and domain != previous:
                changes += 1
                if not latch_between:
                    problems.append(f"chain {index}: from {previous[0]} to {domain[0]} at {element} "
                                    f"without a lockup latch")
            previous = domain
            latch_between = False
        unknown = sorted({domain[0] for domain in domains.values() if domain[0].startswith("?")})
        if unknown:
            problems.append(f"chain {index}: clocks not traced to a pad: {unknown[:3]}")
        chains.append({"flops": flops, "latches": latches, "parity": parity, "changes": changes})
        print(f"scan_shift: chain {index}: {len(flops)} flops, {len(latches)} lockup latches, "
              f"{changes} clock changes{', inverting' if parity else ''}")
    missing = scan_flops - set(seen)
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[:3]}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, e.g. {plain_flops[:3]}")
    lengths = [len(c["flops"]) for c in chains]
    if max(lengths) - min(lengths) > 1:
        problems.append(f"chains differ by {max(lengths) - min(lengths)} flops ({min(lengths)} to {max(lengths)})")
    if min(lengths) == 0:
        problems.append("a chain holds no flop")
    print(f"scan_shift: {sum(lengths)} flops on chains of {min(lengths)} to {max(lengths)}, "
          f"{len(scan_flops)} scan flops in the netlist")

    # stimulus: 0011 over the longest chain, then a random tail per chain, then zeros to flush it out
    longest = max(lengths)
    patterns = [stimulus_bits(longest, args.seed * 100 + index) for index in range(CHAINS)]
    cycles = len(patterns[0]) + longest + 2
    for pattern in patterns:
        pattern += [0] * (cycles - len(pattern))
    stimulus = os.path.join(args.out, "stimulus.txt")
    observed = os.path.join(args.out, "observed.txt")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[index][cycle]) for index in reversed(range(CHAINS))) + "\n")
    if os.path.exists(observed):
        os.remove(observed)

    # simulation
    models = os.path.join(args.out, "cells.v")
    try:
        extra = cell_models.write_models(models, cell_models.netlist_masters([path]))
    except cell_models.ModelError as error:
        fail(str(error))
    binary = os.path.join(args.out, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", binary,
                       os.path.join(HERE, "scan_shift_tb.v"), models] + extra + [path]
    print("scan_shift: " + " ".join(compile_command))
    try:
        result = subprocess.run(compile_command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail("iverilog timed out")
    if result.returncode != 0:
        fail(f"iverilog failed:\n{(result.stdout + result.stderr)[-3000:]}")
    run_command = ["vvp", "-n", binary, f"+cycles={cycles}", f"+stimulus={stimulus}", f"+observed={observed}"]
    print("scan_shift: " + " ".join(run_command))
    try:
        result = subprocess.run(run_command, capture_output=True, text=True,
                                timeout=max(60, args.timeout - (time.time() - started)))
    except subprocess.TimeoutExpired:
        fail(f"vvp timed out after {args.timeout} s")
    with open(os.path.join(args.out, "vvp.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or "cycles done" not in result.stdout:
        fail(f"vvp failed:\n{(result.stdout + result.stderr)[-3000:]}")
    with open(observed) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles:
        fail(f"{observed} holds {len(lines)} strobes, {cycles} expected")

    # each chain must give back its pattern after exactly its own length
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        column = [line[CHAINS - 1 - index] for line in lines]
        wanted = [str(bit ^ chain["parity"]) for bit in patterns[index]]
        errors = [cycle for cycle in range(length, cycles) if column[cycle] != wanted[cycle - length]]
        if errors:
            delays = [delay for delay in range(0, cycles - TAIL_BITS)
                      if all(column[c] == wanted[c - delay] for c in range(delay, cycles))]
            seen_delay = f", the pattern comes out after {delays[0]} cycles" if delays else ", the pattern is lost"
            problems.append(f"chain {index}: {len(errors)} of {cycles - length} strobes differ, the first at cycle "
                            f"{errors[0]} (read {column[errors[0]]}, expected {wanted[errors[0] - length]})"
                            f"{seen_delay}")
            print(f"scan_shift: chain {index}: shift FAILED")
        else:
            print(f"scan_shift: chain {index}: {cycles - length} strobes match after {length} cycles")

    elapsed = time.time() - started
    if problems:
        for problem in problems:
            print(f"scan_shift: {problem}")
        fail(f"{len(problems)} problem{'s' if len(problems) > 1 else ''} in {label} ({elapsed:.0f} s)")
    print(f"scan_shift: PASS six chains of {min(lengths)} to {max(lengths)} flops shift through "
          f"{label} in {cycles} cycles ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
