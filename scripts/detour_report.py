#!/usr/bin/env python3
"""Routed length against the straight span of each net, from a routed DEF and the pin table of detour_report.tcl."""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def routed_lengths(def_path):
    units = None
    lengths = {}
    net = None
    total = 0.0
    in_nets = False
    with open(def_path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if text.startswith("NETS "):
                in_nets = True
                continue
            if text.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if text.startswith("- "):
                net = text.split()[1]
                total = 0.0
            if "ROUTED" in text or text.startswith("NEW "):
                previous = None
                for x_text, y_text in POINT.findall(text):
                    x = previous[0] if x_text == "*" else float(x_text)
                    y = previous[1] if y_text == "*" else float(y_text)
                    if previous is not None:
                        total += abs(x - previous[0]) + abs(y - previous[1])
                    previous = (x, y)
            if text.endswith(";") and net is not None:
                lengths[net] = total
                net = None
    if units is None or not lengths:
        sys.exit(f"detour_report: no units or no routed nets in {def_path}")
    return {name: value / units for name, value in lengths.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("nets_path")
    parser.add_argument("--span", type=float, default=20.0, help="least span counted, um")
    parser.add_argument("--list", type=int, default=15)
    args = parser.parse_args()

    lengths = routed_lengths(args.def_path)
    rows = []
    with open(args.nets_path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"detour_report: unparsed line in {args.nets_path}: {line!r}")
            name, pins, span, driver = fields[0], int(fields[1]), float(fields[2]), fields[3]
            if name not in lengths:
                sys.exit(f"detour_report: net {name} has no routing in the DEF")
            rows.append((name, pins, span, lengths[name], driver))

    # For two and three pins the half-perimeter equals the rectilinear Steiner length.
    counted = [row for row in rows if row[1] <= 3 and row[2] >= args.span]
    counted.sort(key=lambda row: row[3] / row[2], reverse=True)
    print(f"nets {len(rows)}, of two or three pins spanning {args.span:.0f} um or more {len(counted)}")
    for limit in (1.5, 2.0, 3.0):
        over = [row for row in counted if row[3] / row[2] > limit]
        print(f"routed over {limit:.1f} times the Steiner length: {len(over)}")
    if counted:
        print(f"worst ratio {counted[0][3] / counted[0][2]:.2f}")
    print("net\tpins\tsteiner_um\trouted_um\tratio\tdriver")
    for name, pins, span, routed, driver in counted[:args.list]:
        print(f"{name}\t{pins}\t{span:.1f}\t{routed:.1f}\t{routed / span:.2f}\t{driver}")


if __name__ == "__main__":
    main()
