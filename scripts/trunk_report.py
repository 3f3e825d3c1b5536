#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

TRUNK_LAYERS = ("met3", "met4")
TRUNK_FACTOR = 2.0
TOLERANCE_UM = 1e-6

# A trunk ends in the pins of its tree cells. The router reaches a cell pin on
# met1 through short jogs on met1 and met2 and narrows the wide wire next to
# it, so wire inside a cell's outline or a port's shape, grown by this margin,
# is counted as that pin's access and listed apart. Everything outside is judged.
ACCESS_MARGIN_UM = 0.5

TREE_CELL = re.compile(r"__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|dlygate|clkdlybuf\w*|s?dlclkp)_\d+$")
TREE_OUTPUTS = ("X", "Y", "GCLK")


class ReportError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    try:
        with open(path, encoding="utf-8") as stream:
            return stream.read()
    except OSError as error:
        raise ReportError(f"{path}: {error}") from error


# LEF

def layer_minimums(path, layers):
    text = read_text(path)
    found = {}
    for layer in layers:
        match = re.search(rf"^LAYER\s+{layer}\s*$(.*?)^END\s+{layer}\s*$", text, re.S | re.M)
        if not match:
            raise ReportError(f"{path}: no LAYER {layer}")
        body = re.sub(r"#[^\n]*", "", match.group(1))
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        spacings = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\s\d.]*?WIDTH\s+0(?:\.0*)?\s+([\d.]+)", body)
        if table:
            spacings.append(float(table.group(1)))
        if not width or not spacings:
            raise ReportError(f"{path}: {layer} has no WIDTH or minimum spacing")
        found[layer] = (float(width.group(1)), min(spacings))
    return found


def cell_sizes(path):
    text = read_text(path)
    sizes = {}
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.S | re.M):
        sizes[name] = (float(width), float(height))
    if not sizes:
        raise ReportError(f"{path}: no MACRO with a SIZE")
    return sizes


# DEF

def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        raise ReportError(f"{path}: no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_rules(text, scale):
    rules = {}
    match = re.search(r"^NONDEFAULTRULES\s+\d+\s*;(.*?)^END\s+NONDEFAULTRULES", text, re.S | re.M)
    if not match:
        return rules
    for item in match.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)(.*)", item, re.S)
        if not head:
            continue
        layers = {}
        for layer, width, spacing in re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)(?:\s+SPACING\s+(\d+))?",
                                                head.group(2)):
            layers[layer] = (int(width) / scale, int(spacing) / scale if spacing else None)
        rules[head.group(1)] = layers
    return rules


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ReportError(f"{path}: no UNITS")
    scale = float(units.group(1))

    masters = {}
    places = {}
    for item in section(text, "COMPONENTS", path):
        match = re.match(r"-\s+(\S+)\s+(\S+)", item)
        if not match:
            raise ReportError(f"{path}: unreadable component '{item[:60]}'")
        masters[plain(match.group(1))] = match.group(2)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        if place:
            places[plain(match.group(1))] = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3))

    for item in section(text, "PINS", path):
        match = re.match(r"-\s+(\S+)", item)
        shape = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if match and shape and place:
            x, y = int(place.group(1)), int(place.group(2))
            x0, y0, x1, y1 = (int(value) for value in shape.groups())
            places[("PIN", plain(match.group(1)))] = tuple(value / scale for value in
                                                          (x + min(x0, -x1), y + min(y0, -y1), x + max(x1, -x0), y + max(y1, -y0)))

    nets = {}
    for item in section(text, "NETS", path):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            raise ReportError(f"{path}: unreadable net '{item[:60]}'")
        name, rest = plain(match.group(1)), match.group(2)
        head, _, tail = rest.partition("+")
        use = re.search(r"\+\s+USE\s+(\w+)", "+" + tail)
        rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", "+" + tail)
        routing = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+(.*?)(?=\+\s+(?:USE|NONDEFAULTRULE|SOURCE|WEIGHT|"
                            r"PROPERTY|ORIGINAL|PATTERN|ESTCAP|SHIELDNET|VPIN|SUBNET|XTALK|FREQUENCY)\b|$)",
                            "+" + tail, re.S)
        nets[name] = {
            "terms": [(plain(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)],
            "use": use.group(1) if use else "SIGNAL",
            "rule": rule.group(1) if rule else None,
            "routing": routing.group(1) if routing else "",
        }
    return scale, masters, places, nets, read_rules(text, scale)


# TRUNKS

def clock_ports(path):
    try:
        with open(path, encoding="utf-8") as stream:
            return [clock["port"] for clock in json.load(stream)["clocks"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{path}: no clock ports ({error})") from error


def trunk_nets(masters, nets, ports):
    net_of = {}
    for name, net in nets.items():
        for component, pin in net["terms"]:
            net_of[(component, pin)] = name
    roots = sorted(net_of[("PIN", port)] for port in ports if ("PIN", port) in net_of)
    trunks = []
    pending = list(roots)
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        below = []
        sinks = 0
        for component, pin in nets[name]["terms"]:
            if component == "PIN":
                continue
            master = masters.get(component, "")
            if pin in TREE_OUTPUTS and TREE_CELL.search(master):
                continue
            if TREE_CELL.search(master):
                below.extend(net_of[(component, output)] for output in TREE_OUTPUTS if (component, output) in net_of)
            else:
                sinks += 1
        if sinks == 0 and below:
            trunks.append(name)
        pending.extend(below)
    return roots, trunks


def segments(routing, scale):
    found = []
    for statement in re.split(r"\bNEW\b", routing):
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        taper = re.search(r"\bTAPERRULE\s+(\S+)", statement)
        if taper:
            taper = taper.group(1)
        elif re.search(r"\bTAPER\b", statement):
            taper = "default"
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", re.sub(r"\b(RECT|VIRTUAL)\s*\([^)]*\)", "", statement)):
            last_x, last_y = points[-1] if points else (None, None)
            points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            length = (abs(x1 - x0) + abs(y1 - y0)) / scale
            if length > 0:
                found.append((layer, length, taper, (x0 / scale, y0 / scale), (x1 / scale, y1 / scale)))
    return found


def judge(trunks, scale, masters, places, nets, rules, sizes, minimums):
    """Yields every wire segment of the trunk nets as (net, layer, length,
    width, spacing, verdict, rule, start, end, faults), with verdict ok,
    fault or access; a net without wires as (net, None, ...) and a rule that
    the DEF lacks as a fault of its own."""
    for name in trunks:
        net = nets[name]
        wires = segments(net["routing"], scale)
        if not wires:
            yield (name, None, 0.0, 0.0, 0.0, "unrouted", None, None, None, [])
            continue
        outlines = []
        for component, pin in net["terms"]:
            if component == "PIN":
                if ("PIN", pin) not in places:
                    raise ReportError(f"{name}: no placed shape for port {pin}")
                x0, y0, x1, y1 = places[("PIN", pin)]
                outlines.append((x0 - ACCESS_MARGIN_UM, y0 - ACCESS_MARGIN_UM, x1 + ACCESS_MARGIN_UM, y1 + ACCESS_MARGIN_UM))
                continue
            if component not in places or masters.get(component) not in sizes:
                raise ReportError(f"{name}: no placement or size for {component}")
            x, y, orient = places[component]
            width, height = sizes[masters[component]]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            outlines.append((x - ACCESS_MARGIN_UM, y - ACCESS_MARGIN_UM,
                             x + width + ACCESS_MARGIN_UM, y + height + ACCESS_MARGIN_UM))
        for layer, length, taper, start, end in wires:
            rule = net["rule"] if taper is None else (None if taper == "default" else taper)
            layers = rules.get(rule, {}) if rule else {}
            rule_faults = [f"{name}: rule {rule} is not in the DEF"] if rule and rule not in rules else []
            least_width, least_spacing = minimums.get(layer, (0.0, 0.0))
            width, spacing = layers.get(layer, (least_width, None))
            spacing = least_spacing if spacing is None else spacing
            on_rule = (layer in TRUNK_LAYERS and width >= TRUNK_FACTOR * least_width - TOLERANCE_UM
                       and spacing >= TRUNK_FACTOR * least_spacing - TOLERANCE_UM)
            inside = any(x0 <= min(start[0], end[0]) and max(start[0], end[0]) <= x1
                         and y0 <= min(start[1], end[1]) and max(start[1], end[1]) <= y1
                         for x0, y0, x1, y1 in outlines)
            if not on_rule and inside:
                yield (name, layer, length, width, spacing, "access", rule, start, end, rule_faults)
                continue
            segment_faults = []
            where = f"{name} at ({start[0]:.2f}, {start[1]:.2f})"
            if layer not in TRUNK_LAYERS:
                segment_faults.append(f"{where}: {length:.2f} um on {layer}")
            else:
                if width < TRUNK_FACTOR * least_width - TOLERANCE_UM:
                    segment_faults.append(f"{where}: width {width:.3f} um on {layer}, under {TRUNK_FACTOR * least_width:.3f}")
                if spacing < TRUNK_FACTOR * least_spacing - TOLERANCE_UM:
                    segment_faults.append(f"{where}: spacing {spacing:.3f} um on {layer}, under "
                                          f"{TRUNK_FACTOR * least_spacing:.3f}")
            verdict = "fault" if segment_faults else "ok"
            yield (name, layer, length, width, spacing, verdict, rule, start, end, rule_faults + segment_faults)


def main():
    parser = argparse.ArgumentParser(description="List the clock trunk wires of a routed DEF with their layer, width and spacing rule.")
    parser.add_argument("def_file")
    parser.add_argument("--design", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "design.json"))
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "sky130hd",
                                                           "lef", "sky130_fd_sc_hd.tlef"))
    parser.add_argument("--cell-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "sky130hd",
                                                           "lef", "sky130_fd_sc_hd_merged.lef"))
    options = parser.parse_args()

    scale, masters, places, nets, rules = read_def(options.def_file)
    sizes = cell_sizes(options.cell_lef)
    minimums = layer_minimums(options.tech_lef, sorted(set(TRUNK_LAYERS) | {"met1", "met2", "met5"}))
    ports = clock_ports(options.design)
    roots, trunks = trunk_nets(masters, nets, ports)
    if len(roots) != len(ports):
        raise ReportError(f"{options.def_file}: not every clock port of {', '.join(ports)} has a net")

    print(f"{'net':<40} {'layer':<5} {'length_um':>10} {'width_um':>9} {'spacing_um':>10}  {'verdict':<7}  rule")
    faults = []
    unrouted = []
    count = 0
    access_count = 0
    access_length = 0.0
    for name, layer, length, width, spacing, verdict, rule, start, end, segment_faults in \
            judge(trunks, scale, masters, places, nets, rules, sizes, minimums):
        if verdict == "unrouted":
            unrouted.append(name)
            continue
        if verdict == "access":
            faults.extend(segment_faults)
            access_count += 1
            access_length += length
            print(f"{name:<40} {layer:<5} {length:10.2f} {width:9.3f} {spacing:10.3f}  {'access':<7}  "
                  f"{rule or 'default'} pin access")
            continue
        count += 1
        print(f"{name:<40} {layer:<5} {length:10.2f} {width:9.3f} {spacing:10.3f}  {verdict:<7}  {rule or 'default'}")
        faults.extend(segment_faults)

    print(f"trunk_report: {len(trunks)} trunk nets from {', '.join(roots)}, {count} wire segments, "
          f"{access_count} segments of pin access inside cell outlines ({access_length:.1f} um)")
    if count == 0:
        print(f"FAIL trunk_report: no routed clock wires in {options.def_file}")
        return 1
    if unrouted:
        faults.append(f"{len(unrouted)} trunk nets have no wires, such as {unrouted[0]}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL trunk_report: {len(faults)} faults")
        return 1
    print("PASS trunk_report: every trunk segment on met3 or met4 at twice the minimum width and spacing")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"FAIL trunk_report: {error}")
        sys.exit(2)
