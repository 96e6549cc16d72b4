"""Writes doc/pinout.rst from the final database of the signed-off layout (run by openroad -python)."""

import argparse
import os
import re
import sys
import tomllib

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONFIG = os.path.join(ROOT, "signoff/queich_usbl.toml")
SDC = os.path.join(ROOT, "constraints/queich_usbl.sdc")

# function, state while rst_n is low, state in shift and capture (test_mode = 1)
SIGNALS = {
    "clk": ("core clock, 120 MHz", "must run", "scan clock of the clk domain, 20 MHz"),
    "rst_n": ("chip reset, active low, asynchronous", "low", "drives every flip-flop reset directly"),
    "tdm_bclk": ("TDM bit clock, 12.288 MHz, forwarded with the data", "must run",
                 "scan clock of the tdm_bclk domain, 20 MHz"),
    "tdm_fsync": ("TDM frame sync", "ignored", "data input, captured"),
    "tdm_data": ("TDM data of line {bit}", "ignored", "data input, captured"),
    "spi_sclk": ("SPI clock, mode 0, up to 10 MHz, oversampled", "ignored", "data input, captured"),
    "spi_cs_n": ("SPI chip select, active low", "high (host)", "data input, captured"),
    "spi_mosi": ("SPI data in", "ignored", "data input, captured"),
    "spi_miso": ("SPI data out, driven while spi_cs_n is low", "high impedance",
                 "follows its scanned enable flop, masked"),
    "irq": ("interrupt, active high", "low", "follows its scanned flop, masked"),
    "ping_sync": ("ping marker, rising edge, asynchronous", "ignored", "data input, captured"),
    "jtag_tck": ("TAP clock, 10 MHz", "free", "scan clock of the jtag_tck domain, 20 MHz"),
    "jtag_tms": ("TAP mode select", "free", "data input, captured"),
    "jtag_tdi": ("TAP data in", "free", "data input, captured"),
    "jtag_tdo": ("TAP data out, driven in Shift-IR and Shift-DR only, changes on the rising edge of jtag_tck",
                 "high impedance while jtag_trst_n is low, else as the TAP",
                 "follows its scanned enable flop, masked"),
    "jtag_trst_n": ("TAP reset, active low, asynchronous", "free (resets the TAP alone)",
                    "ignored, rst_n resets the TAP"),
    "test_mode": ("scan test mode, static", "low (board)", "high"),
    "scan_en": ("scan shift enable", "low (board)", "high in shift, low in capture"),
    "scan_in": ("scan data in, chain {bit}", "low (board)", "chain {bit} input"),
    "scan_out": ("scan data out, chain {bit}", "low", "chain {bit} output"),
}

SUPPLIES = {
    "sg13g2_IOPadVdd": ("VDD", "core supply, 1.2 V"),
    "sg13g2_IOPadVss": ("VSS", "core ground"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "pad ring supply, 3.3 V"),
    "sg13g2_IOPadIOVss": ("IOVSS", "pad ring ground"),
}

DIRECTIONS = {
    "sg13g2_IOPadIn": "in",
    "sg13g2_IOPadOut30mA": "out",
    "sg13g2_IOPadTriOut30mA": "out, tri-state",
}

# pads are numbered anticlockwise from the north end of the west edge
EDGE_ORDER = ["west", "south", "east", "north"]


def fail(message):
    print(f"pinout: FAIL {message}")
    sys.exit(1)


def signed_off_database():
    with open(CONFIG, "rb") as handle:
        settings = tomllib.load(handle)["vars"]
    path = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/queich_usbl", settings["variant"],
                        settings["final"] + ".odb")
    return path, settings["variant"]


def board_assumptions(path):
    with open(path) as handle:
        text = handle.read()
    driver = re.search(r"set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]", text)
    load = re.search(r"set_load\s+([0-9.]+)\s+\[all_outputs\]", text)
    if not driver or not load:
        fail(f"no board driver or load for all inputs and outputs in {path}")
    return f"{driver.group(1)} ({driver.group(2)})", float(load.group(1))


def edge_of(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def order_key(pad):
    edge = EDGE_ORDER.index(pad["edge"])
    along = {"west": -pad["y"], "south": pad["x"], "east": pad["y"], "north": -pad["x"]}[pad["edge"]]
    return (edge, along)


def read_pads(path):
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    if database is None or database.getChip() is None:
        fail(f"cannot read {path}")
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = (die.xMax() - die.xMin()) / units
    height = (die.yMax() - die.yMin()) / units

    pads = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not master.startswith("sg13g2_IOPad"):
            continue
        bond = block.findInst("IO_BOND_" + inst.getName())
        if bond is None:
            fail(f"pad {inst.getName()} has no bond pad")
        box = bond.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / units
        y = (box.yMin() + box.yMax()) / 2 / units
        pad = {"instance": inst.getName(), "master": master, "x": x, "y": y,
               "edge": edge_of(x, y, width, height)}
        if master in SUPPLIES:
            pad["name"], pad["function"] = SUPPLIES[master]
        else:
            terminal = inst.findITerm("pad")
            net = terminal.getNet() if terminal else None
            ports = [bterm.getName() for bterm in net.getBTerms()] if net else []
            if len(ports) != 1:
                fail(f"pad {inst.getName()} reaches ports {ports}")
            pad["name"] = ports[0]
        pads.append(pad)
    pads.sort(key=order_key)
    return pads, width, height


def describe(pad, driver, load):
    if pad["master"] in SUPPLIES:
        net = pad["name"]
        direction = "ground" if net.endswith("SS") else "supply"
        return [direction, net, "", "on", "on", pad["function"]]
    match = re.match(r"(\w+?)(?:\[(\d+)\])?$", pad["name"])
    base, bit = match.group(1), match.group(2)
    if base not in SIGNALS:
        fail(f"port {pad['name']} has no description")
    function, reset_state, test_state = (text.format(bit=bit) for text in SIGNALS[base])
    direction = DIRECTIONS.get(pad["master"])
    if direction is None:
        fail(f"pad cell {pad['master']} of {pad['name']} is not known")
    if direction == "in":
        drive = f"driven by {driver}"
    else:
        strength = re.search(r"(\d+)mA", pad["master"])
        drive = f"{strength.group(1)} mA into {load:g} pF"
    return [direction, "IOVDD", drive, reset_state, test_state, function]


def write(pads, width, height, database, variant, driver, load, out):
    header = ["No.", "Name", "Edge", "x (um)", "y (um)", "Pad cell", "Direction", "Supply",
              "Drive and board load", "In reset", "In test mode", "Function"]
    lines = [
        "Queich-USBL pinout",
        "==================",
        "",
        f"This file is generated by ``scripts/pinout.py`` (``make pinout``) from the final database of the layout "
        f"``{variant}`` (``{os.path.relpath(database, ROOT)}``) and from the board driver and load in "
        f"``constraints/queich_usbl.sdc``. It is not edited by hand.",
        "",
        f"The die is {width:,.0f} x {height:,.0f} um with {len(pads)} pads. Pads are numbered anticlockwise, "
        "starting at the north end of the west edge. Coordinates are the bond-pad centres in um from the die's "
        "south-west corner. Each bond pad is 70 um square and is drawn on TopMetal2.",
        "",
        f"Signal pads are powered from IOVDD and IOVSS. The timing assumes that every input is driven by the "
        f"kit's {driver} and that every output drives a board load of {load:g} pF. In reset means while "
        "``rst_n`` is low with ``test_mode`` low. Test mode covers scan shift and capture. Outputs that follow "
        "scanned flops in test mode must be masked by the tester. ``jtag_tdo`` and ``spi_miso`` need a board "
        "pull-up, because they are released whenever they are not driven.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    rows = [header]
    for number, pad in enumerate(pads, 1):
        name = f"``{pad['name']}``" if pad["master"] not in SUPPLIES else pad["name"]
        rows.append([str(number), name, pad["edge"], f"{pad['x']:.1f}", f"{pad['y']:.1f}",
                     f"``{pad['master']}``"] + describe(pad, driver, load))
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    lines.append("")
    with open(out, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", help="database to read (default: the signed-off layout's final one)")
    parser.add_argument("--out", default=os.path.join(ROOT, "doc/pinout.rst"))
    args = parser.parse_args()

    database, variant = signed_off_database()
    if args.db:
        database = os.path.abspath(args.db)
        variant = os.path.basename(os.path.dirname(database))
    if not os.path.exists(database):
        fail(f"no database {database}")
    driver, load = board_assumptions(SDC)
    pads, width, height = read_pads(database)
    if len(pads) != 51:
        fail(f"{len(pads)} pads in {database}, 51 planned")
    write(pads, width, height, database, variant, driver, load, args.out)
    counts = {edge: sum(pad["edge"] == edge for pad in pads) for edge in EDGE_ORDER}
    print(f"pinout: {len(pads)} pads ({', '.join(f'{count} {edge}' for edge, count in counts.items())}) "
          f"written to {args.out}")


main()
