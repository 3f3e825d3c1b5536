#!/usr/bin/env python3

import argparse
import os
import sys

import klayout.db as db

# sky130 GDS layers: li1, met1 to met5
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description="Copy the top cell's pin shapes onto the drawn metal layers.")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    options = parser.parse_args()

    if not os.path.isfile(options.gds):
        print(f"FAIL stream_pins: no file {options.gds}")
        return 1
    layout = db.Layout()
    layout.read(options.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.top]:
        print(f"FAIL stream_pins: top cells {', '.join(tops) or 'none'}, expected {options.top}")
        return 1
    top = layout.cell(options.top)

    # Pins are written on datatype 16 alone, so a wire that ends on a pin's
    # edge would stop short of the metal that the checks see.
    copied = {}
    for name, number in METALS.items():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        count = 0
        for shape in top.shapes(pins).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                count += 1
        if count:
            copied[name] = count
    if not copied:
        print(f"FAIL stream_pins: {options.gds} has no pin shapes on datatype {PIN_DATATYPE}")
        return 1

    temporary = os.path.splitext(options.gds)[0] + ".part.gds"
    layout.write(temporary)
    os.replace(temporary, options.gds)
    listed = ", ".join(f"{count} on {name}" for name, count in copied.items())
    print(f"stream_pins: copied {sum(copied.values())} pin shapes to datatype {DRAWING_DATATYPE} ({listed})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
