# ------------------------------------------------------------------
# floorplan_picture.py : floorplan picture of a routed layout
# ------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
CELL_LEF = os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")
MACRO_LEF_FOLDERS = [os.path.join(PLATFORM, "lef"), os.path.join(KIT, "sg13g2_sram", "lef")]

FILL_MASTER = re.compile(r"^sg13g2_(fill|decap)")
KEEPOUT_LAYERS = {"Metal1", "Metal2", "Metal3"}
WINDOW_LAYERS = {"Metal4", "Metal5", "TopMetal1"}

# Pin groups by port name, in legend order
PIN_GROUPS = [
    ("samples",       r"^smp_",                    "#1f9e3a"),
    ("results, irq",  r"^(res_|irq$)",             "#d62728"),
    ("host, clocks",  r"^(ahb_|clk_|rst_core_n$)", "#7b3fb5"),
    ("test",          r"^(scan_|test_mode$)",      "#e6a100"),
]

# Standard-cell density per tile, lower bounds of each shade
TILE = 20.0
DENSITY_SHADES = [(0.05, "#ebe8e2"), (0.30, "#d8d2c7"), (0.45, "#bfb6a6"), (0.60, "#a39887")]

MACRO_FILL = "#2f5c8a"
KEEPOUT_COLOUR = "#e8590c"
WINDOW_COLOUR = "#14a098"
TEXT_COLOUR = "#1a1a1a"

PICTURE_WIDTH = 1200


def fail(message):
    print(f"floorplan_picture: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[:2] == ["END", master]:
                    master = None
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or rectangular DIEAREA")
    scale = 1.0 / int(units[1])
    die_box = [int(value) * scale for value in die.groups()]

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    components = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section[2], re.M | re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match[3])
        if not place:
            fail(f"{path}: component {match[1]} is not placed")
        components.append((match[1].replace("\\", ""), match[2],
                           int(place[1]) * scale, int(place[2]) * scale, place[3]))
    if len(components) != int(section[1]):
        fail(f"{path}: {len(components)} components read of {section[1]} declared")

    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no PINS section")
    pins = []
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section[2], re.M | re.S):
        body = match[2]
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", body):
            continue
        rect = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        if not rect or not place:
            fail(f"{path}: pin {match[1]} has no shape or place")
        x = (int(place[1]) + (int(rect[1]) + int(rect[3])) / 2) * scale
        y = (int(place[2]) + (int(rect[2]) + int(rect[4])) / 2) * scale
        pins.append((match[1].replace("\\", ""), x, y))

    keepouts = collections.Counter()
    windows = collections.Counter()
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section[1]):
            box = tuple(int(value) * scale for value in match.groups()[1:])
            if match[1] in KEEPOUT_LAYERS:
                keepouts[box] += 1
            elif match[1] in WINDOW_LAYERS:
                windows[box] += 1
    keepouts = [box for box, layers in keepouts.items() if layers == len(KEEPOUT_LAYERS)]
    windows = [box for box, layers in windows.items() if layers == len(WINDOW_LAYERS)]
    return die_box, components, pins, keepouts, windows


def footprint(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def macro_label(name):
    parts = name.split(".")
    if parts[-1] == "u_macro":
        parts = parts[:-1]
    lane = re.search(r"g_lane\[(\d+)\]", name)
    return f"lane {lane[1]} {parts[-1]}" if lane else parts[-1]


def pin_group(name):
    for index, (_, pattern, _) in enumerate(PIN_GROUPS):
        if re.match(pattern, name):
            return index
    fail(f"pin {name} belongs to no group")


# ------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------

class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    # Layers are drawn in list order, so later layers lie on top.
    def layer(self, fill, frame=None, dither=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame or fill, dither, width))
        return index

    def box(self, layer, left, bottom, right, top):
        self.top.shapes(layer).insert(db.DBox(left, bottom, right, top))

    def text(self, layer, string, x, y, height, align="left"):
        generator = db.TextGenerator.default_generator()
        capital = generator.text("X", self.layout.dbu).bbox().height() * self.layout.dbu
        region = generator.text(string, self.layout.dbu, height / capital)
        bounds = region.bbox()
        dx = {"left": 0, "centre": -bounds.width() / 2, "right": -bounds.width()}[align]
        shift = db.Trans(int(x / self.layout.dbu + dx - bounds.left),
                         int(y / self.layout.dbu - bounds.height() / 2 - bounds.bottom))
        self.top.shapes(layer).insert(region.transformed(shift))

    def save(self, path, window):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, dither, width in self.styles:
            node = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            node.source = f"{info.layer}/{info.datatype}"
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = dither
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = int(PICTURE_WIDTH * window.height() / window.width())
        view.save_image_with_options(path, PICTURE_WIDTH, height, 0, 0, 0, window, False)


def draw(arguments):
    def_path = os.path.join(arguments.flow, "final.def")
    if not os.path.isfile(def_path):
        fail(f"{def_path} is missing")
    die, components, pins, keepouts, windows = read_def(def_path)
    if not keepouts:
        fail(f"{def_path}: no blockage on {', '.join(sorted(KEEPOUT_LAYERS))} (the keep-out)")

    masters = {master for _, master, _, _, _ in components}
    macro_masters = sorted(master for master in masters if not master.startswith("sg13g2_"))
    lefs = [CELL_LEF]
    for master in macro_masters:
        found = [os.path.join(folder, master + ".lef") for folder in MACRO_LEF_FOLDERS
                 if os.path.isfile(os.path.join(folder, master + ".lef"))]
        if not found:
            fail(f"no LEF view of {master}")
        lefs.append(found[0])
    if not os.path.isfile(CELL_LEF):
        fail(f"{CELL_LEF} is missing")
    sizes = lef_sizes(lefs)
    missing = sorted(masters - set(sizes))
    if missing:
        fail(f"no LEF size of {', '.join(missing[:5])}")

    left, bottom, right, top = die
    picture = Picture()

    # Standard-cell density
    area = collections.Counter()
    macros = []
    cells = 0
    for name, master, x, y, orient in components:
        if master in macro_masters:
            macros.append((name, footprint(x, y, orient, sizes[master])))
        elif not FILL_MASTER.match(master):
            cells += 1
            cell_left, cell_bottom, cell_right, cell_top = footprint(x, y, orient, sizes[master])
            for column in range(int((cell_left - left) / TILE), int((cell_right - left) / TILE) + 1):
                for row in range(int((cell_bottom - bottom) / TILE), int((cell_top - bottom) / TILE) + 1):
                    overlap_x = min(cell_right, left + (column + 1) * TILE) - max(cell_left, left + column * TILE)
                    overlap_y = min(cell_top, bottom + (row + 1) * TILE) - max(cell_bottom, bottom + row * TILE)
                    if overlap_x > 0 and overlap_y > 0:
                        area[column, row] += overlap_x * overlap_y
    shade_layers = [picture.layer(colour) for _, colour in DENSITY_SHADES]
    for (column, row), used in area.items():
        density = used / (TILE * TILE)
        shade = max((index for index, (low, _) in enumerate(DENSITY_SHADES) if density >= low), default=None)
        if shade is not None:
            picture.box(shade_layers[shade], left + column * TILE, bottom + row * TILE,
                        left + (column + 1) * TILE, bottom + (row + 1) * TILE)

    # Outline, keep-out and macros
    outline = picture.layer("#ffffff", "#000000", dither=1, width=2)
    picture.box(outline, left, bottom, right, top)
    keepout = picture.layer(KEEPOUT_COLOUR, KEEPOUT_COLOUR, dither=5, width=2)
    for box in keepouts:
        picture.box(keepout, *box)

    # A monitor window is blocked on Metal4, Metal5 and TopMetal1 alike
    window_layer = picture.layer(WINDOW_COLOUR, "#0b4f4a", width=2)
    for box in windows:
        picture.box(window_layer, *box)
    macro_layer = picture.layer(MACRO_FILL, "#16304d")
    label_layer = picture.layer("#ffffff")
    for name, box in macros:
        picture.box(macro_layer, *box)
        picture.text(label_layer, macro_label(name), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, 30,
                     align="centre")

    # Pins as marks outside the edges
    mark = 40.0
    pin_layers = [picture.layer(colour) for _, _, colour in PIN_GROUPS]
    counts = collections.Counter()
    for name, x, y in pins:
        group = pin_group(name)
        counts[group] += 1
        edge = min((x - left, "west"), (right - x, "east"), (y - bottom, "south"), (top - y, "north"))[1]
        if edge == "west":
            picture.box(pin_layers[group], left - mark, y - 2, left, y + 2)
        elif edge == "east":
            picture.box(pin_layers[group], right, y - 2, right + mark, y + 2)
        elif edge == "south":
            picture.box(pin_layers[group], x - 2, bottom - mark, x + 2, bottom)
        else:
            picture.box(pin_layers[group], x - 2, top, x + 2, top + mark)

    # Title, scale bar and legend
    ink = picture.layer(TEXT_COLOUR)
    title = f"{arguments.title}, {right - left:,.2f} x {top - bottom:,.2f} um"
    picture.text(ink, title, left, top + 90, 40)
    picture.box(ink, left, bottom - 90, left + 500, bottom - 82)
    picture.text(ink, "500 um", left + 520, bottom - 86, 30)

    x = right + 70
    y = top - 20
    step = 62

    def entry(layer, label, frame_layer=None):
        nonlocal y
        picture.box(layer, x, y - 20, x + 70, y + 20)
        picture.text(ink, label, x + 95, y, 30)
        y -= step

    picture.text(ink, "Legend", x, y, 36)
    y -= step
    entry(macro_layer, f"SRAM macro ({len(macros)})")
    entry(keepout, "monitor keep-out")
    if windows:
        entry(window_layer, "monitor window")
    y -= step / 3
    picture.text(ink, f"cells per {TILE:.0f} um tile", x, y, 30)
    y -= step
    bounds = [low for low, _ in DENSITY_SHADES] + [None]
    for index, layer in enumerate(shade_layers):
        low, high = bounds[index], bounds[index + 1]
        entry(layer, f"{low:.0%} to {high:.0%}" if high else f"over {low:.0%}")
    y -= step / 3
    picture.text(ink, "pins", x, y, 30)
    y -= step
    for index, (label, _, _) in enumerate(PIN_GROUPS):
        entry(pin_layers[index], f"{label} ({counts[index]})")

    window = db.DBox(left - 70, bottom - 120, right + 720, top + 130)
    picture.save(arguments.out, window)
    print(f"{arguments.out}: {def_path}, {len(macros)} macros, {cells} cells, "
          f"{len(keepouts)} keep-out, {len(windows)} monitor window, {len(pins)} pins")


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of a routed layout")
    parser.add_argument("--flow", required=True, help="layout folder holding final.def")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--title", default="rscp")
    draw(parser.parse_args())


if __name__ == "__main__":
    main()
