# ------------------------------------------------------------------
# views_monitor.py : process-monitor window of L4's views
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

FLOW_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(FLOW_DIR, "b0"))
import check_window  # noqa: E402
import views_window  # noqa: E402

# A0's settings, then B0's, then L4's, in the order setup.tcl reads them
SETTINGS = [os.path.join(FLOW_DIR, "settings.tcl"), os.path.join(FLOW_DIR, "b0", "settings.tcl"),
            os.path.join(FLOW_DIR, "l4", "settings.tcl")]
WINDOW_KEYS = ["window_box", "window_layers", "window_cut_layers", "window_least_size"]
OPEN_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def read_settings(paths=SETTINGS):
    values = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(?:\{([^}]*)\}|(\S+))", line)
                if match:
                    values[match[1]] = match[2].split() if match[2] is not None else [match[3]]
    return values


# ------------------------------------------------------------------
# Window settings for B0's opening script
# ------------------------------------------------------------------

# flow/b0/views_window.py reads the window from one settings file, and
# L4's settings give only the box, so the four values are written out.
def write_settings(arguments):
    values = read_settings()
    missing = [key for key in WINDOW_KEYS if key not in values]
    if missing:
        raise KeyError(f"no {', '.join(missing)} in {', '.join(SETTINGS)}")
    with open(arguments.out, "w") as handle:
        handle.write("# L4's window settings, written by flow/l4/views_monitor.py from "
                     + ", ".join(os.path.relpath(path, os.path.dirname(FLOW_DIR)) for path in SETTINGS) + "\n")
        for key in WINDOW_KEYS:
            handle.write(f"set {key:<20} {{{' '.join(values[key])}}}\n")
    print(f"window {' '.join(values['window_box'])} on {' '.join(values['window_layers'] + values['window_cut_layers'])}")
    return 0


# ------------------------------------------------------------------
# Checks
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

    values = read_settings()
    box, layers, cuts, least = check_window.window_settings(arguments.settings)
    window_layers = layers + cuts
    box_text = "(%.3f %.3f %.3f %.3f)" % box
    abstract = views_window.read_abstract(arguments.lef)
    closed = views_window.read_abstract(arguments.closed)
    width, height = abstract["size"]

    # The window that was opened is L4's
    wanted = {key: values.get(key) for key in WINDOW_KEYS}
    found = {key: value for key, value in zip(WINDOW_KEYS, ([f"{value:g}" for value in box], layers, cuts, [f"{least:g}"]))}
    differ = [f"{key} {' '.join(found[key])} for {' '.join(wanted[key] or ['nothing'])}" for key in WINDOW_KEYS
              if wanted[key] is None or [f"{float(value):g}" if key in ("window_box", "window_least_size") else value
                                         for value in wanted[key]] != found[key]]
    verdict(not differ, f"window settings of the opening equal L4's settings ({os.path.basename(arguments.settings)})", differ)

    # Size and place in the keep-out
    window_width, window_height = box[2] - box[0], box[3] - box[1]
    verdict(window_width >= least and window_height >= least,
            f"window {box_text} is {window_width:.3f} x {window_height:.3f} um, at least {least:g} x {least:g} um")

    size = float(values["keepout_size"][0])
    keepout_x = round((float(values["keepout_x_fraction"][0]) * width - size / 2) / 0.005) * 0.005
    keepout_y = round((float(values["keepout_y_fraction"][0]) * height - size / 2) / 0.005) * 0.005
    keepout = (keepout_x, keepout_y, keepout_x + size, keepout_y + size)
    margins = (box[0] - keepout[0], box[1] - keepout[1], keepout[2] - box[2], keepout[3] - box[3])
    verdict(min(margins) >= 0,
            "window inside the keep-out (%.3f %.3f %.3f %.3f), %.3f %.3f %.3f %.3f um from its west, south, east "
            "and north edges" % (*keepout, *margins))

    # Nothing of the block over the window in the abstract
    found = []
    for layer in window_layers:
        obstructions = sum(views_window.overlaps(rect, box) for rect in abstract["obstructions"].get(layer, []))
        pins = sum(views_window.overlaps(rect, box) for pin in abstract["pins"].values() for shape_layer, rect in pin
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
            if layer != views_window.SUPPLY_LAYER:
                continue
            if views_window.overlaps(rect, box):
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
    differ = sorted(name for name in set(closed["pin_text"]) | set(abstract["pin_text"])
                    if closed["pin_text"].get(name) != abstract["pin_text"].get(name))
    verdict(closed["size"] == abstract["size"] and not differ,
            f"size and {len(abstract['pin_text'])} pin sections equal the abstract as written", differ)
    window = db.Region(db.Box(*(views_window.nm(value) for value in box)))
    differ = []
    opened = []
    for layer in sorted(set(closed["obstructions"]) | set(abstract["obstructions"]), key=str):
        before = views_window.region(closed["obstructions"].get(layer, []))
        after = views_window.region(abstract["obstructions"].get(layer, []))
        wanted_region = before - window if layer in window_layers else before
        if not (after ^ wanted_region).is_empty():
            differ.append(f"{layer} {views_window.area_um2(after ^ wanted_region):.3f} um2")
        if layer in window_layers:
            opened.append(f"{layer} {views_window.area_um2(before & window):.3f} um2")
    verdict(not differ, "obstructions equal the abstract as written, less the window on its layers ("
            + ", ".join(opened) + " opened)", differ)

    # Inside the edge band the abstract is open only over the keep-out on
    # its layers and over the window on the window's
    band = views_window.edge_band()
    inner = db.Region(db.Box(*(views_window.nm(value) for value in (band, band, width - band, height - band))))
    keepout_region = db.Region(db.Box(*(views_window.nm(value) for value in keepout)))
    keepout_layers = values["keepout_layers"]
    differ = []
    compared = []
    for layer in OPEN_LAYERS:
        wanted_open = db.Region()
        if layer in keepout_layers:
            wanted_open += keepout_region
        if layer in window_layers:
            wanted_open += window
        wanted_open = wanted_open.merged() & inner
        found_open = inner - views_window.region(abstract["obstructions"].get(layer, []))
        compared.append(f"{layer} {views_window.area_um2(found_open):.1f}")
        if not (found_open ^ wanted_open).is_empty():
            differ.append(f"{layer} {views_window.area_um2(found_open - wanted_open):.3f} um2 more open, "
                          f"{views_window.area_um2(wanted_open - found_open):.3f} um2 less")
    verdict(not differ, f"inside {band:g} um of the edges, open only over the keep-out on {'/'.join(keepout_layers)} "
            f"and over the window on {'/'.join(layer for layer in OPEN_LAYERS if layer in window_layers)} (um2 open: "
            + ", ".join(compared) + ")", differ)

    # The layout: nothing of the window's layers in it, a strap each side
    if not os.path.isfile(arguments.gds):
        verdict(False, f"{arguments.gds} is missing")
    else:
        layout = db.Layout()
        layout.read(arguments.gds)
        top = layout.top_cell()
        found = check_window.gds_shapes(layout, top, box, window_layers)
        verdict(not found, f"GDS window {box_text} holds no {'/'.join(window_layers)} shape"
                + (": " + ", ".join(f"{layer} {count}" for layer, count in found.items()) if found else ""))
        west_edge, east_edge = check_window.gds_straps(layout, top, box)
        verdict(west_edge is not None and east_edge is not None,
                "GDS window lies between TopMetal1 straps: "
                + (f"west strap edge at x {west_edge:.2f}, east strap edge at x {east_edge:.2f}"
                   if west_edge is not None and east_edge is not None else f"west {west_edge}, east {east_edge}"))

    print("window views check: " + (f"{failures} failed" if failures else "all passed"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Window settings and window check of L4's views")
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("settings", help="write L4's window settings for flow/b0/views_window.py")
    writing.add_argument("--out", required=True)
    checking = commands.add_parser("check", help="check the window of L4's abstract and GDS")
    checking.add_argument("--settings", required=True, help="window settings the abstract was opened with")
    checking.add_argument("--lef", required=True, help="abstract with the window open")
    checking.add_argument("--closed", required=True, help="abstract as flow/views.tcl wrote it")
    checking.add_argument("--gds", required=True, help="layout of the views")
    arguments = parser.parse_args()

    try:
        status = write_settings(arguments) if arguments.command == "settings" else check(arguments)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        print(f"window views {arguments.command}: failed")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
