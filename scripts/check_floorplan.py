#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

# PLAN TARGETS
UTILIZATION = 0.45
UTILIZATION_BAND = 0.02  # two points, about 18 rows of core height at this length
ASPECT = 4.0
ASPECT_BAND = 0.5  # about 4:1; a single macro row allows 4.0 to 4.5 at 45%
CHANNELS_UM = (40.0, 80.0, 80.0, 40.0, 40.0, 40.0)  # west to east, both sides of u_txhist wide
END_UM = 30.0
NORTH_SHARE = 0.90
NORTH_SHARE_BAND = 0.05
MACRO_TOP_GRID_UM = 6.9
MACRO_TOP_OFFSET_UM = 0.8
MACRO_ROW = (
    ("sky130_sram_2kbyte_1rw1r_32x512_8", r"lane\[0\]\..*u_coef|u_coef\[0\]"),
    ("sky130_sram_2kbyte_1rw1r_32x512_8", r"lane\[1\]\..*u_coef|u_coef\[1\]"),
    ("sky130_sram_2kbyte_1rw1r_32x512_8", r"u_txhist"),
    ("sky130_sram_1kbyte_1rw1r_32x256_8", r"u_context"),
    ("sky130_sram_2kbyte_1rw1r_32x512_8", r"u_capture"),
    ("sky130_sram_2kbyte_1rw1r_32x512_8", r"lane\[2\]\..*u_coef|u_coef\[2\]"),
    ("sky130_sram_2kbyte_1rw1r_32x512_8", r"lane\[3\]\..*u_coef|u_coef\[3\]"),
)
PIN_SIDES = (
    ("west", ("clk", "aclk", "rst_n", "aresetn", "test_mode")),
    ("west", ("s_axi_", "scan_")),
    ("north", ("sclk", "srst_n", "smp_")),
    ("south", ("tx_", "dec_")),
)
SUPPLY_SIDES = ("west", "east")
SUPPLY_LAYER = "met5"
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
GRID_LAYERS = ("met1", "met4", "met5")
SCAN_CHAINS = 16
HELD_BY_SCAN_EN = re.compile(r"\.(read|write)_select_n_q")
SCAN_CLOCKS = ("clk", "aclk", "sclk")

REPEATER = re.compile(r"__(buf|inv|clkbuf|clkinv|dlygate|clkdlybuf)")
CLOCK_GATE = re.compile(r"__s?dlclkp")
FLOP = re.compile(r"__e?df[a-z]+_\d+$")
SCAN_FLOP = re.compile(r"__s(e?df)[a-z]+_\d+$")
TIE = re.compile(r"__conb")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LEF

def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            with open(path, encoding="utf-8") as stream:
                text = stream.read()
        except OSError as error:
            raise CheckError(f"{path}: {error}") from error
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            if not size or not kind:
                raise CheckError(f"{path}: {name} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "pins": pins,
            }
    if not masters:
        raise CheckError("no LEF macro read")
    return masters


# DEF

def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        found[match.group(1)] = [item.strip() for item in match.group(2).split(";") if item.strip()]
    return found


def read_def(path):
    try:
        with open(path, encoding="utf-8") as stream:
            text = stream.read()
    except OSError as error:
        raise CheckError(f"{path}: {error}") from error
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "rows": []}
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    if not design["rows"]:
        raise CheckError(f"{path}: no ROW")
    parts = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in parts:
            raise CheckError(f"{path}: no {name} section")

    components = {}
    for item in parts["COMPONENTS"]:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            raise CheckError(f"{path}: unreadable component '{item[:60]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[plain(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for item in parts["PINS"]:
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", item, re.S)
        if not match:
            raise CheckError(f"{path}: unreadable pin '{item[:60]}'")
        name, net, rest = match.groups()
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", rest)
        places = [(int(x) / scale, int(y) / scale) for x, y in
                  re.findall(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)]
        pins[plain(name)] = {
            "net": plain(net),
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
            "layers": layers,
            "places": places,
        }

    nets = {}
    wires = {}
    for item in parts["NETS"]:
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            raise CheckError(f"{path}: unreadable net '{item[:60]}'")
        name, rest = plain(match.group(1)), match.group(2)
        head = rest.split("+", 1)[0]
        nets[name] = [(plain(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        # A statement with one point is a via standing on its lower layer (li1
        # under every met1 pin); only segments and patches count as wire.
        wires[name] = [layer for layer, body in
                       re.findall(r"(?:ROUTED|NEW)\s+(\S+)(.*?)(?=\bNEW\b|$)", rest.split(";")[0], re.S)
                       if len(re.findall(r"\(", body)) >= 2 or "RECT" in body]

    grid = []
    for item in parts.get("SPECIALNETS", []):
        # Vias stand on their lower layer with a width of 0, and via stacks carry
        # small fill patches on the layers between; only straps and rails count.
        grid.extend(layer for layer, width, shape in
                    re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+(\w+))?", item)
                    if int(width) > 0 and shape != "DRCFILL")

    blockages = []
    for item in parts.get("BLOCKAGES", []):
        match = re.search(r"PLACEMENT(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item, re.S)
        if match:
            box = [int(value) / scale for value in match.groups()[1:]]
            blockages.append({"soft": "SOFT" in match.group(1), "box": box})

    design.update(components=components, pins=pins, nets=nets, wires=wires, grid=grid, blockages=blockages)
    return design


# FLOW SETTINGS

def read_settings(folder):
    settings = {}
    for name in ("setup.tcl", "floorplan.tcl", "scan.tcl"):
        path = os.path.join(folder, name)
        try:
            with open(path, encoding="utf-8") as stream:
                text = stream.read()
        except OSError as error:
            raise CheckError(f"{path}: {error}") from error
        for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
            settings[match.group(1)] = match.group(2).strip("{}").split("#")[0].strip()
    for name in ("die_area", "core_area", "channels", "end_space", "north_share", "signal_layers", "scan_chains"):
        if name not in settings:
            raise CheckError(f"{folder}: the flow sets no {name}")
    return settings


# CHECKS

class Report:
    def __init__(self):
        self.failed = 0

    def line(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failed += 1


def box_of(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def core_box(design):
    rows = design["rows"]
    heights = sorted({row[1] for row in rows})
    height = min((b - a for a, b in zip(heights, heights[1:])), default=0.0)
    if height <= 0:
        raise CheckError("rows of one height only")
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + height)


def check_utilization(design, masters, settings, report, starting):
    llx, lly, urx, ury = core_box(design)
    core = (urx - llx) * (ury - lly)
    area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']} ({name})")
        area += master["width"] * master["height"]
    used = area / core
    # The 45% is the starting figure. After repair it is only reported.
    if starting:
        report.line(abs(used - UTILIZATION) <= UTILIZATION_BAND, "starting utilization",
                    f"{100 * used:.1f}% of {core / 1e6:.3f} mm2 counting cells, taps and macros "
                    f"(plan {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_BAND:.0f})")
    else:
        print(f"INFO utilization: {100 * used:.1f}% of {core / 1e6:.3f} mm2 after repair, not judged")
    aspect = (urx - llx) / (ury - lly)
    report.line(abs(aspect - ASPECT) <= ASPECT_BAND, "aspect",
                f"core {urx - llx:.2f} x {ury - lly:.2f} um, {aspect:.3f}:1 (plan {ASPECT} +- {ASPECT_BAND})")
    die = design["die"]
    planned = [float(value) for value in settings["die_area"].split()]
    report.line(all(abs(a - b) < 0.01 for a, b in zip(die, planned)), "die",
                f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, flow sets {settings['die_area']}")


def find_macros(design, masters, report):
    row = []
    for master, pattern in MACRO_ROW:
        found = [name for name, component in design["components"].items()
                 if component["master"] == master and re.search(pattern, name)]
        if len(found) != 1:
            report.line(False, "macros", f"{len(found)} instances of {master} match {pattern}")
            return None
        row.append(found[0])
    blocks = [name for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")]
    if sorted(blocks) != sorted(row):
        report.line(False, "macros", f"{len(blocks)} blocks in the layout, {len(row)} planned")
        return None
    return row


def check_macros(design, masters, settings, report, row):
    components = design["components"]
    llx, lly, urx, ury = core_box(design)
    boxes = [box_of(components[name], masters) for name in row]
    turned = [name for name in row if components[name]["orient"] != "N"]
    report.line(not turned, "orientation",
                "all macros R0" if not turned else
                "not R0: " + ", ".join(f"{name} {components[name]['orient']}" for name in turned))
    order = sorted(range(len(row)), key=lambda index: boxes[index][0])
    in_row = min(box[3] for box in boxes) > max(box[1] for box in boxes)
    report.line(order == list(range(len(row))) and in_row, "row order",
                "west to east " + ", ".join(re.sub(r"\.u_macro$", "", row[index]) for index in order) +
                ("" if in_row else ", not in one row"))

    gaps = [boxes[index + 1][0] - boxes[index][2] for index in range(len(boxes) - 1)]
    ends = [boxes[0][0] - llx, urx - boxes[-1][2]]
    planned_channels = [float(value) for value in settings["channels"].split()]
    report.line(len(gaps) == len(CHANNELS_UM) and all(abs(gap - plan) <= 0.5 for gap, plan in zip(gaps, CHANNELS_UM)) and
                planned_channels == list(CHANNELS_UM), "channels",
                "widths " + " ".join(f"{gap:.2f}" for gap in gaps) +
                " um (plan " + " ".join(f"{plan:g}" for plan in CHANNELS_UM) + ")")
    report.line(all(end >= END_UM - 0.01 for end in ends) and
                abs(float(settings["end_space"]) - END_UM) < 0.01, "ends",
                f"west {ends[0]:.2f} um, east {ends[1]:.2f} um (plan {END_UM} or more)")

    covered = []
    for west, east in zip(boxes, boxes[1:]):
        channel = (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))
        covered.append(any(blockage["soft"] and blockage["box"][0] <= channel[0] + 0.01 and
                           blockage["box"][2] >= channel[2] - 0.01 and blockage["box"][1] <= channel[1] + 0.01 and
                           blockage["box"][3] >= channel[3] - 0.01 for blockage in design["blockages"]))
    report.line(all(covered), "keep-outs",
                f"{sum(covered)} of {len(covered)} channels under a soft placement blockage")

    # Global placement leaves cells off their rows, where overlaps mean nothing yet.
    row_heights = {round(row[1], 3) for row in design["rows"]}
    inside = 0
    off_rows = 0
    for name, component in components.items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        if round(component["y"], 3) not in row_heights:
            off_rows += 1
        box = box_of(component, masters)
        for macro in boxes:
            if box[0] < macro[2] and macro[0] < box[2] and box[1] < macro[3] and macro[1] < box[3]:
                inside += 1
    if off_rows:
        print(f"SKIP macro overlap: {off_rows} cells are not on rows yet, so overlaps are judged after legalization")
    else:
        report.line(inside == 0, "macro overlap", f"{inside} cells overlap a macro")

    north = ury - max(box[3] for box in boxes)
    south = min(box[1] for box in boxes) - lly
    share = north / (north + south)
    report.line(abs(share - NORTH_SHARE) <= NORTH_SHARE_BAND, "north band",
                f"{north:.1f} um north, {south:.1f} um south, {100 * share:.1f}% north "
                f"(plan {100 * NORTH_SHARE:.0f} +- {100 * NORTH_SHARE_BAND:.0f})")
    offsets = [(box[3] - MACRO_TOP_OFFSET_UM) / MACRO_TOP_GRID_UM for box in boxes]
    report.line(all(abs(offset - round(offset)) * MACRO_TOP_GRID_UM < 0.01 for offset in offsets), "macro tops",
                f"top edges {MACRO_TOP_OFFSET_UM} um above a multiple of {MACRO_TOP_GRID_UM} um")
    return boxes


def pin_side(pin, die):
    sides = set()
    for x, y in pin["places"]:
        if x <= die[0] + 5:
            sides.add("west")
        elif x >= die[2] - 5:
            sides.add("east")
        elif y <= die[1] + 5:
            sides.add("south")
        elif y >= die[3] - 5:
            sides.add("north")
        else:
            sides.add("inside")
    return sides


def check_pins(design, row, boxes, report):
    die = design["die"]
    wrong = []
    unplanned = []
    counts = {}
    for name, pin in design["pins"].items():
        sides = pin_side(pin, die)
        if pin["use"] in ("POWER", "GROUND"):
            continue
        planned = [side for side, prefixes in PIN_SIDES if any(name.startswith(prefix) for prefix in prefixes)]
        if not planned:
            unplanned.append(name)
        elif sides != {planned[0]}:
            wrong.append(f"{name} on {'/'.join(sorted(sides))}")
        counts[planned[0] if planned else "none"] = counts.get(planned[0] if planned else "none", 0) + 1
    report.line(not wrong and not unplanned, "pin sides",
                ", ".join(f"{count} {side}" for side, count in sorted(counts.items())) +
                ("; " + "; ".join(wrong[:8]) if wrong else "") +
                ("; no side planned for " + ", ".join(unplanned[:8]) if unplanned else ""))

    height = die[3] - die[1]
    width = die[2] - die[0]
    clocks = [design["pins"][name]["places"][0][1] for name in ("clk", "aclk") if name in design["pins"]]
    report.line(len(clocks) == 2 and all(abs(y - (die[1] + height / 2)) <= 0.05 * height for y in clocks),
                "clock pins", "clk and aclk at " + ", ".join(f"{y:.1f}" for y in clocks) +
                f" um, mid-height {die[1] + height / 2:.1f} um")
    txhist = boxes[[index for index, name in enumerate(row) if "u_txhist" in name][0]]
    placements = (
        ("smp_", die[0] + width / 2 - 0.1 * width, die[0] + width / 2 + 0.1 * width, "over the centre"),
        ("tx_", txhist[0], txhist[2], "under u_txhist"),
        ("dec_", die[0] + width / 2 - 0.1 * width, die[0] + width / 2 + 0.1 * width, "under the centre"),
    )
    for prefix, low, high, where in placements:
        xs = [pin["places"][0][0] for name, pin in design["pins"].items() if name.startswith(prefix) and pin["places"]]
        report.line(bool(xs) and all(low <= x <= high for x in xs), f"{prefix}* pins",
                    f"{len(xs)} pins from {min(xs, default=0):.0f} to {max(xs, default=0):.0f} um, {where} "
                    f"({low:.0f} to {high:.0f} um)")

    supplies = [(name, pin) for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    bad = [name for name, pin in supplies
           if not pin_side(pin, die) <= set(SUPPLY_SIDES) or set(pin["layers"]) != {SUPPLY_LAYER}]
    report.line(bool(supplies) and not bad, "supply pins",
                ", ".join(f"{name} {len(pin['places'])} on {SUPPLY_LAYER}" for name, pin in supplies) +
                " at the west and east edges" + ("; misplaced " + ", ".join(bad) if bad else ""))


def check_layers(design, settings, report):
    low, high = settings["signal_layers"].split("-")
    planned = f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}"
    pin_layers = {layer for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                  for layer in pin["layers"]}
    wire_layers = {layer for layers in design["wires"].values() for layer in layers}
    outside = sorted((pin_layers | wire_layers) - set(SIGNAL_LAYERS))
    report.line(f"{low}-{high}" == planned and not outside, "routing layers",
                f"flow sets signals on {low}-{high}, pins on {' '.join(sorted(pin_layers))}, "
                f"{len(wire_layers)} wire layers" + (f"; outside {planned}: {' '.join(outside)}" if outside else ""))
    grid = set(design["grid"])
    report.line(grid <= set(GRID_LAYERS) and SUPPLY_LAYER in grid, "grid layers",
                f"supply wires on {' '.join(sorted(grid))} (plan {' '.join(GRID_LAYERS)})")


class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.net_of = {}
        self.pin_nets = {}
        self.loads = {}
        self.driver = {}
        for net, terms in design["nets"].items():
            for component, pin in terms:
                if component == "PIN":
                    self.pin_nets[pin] = net
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.net_of[(component, pin)] = net
                direction = masters[self.components[component]["master"]]["pins"].get(pin, "INPUT")
                if direction == "OUTPUT":
                    self.driver[net] = (component, pin)
                else:
                    self.loads.setdefault(net, []).append((component, pin))

    def master(self, component):
        return self.components[component]["master"]

    def clock_root(self, component, pin):
        net = self.net_of.get((component, pin))
        for _ in range(100):
            if net is None or net not in self.driver:
                return None
            source, source_pin = self.driver[net]
            if source == "PIN":
                return source_pin
            master = self.master(source)
            if REPEATER.search(master):
                inputs = [name for name, direction in self.masters[master]["pins"].items()
                          if direction == "INPUT" and name in ("A", "A_N")]
                net = self.net_of.get((source, inputs[0])) if inputs else None
            elif CLOCK_GATE.search(master):
                net = self.net_of.get((source, "CLK"))
            else:
                return None
        return None

    def clock_pin(self, component):
        pins = self.masters[self.master(component)]["pins"]
        return "CLK_N" if "CLK_N" in pins else "CLK"

    def next_stage(self, net):
        found = []
        nets = [net]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin_net in self.pin_nets.items():
                if pin_net == net and name.startswith("scan_out["):
                    found.append(("PIN", name))
            for component, pin in self.loads.get(net, []):
                master = self.master(component)
                if pin == "SCD":
                    found.append((component, pin))
                elif REPEATER.search(master):
                    for other, direction in self.masters[master]["pins"].items():
                        if direction == "OUTPUT" and (component, other) in self.net_of:
                            nets.append(self.net_of[(component, other)])
        return found

    def first_stage(self, component, root):
        net = self.net_of.get((component, "D"))
        if net is None or net not in self.driver:
            return False
        source, _ = self.driver[net]
        if source == "PIN":
            return False
        master = self.master(source)
        if FLOP.search(master) or SCAN_FLOP.search(master):
            return self.clock_root(source, self.clock_pin(source)) != root
        if TIE.search(master):
            return any((component, pin) in self.net_of for pin in ("RESET_B", "SET_B"))
        return False


def check_scan(design, masters, settings, report):
    netlist = Netlist(design, masters)
    # Net names of ports are looked up by the net that the pin statement names.
    netlist.pin_nets = {name: pin["net"] for name, pin in design["pins"].items()}
    chained = set()
    chains = []
    faults = []
    for index in range(SCAN_CHAINS):
        start = netlist.pin_nets.get(f"scan_in[{index}]")
        if start is None:
            faults.append(f"no scan_in[{index}]")
            continue
        net = start
        members = []
        end = None
        while True:
            found = netlist.next_stage(net)
            if len(found) != 1:
                faults.append(f"chain {index} forks or stops after {len(members)} registers")
                break
            component, pin = found[0]
            if component == "PIN":
                end = pin
                break
            if component in chained:
                faults.append(f"chain {index} loops at {component}")
                break
            chained.add(component)
            members.append(component)
            net = netlist.net_of.get((component, "Q"))
            if net is None:
                faults.append(f"chain {index}: {component} has no Q net")
                break
        if end is None:
            continue
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {end}")
        roots = {netlist.clock_root(member, netlist.clock_pin(member)) for member in members}
        if len(roots) != 1 or not roots <= set(SCAN_CLOCKS):
            faults.append(f"chain {index} runs on {sorted(str(root) for root in roots)}")
        elif members and netlist.first_stage(members[-1], next(iter(roots))):
            faults.append(f"chain {index} ends on a synchronizer's first stage {members[-1]}")
        chains.append((index, sorted(str(root) for root in roots), len(members)))

    flops = [name for name, component in design["components"].items() if SCAN_FLOP.search(component["master"])]
    plain_flops = [name for name, component in design["components"].items() if FLOP.search(component["master"])]
    unchained = [name for name in flops if name not in chained]
    if unchained:
        faults.append(f"{len(unchained)} scan registers in no chain, such as {unchained[0]}")
    # The SRAM wrappers' two select flops are set by scan_en and stay plain, two for each macro.
    held = [name for name in plain_flops if HELD_BY_SCAN_EN.search(name)]
    plain_flops = [name for name in plain_flops if name not in held]
    if len(held) != 2 * len(MACRO_ROW):
        faults.append(f"{len(held)} plain SRAM select flops, expected {2 * len(MACRO_ROW)}")
    if plain_flops:
        faults.append(f"{len(plain_flops)} registers without scan, such as {plain_flops[0]}")
    if int(settings["scan_chains"]) != SCAN_CHAINS:
        faults.append(f"the flow sets {settings['scan_chains']} chains")
    lengths = [length for _, _, length in chains]
    summary = (f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} registers; "
               + ", ".join(f"{clock} {sum(1 for _, roots, _ in chains if roots == [clock])}" for clock in SCAN_CLOCKS))
    report.line(len(chains) == SCAN_CHAINS and not faults, "scan chains",
                summary + ("; " + "; ".join(faults[:6]) if faults else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan and scan plan.")
    parser.add_argument("def_file")
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "rxeq"))
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--placed", action="store_true", help="a DEF after setup repair: utilization is not judged")
    options = parser.parse_args()
    lefs = options.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "sky130hd", "lef")
        kit = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A", "libs.ref", "sky130_sram_macros", "lef")
        lefs = [os.path.join(platform, "sky130_fd_sc_hd_merged.lef")] + sorted(glob.glob(os.path.join(kit, "sky130_sram_*.lef")))

    masters = read_lefs(lefs)
    settings = read_settings(options.flow)
    design = read_def(options.def_file)
    report = Report()
    check_utilization(design, masters, settings, report, not options.placed)
    row = find_macros(design, masters, report)
    if row is not None:
        boxes = check_macros(design, masters, settings, report, row)
        check_pins(design, row, boxes, report)
    check_layers(design, settings, report)
    check_scan(design, masters, settings, report)
    if report.failed:
        print(f"check_floorplan: {report.failed} checks failed")
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL check_floorplan: {error}")
        sys.exit(2)
