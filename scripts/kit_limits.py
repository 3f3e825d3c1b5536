#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys
import tempfile

# SPECIFICATION TARGETS
OCV_LATE = 1.05
OCV_EARLY = 0.95
AGING_LATE = 1.08
TYPICAL_ONLY_LATE = 1.10  # macros characterized at one corner only
TYPICAL_ONLY_EARLY = 0.90
MAX_SLEW_DATA_NS = 0.75
MAX_SLEW_CLOCK_NS = 0.5
TRUNK_LAYERS = ("met3", "met4")
TRUNK_FACTOR = 2.0

CELL_CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
MACRO_SLEW_BUSES = ("addr", "wmask")  # pins with the kit's 0.04 ns limit
MACRO_PIN_BUFFERS = ("buf_4", "buf_6", "buf_8", "buf_12", "buf_16")
MACRO_PIN_WIRE_PF = 0.0015  # a few microns from the buffer to the pin
MACRO_PIN_INPUT_NS = 0.2  # the buffer's own input edge

# The kit's views of the sibling macro, one parameter off typical in each
SIBLING = "sram_1rw1r_32_256_8_sky130"
SIBLING_TYPICAL = "TT_1p8V_25C"
SIBLING_PROCESS = "SS_1p8V_25C"
SIBLING_SUPPLY = "TT_1p7V_25C"  # 0.1 V below typical, applied twice for 1.60 V
SIBLING_TEMPERATURE = "TT_1p8V_100C"
MACRO_GATE_AREA_UM2 = 0.06  # the gate of a small cell, for antenna repair and checks


class KitError(Exception):
    pass


# LIBERTY

TOKEN = re.compile(
    r'(?P<skip>\s+|/\*.*?\*/|//[^\n]*|\\\r?\n)'
    r'|(?P<string>"(?:[^"\\]|\\.)*")'
    r'|(?P<punct>[{}();:,])'
    r'|(?P<word>[^\s{}();:,"\\]+)',
    re.S,
)


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.attrs = {}
        self.spans = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise KitError(f"{path}: unreadable text at offset {position}")
        position = match.end()
        if match.lastgroup == "skip":
            continue
        tokens.append((match.lastgroup, match.group(), match.start(), match.end()))
    if position != len(text):
        raise KitError(f"{path}: unreadable text at offset {position}")
    return tokens


def parse_liberty(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise KitError(f"{path}: {error}") from error
    tokens = tokenize(text, path)
    count = len(tokens)
    index = 0

    def fail(message):
        where = text.count("\n", 0, tokens[min(index, count - 1)][2]) + 1
        raise KitError(f"{path}:{where}: {message}")

    def expect(value):
        nonlocal index
        if index >= count or tokens[index][1] != value:
            fail(f"expected '{value}'")
        index += 1

    def unquote(word):
        return word[1:-1] if word.startswith('"') else word

    def statements(parent):
        nonlocal index
        while index < count and tokens[index][1] != "}":
            kind, word, start, _ = tokens[index]
            if kind not in ("word", "string"):
                fail(f"unexpected '{word}'")
            index += 1
            if index >= count:
                fail("file ends inside a statement")
            if tokens[index][1] == ":":
                index += 1
                values = []
                while index < count and tokens[index][1] not in (";", "}"):
                    if tokens[index][0] not in ("word", "string"):
                        fail(f"unexpected '{tokens[index][1]}' in the value of {word}")
                    values.append(unquote(tokens[index][1]))
                    index += 1
                if not values:
                    fail(f"{word} has no value")
                end = tokens[index - 1][3]
                if index < count and tokens[index][1] == ";":
                    end = tokens[index][3]
                    index += 1
                parent.attrs[word] = " ".join(values)
                parent.spans[word] = (start, end)
            elif tokens[index][1] == "(":
                index += 1
                args = []
                while index < count and tokens[index][1] != ")":
                    if tokens[index][1] != ",":
                        args.append(unquote(tokens[index][1]))
                    index += 1
                expect(")")
                if index < count and tokens[index][1] == "{":
                    index += 1
                    group = Group(word, args, start)
                    statements(group)
                    expect("}")
                    parent.groups.append(group)
                else:
                    if index < count and tokens[index][1] == ";":
                        index += 1
                    parent.attrs.setdefault(word, " ".join(args))
            else:
                fail(f"'{word}' is neither an attribute nor a group")

    root = Group("file", [], 0)
    statements(root)
    if index != count:
        fail("unbalanced '}'")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise KitError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0], text


def number(value, what):
    try:
        return float(value)
    except ValueError as error:
        raise KitError(f"{what}: '{value}' is not a number") from error


def time_scale(library, path):
    unit = library.attrs.get("time_unit")
    scales = {"1ns": 1.0, "1ps": 1e-3, "10ps": 1e-2, "100ps": 1e-1}
    if unit not in scales:
        raise KitError(f"{path}: time_unit '{unit}' is not understood")
    return scales[unit]


def pin_groups(cell):
    for group in cell.groups:
        if group.kind == "pin":
            yield group, None
        elif group.kind == "bus":
            yield group, None
            for pin in group.groups:
                if pin.kind == "pin":
                    yield pin, group


def cell_slew_limits(path):
    library, _ = parse_liberty(path)
    return slew_limits(library, path)


def slew_limits(library, path):
    scale = time_scale(library, path)
    if "default_max_transition" not in library.attrs:
        raise KitError(f"{path}: no default_max_transition")
    default = number(library.attrs["default_max_transition"], path) * scale
    cells = [group for group in library.groups if group.kind == "cell"]
    if not cells:
        raise KitError(f"{path}: no cells")
    limits = {}
    for cell in cells:
        for pin, _ in pin_groups(cell):
            if "max_transition" in pin.attrs:
                value = number(pin.attrs["max_transition"], f"{path}: {cell.name()}/{pin.name()}")
                limits[cell.name()] = min(limits.get(cell.name(), value * scale), value * scale)
    if not limits:
        raise KitError(f"{path}: no pin carries max_transition")
    return default, limits, len(cells)


def strip_macro_slew(source, target, macro):
    library, text = parse_liberty(source)
    scale = time_scale(library, source)
    cells = [group for group in library.groups if group.kind == "cell" and group.name() == macro]
    if len(cells) != 1:
        raise KitError(f"{source}: no cell {macro}")
    cuts = []
    pins = []
    for pin, bus in pin_groups(cells[0]):
        owner = bus if bus is not None else pin
        if not owner.name().startswith(MACRO_SLEW_BUSES):
            continue
        if "max_transition" not in pin.attrs:
            continue
        value = number(pin.attrs["max_transition"], f"{source}: {pin.name()}") * scale
        if value >= MAX_SLEW_DATA_NS:
            continue
        start, end = pin.spans["max_transition"]
        line_start = text.rfind("\n", 0, start) + 1
        line_end = text.find("\n", end)
        line_end = len(text) if line_end < 0 else line_end + 1
        if text[line_start:start].strip() or text[end:line_end].strip():
            raise KitError(f"{source}: max_transition of {pin.name()} shares its line")
        cuts.append((line_start, line_end))
        pins.append(pin.name())
    if not cuts:
        raise KitError(f"{source}: no address or mask pin limit below {MAX_SLEW_DATA_NS} ns found")
    copy = []
    position = 0
    for start, end in sorted(cuts):
        copy.append(text[position:start])
        position = end
    copy.append(text[position:])
    write_atomic(target, "".join(copy))

    # The copy must parse and keep no limit below the data target on those pins.
    library, _ = parse_liberty(target)
    for cell in library.groups:
        for pin, bus in pin_groups(cell):
            owner = bus if bus is not None else pin
            if owner.name().startswith(MACRO_SLEW_BUSES) and "max_transition" in pin.attrs:
                raise KitError(f"{target}: {pin.name()} still has max_transition")
    return sorted(pins)


# TABLES

def table_values(group, path):
    words = re.split(r"[\s,]+", group.attrs.get("values", "").strip())
    if words == [""]:
        raise KitError(f"{path}: {group.kind} has no values")
    return [number(word, f"{path}: {group.kind}") for word in words]


def table_axis(group, name, path):
    words = re.split(r"[\s,]+", group.attrs.get(name, "").strip())
    if words == [""]:
        raise KitError(f"{path}: {group.kind} has no {name}")
    return [number(word, f"{path}: {group.kind} {name}") for word in words]


def interpolate(axis, value):
    below = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
    return below, (value - axis[below]) / (axis[below + 1] - axis[below])


def table_at(group, input_ns, load_pf, path):
    first = table_axis(group, "index_1", path)
    second = table_axis(group, "index_2", path)
    values = table_values(group, path)
    if len(values) != len(first) * len(second):
        raise KitError(f"{path}: {group.kind} has {len(values)} values for {len(first)} x {len(second)}")
    row, row_step = interpolate(first, input_ns)
    column, column_step = interpolate(second, load_pf)

    def at(i, j):
        return values[i * len(second) + j]

    near = at(row, column) + column_step * (at(row, column + 1) - at(row, column))
    far = at(row + 1, column) + column_step * (at(row + 1, column + 1) - at(row + 1, column))
    return near + row_step * (far - near)


# The fastest edge that each buffer gives into one SRAM input at ss.
def macro_pin_edges(library, path, pin_pf):
    scale = time_scale(library, path)
    cells = {group.name(): group for group in library.groups if group.kind == "cell"}
    edges = {}
    for short in MACRO_PIN_BUFFERS:
        name = f"sky130_fd_sc_hd__{short}"
        if name not in cells:
            raise KitError(f"{path}: no cell {name}")
        tables = []
        for pin, _ in pin_groups(cells[name]):
            for timing in pin.groups:
                if timing.kind == "timing":
                    tables.extend(group for group in timing.groups if group.kind in ("rise_transition", "fall_transition"))
        if len(tables) < 2:
            raise KitError(f"{path}: {name} has no transition tables")
        edges[name] = scale * max(table_at(table, MACRO_PIN_INPUT_NS, pin_pf + MACRO_PIN_WIRE_PF, path)
                                  for table in tables)
    return edges


def macro_pin_load(path, macro):
    library, _ = parse_liberty(path)
    cells = [group for group in library.groups if group.kind == "cell" and group.name() == macro]
    if len(cells) != 1:
        raise KitError(f"{path}: no cell {macro}")
    loads = []
    for pin, bus in pin_groups(cells[0]):
        owner = bus if bus is not None else pin
        if owner.name().startswith(MACRO_SLEW_BUSES) and "capacitance" in pin.attrs:
            loads.append(number(pin.attrs["capacitance"], f"{path}: {pin.name()} capacitance"))
    if not loads:
        raise KitError(f"{path}: no capacitance on the address and mask pins")
    return max(loads)


# Ratios of every delay and check table of a sibling view to the typical
# view, entry by entry; the largest of each kind is kept.
def view_ratios(typical_path, other_path):
    tables = {}
    for path in (typical_path, other_path):
        library, _ = parse_liberty(path)
        scale = time_scale(library, path)
        found = {}

        def walk(group, trail):
            for child in group.groups:
                if child.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    kind = "delay" if child.kind.startswith("cell_") else "check"
                    found[(kind,) + trail + (child.kind,)] = [scale * value for value in table_values(child, path)]
                else:
                    walk(child, trail + (child.kind, child.name(), child.attrs.get("related_pin", ""),
                                         child.attrs.get("timing_type", "")))

        walk(library, ())
        tables[path] = found
    typical, other = tables[typical_path], tables[other_path]
    if set(typical) != set(other):
        raise KitError(f"{other_path}: its tables differ from {typical_path}'s")
    ratios = {"delay": 0.0, "check": 0.0}
    for key, values in typical.items():
        for base, value in zip(values, other[key]):
            if abs(base) < 1e-6:
                continue
            ratios[key[0]] = max(ratios[key[0]], value / base)
    for kind, ratio in ratios.items():
        if ratio <= 0:
            raise KitError(f"{other_path}: no {kind} table to compare")
    return ratios


def sibling_factors(kit):
    folder = os.path.join(kit, "sky130_sram_macros", "lib")

    def view(name):
        path = os.path.join(folder, f"{SIBLING}_{name}.lib")
        if not os.path.exists(path):
            raise KitError(f"no view {name} of {SIBLING} in the kit")
        return path

    typical = view(SIBLING_TYPICAL)
    process = view_ratios(typical, view(SIBLING_PROCESS))
    supply = view_ratios(typical, view(SIBLING_SUPPLY))
    temperature = view_ratios(typical, view(SIBLING_TEMPERATURE))
    factors = {}
    for kind in ("delay", "check"):
        factors[kind] = {
            "process": max(1.0, process[kind]),
            "supply": max(1.0, supply[kind]) ** 2,
            "temperature": max(1.0, temperature[kind]),
        }
    return factors


# LEF

# The SRAM LEFs give their inputs no gate area, so antenna repair and checks
# see nothing to protect on the nets into them. The copy gives each signal
# input the gate of a small cell.
def antenna_lef(source, target):
    try:
        with open(source, encoding="utf-8") as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise KitError(f"{source}: {error}") from error
    copy = []
    pin = None
    inputs = 0
    for line in lines:
        start = re.match(r"\s*PIN\s+(\S+)", line)
        if start:
            pin = start.group(1)
        if re.match(r"\s*ANTENNA", line) and pin is not None:
            raise KitError(f"{source}: {pin} already has antenna values")
        copy.append(line)
        if pin is not None and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            copy.append(f"{indent}ANTENNAGATEAREA {MACRO_GATE_AREA_UM2} ;")
            inputs += 1
        if re.match(r"\s*END\s+(\S+)", line) and pin is not None and line.split()[1] == pin:
            pin = None
    if inputs == 0:
        raise KitError(f"{source}: no input pin")
    write_atomic(target, "\n".join(copy))
    return inputs


def layer_rules(path, layers):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise KitError(f"{path}: {error}") from error
    words = []
    for line in lines:
        words.extend(line.split("#", 1)[0].split())
    rules = {}
    index = 0
    while index < len(words):
        # A layer is defined once; LAYER inside a via names it and ends with ';'.
        defines = (words[index] == "LAYER" and index + 2 < len(words)
                   and words[index + 1] in layers and words[index + 2] != ";")
        if defines:
            name = words[index + 1]
            if name in rules:
                raise KitError(f"{path}: LAYER {name} is defined twice")
            end = index + 2
            while end < len(words) - 1 and not (words[end] == "END" and words[end + 1] == name):
                end += 1
            if end >= len(words) - 1:
                raise KitError(f"{path}: LAYER {name} has no END")
            rules[name] = routing_rule(path, name, words[index + 2:end])
            index = end + 2
        else:
            index += 1
    missing = [name for name in layers if name not in rules]
    if missing:
        raise KitError(f"{path}: no rule for {' '.join(missing)}")
    return rules


def routing_rule(path, layer, words):
    statements = []
    current = []
    for word in words:
        if word == ";":
            statements.append(current)
            current = []
        elif word.endswith(";"):
            current.append(word[:-1])
            statements.append(current)
            current = []
        else:
            current.append(word)
    if current:
        raise KitError(f"{path}: LAYER {layer} has a statement without ';'")
    kinds = [statement[1] for statement in statements if statement[0] == "TYPE"]
    if kinds != ["ROUTING"]:
        raise KitError(f"{path}: {layer} is not a routing layer")
    widths = [statement for statement in statements if statement[0] == "WIDTH"]
    if len(widths) != 1 or len(widths[0]) != 2:
        raise KitError(f"{path}: {layer} needs exactly one WIDTH")
    width = number(widths[0][1], f"{path}: {layer} WIDTH")
    spacings = []
    for statement in statements:
        if statement[0] == "SPACING" and len(statement) == 2:
            spacings.append(number(statement[1], f"{path}: {layer} SPACING"))
        elif statement[0] == "SPACINGTABLE":
            if "WIDTH" not in statement:
                raise KitError(f"{path}: {layer} SPACINGTABLE has no WIDTH row")
            row = statement.index("WIDTH")
            if len(statement) < row + 3 or number(statement[row + 1], f"{path}: {layer}") != 0:
                raise KitError(f"{path}: {layer} SPACINGTABLE does not start at width 0")
            spacings.append(number(statement[row + 2], f"{path}: {layer} SPACINGTABLE"))
    if not spacings:
        raise KitError(f"{path}: {layer} has no minimum spacing")
    if width <= 0 or min(spacings) <= 0:
        raise KitError(f"{path}: {layer} has a width or spacing of zero")
    return width, min(spacings)


# OUTPUT

def write_atomic(path, text):
    folder = os.path.dirname(path) or "."
    os.makedirs(folder, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".part-")
    with os.fdopen(handle, "w", encoding="utf-8") as stream:
        stream.write(text)
    os.chmod(temporary, 0o644)
    os.replace(temporary, path)


def tcl_number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="Write the kit-derived limits and run-time SRAM views.")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME"))
    parser.add_argument("--tech-lef", help="technology LEF in place of the platform's")
    parser.add_argument("--out", default="build/kit")
    options = parser.parse_args()
    if not options.pdk_root:
        raise KitError("PDK_ROOT is not set")
    if not options.flow_home and not options.tech_lef:
        raise KitError("FLOW_HOME is not set")

    limits_path = os.path.join(options.out, "limits.tcl")
    if os.path.exists(limits_path):
        os.remove(limits_path)

    kit = os.path.join(options.pdk_root, "sky130A", "libs.ref")

    # Clock trunks
    tech_lef = options.tech_lef or os.path.join(
        options.flow_home, "platforms", "sky130hd", "lef", "sky130_fd_sc_hd.tlef")
    rules = layer_rules(tech_lef, TRUNK_LAYERS)
    for layer in TRUNK_LAYERS:
        print(f"kit_limits: {layer}: minimum width {rules[layer][0]} um, spacing {rules[layer][1]} um")

    # Standard cells
    tighter = {}
    data_limit = MAX_SLEW_DATA_NS
    clock_limit = MAX_SLEW_CLOCK_NS
    slow_library = None
    for corner in CELL_CORNERS:
        path = os.path.join(kit, "sky130_fd_sc_hd", "lib", f"sky130_fd_sc_hd__{corner}.lib")
        library, _ = parse_liberty(path)
        if slow_library is None:
            slow_library, slow_path = library, path
        default, limits, cells = slew_limits(library, path)
        print(f"kit_limits: {os.path.basename(path)}: {cells} cells, default max_transition {default} ns")
        for cell, value in limits.items():
            if value < MAX_SLEW_DATA_NS:
                tighter[cell] = min(tighter.get(cell, value), value)
        data_limit = min(data_limit, default)
        clock_limit = min(clock_limit, default)

    # Macros
    typical_only = []
    macro_libs = []
    macro_pins = []
    pin_load = 0.0
    for macro in MACROS:
        views = sorted(glob.glob(os.path.join(kit, "sky130_sram_macros", "lib", f"{macro}_*.lib")))
        if not views:
            raise KitError(f"no Liberty view of {macro} in the kit")
        # The flow reads the typical view alone, so a kit that adds corners needs a new rule here.
        corners = sorted(os.path.basename(view)[len(macro) + 1:].split("_")[0] for view in views)
        if corners != ["TT"]:
            raise KitError(f"{macro} has the views {' '.join(corners)}, expected one typical view")
        typical_only.append(macro)
        pin_load = max(pin_load, macro_pin_load(views[0], macro))
        target = os.path.join(options.out, os.path.basename(views[0]))
        pins = strip_macro_slew(views[0], target, macro)
        macro_libs.append(os.path.abspath(target))
        macro_pins.extend(f"{macro}/{pin}" for pin in pins)
        print(f"kit_limits: {macro}: run-time copy without the slew limit of {' '.join(pins)}")
        lef = os.path.join(kit, "sky130_sram_macros", "lef", f"{macro}.lef")
        inputs = antenna_lef(lef, os.path.join(options.out, f"{macro}.lef"))
        print(f"kit_limits: {macro}: {inputs} input pins given {MACRO_GATE_AREA_UM2} um2 of gate area")

    # SRAM input buffers
    edges = macro_pin_edges(slow_library, slow_path, pin_load)
    pin_buffer = min(edges, key=edges.get)
    for name in sorted(edges, key=edges.get):
        print(f"kit_limits: {name} into {pin_load * 1000:.2f} fF of SRAM pin at ss: {edges[name]:.4f} ns")

    # SRAM corner
    # The sibling's process and supply factors go into the constraints; its
    # temperature factor is timed on its own as an estimate of the corner.
    factors = sibling_factors(kit)
    for kind in ("delay", "check"):
        parts = " x ".join(f"{name} {value:.3f}" for name, value in factors[kind].items())
        print(f"kit_limits: {SIBLING} {kind}: {parts}")
    delay = factors["delay"]
    macro_late = max(TYPICAL_ONLY_LATE, delay["process"] * delay["supply"]) * OCV_LATE * AGING_LATE
    macro_check_late = factors["check"]["process"] * factors["check"]["supply"] * OCV_LATE * AGING_LATE
    corner_late = macro_late * delay["temperature"]
    corner_check_late = macro_check_late * factors["check"]["temperature"]

    lines = [
        "# DERATES",
        f"set kit_derate_late_cell {tcl_number(OCV_LATE * AGING_LATE)}",
        f"set kit_derate_late_net {tcl_number(OCV_LATE)}",
        f"set kit_derate_early {tcl_number(OCV_EARLY)}",
        f"set kit_derate_macro_late {tcl_number(macro_late)}",
        f"set kit_derate_macro_check_late {tcl_number(macro_check_late)}",
        f"set kit_derate_macro_early {tcl_number(TYPICAL_ONLY_EARLY)}",
        f"set kit_derate_macro_corner_late {tcl_number(corner_late)}",
        f"set kit_derate_macro_corner_check_late {tcl_number(corner_check_late)}",
        f"set kit_typical_only_macros {{{' '.join(typical_only)}}}",
        "",
        "# TRANSITION LIMITS",
        f"set kit_max_slew_data {tcl_number(data_limit)}",
        f"set kit_max_slew_clock {tcl_number(clock_limit)}",
        f"set kit_tighter_cells {{{' '.join(sorted(tighter))}}}",
        f"set kit_macro_slew_pins {{{' '.join(macro_pins)}}}",
        f"set kit_macro_pin_buffer {pin_buffer}",
        f"set kit_macro_libs {{{' '.join(macro_libs)}}}",
        "",
        "# CLOCK TRUNKS",
        f"set kit_trunk_layers {{{' '.join(TRUNK_LAYERS)}}}",
    ]
    for layer in TRUNK_LAYERS:
        width, spacing = rules[layer]
        lines.append(f"set kit_trunk_width_{layer} {tcl_number(width * TRUNK_FACTOR)}")
        lines.append(f"set kit_trunk_spacing_{layer} {tcl_number(spacing * TRUNK_FACTOR)}")
    widths = " ".join(f"{layer}:{tcl_number(rules[layer][0] * TRUNK_FACTOR)}" for layer in TRUNK_LAYERS)
    spacings = " ".join(f"{layer}:{tcl_number(rules[layer][1] * TRUNK_FACTOR)}" for layer in TRUNK_LAYERS)
    lines.append(f"set kit_trunk_ndr_width {{{widths}}}")
    lines.append(f"set kit_trunk_ndr_spacing {{{spacings}}}")
    write_atomic(limits_path, "\n".join(lines) + "\n")
    print(f"kit_limits: wrote {limits_path}")


if __name__ == "__main__":
    try:
        main()
    except KitError as error:
        sys.exit(f"kit_limits: {error}")
