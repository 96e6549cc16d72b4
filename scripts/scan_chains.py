#!/usr/bin/env python3
"""Lists each scan chain's clock-domain segments and lockup latches, from scan_in to scan_out."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import scan_shift  # noqa: E402


def edge_name(domain):
    root, parity = domain
    return f"{root} {'falling' if parity else 'rising'}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="gate-level netlist (default: written from the signed-off database)")
    parser.add_argument("--out", default=os.path.join(scan_shift.ROOT, "build/checks/scan_chains"))
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if args.netlist:
        path = os.path.abspath(args.netlist)
    else:
        database = scan_shift.latest_database(scan_shift.RESULTS)
        print(f"scan_chains: database {database}")
        path = scan_shift.write_netlist(database, args.out)
    design = scan_shift.Design(path, scan_shift.Library())

    for index in range(scan_shift.CHAINS):
        flops, latches, order, parity = design.trace(index)
        segments = []
        for element in order:
            if element in latches:
                segments.append(("lockup", element))
                continue
            domain = edge_name(design.element_clock(element))
            if segments and segments[-1][0] == domain:
                segments[-1] = (domain, segments[-1][1] + 1)
            else:
                segments.append((domain, 1))
        text = ", ".join(f"lockup latch {value}" if kind == "lockup" else f"{value} flops on {kind}"
                         for kind, value in segments)
        print(f"scan_chains: chain {index}: scan_in[{index}] to scan_out[{index}], {len(flops)} flops, "
              f"{len(latches)} lockup latches{', inverting' if parity else ''}: {text}")


if __name__ == "__main__":
    main()
