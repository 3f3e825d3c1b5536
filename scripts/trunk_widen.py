#!/usr/bin/env python3
"""Finds the narrowed pieces of the clock trunks on a routed DEF that the
trunk report faults and that can take the trunk rule where they lie, and
writes a Tcl script that gives them the rule.

The router narrows a trunk wire to the layer's default width (DEF TAPER) near
the pins of its cells, and sometimes further out than the report's margin
for pin access. A narrowed piece on met3 or met4 is widened here only where
the wire at the rule's width keeps the rule's spacing from every shape of
another net or of an obstruction on its layer: other nets' wires, vias and
patches, the supply straps and their vias, ports, and the pins and
obstructions of the cells and macros; and where no shape of its own net lies
apart from it by less than the layer's least spacing, which would leave a
notch (a via's pad beside the wider wire did on a trial layout). Each piece
that is widened adds its new shape before the next one is judged. The separation is measured along x
or y (the larger of the two gaps), which is stricter than a corner-to-corner
distance. The Tcl script rebuilds each changed net's wire from the DEF's own
statements with the database's wire encoder; the statements of a widened
piece then carry the rule. --def-out writes the changed DEF as well, for the
trunk report to judge."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import trunk_report  # noqa: E402

LAYERS = ("met3", "met4")
BIN_UM = 5.0
ORIENTS = ("N", "S", "FN", "FS")


class WidenError(Exception):
    pass


def read_text(path):
    return trunk_report.read_text(path)


# LEF: via shapes and the met3/met4 shapes of every macro, in microns.

def lef_vias(text):
    return {name: list(lef_rects(body))
            for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1\s*$", text, re.S | re.M)}


def lef_macros(text):
    """MACRO name -> (width, height, [(pin or None, layer, rect)])."""
    macros = {}
    for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if not size:
            continue
        shapes = []
        for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            shapes.extend((match.group(1), layer, rect) for layer, rect in lef_rects(match.group(2)))
        for match in re.finditer(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M):
            shapes.extend((None, layer, rect) for layer, rect in lef_rects(match.group(1)))
        macros[name] = (float(size.group(1)), float(size.group(2)), shapes)
    return macros


def lef_rects(body):
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer in LAYERS:
            values = [float(value) for value in words[1:] if re.match(r"^-?[\d.]+$", value)][:4]
            if len(values) != 4:
                raise WidenError(f"unreadable LEF RECT '{line.strip()}'")
            x0, y0, x1, y1 = values
            yield layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        elif words[0] in ("POLYGON", "PATH") and layer in LAYERS:
            raise WidenError(f"LEF {words[0]} on {layer} is not read by this script")


def place_rect(rect, x, y, orient, width, height):
    x0, y0, x1, y1 = rect
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    else:
        raise WidenError(f"orientation {orient} is not read by this script")
    return (x + box[0], y + box[1], x + box[2], y + box[3])


# DEF: block vias, ports, supply wiring and the statements of each net.

def def_vias(text, scale):
    vias = {}
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END\s+VIAS", text, re.S | re.M)
    if not match:
        return vias
    for item in match.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)(.*)", item, re.S)
        if not head:
            continue
        name, body = head.group(1), head.group(2)
        shapes = []
        rule = re.search(r"\+\s+VIARULE\s+\S+", body)
        if rule:
            def numbers(key, count):
                found = re.search(rf"\+\s+{key}((?:\s+-?\d+){{{count}}})", body)
                return [int(value) for value in found.group(1).split()] if found else None
            cut = numbers("CUTSIZE", 2)
            layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
            spacing = numbers("CUTSPACING", 2)
            enclosure = numbers("ENCLOSURE", 4)
            rowcol = numbers("ROWCOL", 2) or [1, 1]
            if not (cut and layers and spacing and enclosure):
                raise WidenError(f"via {name}: unreadable via rule")
            if re.search(r"\+\s+(ORIGIN|OFFSET|PATTERN)\b", body):
                raise WidenError(f"via {name}: ORIGIN, OFFSET or PATTERN is not read by this script")
            rows, cols = rowcol
            half_x = (cols * cut[0] + (cols - 1) * spacing[0]) / 2.0
            half_y = (rows * cut[1] + (rows - 1) * spacing[1]) / 2.0
            for layer, (ex, ey) in ((layers.group(1), enclosure[0:2]), (layers.group(3), enclosure[2:4])):
                if layer in LAYERS:
                    shapes.append((layer, tuple(value / scale for value in
                                                (-half_x - ex, -half_y - ey, half_x + ex, half_y + ey))))
        else:
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
                if layer in LAYERS:
                    x0, y0, x1, y1 = (int(value) / scale for value in (x0, y0, x1, y1))
                    shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            if re.search(r"\+\s+POLYGON\b", body):
                raise WidenError(f"via {name}: POLYGON is not read by this script")
        vias[name] = shapes
    return vias


def def_ports(text, scale):
    """Port shapes on met3/met4 with the port's net."""
    found = []
    match = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.S | re.M)
    if not match:
        raise WidenError("no PINS section")
    for item in match.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
        if not head:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            if layer not in LAYERS:
                continue
            if not place:
                raise WidenError(f"port {head.group(1)} has a shape on {layer} and no place")
            if place.group(3) != "N":
                raise WidenError(f"port {head.group(1)}: orientation {place.group(3)} is not read by this script")
            x, y = int(place.group(1)), int(place.group(2))
            x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
            found.append((trunk_report.plain(head.group(2)), layer,
                          ((x + min(x0, x1)) / scale, (y + min(y0, y1)) / scale,
                           (x + max(x0, x1)) / scale, (y + max(y0, y1)) / scale)))
    return found


def statements(routing):
    return [statement for statement in re.split(r"\bNEW\b", routing) if statement.split()]


TOKEN = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)"
                   r"|\(\s*(\S+)\s+(\S+)(?:\s+(-?\d+))?\s*\)"
                   r"|([A-Za-z_][A-Za-z0-9_]*)")


def parse_statement(statement):
    """(layer, taper, items), items being ('point', x, y, ext), ('rect', ...) or ('via', name), in DBU."""
    words = statement.split()
    layer = words[0]
    rest = statement.split(None, 1)[1] if len(words) > 1 else ""
    taper = False
    shape = None
    if rest.startswith("TAPER"):
        taper = True
        rest = rest[len("TAPER"):]
    if re.match(r"\s*TAPERRULE\b", rest):
        raise WidenError(f"TAPERRULE is not read by this script: '{statement.strip()[:60]}'")
    shape_match = re.match(r"\s*\+\s+SHAPE\s+(\S+)", rest)
    if shape_match:
        shape = shape_match.group(1)
        rest = rest[shape_match.end():]
    items = []
    last_x = last_y = None
    for token in TOKEN.finditer(rest):
        if token.group(1) is not None:
            items.append(("rect",) + tuple(int(token.group(k)) for k in range(1, 5)))
        elif token.group(5) is not None:
            x = last_x if token.group(5) == "*" else int(token.group(5))
            y = last_y if token.group(6) == "*" else int(token.group(6))
            if x is None or y is None:
                raise WidenError(f"a '*' with no point before it: '{statement.strip()[:60]}'")
            last_x, last_y = x, y
            items.append(("point", x, y, int(token.group(7)) if token.group(7) is not None else None))
        else:
            word = token.group(8)
            if word in ("MASK", "VIRTUAL", "STYLE"):
                raise WidenError(f"{word} is not read by this script: '{statement.strip()[:60]}'")
            items.append(("via", word))
    return layer, taper, shape, items


def statement_shapes(layer, width, items, scale, vias, where):
    """Shapes on met3/met4 of one statement, in microns."""
    shapes = []
    points = [item for item in items if item[0] == "point"]
    for (_, x0, y0, e0), (_, x1, y1, e1) in zip(points, points[1:]):
        if layer not in LAYERS:
            continue
        half = width / 2.0
        ext0 = half if e0 is None else e0 / scale
        ext1 = half if e1 is None else e1 / scale
        ax, ay, bx, by = x0 / scale, y0 / scale, x1 / scale, y1 / scale
        if ay == by:
            if ax > bx:
                ax, bx, ext0, ext1 = bx, ax, ext1, ext0
            shapes.append((layer, (ax - ext0, ay - half, bx + ext1, ay + half)))
        elif ax == bx:
            if ay > by:
                ay, by, ext0, ext1 = by, ay, ext1, ext0
            shapes.append((layer, (ax - half, ay - ext0, ax + half, by + ext1)))
        else:
            raise WidenError(f"{where}: a diagonal wire")
    last = None
    for item in items:
        if item[0] == "point":
            last = item
        elif item[0] == "rect" and layer in LAYERS:
            if last is None:
                raise WidenError(f"{where}: a RECT with no point")
            _, x, y, _ = last
            shapes.append((layer, ((x + item[1]) / scale, (y + item[2]) / scale,
                                   (x + item[3]) / scale, (y + item[4]) / scale)))
        elif item[0] == "via":
            if last is None:
                raise WidenError(f"{where}: a via with no point")
            if item[1] not in vias:
                raise WidenError(f"{where}: via {item[1]} is neither in the LEF nor in the DEF")
            _, x, y, _ = last
            for via_layer, (a, b, c, d) in vias[item[1]]:
                shapes.append((via_layer, (x / scale + a, y / scale + b, x / scale + c, y / scale + d)))
    return shapes


class Index:
    def __init__(self):
        self.bins = {layer: collections.defaultdict(list) for layer in LAYERS}

    def add(self, owner, layer, rect):
        for key in self.keys(rect):
            self.bins[layer][key].append((owner, rect))

    @staticmethod
    def keys(rect, grow=0.0):
        x0, y0, x1, y1 = rect
        for bx in range(int((x0 - grow) // BIN_UM), int((x1 + grow) // BIN_UM) + 1):
            for by in range(int((y0 - grow) // BIN_UM), int((y1 + grow) // BIN_UM) + 1):
                yield bx, by

    def clear(self, owner, layer, rect, spacing, least):
        """True if no shape of another owner lies within spacing, along x or
        y, and no shape of the owner's own lies apart from it by less than
        the layer's least spacing, which would leave a notch."""
        x0, y0, x1, y1 = rect
        for key in self.keys(rect, spacing):
            for other, (a, b, c, d) in self.bins[layer].get(key, ()):
                gap = max(a - x1, x0 - c, b - y1, y0 - d)
                if other == owner:
                    if 1e-6 < gap < least - 1e-6:
                        return False
                elif gap < spacing - 1e-6:
                    return False
        return True


def shape_index(text, scale, masters, places, nets, rules, minimums, tech_lef, cell_lef, macro_lefs):
    """Every shape on met3 and met4 by its net (None for supply wiring and
    obstructions), and each net's parsed wiring statements."""
    vias = lef_vias(read_text(tech_lef))
    vias.update(def_vias(text, scale))
    macros = lef_macros(read_text(cell_lef))
    for path in macro_lefs:
        macros.update(lef_macros(read_text(path)))
    index = Index()
    # Cells and macros: pins belong to their net, obstructions to no net.
    net_of = {}
    for name, net in nets.items():
        for component, pin in net["terms"]:
            net_of[(component, pin)] = name
    for component, master in masters.items():
        if master not in macros or component not in places:
            continue
        width, height, shapes = macros[master]
        x, y, orient = places[component]
        for pin, layer, rect in shapes:
            owner = net_of.get((component, pin), f"pin {component}/{pin}") if pin else None
            index.add(owner, layer, place_rect(rect, x, y, orient, width, height))
    for owner, layer, rect in def_ports(text, scale):
        index.add(owner, layer, rect)
    # Supply straps and their vias.
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    if special:
        for item in special.group(1).split(";"):
            head = re.match(r"\s*-\s+(\S+)", item)
            if not head:
                continue
            routed = re.search(r"\+\s+(?:ROUTED|FIXED|COVER)\s+(.*)", item, re.S)
            if not routed:
                continue
            for statement in re.split(r"\bNEW\b", routed.group(1)):
                wire = re.match(r"\s*(\S+)\s+(\d+)((?:\s+\+\s+SHAPE\s+\S+)?)(.*)", statement, re.S)
                if not wire:
                    raise WidenError(f"special net {head.group(1)}: unreadable wiring '{statement.strip()[:60]}'")
                layer, width = wire.group(1), int(wire.group(2)) / scale
                _, _, _, items = parse_statement(layer + " " + wire.group(4))
                for shape_layer, rect in statement_shapes(layer, width, items, scale, vias, head.group(1)):
                    index.add(None, shape_layer, rect)
            if re.search(r"\+\s+(RECT|POLYGON)\b", item):
                raise WidenError(f"special net {head.group(1)}: RECT or POLYGON wiring is not read by this script")
    # Every net's own wiring.
    parsed_nets = {}
    for name, net in nets.items():
        rule = net["rule"]
        parsed = []
        for statement in statements(net["routing"]):
            layer, taper, shape, items = parse_statement(statement)
            parsed.append((layer, taper, shape, items))
            if rule is not None and not taper:
                width = rules.get(rule, {}).get(layer, (minimums.get(layer, (0.0, 0.0))[0], None))[0]
            else:
                width = minimums.get(layer, (0.0, 0.0))[0]
            for shape_layer, rect in statement_shapes(layer, width, items, scale, vias, name):
                index.add(name, shape_layer, rect)
        parsed_nets[name] = parsed

    return index, parsed_nets, vias


def tcl_word(name):
    if any(character in name for character in "{}"):
        raise WidenError(f"net name {name} cannot be written as a Tcl word")
    return "{" + name + "}"


def encode(name, rule, parsed, widened):
    lines = [f"set trunk_widen_net [$trunk_widen_block findNet {tcl_word(name)}]",
             "if {$trunk_widen_net eq \"NULL\"} { error \"trunk widen: no net " + name.replace('"', '') + "\" }",
             "odb::dbWire_destroy [$trunk_widen_net getWire]",
             "set trunk_widen_wire [odb::dbWire_create $trunk_widen_net]",
             "$trunk_widen_encoder begin $trunk_widen_wire"]
    for number, (layer, taper, shape, items) in enumerate(parsed):
        if shape is not None:
            raise WidenError(f"{name}: SHAPE {shape} in a net's wiring is not written by this script")
        layer_word = f"[$trunk_widen_tech findLayer {layer}]"
        if rule is not None and (not taper or number in widened):
            lines.append(f"$trunk_widen_encoder newPath {layer_word} ROUTED "
                         f"[[$trunk_widen_block findNonDefaultRule {rule}] getLayerRule {layer_word}]")
        else:
            lines.append(f"$trunk_widen_encoder newPath {layer_word} ROUTED")
        for item in items:
            if item[0] == "point":
                lines.append(f"$trunk_widen_encoder addPoint {item[1]} {item[2]}"
                             + (f" {item[3]}" if item[3] is not None else ""))
            elif item[0] == "rect":
                lines.append(f"$trunk_widen_encoder addRect {item[1]} {item[2]} {item[3]} {item[4]}")
            else:
                lines.append(f"trunk_widen_via {item[1]}")
    lines.append("$trunk_widen_encoder end")
    return lines


def add_layout_arguments(parser):
    """The design and LEF options that this script and trunk_spacing.py share."""
    here = os.path.dirname(os.path.abspath(__file__))
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "sky130hd", "lef")
    parser.add_argument("--design", default=os.path.join(here, "..", "design.json"))
    parser.add_argument("--tech-lef", default=os.path.join(platform, "sky130_fd_sc_hd.tlef"))
    parser.add_argument("--cell-lef", default=os.path.join(platform, "sky130_fd_sc_hd_merged.lef"))
    parser.add_argument("--macro-lef", action="append", default=[], help="a macro's LEF; may be given again")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out_tcl")
    add_layout_arguments(parser)
    parser.add_argument("--def-out", help="also writes the DEF with the widened pieces")
    options = parser.parse_args()

    text = read_text(options.def_file)
    scale, masters, places, nets, rules = trunk_report.read_def(options.def_file)
    sizes = trunk_report.cell_sizes(options.cell_lef)
    minimums = trunk_report.layer_minimums(options.tech_lef, ["met1", "met2", "met3", "met4", "met5"])
    roots, trunks = trunk_report.trunk_nets(masters, nets, trunk_report.clock_ports(options.design))

    index, parsed_nets, vias = shape_index(text, scale, masters, places, nets, rules, minimums,
                                           options.tech_lef, options.cell_lef, options.macro_lef)

    # The report's faulty narrowed pieces.
    faulty = set()
    for name, layer, length, width, spacing, verdict, rule, start, end, faults in \
            trunk_report.judge(trunks, scale, masters, places, nets, rules, sizes, minimums):
        if faults and layer in LAYERS:
            faulty.add((name, layer, start, end))

    widened = collections.defaultdict(set)
    narrow = 0
    for name in sorted(set(trunks)):
        rule = nets[name]["rule"]
        if rule is None or rule not in rules:
            continue
        for number, (layer, taper, shape, items) in enumerate(parsed_nets[name]):
            points = [item for item in items if item[0] == "point"]
            if not taper or layer not in LAYERS or len(points) != 2 or len(items) != 2:
                continue
            start = (points[0][1] / scale, points[0][2] / scale)
            end = (points[1][1] / scale, points[1][2] / scale)
            if (name, layer, start, end) not in faulty:
                continue
            width, spacing = rules[rule].get(layer, (None, None))
            if width is None or spacing is None:
                continue
            shapes = statement_shapes(layer, width, items, scale, vias, name)
            if all(index.clear(name, shape_layer, rect, spacing, minimums[shape_layer][1]) for shape_layer, rect in shapes):
                widened[name].add(number)
                for shape_layer, rect in shapes:
                    index.add(name, shape_layer, rect)
            else:
                narrow += 1

    pieces = sum(len(numbers) for numbers in widened.values())
    with open(options.out_tcl, "w", encoding="utf-8") as stream:
        stream.write(f"# Written by scripts/trunk_widen.py from {os.path.basename(options.def_file)}.\n")
        stream.write(f"set trunk_widen_pieces {pieces}\n")
        stream.write(f"set trunk_widen_narrow {narrow}\n")
        stream.write("set trunk_widen_block [ord::get_db_block]\n")
        stream.write("set trunk_widen_tech [ord::get_db_tech]\n")
        stream.write("set trunk_widen_encoder [odb::new_dbWireEncoder]\n")
        stream.write("proc trunk_widen_via {name} {\n"
                     "  set via [[ord::get_db_tech] findVia $name]\n"
                     "  if {$via ne \"NULL\"} {\n"
                     "    $::trunk_widen_encoder addTechVia $via\n"
                     "    return\n"
                     "  }\n"
                     "  set via [[ord::get_db_block] findVia $name]\n"
                     "  if {$via eq \"NULL\"} {\n"
                     "    error \"trunk widen: no via $name\"\n"
                     "  }\n"
                     "  $::trunk_widen_encoder addVia $via\n"
                     "}\n")
        for name in sorted(widened):
            stream.write("\n".join(encode(name, nets[name]["rule"], parsed_nets[name], widened[name])) + "\n")
        stream.write("set trunk_widen_nets [list " + " ".join(tcl_word(name) for name in sorted(widened)) + "]\n")
    if options.def_out:
        write_def(text, options.def_out, parsed_nets, widened)
    print(f"trunk_widen: {pieces} narrowed pieces on {len(widened)} trunk nets take the rule, "
          f"{narrow} stay narrow for want of room")
    return 0


def write_def(text, path, parsed_nets, widened):
    """The DEF with TAPER taken off the widened statements."""
    out = text
    for name, numbers in widened.items():
        pattern = re.compile(r"^(\s*-\s+" + re.escape(name).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
                             + r"\s.*?;\s*$)", re.S | re.M)
        match = pattern.search(out)
        if not match:
            raise WidenError(f"{name}: not found again in the DEF")
        item = match.group(1)
        head, sep, routing = item.partition("+ ROUTED")
        parts = re.split(r"(\bNEW\b)", routing)
        number = 0
        for position, part in enumerate(parts):
            if part == "NEW" or not part.split():
                continue
            if number in numbers:
                parts[position] = re.sub(r"^(\s*\S+\s+)TAPER\s+", r"\1", part, count=1)
            number += 1
        out = out[:match.start(1)] + head + sep + "".join(parts) + out[match.end(1):]
    with open(path, "w", encoding="utf-8") as stream:
        stream.write(out)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (WidenError, trunk_report.ReportError) as error:
        print(f"FAIL trunk_widen: {error}")
        sys.exit(2)
