#!/usr/bin/env python3
"""Antenna rules on the final GDS, with diodes and drivers counted only from the metal that joins them.

The kit's antenna deck (IHP SG13G2 antenna rules, 7.1 Ant.a to Ant.i) flags a gate once for the whole net: a net
that reaches a diode or a driver's diffusion on any layer counts as protected on every layer. Here each layer's
metal (or via) counts against the gate unless a diffusion is already joined to the gate through that layer and
the ones below it, which is how the charge builds up while the wafer is made. The check writes a run-time copy
of the kit's deck with that change into the output folder, runs it with KLayout on the GDS, and reads its report.
Every marker fails the check; so does a deck that cannot be changed as expected, a run that stops or times out,
and a report that cannot be read. Each marker is named with the top-level cell instance that holds it.

A limit of the check: the deck's net evaluation takes in every diffusion that touches the net's shapes, the
gate's own source and drain among them (seen on a lone sg13g2_inv_1: 1.50 um2 counted against its input net).
A gate whose own transistors have more than 0.16 um2 of source and drain therefore counts as protected on every
layer. Every standard cell's gates are such; the small input gates inside the SRAM macros are not, so those are
what the check can find.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

NAME = "antenna_strict"
KIT_DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
KIT_RULES = "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"

# (what the kit's deck says, what the copy says instead); each must occur exactly once
CHANGES = [
    # the net-wide diode flag is never set, so the limits without a diode (Ant.b, Ant.d) apply to every gate
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    # each layer's evaluation also sees the diffusion joined through that layer and those below it
    ("{ var => eval(layer.to_s) },", "{ 'd' => diode, var => eval(layer.to_s) },"),
    # and the layer's area counts only where no diffusion of at least 0.16 um2 is joined yet
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', (area(d) > 0.16 ? 0 : area(#{var})) / area)\""),
]


# the deck's cumulative ratio for each layer that its rule names
RATIO_OF = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
            "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
            "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
            "TopVia2": "sum_v1_tv2"}


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def write_deck(out_dir):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    source = os.path.join(pdk, KIT_DECKS, "antenna.drc")
    try:
        text = open(source).read()
    except OSError as error:
        fail(f"cannot read the kit's antenna deck: {error}")
    for old, new in CHANGES:
        count = text.count(old)
        if count != 1:
            fail(f"the kit's antenna deck holds {count} copies of {old!r}, where the check expects one")
        text = text.replace(old, new)
    deck = os.path.join(out_dir, "strict.drc")
    with open(deck, "w") as handle:
        handle.write(text)
    return deck, os.path.join(pdk, KIT_DECKS, "sg13g2_tech_default.json"), os.path.join(pdk, KIT_RULES)


def read_report(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read the report {path}: {error}")
    categories = [c.findtext("name") for c in root.iter("category")]
    if not categories:
        fail(f"the report {path} names no rule")
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        items.append((category, values))
    return categories, items


def marker_box(values):
    """The bounding box of a marker's polygon or box, in um, or None."""
    for value in values:
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value.split(":", 1)[-1])] \
            if value.startswith(("polygon", "box")) else []
        if len(numbers) >= 4:
            xs, ys = numbers[0::2], numbers[1::2]
            return min(xs), min(ys), max(xs), max(ys)
    return None


def holders(gds, top, boxes):
    """The top-level instance that holds each box, by the instances' bounding boxes in the GDS."""
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        fail(f"the GDS has no cell {top}")
    dbu = layout.dbu
    found = []
    for box in boxes:
        name = "the top cell's own shapes"
        if box is not None:
            x = (box[0] + box[2]) / 2 / dbu
            y = (box[1] + box[3]) / 2 / dbu
            probe = kdb.Box(int(x), int(y), int(x) + 1, int(y) + 1)
            # the smallest instance over the marker but fill, since the seal ring spans the die and fill cells
            # lie over everything
            insts = sorted((inst for inst in cell.each_overlapping_inst(probe)
                            if "FILL" not in layout.cell(inst.cell_index).name.upper()),
                           key=lambda inst: inst.bbox().area())
            if insts:
                inst = insts[0]
                name = f"{layout.cell(inst.cell_index).name} at ({inst.bbox().left * dbu:.1f}, {inst.bbox().bottom * dbu:.1f})"
        found.append(name)
    return found


def strip(gds, top, cell_name, out):
    """A copy of the GDS without any instance of one cell, for a check that must then fail."""
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(gds)
    cell = layout.cell(cell_name)
    if cell is None or layout.cell(top) is None:
        fail(f"the GDS has no cell {cell_name} or {top}")
    removed = 0
    for parent_index in list(cell.each_parent_cell()):
        parent = layout.cell(parent_index)
        doomed = [inst for inst in parent.each_inst() if inst.cell_index == cell.cell_index()]
        for inst in doomed:
            removed += inst.size()
            inst.delete()
    if removed == 0:
        fail(f"no instance of {cell_name} in {gds}")
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    layout.write(out)
    print(f"{NAME}: {removed} instances of {cell_name} taken out of {gds} into {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="queich_usbl")
    parser.add_argument("--out", help="folder for the deck, its log and its report (required unless --write)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    parser.add_argument("--report", help="read this report and run nothing")
    parser.add_argument("--strip-cell", help="with --write: a copy of the GDS without any instance of this cell")
    parser.add_argument("--write", help="where --strip-cell writes its copy; nothing is checked")
    args = parser.parse_args()

    if args.strip_cell or args.write:
        if not (args.strip_cell and args.write):
            fail("--strip-cell and --write go together")
        strip(args.gds, args.top, args.strip_cell, args.write)
        return

    if not args.out:
        fail("--out is required")
    os.makedirs(args.out, exist_ok=True)
    if args.report:
        report = args.report
    else:
        if not os.path.isfile(args.gds):
            fail(f"no GDS {args.gds}")
        deck, rules_default, rules = write_deck(args.out)
        report = os.path.join(args.out, "antenna.lyrdb")
        if os.path.exists(report):
            os.remove(report)
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
                   "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}",
                   "-rd", f"threads={args.threads}", "-rd", f"drc_json_default={rules_default}",
                   "-rd", f"drc_json={rules}", "-rd", f"log={os.path.abspath(os.path.join(args.out, 'deck.log'))}"]
        print(f"{NAME}: running {' '.join(command)}", flush=True)
        with open(os.path.join(args.out, "klayout.log"), "w") as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                fail(f"the deck ran over {args.timeout} s")
        if result.returncode != 0:
            fail(f"klayout stopped with exit code {result.returncode} (see {args.out}/klayout.log)")

    categories, items = read_report(report)
    antenna_rules = [c for c in categories if c and c.startswith("Ant.")]
    if not antenna_rules:
        fail(f"the report {report} names no antenna rule")
    print(f"{NAME}: {len(antenna_rules)} rules in the report: {' '.join(antenna_rules)}")
    if not items:
        print(f"{NAME}: PASS no marker in {args.gds}")
        return
    # one line for each gate: the rules it breaks, and the cumulative ratio at the lowest layer that breaks one
    gates = {}
    for category, values in items:
        box = marker_box(values)
        properties = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if match:
                properties[match.group(1)] = float(match.group(2))
        gate = gates.setdefault(box, {"rules": [], "ratio": None})
        gate["rules"].append(category)
        ratio_name = RATIO_OF.get(category.split("_", 1)[-1])
        if gate["ratio"] is None and ratio_name in properties:
            gate["ratio"] = (category, properties[ratio_name])
    where = holders(args.gds, args.top, list(gates)) if os.path.isfile(args.gds) else ["?"] * len(gates)
    for (box, gate), holder in zip(gates.items(), where):
        at = f"({box[0]:.2f}, {box[1]:.2f})" if box else "(no box)"
        ratio = f", ratio {gate['ratio'][1]:.2f} at {gate['ratio'][0]}" if gate["ratio"] else ""
        print(f"{NAME}: gate at {at} in {holder}: {' '.join(gate['rules'])}{ratio}")
    counts = {}
    for category, _ in items:
        counts[category] = counts.get(category, 0) + 1
    summary = ", ".join(f"{count} {category}" for category, count in sorted(counts.items()))
    print(f"{NAME}: FAIL {len(items)} markers on {len(gates)} gates ({summary}) in {args.gds}")
    sys.exit(1)


if __name__ == "__main__":
    main()
