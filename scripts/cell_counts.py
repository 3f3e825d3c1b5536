#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

# UNITS
# Registers, clock gates and macros keep their hierarchical names in the flat
# netlist. Other cells are named by number and are attributed by their output cone.
UNITS = (
    (r"g_lane\[(\d+)\]\.u_lane\.", "lane {0}"),
    (r"g_lane\[(\d+)\]\.u_lane_clk_gate\.", "lane {0}"),
    (r"g_lane\[\d+\]\.", "lane buses"),
    (r"u_dfe\.u_timing\.", "timing recovery"),
    (r"u_dfe\.u_carrier\.", "carrier recovery"),
    (r"u_dfe\.", "tail"),
    (r"u_seq\.", "sequencer"),
    (r"u_regs\.", "register file"),
    (r"u_smp\.", "sample FIFO"),
    (r"u_tx\.", "transmit ring"),
    (r"u_dec\.", "decision FIFO"),
)
TOP_LEVEL = "top level"

# The architecture's budgets, by unit. Transmit ring and decision FIFO share one.
PLAN = (
    ("register file", ("register file",), 3000),
    ("sample FIFO", ("sample FIFO",), 1000),
    ("timing recovery", ("timing recovery",), 3000),
    ("carrier recovery", ("carrier recovery",), 3000),
    ("lane 0", ("lane 0",), 5000),
    ("lane 1", ("lane 1",), 5000),
    ("lane 2", ("lane 2",), 5000),
    ("lane 3", ("lane 3",), 5000),
    ("lane buses", ("lane buses",), None),
    ("tail", ("tail",), 4000),
    ("sequencer", ("sequencer",), 3500),
    ("transmit ring, decision FIFO", ("transmit ring", "decision FIFO"), 1000),
    (TOP_LEVEL, (TOP_LEVEL,), None),
)
UNIT_PREFIXES = {
    "register file": "u_regs",
    "sample FIFO": "u_smp",
    "timing recovery": "u_dfe.u_timing",
    "carrier recovery": "u_dfe.u_carrier",
    "lane 0": "g_lane[0].u_lane",
    "lane 1": "g_lane[1].u_lane",
    "lane 2": "g_lane[2].u_lane",
    "lane 3": "g_lane[3].u_lane",
    "lane buses": "g_lane[k] in rxeq",
    "tail": "u_dfe, other",
    "sequencer": "u_seq",
    "transmit ring, decision FIFO": "u_tx, u_dec",
    TOP_LEVEL: "rxeq",
}

REGISTER = re.compile(r"__(s?e?df|dlx|dlrt|dlrb)")
REPEATER = re.compile(r"__(buf|inv|clkbuf|clkinv|dlygate|clkdlybuf|bufbuf|bufinv)")
MACRO = re.compile(r"^sky130_sram_")
ANONYMOUS = re.compile(r"^_\d+_$")
RESET_PINS = ("RESET_B", "SET_B")

# PHYSICAL ADDITIONS
# Names that the layout stages give to the cells they add. A cell whose name
# matches none of these and is not in the netlist stops the script.
ADDED = (
    (r"TAP_", "taps"),
    (r"FILLER_", "fill"),
    (r"input\d+$|output\d+$", "port buffers"),
    (r"macro_in(_drive)?\d+$", "SRAM input buffers"),
    (r"(load_slew|fanout|max_cap|wire)\d+$", "design rule repair"),
    (r"(rebuffer|split|clone)\d+$", "setup repair, buffers"),
    (r"remap\d+$", "setup repair, rebuilt logic"),
    (r"clkbuf_", "clock tree buffers and inverters"),
    (r"clk_spine_(root|node|isolate|tap|leaf)_\d+$", "clock tree buffers and inverters"),
    (r"clk_spine_delay\d+$", "clock delay cells of the clk spine"),
    (r".*_copy\d+(_tie)?$", "clock gate copies and their ties"),
    (r".*_leaf$", "clock leaf buffers"),
    (r"(aclk|sclk)_delay\d+$", "clock delay cells at the aclk and sclk roots"),
    (r"eco_(slew|aclk_delay)\d+$|.*_eco_early$", "clock buffers of the ECO"),
    (r"eco_split\d+$", "data net splits of the ECO"),
    (r"eco_sram_read\d+$", "SRAM read buffers of the ECO"),
    (r"hold\d+$", "hold buffers"),
    (r"ANTENNA_", "antenna diodes"),
    (r"(antbuf|antload)\d+$", "antenna repair buffers"),
    (r"eco_scan_delay\d+$", "scan input delay cells"),
)
ROWS = (
    "synthesized",
    "removed by repair",
    "tie cells split by repair",
    "port buffers",
    "SRAM input buffers",
    "design rule repair, scan-enable tree",
    "design rule repair, reset trees",
    "design rule repair, other nets",
    "setup repair, buffers",
    "setup repair, rebuilt logic",
    "clock tree buffers and inverters",
    "clock gate copies and their ties",
    "clock leaf buffers",
    "clock delay cells at the aclk and sclk roots",
    "clock delay cells of the clk spine",
    "clock buffers of the ECO",
    "data net splits of the ECO",
    "SRAM read buffers of the ECO",
    "hold buffers",
    "antenna diodes",
    "antenna repair buffers",
    "scan input delay cells",
)


class CountError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def grouped(number):
    return f"{number:,}"


# LIBERTY

def read_directions(paths):
    directions = {}
    for path in paths:
        cell = None
        group = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match and cell:
                    group = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and group and group not in directions[cell]:
                    directions[cell][group] = match.group(1)
    if not directions:
        raise CountError(f"no cells in {' '.join(paths)}")
    return directions


def is_output(directions, master, pin):
    pins = directions.get(master)
    if pins is None:
        raise CountError(f"{master} is in no Liberty file given")
    base = re.sub(r"\[\d+\]$", "", pin)
    direction = pins.get(pin, pins.get(base))
    if direction is None:
        raise CountError(f"{master} has no pin {pin} in Liberty")
    return direction == "output"


# NETLIST

NET_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+")


def read_netlist(path):
    text = open(path).read()
    match = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise CountError(f"{path}: no module")
    body = match.group(3)
    instances = {}
    for statement in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, connections = statement.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", connections):
            tokens = [plain(token) for token in NET_TOKEN.findall(pin.group(2)) if "'" not in token]
            pins[pin.group(1)] = tokens
        instances[plain(name)] = (master, pins)
    if not instances:
        raise CountError(f"{path}: no cell instances")
    return instances


def unit_of(name):
    for pattern, unit in UNITS:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups())
    return TOP_LEVEL


def attribute(instances, directions):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            output = is_output(directions, master, pin)
            for net in nets:
                if output:
                    drivers[net] = name
                else:
                    loads[net].append(name)

    units = {}
    frontier = []
    for name, (master, pins) in instances.items():
        if not ANONYMOUS.match(name):
            units[name] = unit_of(name)
            frontier.append(name)
        elif not any(not is_output(directions, master, pin) for pin in pins):
            units[name] = TOP_LEVEL      # tie cells serve every unit

    # Breadth first from the named cells back through their input cones: a
    # cell joins the unit that most of its nearest named loads belong to.
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            master, pins = instances[name]
            for pin, nets in pins.items():
                if is_output(directions, master, pin):
                    continue
                for net in nets:
                    driver = drivers.get(net)
                    if driver and driver not in units:
                        votes[driver][units[name]] += 1
        frontier = []
        for name, counter in votes.items():
            best = max(counter.values())
            units[name] = sorted(unit for unit, count in counter.items() if count == best)[0]
            frontier.append(name)

    # What reaches only ports goes with the unit that drives it.
    frontier = [name for name in units]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            master, pins = instances[name]
            for pin, nets in pins.items():
                if not is_output(directions, master, pin):
                    continue
                for net in nets:
                    for load in loads.get(net, ()):
                        if load not in units:
                            votes[load][units[name]] += 1
        frontier = []
        for name, counter in votes.items():
            best = max(counter.values())
            units[name] = sorted(unit for unit, count in counter.items() if count == best)[0]
            frontier.append(name)

    for name in instances:
        units.setdefault(name, TOP_LEVEL)
    return units


def synthesized_table(instances, units):
    registers = collections.Counter()
    cells = collections.Counter()
    for name, (master, pins) in instances.items():
        if MACRO.match(master):
            continue
        cells[units[name]] += 1
        if REGISTER.search(master):
            registers[units[name]] += 1
    known = {unit for row in PLAN for unit in row[1]}
    stray = set(cells) - known
    if stray:
        raise CountError(f"units outside the table: {', '.join(sorted(stray))}")

    lines = []
    header = ("unit", "instances", "registers", "other cells", "cells", "plan", "ratio")
    rows = []
    total = [0, 0, 0]
    for label, members, plan in PLAN:
        count = sum(cells[unit] for unit in members)
        flops = sum(registers[unit] for unit in members)
        total[0] += flops
        total[1] += count - flops
        total[2] += count
        rows.append((label, UNIT_PREFIXES[label], grouped(flops), grouped(count - flops), grouped(count),
                     grouped(plan) if plan else "none",
                     f"{count / plan:.1f}" if plan else ""))
    planned = sum(plan for _, _, plan in PLAN if plan)
    rows.append(("all units", "", grouped(total[0]), grouped(total[1]), grouped(total[2]), grouped(planned),
                 f"{total[2] / planned:.1f}"))
    if total[2] != sum(cells.values()):
        raise CountError("the unit rows do not add up to the netlist")
    return table(header, rows), total[2]


# DEF

def read_def(path):
    components = {}
    ports = {}
    nets = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("PINS "):
                    section = "pins"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                current = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[plain(match.group(1))] = match.group(2)
            elif section == "pins":
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*DIRECTION\s+(\w+)", line)
                if match:
                    ports[plain(match.group(1))] = match.group(2)
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    current = plain(match.group(1))
                    nets[current] = []
                if current is None or "ROUTED" in line or line.lstrip().startswith("NEW"):
                    if "ROUTED" in line or line.lstrip().startswith("NEW"):
                        current = None
                    continue
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    nets[current].append((plain(instance), pin))
                if line.rstrip().endswith(";"):
                    current = None
    if not components:
        raise CountError(f"{path}: no components")
    return components, ports, nets


def added_kind(name):
    for pattern, kind in ADDED:
        if re.match(pattern, name):
            return kind
    return None


def placed_column(path, synthesized, directions, fanout_only):
    components, ports, nets = read_def(path)
    drivers = {}
    loads = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                if ports.get(pin) == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            master = components.get(instance)
            if master is None:
                raise CountError(f"{path}: net {net} names {instance}, which is no component")
            if is_output(directions, master, pin):
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    driven = {driver: net for net, driver in drivers.items()}
    output_net = {}
    input_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if is_output(directions, components[instance], pin):
                output_net[instance] = net
            else:
                input_net.setdefault(instance, net)

    def added_repeater(instance):
        return instance not in synthesized and REPEATER.search(components[instance])

    def root(net):
        for depth in range(200):
            driver = drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN" or not added_repeater(instance):
                return driver
            net = input_net.get(instance)
        return None

    def tree_loads(net):
        found = []
        pending = [net]
        while pending:
            net = pending.pop()
            for instance, pin in loads.get(net, ()):
                if added_repeater(instance) and instance in output_net:
                    pending.append(output_net[instance])
                else:
                    found.append(pin)
        return found

    counts = collections.Counter()
    kinds = {}
    flagged = 0
    for name, master in components.items():
        if MACRO.match(master):
            continue
        if name in synthesized:
            counts["synthesized"] += 1
            continue
        if ANONYMOUS.match(name):
            raise CountError(f"{path}: {name} is named as synthesis names cells, but the netlist has no such cell")
        kind = added_kind(name)
        if kind is None and "conb" in master and re.search(r"_\d+$", name):
            kind = "tie cells split by repair"
        if kind is None:
            raise CountError(f"{path}: {name} ({master}) is neither synthesized nor a known addition")
        if kind == "design rule repair":
            top = root(input_net.get(name))
            if top not in kinds:
                pins = tree_loads(driven[top]) if top in driven else []
                resets = sum(1 for pin in pins if pin in RESET_PINS)
                if top == ("PIN", "scan_en"):
                    kinds[top] = "scan-enable tree"
                elif pins and 2 * resets > len(pins):
                    kinds[top] = "reset trees"
                else:
                    kinds[top] = "other nets"
            kind = f"design rule repair, {kinds[top]}"
            if top and top[0] != "PIN" and f"{top[0]}/{top[1]}" in fanout_only:
                flagged += 1
        counts[kind] += 1
    removed = sum(1 for name in synthesized if name not in components)
    counts["removed by repair"] = -removed
    counts["synthesized"] += removed
    return counts, flagged


def table(header, rows):
    widths = [max(len(str(row[index])) for row in (header,) + tuple(rows)) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Synthesized cells by unit and placed cells by physical addition.")
    parser.add_argument("--netlist", required=True, help="synthesized flat netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells or of a macro, once a file")
    parser.add_argument("--fanout-only", help="driver pins whose nets miss only the fanout bound, one a line")
    parser.add_argument("defs", nargs="+", help="placed or routed DEF files, one column each")
    arguments = parser.parse_args()

    try:
        directions = read_directions(arguments.liberty)
        instances = read_netlist(arguments.netlist)
        units = attribute(instances, directions)
        synthesized_text, synthesized_total = synthesized_table(instances, units)
        synthesized = {name for name, (master, pins) in instances.items() if not MACRO.match(master)}

        fanout_only = set()
        if arguments.fanout_only:
            with open(arguments.fanout_only) as stream:
                fanout_only = {plain(line.split()[0]) for line in stream if line.strip() and not line.startswith("#")}
            if not fanout_only:
                raise CountError(f"{arguments.fanout_only} lists no driver pin")

        columns = []
        flagged = []
        for path in arguments.defs:
            counts, marked = placed_column(path, synthesized, directions, fanout_only)
            columns.append(counts)
            flagged.append(marked)
            if counts["synthesized"] != synthesized_total:
                raise CountError(f"{path}: {counts['synthesized']} synthesized cells, the netlist has {synthesized_total}")
    except (CountError, OSError) as error:
        print(f"cell_counts: FAIL {error}", file=sys.stderr)
        return 1

    header = ("cells",) + tuple(os.path.splitext(os.path.basename(path))[0] for path in arguments.defs)
    rows = []
    for row in ROWS:
        values = [counts.get(row, 0) for counts in columns]
        if any(values):
            rows.append((row,) + tuple(grouped(value) for value in values))
    totals = [sum(value for key, value in counts.items() if key not in ("taps", "fill")) for counts in columns]
    rows.append(("placed cells",) + tuple(grouped(value) for value in totals))
    for extra in ("taps", "fill"):
        rows.append((f"{extra} (not counted)",) + tuple(grouped(counts.get(extra, 0)) for counts in columns))
    if fanout_only:
        rows.append(("repair cells on nets that miss only the fanout bound",) + tuple(grouped(value) for value in flagged))

    print(synthesized_text)
    print()
    print(table(header, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
