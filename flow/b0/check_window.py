# ------------------------------------------------------------------
# check_window.py : process-monitor window in a GDS and an abstract
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")

# GDS layer numbers of the kit; every datatype counts
NUMBERS = {"Metal4": 50, "Metal5": 67, "TopMetal1": 126, "Via3": 49, "Via4": 66, "TopVia1": 125}


def window_settings(path=SETTINGS):
    """Window box and layers as flow/b0/settings.tcl gives them."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(window_\w+)\s+(?:\{([^}]*)\}|(\S+))", line)
            if match:
                values[match[1]] = (match[2] if match[2] is not None else match[3]).split()
    box = tuple(float(value) for value in values["window_box"])
    return box, values["window_layers"], values["window_cut_layers"], float(values["window_least_size"][0])


def gds_shapes(layout, top, box, layers):
    """Shapes of the layers that reach inside the box, by layer."""
    area = db.DBox(*box).to_itype(layout.dbu)
    inside = db.Box(area.left + 1, area.bottom + 1, area.right - 1, area.top - 1)
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = next((layer for layer in layers if NUMBERS[layer] == info.layer), None)
        if name is None:
            continue
        shapes = top.begin_shapes_rec_overlapping(index, inside)
        while not shapes.at_end():
            found[name] = found.get(name, 0) + 1
            shapes.next()
    return found


def gds_straps(layout, top, box):
    """Nearest TopMetal1 shapes west and east of the box that span its height."""
    west, east = None, None
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != NUMBERS["TopMetal1"]:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape().dbbox().transformed(shapes.dtrans())
            if shape.bottom <= box[1] and shape.top >= box[3]:
                if shape.right <= box[0]:
                    west = shape.right if west is None else max(west, shape.right)
                elif shape.left >= box[2]:
                    east = shape.left if east is None else min(east, shape.left)
            shapes.next()
    return west, east


def lef_shapes(text, box, layers):
    """Abstract shapes, obstructions and pins, of the layers that reach inside the box."""
    found = {}
    for match in re.finditer(r"^\s*(PIN\s+\S+|OBS)\s*$(.*?)^\s*END\b", text, re.M | re.S):
        layer = None
        for line in match[2].splitlines():
            fields = line.replace(";", " ").split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"] and layer in layers:
                x0, y0, x1, y1 = (float(value) for value in fields[1:5])
                if x0 < box[2] and box[0] < x1 and y0 < box[3] and box[1] < y1:
                    found[layer] = found.get(layer, 0) + 1
    return found


def main():
    parser = argparse.ArgumentParser(description="Check that the process-monitor window is free of block shapes")
    parser.add_argument("--gds", help="layout to check")
    parser.add_argument("--lef", help="abstract to check")
    arguments = parser.parse_args()
    if not arguments.gds and not arguments.lef:
        parser.error("give --gds, --lef or both")

    box, layers, cuts, least = window_settings()
    box_text = "(%.1f %.1f %.1f %.1f)" % box
    failures = 0

    def verdict(passed, text):
        nonlocal failures
        print(("PASS  " if passed else "FAIL  ") + text)
        failures += not passed

    width, height = box[2] - box[0], box[3] - box[1]
    verdict(width >= least and height >= least, f"window {box_text} is {width:.1f} x {height:.1f} um, at least {least:g} x {least:g}")

    if arguments.gds:
        if not os.path.isfile(arguments.gds):
            verdict(False, f"{arguments.gds} is missing")
        else:
            layout = db.Layout()
            layout.read(arguments.gds)
            top = layout.top_cell()
            found = gds_shapes(layout, top, box, layers + cuts)
            verdict(not found, f"GDS window {box_text} holds no {'/'.join(layers + cuts)} shape: "
                    + (", ".join(f"{layer} {count}" for layer, count in found.items()) or "none"))
            west, east = gds_straps(layout, top, box)
            verdict(west is not None and east is not None,
                    "GDS window lies between TopMetal1 straps: "
                    + (f"west edge at x {west:.2f}, east edge at x {east:.2f}" if west is not None and east is not None
                       else f"west {west}, east {east}"))

    if arguments.lef:
        if not os.path.isfile(arguments.lef):
            verdict(False, f"{arguments.lef} is missing")
        else:
            with open(arguments.lef) as handle:
                found = lef_shapes(handle.read(), box, layers)
            verdict(not found, f"abstract window {box_text} open on {'/'.join(layers)}: "
                    + (", ".join(f"{layer} {count} shapes" for layer, count in found.items()) or "no shape"))

    print("window check: " + (f"{failures} failed" if failures else "all passed"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
