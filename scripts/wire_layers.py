#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# the signed-off layout is the last ECO round of the flow; CHECK_VARIANT names another
RESULTS = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/queich_usbl", os.environ.get("CHECK_VARIANT", "eco3"))
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4", "Cont", "GatPoly"}


def fail(message):
    print(f"wire_layers: FAIL {message}")
    sys.exit(1)


def via_layers(lines, start, end):
    layers = {}
    name = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if name is None and words[0] == start and len(words) > 1:
            name = words[1]
            layers[name] = set()
        elif name is not None:
            if words[0] == end:
                name = None
            else:
                for match in re.finditer(r"(?:LAYER|\+ RECT|\+ POLYGON)\s+(\S+)", line):
                    layers[name].add(match.group(1))
                match = re.search(r"\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
                if match:
                    layers[name].update(match.groups())
    return layers


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default=os.path.join(RESULTS, "6_final.def"))
args = parser.parse_args()
if not os.path.exists(args.def_file):
    fail(f"no DEF {args.def_file}")
if not os.path.exists(TECH_LEF):
    fail(f"no technology LEF {TECH_LEF}")

with open(TECH_LEF) as handle:
    lef = handle.read().split("\n")
vias = {}
for name, layers in via_layers(lef, "VIA", "END").items():
    vias[name] = layers

# signal and clock nets only: SPECIALNETS hold the supply grid
with open(args.def_file) as handle:
    text = handle.read()
start = text.find("\nVIAS ")
if start >= 0:
    vias.update(via_layers(text[start:text.find("\nEND VIAS", start)].split("\n"), "-", ";"))
start = text.find("\nNETS ")
if start < 0:
    fail(f"no NETS section in {args.def_file}")
nets_text = text[start:text.find("\nEND NETS", start)]

routed = 0
segments = 0
high = []
for statement in nets_text.split(";")[1:]:
    words = statement.split()
    if not words or words[0] != "-":
        continue
    net = words[1]
    if "ROUTED" in words:
        routed += 1
    for index, word in enumerate(words[:-1]):
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            segments += 1
            layer = words[index + 1]
            if layer not in ALLOWED:
                high.append(f"{net} on {layer}")
        elif word in vias and index > 0 and words[index - 1] == ")":
            above = sorted(layer for layer in vias[word] if layer not in ALLOWED)
            if above:
                high.append(f"{net} through {word} ({', '.join(above)})")
if routed == 0:
    fail(f"no routed net in {args.def_file}")
if high:
    fail(f"{len(high)} routed shapes above Metal5: {high[:5]}")
print(f"wire_layers: PASS {segments} wire segments of {routed} routed signal and clock nets, none above Metal5, "
      f"in {os.path.basename(args.def_file)}")
