import argparse
import csv
import os
import re
import sys

# current into the grid at each supply pad, from the sign-off ir check's per-segment currents: the sum over the
# segments that cross the edge of the pad's feed box
parser = argparse.ArgumentParser()
parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
parser.add_argument("--def", dest="def_file", required=True, help="the signed-off layout's DEF")
args = parser.parse_args()

pads = {}
with open(args.def_file) as handle:
    for line in handle:
        found = re.match(r"\s*- (u_pad_v(?:dd|ss)_\w+) sg13g2_IOPadV(?:dd|ss) .*\( (\d+) (\d+) \)", line)
        if found:
            pads[found.group(1)] = (int(found.group(2)) / 1000.0, int(found.group(3)) / 1000.0)
if len(pads) != 10:
    print(f"pad_currents: FAIL {len(pads)} core supply pads in {args.def_file}, expected 10")
    sys.exit(1)

failed = False
for net in ("VDD", "VSS"):
    script = os.path.join(args.ir, f"{net}.tcl")
    currents = os.path.join(args.ir, f"{net}.current.csv")
    if not (os.path.exists(script) and os.path.exists(currents)):
        print(f"pad_currents: FAIL no {net}.tcl or {net}.current.csv in {args.ir}")
        failed = True
        continue
    text = open(script).read()
    line = re.search(r"set ::so::sources (.*)", text)
    boxes = [tuple(int(value) / 1000.0 for value in box)
             for box in re.findall(r'\[list "\w+" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', line.group(1) if line else "")]
    if len(boxes) != 5:
        print(f"pad_currents: FAIL {len(boxes)} feed boxes for {net} in {script}, expected 5")
        failed = True
        continue
    totals = [0.0] * len(boxes)
    with open(currents) as handle:
        rows = csv.reader(handle)
        next(rows)
        for row in rows:
            x0, y0, x1, y1, amps = float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6])
            for index, (left, bottom, right, top) in enumerate(boxes):
                first = left <= x0 <= right and bottom <= y0 <= top
                second = left <= x1 <= right and bottom <= y1 <= top
                if first != second:
                    totals[index] += amps
    whole = sum(totals)
    for box, amps in zip(boxes, totals):
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        candidates = [name for name in pads if name.startswith(f"u_pad_{net.lower()}_")]
        name = min(candidates, key=lambda pad: abs(pads[pad][0] - centre[0]) + abs(pads[pad][1] - centre[1]))
        print(f"pad_currents: {net} {name:14s} {1000 * amps:7.2f} mA ({100 * amps / whole:4.1f}%)")
    print(f"pad_currents: {net} total {1000 * whole:7.2f} mA")
sys.exit(1 if failed else 0)
