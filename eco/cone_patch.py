#!/usr/bin/env python3
"""Plans a functional ECO: which register inputs of the resynthesized netlist differ from the released
synthesis, and the gates of their fan-in cones to copy into the released database."""

import argparse
import ast
import json
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import scan_shift  # noqa: E402

sys.setrecursionlimit(50000)

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(message):
    print(f"cone_patch: FAIL {message}")
    sys.exit(1)


def register_name(name):
    """A register's name without the synthesis suffix of its flop type, which follows its enable and reset."""
    return SUFFIX.sub("", name)


WIDTH = 4096
MASK = (1 << WIDTH) - 1


def leaf_value(key):
    """The same random patterns on a register output or port in both netlists."""
    return random.Random(repr(key)).getrandbits(WIDTH)


def informative(value):
    """A value that random patterns cannot confuse with a constant or a rare event."""
    ones = bin(value).count("1")
    return min(ones, WIDTH - ones) >= WIDTH // 64


class Side:
    def __init__(self, path, library):
        self.design = scan_shift.Design(path, library)
        self.library = library
        self.instances = self.design.net.instances
        self.boundary = {}
        for name, (master, pins) in self.instances.items():
            if self.kind(master) != "logic":
                key = register_name(name)
                if key in self.boundary:
                    fail(f"{path}: two registers named {key}")
                self.boundary[key] = name
        self.values = {}
        self.functions = {}

    def kind(self, master):
        cell = self.library.cells.get(master)
        if cell is None:
            return "macro"
        return cell["kind"]

    def inputs(self, master):
        cell = self.library.cells.get(master)
        if cell is not None:
            return cell["inputs"]
        return None

    def is_buffer(self, master):
        cell = self.library.cells.get(master)
        if cell is None or cell["kind"] != "logic" or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
            return False
        output = next(iter(cell["outputs"]))
        pin = cell["inputs"][0]
        return (self.library.evaluate(master, output, {pin: 0}) == 0
                and self.library.evaluate(master, output, {pin: 1}) == 1)

    def through_buffers(self, net):
        for _ in range(64):
            net = self.design.net.resolve(net)
            driver = self.design.drivers.get(net)
            if driver is None:
                return net
            master, pins = self.instances[driver[0]]
            if not self.is_buffer(master):
                return net
            net = pins.get(self.library.cells[master]["inputs"][0])
        fail(f"buffer chain too long at {net}")

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = scan_shift.cell_models.boolean(self.library.cells[master]["outputs"][pin], python=True)
            text = re.sub(r"\b1\b", "ONE", re.sub(r"\b0\b", "ZERO", text))
            self.functions[key] = compile(text, master, "eval")
        return self.functions[key]

    def value(self, net):
        """Bit-parallel simulation of a net on random patterns of the register outputs and ports."""
        net = self.design.net.resolve(net)
        if net in self.values:
            return self.values[net]
        if net is None:
            result = 0
        elif net in ("1'b0", "1'b1"):
            result = MASK if net == "1'b1" else 0
        elif net not in self.design.drivers:
            result = leaf_value(("port", net))
        else:
            instance, pin = self.design.drivers[net]
            master, pins = self.instances[instance]
            if self.kind(master) != "logic":
                result = leaf_value(("leaf", register_name(instance), pin))
            else:
                self.values[net] = 0
                scope = {"ONE": MASK, "ZERO": 0}
                for name in self.inputs(master):
                    scope[name] = self.value(pins.get(name))
                result = eval(self.function(master, pin), {}, scope) & MASK
        self.values[net] = result
        return result


def smt_of(text):
    """A Python expression of the cell models on 0 and 1 as an SMT-LIB Boolean term."""
    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.BinOp):
            operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return f"({operator} {walk(node.left)} {walk(node.right)})"
        if isinstance(node, ast.Constant):
            return "true" if node.value else "false"
        if isinstance(node, ast.Name):
            return "{" + node.id + "}"
        raise ValueError(ast.dump(node))
    return walk(ast.parse(text, mode="eval"))


class Prover:
    """Proves register inputs of both netlists equal on the same register outputs and ports, with z3."""

    def __init__(self, sides):
        self.sides = sides
        self.lines = ["(set-option :timeout 60000)"]
        self.names = {}
        self.leaves = {}
        self.templates = {}
        self.count = 0

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = f"l{len(self.leaves)}"
            self.lines.append(f"(declare-const {self.leaves[key]} Bool)")
        return self.leaves[key]

    def term(self, side, net):
        design = self.sides[side]
        net = design.design.net.resolve(net)
        key = (side, net)
        if key in self.names:
            return self.names[key]
        if net is None or net in ("1'b0", "1'b1"):
            return "true" if net == "1'b1" else "false"
        if net not in design.design.drivers:
            return self.leaf(("port", net))
        instance, pin = design.design.drivers[net]
        master, pins = design.instances[instance]
        if design.kind(master) != "logic":
            return self.leaf(("leaf", register_name(instance), pin))
        template_key = (master, pin)
        if template_key not in self.templates:
            text = scan_shift.cell_models.boolean(design.library.cells[master]["outputs"][pin], python=True)
            self.templates[template_key] = smt_of(text)
        self.names[key] = "loop"
        inputs = {name: self.term(side, pins.get(name)) for name in design.inputs(master)}
        self.count += 1
        name = f"n{self.count}"
        self.lines.append(f"(define-fun {name} () Bool {self.templates[template_key].format(**inputs)})")
        self.names[key] = name
        return name

    def run(self, pairs, path):
        queries = []
        for index, (old_net, new_net) in enumerate(pairs):
            old_term = self.term("old", old_net)
            new_term = self.term("new", new_net)
            queries.append(f"(push 1) (assert (xor {old_term} {new_term})) (check-sat) (pop 1)")
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines + queries) + "\n")
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True, timeout=3600)
        answers = result.stdout.split()
        if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
            fail(f"z3 gave {len(answers)} answers for {len(pairs)} queries: {result.stdout[-300:]} {result.stderr[-300:]}")
        return [answer == "sat" for answer in answers]


def touches(side, net, units, seen=None):
    """Whether a net's cone, back to registers, holds a gate whose name starts with one of the units."""
    seen = set() if seen is None else seen
    stack = [net]
    while stack:
        net = side.design.net.resolve(stack.pop())
        if net in seen or net not in side.design.drivers:
            continue
        seen.add(net)
        instance, pin = side.design.drivers[net]
        master, pins = side.instances[instance]
        if side.kind(master) != "logic":
            continue
        if any(instance.startswith(unit) for unit in units):
            return True
        stack.extend(pins.get(name) for name in side.inputs(master))
    return False


def find_refs(plan):
    for cell in plan["cells"]:
        yield from cell["pins"].values()
    for entry in plan["added"]:
        yield from entry["pins"].values()
    for change in plan["changed"]:
        yield change["ref"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="flat netlist of the released synthesis")
    parser.add_argument("--new", required=True, help="flat netlist of the changed RTL's synthesis")
    parser.add_argument("--final", required=True, help="flat netlist of the released layout, for its scan chains")
    parser.add_argument("--out", required=True, help="plan to write, in JSON")
    parser.add_argument("--prefix", default="eco11_")
    parser.add_argument("--reuse-loads", type=int, default=5,
                        help="a released net with more loads is not reused, so that the fanout limit of 8 holds")
    parser.add_argument("--changed-unit", action="append", required=True,
                        help="instance prefix of a unit whose RTL changed; register inputs behind it are proved")
    args = parser.parse_args()

    library = scan_shift.Library()
    old = Side(args.old, library)
    new = Side(args.new, library)

    removed = sorted(set(old.boundary) - set(new.boundary))
    if removed:
        fail(f"registers or macros gone from the new synthesis: {removed[:10]}")
    added = sorted(set(new.boundary) - set(old.boundary))

    # Register inputs whose function differs. Random patterns find most differences; an input that they
    # leave equal is proved equal by z3 where its new cone holds a gate of the changed units, since a
    # difference that needs a rare state (a register address and a flag, say) can escape the patterns.
    changed = []
    pairs = []
    for key, name in sorted(new.boundary.items()):
        if key in added:
            continue
        master, pins = new.instances[name]
        old_master, old_pins = old.instances[old.boundary[key]]
        for pin in new.inputs(master) or []:
            if new.value(pins.get(pin)) != old.value(old_pins.get(pin)):
                changed.append((key, pin))
            elif touches(new, pins.get(pin), args.changed_unit):
                pairs.append((key, pin, old_pins.get(pin), pins.get(pin)))
    proved = Prover({"old": old, "new": new}).run([(a, b) for _, _, a, b in pairs], args.out + ".smt2")
    changed += [(key, pin) for (key, pin, _, _), differs in zip(pairs, proved) if differs]
    print(f"cone_patch: {len(pairs)} register inputs behind the changed units proved by z3, "
          f"{sum(proved)} of them differ")
    for key, pin in changed:
        if pin not in ("D", "GATE"):
            fail(f"{key}/{pin} changed: only data inputs may change in this ECO")

    # nets of the released layout with the function of a new net are reused, where the function is not
    # near a constant on the random patterns
    final = scan_shift.Design(args.final, library)
    loads = {}
    for name, (master, pins) in final.net.instances.items():
        cell = library.cells.get(master)
        for pin in cell["inputs"] if cell else []:
            net = final.net.resolve(pins.get(pin))
            loads[net] = loads.get(net, 0) + 1
    released = {}
    for net in old.design.drivers:
        master = old.instances[old.design.drivers[net][0]][0]
        if old.kind(master) != "logic" or net not in final.drivers or loads.get(net, 0) > args.reuse_loads:
            continue
        value = old.value(net)
        if informative(value):
            released.setdefault(value, net)

    # gates of the cones, each copied once; a reused net must be proved equal, or its gate is copied too
    def build(banned):
        cells = []
        copied = {}
        nets = {}
        reused = {}

        def reference(net):
            net = new.through_buffers(net)
            if net in ("1'b0", "1'b1"):
                return {"kind": "const", "value": int(net[-1])}
            if net in new.design.net.ports:
                return {"kind": "port", "name": net}
            if net not in new.design.drivers:
                fail(f"cone net {net} has no driver")
            instance, pin = new.design.drivers[net]
            master, pins = new.instances[instance]
            if new.kind(master) != "logic":
                key = register_name(instance)
                if key in added:
                    return {"kind": "added", "register": key, "pin": pin}
                return {"kind": "leaf", "register": key, "pin": pin}
            existing = released.get(new.value(net))
            if existing is not None and existing not in banned:
                reused[existing] = net
                return {"kind": "existing", "net": existing}
            if net not in nets:
                nets[net] = f"{args.prefix}net_{len(nets) + 1}"
                copied[instance] = f"{args.prefix}cell_{len(copied) + 1}"
                cell = {"name": copied[instance], "master": master, "from": instance, "pins": {}}
                cells.append(cell)
                for name in new.inputs(master):
                    cell["pins"][name] = reference(pins.get(name))
                cell["pins"][pin] = {"kind": "net", "name": nets[net]}
            return {"kind": "net", "name": nets[net]}

        rewire = []
        for key, pin in changed:
            master, pins = new.instances[new.boundary[key]]
            rewire.append({"register": key, "pin": pin, "ref": reference(pins.get(pin))})

        registers = []
        for key in added:
            master, pins = new.instances[new.boundary[key]]
            kind = new.kind(master)
            if kind != "flop":
                fail(f"new {kind} {key} ({master}): only new flops are handled")
            outputs = list(library.cells[master]["outputs"])
            entry = {"register": key, "name": new.boundary[key], "master": master, "pins": {}}
            clock = re.sub(r"\W", "", library.cells[master]["clock"])
            for pin in new.inputs(master):
                entry["pins"][pin] = reference(pins.get(pin))
            # the clock is taken from the tree of the released register that shares it and the most of the name
            siblings = [other for other, (other_master, other_pins) in
                        ((k, new.instances[n]) for k, n in new.boundary.items() if k not in added)
                        if new.kind(other_master) in ("flop", "scan_flop")
                        and new.design.net.resolve(other_pins.get(clock)) == new.design.net.resolve(pins.get(clock))]
            if not siblings:
                fail(f"no released register shares the clock of {key}")
            sibling = max(siblings, key=lambda other: (len(os.path.commonprefix([other, key])), other))
            entry["pins"][clock] = {"kind": "clock_of", "register": sibling, "pin": clock}
            entry["outputs"] = {pin: pins.get(pin) for pin in outputs if pins.get(pin)}
            registers.append(entry)
        return rewire, registers, cells, reused

    banned = set()
    for attempt in range(8):
        rewire, registers, cells, reused = build(banned)
        names = sorted(reused)
        differs = Prover({"old": old, "new": new}).run([(name, reused[name]) for name in names],
                                                       args.out + f".reuse{attempt}.smt2")
        wrong = {name for name, bad in zip(names, differs) if bad}
        print(f"cone_patch: {len(names)} released nets to reuse, {len(wrong)} of them not equal: {sorted(wrong)}")
        if not wrong:
            break
        banned |= wrong
    else:
        fail("reused nets still not proved equal after eight rounds")

    # scan chains of the released layout
    chains = {}
    lengths = []
    for index in range(scan_shift.CHAINS):
        flops, latches, order, parity = final.trace(index)
        lengths.append(len(flops))
        for position, flop in enumerate(flops):
            chains[flop] = [index, position]

    plan = {"changed": rewire, "added": registers, "cells": cells, "chains": chains, "chain_lengths": lengths}
    with open(args.out, "w") as handle:
        json.dump(plan, handle, indent=1)
    masters = {}
    for cell in cells:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print(f"cone_patch: {len(changed)} register inputs changed: "
          + ", ".join(f"{key}/{pin}" for key, pin in changed))
    print(f"cone_patch: {len(registers)} registers added: " + ", ".join(r["register"] for r in registers))
    reused = sorted({json.dumps(ref) for ref in find_refs(plan) if ref["kind"] == "existing"})
    print(f"cone_patch: {len(reused)} released nets reused: " + ", ".join(json.loads(r)["net"] for r in reused))
    print(f"cone_patch: {len(cells)} cone gates to copy: "
          + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    print(f"cone_patch: chains of {lengths} flops")


if __name__ == "__main__":
    main()
