#!/usr/bin/env python3
"""Writes, for the ECO's trunk repair, the trunk nets that the trunk report
faults on a routed DEF and the other signal nets whose wires lie near the
faulty pieces, as Tcl variables. The faults are the report's own (judge in
scripts/trunk_report.py), so that the repair aims at what the report counts."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import trunk_report  # noqa: E402

NEIGHBOUR_LAYERS = ("met2", "met3", "met4")
BIN_UM = 10.0


def bins(x0, y0, x1, y1):
    for bx in range(int(x0 // BIN_UM), int(x1 // BIN_UM) + 1):
        for by in range(int(y0 // BIN_UM), int(y1 // BIN_UM) + 1):
            yield bx, by


def tcl_list(names):
    for name in names:
        if any(character in name for character in "{}"):
            raise trunk_report.ReportError(f"net name {name} cannot be written as a Tcl list element")
    return " ".join("{" + name + "}" for name in names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out_tcl")
    parser.add_argument("--radius", type=float, required=True,
                        help="microns around a faulty piece within which other nets' wires are listed")
    parser.add_argument("--limit", type=int, default=0,
                        help="lists at most this many faulty trunk nets, those with the most faulty pieces first, "
                             "and the neighbours of their pieces alone; 0 lists all")
    here = os.path.dirname(os.path.abspath(__file__))
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "sky130hd", "lef")
    parser.add_argument("--design", default=os.path.join(here, "..", "design.json"))
    parser.add_argument("--tech-lef", default=os.path.join(platform, "sky130_fd_sc_hd.tlef"))
    parser.add_argument("--cell-lef", default=os.path.join(platform, "sky130_fd_sc_hd_merged.lef"))
    options = parser.parse_args()
    if options.radius < 0:
        raise trunk_report.ReportError("the radius must not be negative")
    if options.limit < 0:
        raise trunk_report.ReportError("the limit must not be negative")

    scale, masters, places, nets, rules = trunk_report.read_def(options.def_file)
    sizes = trunk_report.cell_sizes(options.cell_lef)
    minimums = trunk_report.layer_minimums(options.tech_lef, sorted(set(trunk_report.TRUNK_LAYERS) | {"met1", "met2", "met5"}))
    ports = trunk_report.clock_ports(options.design)
    roots, trunks = trunk_report.trunk_nets(masters, nets, ports)
    if len(roots) != len(ports):
        raise trunk_report.ReportError(f"{options.def_file}: not every clock port of {', '.join(ports)} has a net")

    faulty = collections.defaultdict(list)
    unrouted = []
    for name, layer, length, width, spacing, verdict, rule, start, end, faults in \
            trunk_report.judge(trunks, scale, masters, places, nets, rules, sizes, minimums):
        if verdict == "unrouted":
            unrouted.append(name)
        elif faults:
            faulty[name].append((min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1])))
    if unrouted:
        raise trunk_report.ReportError(f"{len(unrouted)} trunk nets have no wires, such as {unrouted[0]}")

    trunk_set = set(trunks)
    index = collections.defaultdict(list)
    for name, net in nets.items():
        if name in trunk_set or net["use"] in ("POWER", "GROUND"):
            continue
        for layer, length, taper, start, end in trunk_report.segments(net["routing"], scale):
            if layer not in NEIGHBOUR_LAYERS:
                continue
            box = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
            for key in bins(*box):
                index[key].append((name, box))

    pieces = sum(len(boxes) for boxes in faulty.values())
    chosen = sorted(faulty, key=lambda name: (-len(faulty[name]), name))
    if options.limit:
        chosen = chosen[:options.limit]
    neighbours = set()
    for name in chosen:
        for x0, y0, x1, y1 in faulty[name]:
            x0, y0, x1, y1 = x0 - options.radius, y0 - options.radius, x1 + options.radius, y1 + options.radius
            for key in bins(x0, y0, x1, y1):
                for other, (a, b, c, d) in index.get(key, ()):
                    if a <= x1 and c >= x0 and b <= y1 and d >= y0:
                        neighbours.add(other)

    with open(options.out_tcl, "w", encoding="utf-8") as stream:
        stream.write(f"# Written by scripts/trunk_repair_list.py from {os.path.basename(options.def_file)}.\n")
        stream.write(f"set trunk_repair_pieces {pieces}\n")
        stream.write(f"set trunk_repair_faulty {{{tcl_list(sorted(chosen))}}}\n")
        stream.write(f"set trunk_repair_neighbours {{{tcl_list(sorted(neighbours))}}}\n")
    taken = f", {len(chosen)} of them listed" if len(chosen) < len(faulty) else ""
    print(f"trunk_repair_list: {pieces} faulty pieces on {len(faulty)} trunk nets{taken}, "
          f"{len(neighbours)} other nets within {options.radius:g} um")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except trunk_report.ReportError as error:
        print(f"FAIL trunk_repair_list: {error}")
        sys.exit(2)
