# ------------------------------------------------------------------
# picture.py : L4 floorplan picture with global-route overflow
# ------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import floorplan_picture as base  # noqa: E402

OVERFLOW_COLOUR = "#e31a1c"


def overflow_boxes(path):
    """Gcells over their capacity in a congestion report, with the excess."""
    boxes = []
    if not path or not os.path.isfile(path):
        return boxes
    excess = 0
    with open(path) as handle:
        for line in handle:
            match = re.search(r"congestion:(\d+)", line)
            if match:
                excess = int(match[1])
            match = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", line)
            if match:
                boxes.append((tuple(float(value) for value in match.groups()), excess))
    return boxes


def draw(arguments):
    if not os.path.isfile(arguments.def_path):
        base.fail(f"{arguments.def_path} is missing")
    die, components, pins, keepouts, windows = base.read_def(arguments.def_path)
    if not keepouts:
        base.fail(f"{arguments.def_path}: no keep-out blockage")

    masters = {master for _, master, _, _, _ in components}
    macro_masters = sorted(master for master in masters if not master.startswith("sg13g2_"))
    lefs = [base.CELL_LEF]
    for master in macro_masters:
        found = [os.path.join(folder, master + ".lef") for folder in base.MACRO_LEF_FOLDERS
                 if os.path.isfile(os.path.join(folder, master + ".lef"))]
        if not found:
            base.fail(f"no LEF view of {master}")
        lefs.append(found[0])
    sizes = base.lef_sizes(lefs)
    missing = sorted(masters - set(sizes))
    if missing:
        base.fail(f"no LEF size of {', '.join(missing[:5])}")

    left, bottom, right, top = die
    picture = base.Picture()
    tile = base.TILE

    # Standard-cell density
    area = collections.Counter()
    macros = []
    cells = 0
    for name, master, x, y, orient in components:
        if master in macro_masters:
            macros.append((name, base.footprint(x, y, orient, sizes[master])))
        elif not base.FILL_MASTER.match(master):
            cells += 1
            cell_left, cell_bottom, cell_right, cell_top = base.footprint(x, y, orient, sizes[master])
            for column in range(int((cell_left - left) / tile), int((cell_right - left) / tile) + 1):
                for row in range(int((cell_bottom - bottom) / tile), int((cell_top - bottom) / tile) + 1):
                    overlap_x = min(cell_right, left + (column + 1) * tile) - max(cell_left, left + column * tile)
                    overlap_y = min(cell_top, bottom + (row + 1) * tile) - max(cell_bottom, bottom + row * tile)
                    if overlap_x > 0 and overlap_y > 0:
                        area[column, row] += overlap_x * overlap_y
    shade_layers = [picture.layer(colour) for _, colour in base.DENSITY_SHADES]
    for (column, row), used in area.items():
        density = used / (tile * tile)
        shade = max((index for index, (low, _) in enumerate(base.DENSITY_SHADES) if density >= low), default=None)
        if shade is not None:
            picture.box(shade_layers[shade], left + column * tile, bottom + row * tile,
                        left + (column + 1) * tile, bottom + (row + 1) * tile)

    # Outline, keep-out, window and macros
    outline = picture.layer("#ffffff", "#000000", dither=1, width=2)
    picture.box(outline, left, bottom, right, top)
    keepout = picture.layer(base.KEEPOUT_COLOUR, base.KEEPOUT_COLOUR, dither=5, width=2)
    for box in keepouts:
        picture.box(keepout, *box)
    window_layer = picture.layer(base.WINDOW_COLOUR, "#0b4f4a", width=2)
    for box in windows:
        picture.box(window_layer, *box)
    macro_layer = picture.layer(base.MACRO_FILL, "#16304d")
    label_layer = picture.layer("#ffffff")
    for name, box in macros:
        picture.box(macro_layer, *box)
        picture.text(label_layer, base.macro_label(name), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, 30,
                     align="centre")

    # Overflowed gcells, drawn larger than they are so that single ones show
    overflow = overflow_boxes(arguments.congestion)
    overflow_layer = picture.layer(OVERFLOW_COLOUR, OVERFLOW_COLOUR)
    for (x0, y0, x1, y1), excess in overflow:
        grow = 6.0
        picture.box(overflow_layer, x0 - grow, y0 - grow, x1 + grow, y1 + grow)

    # Pins as marks outside the edges
    mark = 40.0
    pin_layers = [picture.layer(colour) for _, _, colour in base.PIN_GROUPS]
    counts = collections.Counter()
    for name, x, y in pins:
        group = base.pin_group(name)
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

    # The core clock pin, labelled, since it stands apart from its group
    clock_ink = picture.layer(base.TEXT_COLOUR)
    for name, x, y in pins:
        if name == "clk_core":
            picture.box(clock_ink, x - 6, top, x + 6, top + 2 * mark)
            picture.text(clock_ink, "clk_core", x, top + 2 * mark + 25, 30, align="centre")

    # Title, scale bar and legend
    ink = picture.layer(base.TEXT_COLOUR)
    picture.text(ink, f"{arguments.title}, {right - left:,.2f} x {top - bottom:,.2f} um", left, top + 130, 40)
    picture.box(ink, left, bottom - 90, left + 500, bottom - 82)
    picture.text(ink, "500 um", left + 520, bottom - 86, 30)

    x = right + 70
    y = top - 20
    step = 62

    def entry(layer, label):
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
    if arguments.congestion:
        entry(overflow_layer, f"overflowed gcell ({len(overflow)})")
    y -= step / 3
    picture.text(ink, f"cells per {tile:.0f} um tile", x, y, 30)
    y -= step
    bounds = [low for low, _ in base.DENSITY_SHADES] + [None]
    for index, layer in enumerate(shade_layers):
        low, high = bounds[index], bounds[index + 1]
        entry(layer, f"{low:.0%} to {high:.0%}" if high else f"over {low:.0%}")
    y -= step / 3
    picture.text(ink, "pins", x, y, 30)
    y -= step
    for index, (label, _, _) in enumerate(base.PIN_GROUPS):
        entry(pin_layers[index], f"{label} ({counts[index]})")

    window = db.DBox(left - 70, bottom - 120, right + 720, top + 170)
    picture.save(arguments.out, window)
    print(f"{arguments.out}: {arguments.def_path}, {len(macros)} macros, {cells} cells, "
          f"{len(overflow)} overflowed gcells, {len(pins)} pins")


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of an L4 layout")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--congestion", help="congestion report of a global route")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--title", default="rscp L4")
    draw(parser.parse_args())


if __name__ == "__main__":
    main()
