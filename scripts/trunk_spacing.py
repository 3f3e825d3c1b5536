#!/usr/bin/env python3
"""Measures the spacing of the clock trunks on a routed DEF.

scripts/trunk_report.py judges each trunk wire by the rule that the DEF
gives it: a wire on the trunk rule counts as spaced at the rule's 0.6 um.
The router does not always keep that spacing (its log tells of metal inside
the spacing of a non-default rule), so this script measures it. Every trunk
wire that the report passes on met3 or met4 is drawn at its rule's width,
and the nearest shape of another net or of no net on its layer is found:
other nets' wires, vias and patches, the supply straps and their vias,
ports, and the pins and obstructions of the cells and macros
(scripts/trunk_widen.py reads them). A wire with such a shape nearer than
the rule's spacing, corner to corner, is a fault."""

import argparse
import collections
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import trunk_report  # noqa: E402
import trunk_widen  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    trunk_widen.add_layout_arguments(parser)
    options = parser.parse_args()

    text = trunk_widen.read_text(options.def_file)
    scale, masters, places, nets, rules = trunk_report.read_def(options.def_file)
    sizes = trunk_report.cell_sizes(options.cell_lef)
    minimums = trunk_report.layer_minimums(options.tech_lef, ["met1", "met2", "met3", "met4", "met5"])
    roots, trunks = trunk_report.trunk_nets(masters, nets, trunk_report.clock_ports(options.design))
    index, _, _ = trunk_widen.shape_index(text, scale, masters, places, nets, rules, minimums,
                                          options.tech_lef, options.cell_lef, options.macro_lef)
    trunk_set = set(trunks)

    print(f"{'net':<40} {'layer':<5} {'x_um':>9} {'y_um':>9} {'gap_um':>7}  {'rule_um':>7}  nearest")
    faults = []
    kinds = collections.Counter()
    judged = 0
    for name, layer, length, width, spacing, verdict, rule, start, end, segment_faults in \
            trunk_report.judge(trunks, scale, masters, places, nets, rules, sizes, minimums):
        if verdict != "ok" or layer not in trunk_widen.LAYERS:
            continue
        judged += 1
        half = width / 2.0
        x0, x1 = sorted((start[0], end[0]))
        y0, y1 = sorted((start[1], end[1]))
        rect = (x0 - half, y0 - half, x1 + half, y1 + half)
        nearest, owner = None, None
        for key in index.keys(rect, spacing):
            for other, (a, b, c, d) in index.bins[layer].get(key, ()):
                if other == name:
                    continue
                gap = math.hypot(max(a - rect[2], rect[0] - c, 0.0), max(b - rect[3], rect[1] - d, 0.0))
                if nearest is None or gap < nearest:
                    nearest, owner = gap, other
        if nearest is not None and nearest < spacing - 1e-6:
            kind = "supply or obstruction" if owner is None else ("trunk" if owner in trunk_set else "other net")
            kinds[kind] += 1
            print(f"{name:<40} {layer:<5} {start[0]:9.2f} {start[1]:9.2f} {nearest:7.3f}  {spacing:7.3f}  "
                  f"{owner or 'supply or obstruction'}")
            faults.append(f"{name} at ({start[0]:.2f}, {start[1]:.2f}): {kind} metal {nearest:.3f} um from the "
                          f"wire on {layer}, under {spacing:.3f}")
    by_kind = ", ".join(f"{count} beside {kind}" for kind, count in sorted(kinds.items()))
    print(f"trunk_spacing: {judged} trunk wire segments on their rule measured, {len(faults)} nearer to other "
          f"metal than the rule's spacing{': ' + by_kind if by_kind else ''}")
    if judged == 0:
        print(f"FAIL trunk_spacing: no trunk wire on its rule in {options.def_file}")
        return 1
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL trunk_spacing: {len(faults)} faults")
        return 1
    print("PASS trunk_spacing: every trunk wire on its rule keeps the rule's spacing from other metal")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (trunk_widen.WidenError, trunk_report.ReportError) as error:
        print(f"FAIL trunk_spacing: {error}")
        sys.exit(2)
