# ------------------------------------------------------------------
# views_window.py : process-monitor window of B0's abstract
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_window  # noqa: E402

FLOW_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOSED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"


# ------------------------------------------------------------------
# Abstract reading
# ------------------------------------------------------------------

def rect_of(line, number):
    fields = line.replace(";", " ").split()
    if len(fields) != 5 or fields[0] != "RECT":
        raise ValueError(f"line {number}: unread shape '{line.strip()}'")
    return tuple(float(value) for value in fields[1:5])


def read_abstract(path):
    """Size, pin sections as text, pin shapes and obstructions by layer."""
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    abstract = {"size": None, "pin_text": {}, "pins": {}, "obstructions": {}}
    pin = None
    in_obstructions = False
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.replace(";", " ").split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "SIZE" and pin is None and not in_obstructions:
                abstract["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN" and pin is None and not in_obstructions:
                pin = fields[1]
                abstract["pin_text"][pin] = []
                abstract["pins"][pin] = []
                layer = None
            elif pin is not None:
                abstract["pin_text"][pin].append(" ".join(fields))
                if fields[:2] == ["END", pin]:
                    pin = None
                elif fields[0] == "LAYER":
                    layer = fields[1]
                elif fields[0] in ("RECT", "POLYGON"):
                    abstract["pins"][pin].append((layer, rect_of(line, number)))
            elif fields == ["OBS"]:
                in_obstructions = True
                layer = None
            elif in_obstructions:
                if fields == ["END"]:
                    in_obstructions = False
                elif fields[0] == "LAYER":
                    layer = fields[1]
                else:
                    abstract["obstructions"].setdefault(layer, []).append(rect_of(line, number))
    if abstract["size"] is None or not abstract["pins"]:
        raise ValueError(f"{path} holds no SIZE or no pin")
    return abstract


def nm(value):
    return int(round(value * 1000))


def region(rects):
    shapes = db.Region()
    for x0, y0, x1, y1 in rects:
        shapes.insert(db.Box(nm(x0), nm(y0), nm(x1), nm(y1)))
    return shapes.merged()


def area_um2(shapes):
    return shapes.area() / 1e6


def overlaps(rect, box):
    return rect[0] < box[2] and box[0] < rect[2] and rect[1] < box[3] and box[1] < rect[3]


# Pieces of a rectangle outside the window, the same cut that views.tcl
# makes around the keep-out
def outside(rect, box):
    x0, y0, x1, y1 = rect
    wx0, wy0, wx1, wy1 = box
    if not overlaps(rect, box):
        return [rect]
    pieces = []
    if y0 < wy0:
        pieces.append((x0, y0, x1, wy0))
    if y1 > wy1:
        pieces.append((x0, wy1, x1, y1))
    if x0 < wx0:
        pieces.append((x0, max(y0, wy0), wx0, min(y1, wy1)))
    if x1 > wx1:
        pieces.append((wx1, max(y0, wy0), x1, min(y1, wy1)))
    return pieces


# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

# A0's settings, then B0's over them, as setup.tcl reads them
def settings(b0_settings):
    values = {}
    for path in (os.path.join(FLOW_DIR, "settings.tcl"), b0_settings):
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(?:\{([^}]*)\}|(\S+))", line)
                if match:
                    values[match[1]] = match[2].split() if match[2] is not None else match[3]
    return values


def keepout_box(values, width, height):
    size = float(values["keepout_size"])
    x = round((float(values["keepout_x_fraction"]) * width - size / 2) / 0.005) * 0.005
    y = round((float(values["keepout_y_fraction"]) * height - size / 2) / 0.005) * 0.005
    return (x, y, x + size, y + size)


def edge_band():
    with open(os.path.join(FLOW_DIR, "views.tcl")) as handle:
        return float(re.search(r"^set edge_band\s+(\S+)", handle.read(), re.M)[1])


# ------------------------------------------------------------------
# Opening the window
# ------------------------------------------------------------------

def open_window(arguments):
    box, layers, cuts, _ = check_window.window_settings(arguments.settings)
    window_layers = layers + cuts
    if not os.path.isfile(arguments.closed):
        raise ValueError(f"{arguments.closed} is missing")
    written = []
    rects = dict.fromkeys(window_layers, 0)
    pieces = dict.fromkeys(window_layers, 0)
    in_obstructions = False
    layer = None
    with open(arguments.closed) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.replace(";", " ").split()
            if in_obstructions and fields == ["END"]:
                in_obstructions = False
            elif in_obstructions and fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif in_obstructions and layer in window_layers and fields:
                rect = rect_of(line, number)
                if overlaps(rect, box):
                    kept = outside(rect, box)
                    rects[layer] += 1
                    pieces[layer] += len(kept)
                    written += ["     RECT  %.3f %.3f %.3f %.3f ;\n" % piece for piece in kept]
                    continue
            elif fields == ["OBS"]:
                in_obstructions = True
                layer = None
            written.append(line)
    header = "# process-monitor window (%.3f %.3f %.3f %.3f) opened on %s by flow/b0/views_window.py\n" % (
        *box, "/".join(window_layers))
    with open(arguments.out, "w") as handle:
        handle.write(header)
        handle.writelines(written)
    for layer in window_layers:
        print(f"window {layer}: {rects[layer]} obstruction rectangles over the window, cut into {pieces[layer]}")
    return 0


# ------------------------------------------------------------------
# Checking the window
# ------------------------------------------------------------------

def check(arguments):
    failures = 0

    def verdict(passed, text, faults=()):
        nonlocal failures
        faults = list(faults)
        if faults:
            text += ": " + ", ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else "")
        print(("PASS " if passed else "FAIL ") + text)
        failures += not passed

    box, layers, cuts, least = check_window.window_settings(arguments.settings)
    window_layers = layers + cuts
    box_text = "(%.3f %.3f %.3f %.3f)" % box
    abstract = read_abstract(arguments.lef)
    width, height = abstract["size"]

    # Size and place in the keep-out
    window_width, window_height = box[2] - box[0], box[3] - box[1]
    verdict(window_width >= least and window_height >= least,
            f"window {box_text} is {window_width:.3f} x {window_height:.3f} um, at least {least:g} x {least:g} um")

    keepout = keepout_box(settings(arguments.settings), width, height)
    margins = (box[0] - keepout[0], box[1] - keepout[1], keepout[2] - box[2], keepout[3] - box[3])
    verdict(min(margins) >= 0,
            "window inside the keep-out (%.3f %.3f %.3f %.3f), %.3f %.3f %.3f %.3f um from its west, south, east "
            "and north edges" % (*keepout, *margins))

    # Nothing of the block over the window
    found = []
    for layer in window_layers:
        obstructions = sum(overlaps(rect, box) for rect in abstract["obstructions"].get(layer, []))
        pins = sum(overlaps(rect, box) for pin in abstract["pins"].values() for shape_layer, rect in pin
                   if shape_layer == layer)
        if obstructions or pins:
            found.append(f"{layer} {obstructions} obstructions, {pins} pin shapes")
    verdict(not found, f"abstract holds no obstruction or pin shape over the window on {'/'.join(window_layers)}", found)

    # The nearest supply straps on each side span the window's height, and
    # no strap crosses it
    west, east = None, None
    crossing = []
    for name, pin in abstract["pins"].items():
        for layer, rect in pin:
            if layer != SUPPLY_LAYER:
                continue
            if overlaps(rect, box):
                crossing.append(f"{name} x {rect[0]:g} to {rect[2]:g} um crosses it")
            if rect[1] > box[1] or rect[3] < box[3]:
                continue
            if rect[2] <= box[0] and (west is None or rect[2] > west[1][2]):
                west = (name, rect)
            elif rect[0] >= box[2] and (east is None or rect[0] < east[1][0]):
                east = (name, rect)
    verdict(west is not None and east is not None and not crossing,
            "window between two TopMetal1 straps over its full height: "
            + (f"{west[0]} x {west[1][0]:g} to {west[1][2]:g} um west, {east[0]} x {east[1][0]:g} to {east[1][2]:g} um east"
               if west and east else f"west {west}, east {east}"), crossing)

    # The written abstract less the window, and nothing else changed
    closed = read_abstract(arguments.closed)
    differ = sorted(name for name in set(closed["pin_text"]) | set(abstract["pin_text"])
                    if closed["pin_text"].get(name) != abstract["pin_text"].get(name))
    verdict(closed["size"] == abstract["size"] and not differ,
            f"size and {len(abstract['pin_text'])} pin sections equal the abstract as written", differ)
    window = db.Region(db.Box(nm(box[0]), nm(box[1]), nm(box[2]), nm(box[3])))
    differ = []
    opened = []
    for layer in sorted(set(closed["obstructions"]) | set(abstract["obstructions"]), key=str):
        before = region(closed["obstructions"].get(layer, []))
        after = region(abstract["obstructions"].get(layer, []))
        wanted = before - window if layer in window_layers else before
        if not (after ^ wanted).is_empty():
            differ.append(f"{layer} {area_um2(after ^ wanted):.3f} um2")
        if layer in window_layers:
            opened.append(f"{layer} {area_um2(before & window):.3f} um2")
    verdict(not differ, "obstructions equal the abstract as written, less the window on its layers ("
            + ", ".join(opened) + " opened)", differ)

    # Inside the edge band every layer is closed as in A0's abstract
    reference = read_abstract(arguments.reference)
    band = edge_band()
    inner = db.Region(db.Box(nm(band), nm(band), nm(width - band), nm(height - band)))
    differ = []
    compared = []
    for layer in CLOSED_LAYERS + cuts:
        wanted = region(reference["obstructions"].get(layer, [])) & inner
        if layer in window_layers:
            wanted -= window
        found_region = region(abstract["obstructions"].get(layer, [])) & inner
        compared.append(f"{layer} {area_um2(found_region):.0f}")
        if not (found_region ^ wanted).is_empty():
            differ.append(f"{layer} {area_um2(found_region - wanted):.3f} um2 more, {area_um2(wanted - found_region):.3f} um2 less")
    verdict(reference["size"] == abstract["size"] and not differ,
            f"obstructions inside {band:g} um of the edges equal A0's abstract less the window (um2: "
            + ", ".join(compared) + ")", differ)

    print("window views check: " + (f"{failures} failed" if failures else "all passed"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Open and check the process-monitor window of B0's abstract")
    parser.add_argument("--settings", default=check_window.SETTINGS, help="B0 settings with the window")
    commands = parser.add_subparsers(dest="command", required=True)
    opening = commands.add_parser("open", help="cut the window out of the written abstract's obstructions")
    opening.add_argument("--closed", required=True, help="abstract as flow/views.tcl wrote it")
    opening.add_argument("--out", required=True, help="abstract with the window open")
    checking = commands.add_parser("check", help="check the window of an abstract")
    checking.add_argument("--lef", required=True, help="abstract with the window open")
    checking.add_argument("--closed", required=True, help="abstract as flow/views.tcl wrote it")
    checking.add_argument("--reference", required=True, help="A0's abstract")
    arguments = parser.parse_args()

    try:
        status = open_window(arguments) if arguments.command == "open" else check(arguments)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        print(f"window views {arguments.command}: failed")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
