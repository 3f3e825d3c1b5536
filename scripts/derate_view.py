#!/usr/bin/env python3

import argparse
import os
import re
import sys

# The router writes its timing model with the derates in the setup and hold
# arcs but not in the delay arcs: clock to output and the clock tree paths come
# out at the library's own delays. Their tables are scaled here, late for the
# arcs that the timer reads as max and early for the rest, by the factor that
# the view session measured for each arc (its delay with the derates over its
# delay without them; --factors), or else by the cell derate of the side. The
# constraints derate cells and wires apart, so the one cell derate made the
# fast view's clk latency 32 ps later than the block's own timing (run 15).
# Its clock-to-output tables also read the block's own wire to the port as
# part of the load, so they are first moved along the load axis by that wire.
LATE_KINDS = ("max_clock_tree_path",)
EARLY_KINDS = ("min_clock_tree_path",)
DELAY_TABLES = ("cell_rise", "cell_fall")
SLEW_TABLES = ("rise_transition", "fall_transition")
LOAD_AXIS = "total_output_net_capacitance"


def read_derates(path):
    derates = {}
    with open(path, encoding="utf-8") as stream:
        for name, value in re.findall(r"^set\s+(kit_derate_\w+)\s+([\d.]+)\s*$", stream.read(), re.M):
            derates[name] = float(value)
    for name in ("kit_derate_late_cell", "kit_derate_early"):
        if name not in derates:
            raise ValueError(f"{path}: no {name}")
    return derates["kit_derate_late_cell"], derates["kit_derate_early"]


def read_wires(path):
    wires = {}
    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: unreadable line")
            wires[words[0]] = float(words[1])
    return wires


def read_factors(path):
    factors = {}
    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 5 or words[0] not in ("latency", "output") or words[3] not in ("late", "early"):
                raise ValueError(f"{path}:{number}: unreadable line")
            factor = float(words[4])
            if not 0.5 < factor < 2.0:
                raise ValueError(f"{path}:{number}: factor {factor} is out of reason")
            factors[tuple(words[:4])] = factor
    return factors


def read_templates(text):
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
        indexes = {key: [float(value) for value in values.split(",")]
                   for key, values in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"\s*\)', body)}
        templates[name] = (variables, indexes)
    return templates


def along(axis, values, point):
    if len(axis) == 1:
        return values[0]
    right = min(max(next((index for index, value in enumerate(axis) if value > point), len(axis)), 1), len(axis) - 1)
    left = right - 1
    share = (point - axis[left]) / (axis[right] - axis[left])
    return values[left] + share * (values[right] - values[left])


def shift_load(block, template, wire):
    """Moves a table along its load axis by the block's own wire, so that an index is the chip's load alone."""
    variables, indexes = template
    own = {key: [float(value) for value in values.split(",")]
           for key, values in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"\s*\)', block)}
    indexes = {**indexes, **own}
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([-\d.eE+,\s]+)"',
                                                                             block.split("values", 1)[1])]
    if variables.get("variable_1") == LOAD_AXIS and "variable_2" not in variables:
        axis = indexes["index_1"]
        rows = [[along(axis, rows[0], load + wire) for load in axis]]
    elif variables.get("variable_2") == LOAD_AXIS:
        axis = indexes["index_2"]
        rows = [[along(axis, row, load + wire) for load in axis] for row in rows]
    else:
        raise ValueError(f"a clock-to-output table has no load axis ({variables})")
    head, tail = block.split("values", 1)
    strings = iter('"' + ",".join(f"{value:.6g}" for value in row) + '"' for row in rows)
    return head + "values" + re.sub(r'"[-\d.eE+,\s]+"', lambda _: next(strings), tail)


def scale_values(block, factor):
    def scale(match):
        numbers = [float(value) * factor for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value:.6g}" for value in numbers) + '"'
    return re.sub(r'"([-\d.eE+,\s]+)"', scale, block)


def patch(text, late, early, wires=None, factors=None):
    templates = read_templates(text)
    out = []
    position = 0
    counts = {"late": 0, "early": 0}
    # Each timing group of a pin is found by its opening line and closed by brace depth.
    for match in re.finditer(r"^(\s*)timing\(\)\s*\{\s*$", text, re.M):
        start = match.start()
        if start < position:
            continue
        depth = 0
        end = None
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    end = index + 1
                    break
        if end is None:
            raise ValueError("a timing group does not close")
        group = text[start:end]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        kind = kind.group(1) if kind else "combinational"
        side = None
        if kind == "rising_edge":
            side = "early" if "sdf_cond" in group else "late"
        elif kind in LATE_KINDS:
            side = "late"
        elif kind in EARLY_KINDS:
            side = "early"
        if side:
            factor = late if side == "late" else early
            pins = re.findall(r'pin\("([^"]+)"\)', text[max(0, start - 100000):start])
            if not pins:
                raise ValueError(f"no pin before the timing group at offset {start}")
            if factors is not None:
                related = re.search(r'related_pin\s*:\s*"([^"]+)"\s*;', group)
                if kind == "rising_edge":
                    if not related:
                        raise ValueError(f"the arc of {pins[-1]} has no related pin")
                    key = ("output", pins[-1], related.group(1), side)
                else:
                    key = ("latency", pins[-1], pins[-1], side)
                if key not in factors:
                    raise ValueError(f"no factor measured for {' '.join(key)}")
                factor = factors[key]
            wire = 0.0
            if kind == "rising_edge" and wires is not None:
                if pins[-1] not in wires:
                    raise ValueError(f"no wire given for the output before offset {start}")
                wire = wires[pins[-1]]

            def table(found):
                block = found.group(3)
                if wire:
                    block = shift_load(block, templates[found.group(2)], wire)
                if found.group(1) in DELAY_TABLES:
                    block = scale_values(block, factor)
                return found.group(0)[:found.start(3) - found.start(0)] + block
            group = re.sub(r"\b(%s)\s*\((\w+)\)\s*\{(.*?\})" % "|".join(DELAY_TABLES + SLEW_TABLES), table, group,
                           flags=re.S)
            counts[side] += 1
        out.append(text[position:start])
        out.append(group)
        position = end
    out.append(text[position:])
    return "".join(out), counts


def main():
    parser = argparse.ArgumentParser(description="Put the derates and the output wires into the delay arcs of a timing view.")
    parser.add_argument("liberty_in")
    parser.add_argument("liberty_out")
    parser.add_argument("--limits", required=True, help="the kit limits with the derates")
    parser.add_argument("--wires", help="the block's own wire at each output, in pF")
    parser.add_argument("--factors", help="the measured derate of each delay arc")
    options = parser.parse_args()

    try:
        late, early = read_derates(options.limits)
        with open(options.liberty_in, encoding="utf-8") as stream:
            text = stream.read()
        wires = read_wires(options.wires) if options.wires else None
        factors = read_factors(options.factors) if options.factors else None
        patched, counts = patch(text, late, early, wires, factors)
    except (OSError, ValueError) as error:
        print(f"FAIL derate_view: {error}")
        return 1
    if counts["late"] == 0 or counts["early"] == 0:
        print(f"FAIL derate_view: {options.liberty_in} has {counts['late']} late and {counts['early']} early delay arcs")
        return 1
    temporary = options.liberty_out + ".part"
    with open(temporary, "w", encoding="utf-8") as stream:
        stream.write(patched)
    os.replace(temporary, options.liberty_out)
    moved = f", clock-to-output loads moved by the wire of {len(wires)} outputs" if options.wires else ""
    if factors is not None:
        scaled = f"{counts['late']} late and {counts['early']} early arcs times their measured derates"
    else:
        scaled = f"{counts['late']} late arcs times {late}, {counts['early']} early arcs times {early}"
    print(f"derate_view: {scaled}{moved}, written to {options.liberty_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
