# ------------------------------------------------------------------
# views_pins.py : L4 abstract pins and outline against its DEF
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "b0"))
import check_dropin  # noqa: E402

SUPPLY_LAYER = "TopMetal1"
EDGES = ("west", "east", "south", "north")


# ------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------

# A pin shape in the DEF is given about the pin's place and turned by its
# orientation, as LEF/DEF defines N, S, E, W and their flips.
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def plain(name):
    return name.replace("\\", "")


def placed_shapes(port, scale):
    if port["place"] is None:
        raise ValueError(f"a port of {port['pin']} has no place")
    x, y, orient = port["place"]
    turn = TURNS[orient]
    shapes = set()
    for layer, (x0, y0, x1, y1) in port["rects"]:
        corners = [turn(x0, y0), turn(x1, y1)]
        xs = [x + cx for cx, _ in corners]
        ys = [y + cy for _, cy in corners]
        shapes.add((layer, *(round(value / scale, 3) for value in (min(xs), min(ys), max(xs), max(ys)))))
    return shapes


def read_def(path):
    """Die box in um and pins with direction, use and shapes in um."""
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    with open(path) as handle:
        head, _, rest = handle.read().partition("\nPINS ")
    scale = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", head, re.M)
    die = re.search(r"^DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", head, re.M)
    if not scale or not die or not rest:
        raise ValueError(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = float(scale[1])
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
    if len(points) != 2:
        raise ValueError(f"{path}: DIEAREA is not a rectangle ({len(points)} points)")
    die_box = tuple(value / scale for value in (*points[0], *points[1]))

    count, _, body = rest.partition(";")
    body = body.split("\nEND PINS", 1)[0]
    pins = {}
    for statement in body.split(";"):
        tokens = statement.replace("(", " ").replace(")", " ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ValueError(f"unread PINS statement '{' '.join(tokens[:6])}'")
        name = plain(tokens[1])
        pin = pins.setdefault(name, {"direction": None, "use": "SIGNAL", "ports": []})
        port = None
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word != "+":
                index += 1
                continue
            key = tokens[index + 1]
            if key == "DIRECTION":
                pin["direction"] = tokens[index + 2]
            elif key == "USE":
                pin["use"] = tokens[index + 2]
            elif key == "PORT" or (key in ("LAYER", "PLACED", "FIXED", "COVER") and port is None):
                port = {"pin": name, "rects": [], "place": None}
                pin["ports"].append(port)
                if key == "PORT":
                    index += 2
                    continue
            if key == "LAYER":
                cursor = index + 3
                while not re.fullmatch(r"-?\d+", tokens[cursor]):
                    cursor += 2
                port["rects"].append((tokens[index + 2], tuple(int(value) for value in tokens[cursor:cursor + 4])))
            elif key in ("PLACED", "FIXED", "COVER"):
                port["place"] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 4])
            elif key in ("POLYGON", "VIA"):
                raise ValueError(f"pin {name} has a {key} shape, which this check does not read")
            index += 2
    if len(pins) != int(count):
        raise ValueError(f"PINS {count.strip()} announced, {len(pins)} read")
    for pin in pins.values():
        pin["shapes"] = set().union(*(placed_shapes(port, scale) for port in pin["ports"]))
    return die_box, pins


# ------------------------------------------------------------------
# Edges
# ------------------------------------------------------------------

def edges_of(rect, width, height):
    x0, y0, x1, y1 = rect
    touched = (abs(x0) < 0.0005, abs(x1 - width) < 0.0005, abs(y0) < 0.0005, abs(y1 - height) < 0.0005)
    return [edge for edge, touch in zip(EDGES, touched) if touch]


def port_stem(name):
    return re.sub(r"\[\d+\]$", "", name)


def edge_table(pins, width, height):
    """Signal pins by edge: count, layers, ports and the range of centres."""
    rows = {}
    for name, pin in pins.items():
        if pin["USE"] in ("POWER", "GROUND"):
            continue
        for layer, *rect in pin["shapes"]:
            edges = edges_of(rect, width, height)
            edge = edges[0] if len(edges) == 1 else "/".join(edges) or "inside"
            row = rows.setdefault(edge, {"pins": set(), "layers": {}, "stems": set(), "centres": []})
            row["pins"].add(name)
            row["layers"][layer] = row["layers"].get(layer, 0) + 1
            row["stems"].add(port_stem(name))
            along = (rect[1] + rect[3]) / 2 if edge in ("west", "east") else (rect[0] + rect[2]) / 2
            row["centres"].append(along)
    lines = [f"{'edge':<7} {'pins':>4}  {'centres (um)':<24} {'layers':<24} ports"]
    for edge in sorted(rows, key=lambda edge: EDGES.index(edge) if edge in EDGES else len(EDGES)):
        row = rows[edge]
        axis = "y" if edge in ("west", "east") else "x"
        centres = f"{axis} {min(row['centres']):.3f} to {max(row['centres']):.3f}"
        layers = ", ".join(f"{layer} {count}" for layer, count in sorted(row["layers"].items()))
        lines.append(f"{edge:<7} {len(row['pins']):>4}  {centres:<24} {layers:<24} {' '.join(sorted(row['stems']))}")
    return lines


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the pins and outline of L4's abstract with its routed DEF")
    parser.add_argument("--lef", required=True, help="abstract as handed over")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF the views were written from")
    arguments = parser.parse_args()

    failures = 0

    def verdict(passed, text, faults=()):
        nonlocal failures
        faults = list(faults)
        if faults:
            text += ": " + ", ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else "")
        print(("PASS  " if passed else "FAIL  ") + text)
        failures += not passed

    try:
        if not os.path.isfile(arguments.lef):
            raise ValueError(f"{arguments.lef} is missing")
        macro, outline, lef_pins = check_dropin.read_macro(arguments.lef)
        die, def_pins = read_def(arguments.def_path)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  {type(error).__name__}: {error}")
        print("pins check: 1 failed")
        sys.exit(1)

    # Outline. A macro without ORIGIN has its origin at 0 0.
    size = re.fullmatch(r"(\S+) BY (\S+)", outline["SIZE"] or "")
    width, height = die[2] - die[0], die[3] - die[1]
    same = (size is not None and outline["ORIGIN"] in (None, "0 0") and die[:2] == (0.0, 0.0)
            and abs(float(size[1]) - width) < 0.0005 and abs(float(size[2]) - height) < 0.0005)
    verdict(same, f"outline of {macro}, SIZE {outline['SIZE']} at ORIGIN {outline['ORIGIN'] or '0 0'}, equals the DEF's die "
            f"({die[0]:g} {die[1]:g}) ({die[2]:g} {die[3]:g})")

    # Names, direction and use
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    verdict(not missing and not extra, f"pin names, {len(lef_pins)} in the abstract, {len(def_pins)} in the DEF",
            [f"missing {name}" for name in missing] + [f"new {name}" for name in extra])

    common = sorted(set(def_pins) & set(lef_pins))
    differ = [f"{name} {key} {lef_pins[name][key]} for {def_pins[name][key.lower()]}"
              for name in common for key in ("DIRECTION", "USE")
              if lef_pins[name][key] != def_pins[name][key.lower()]]
    verdict(not differ, f"direction and use of {len(common)} pins", differ)

    # Shapes to a nanometre. The supply pins of the abstract stand on
    # TopMetal1 alone, since flow/views.tcl moves their other shapes into
    # the obstructions.
    supplies = [name for name in common if def_pins[name]["use"] in ("POWER", "GROUND")]
    signals = [name for name in common if name not in supplies]
    dropped = 0
    for group, names in (("signal", signals), ("supply", supplies)):
        differ = []
        shapes = 0
        for name in names:
            wanted = def_pins[name]["shapes"]
            if name in supplies:
                dropped += sum(shape[0] != SUPPLY_LAYER for shape in wanted)
                wanted = {shape for shape in wanted if shape[0] == SUPPLY_LAYER}
            found = lef_pins[name]["shapes"]
            shapes += len(wanted)
            for shape in sorted(wanted - found)[:2]:
                differ.append(f"{name} lacks {shape[0]} ({shape[1]:g} {shape[2]:g} {shape[3]:g} {shape[4]:g})")
            for shape in sorted(found - wanted)[:2]:
                differ.append(f"{name} has {shape[0]} ({shape[1]:g} {shape[2]:g} {shape[3]:g} {shape[4]:g})")
        layer_text = f" on {SUPPLY_LAYER}" if group == "supply" else ""
        verdict(not differ and shapes > 0, f"{group} pin shapes equal the DEF's{layer_text}, "
                f"{shapes} shapes on {len(names)} pins", differ)
    print(f"note: {dropped} supply pin shapes of the DEF below {SUPPLY_LAYER} are obstructions in the abstract")

    # Signal pins by edge, for the integration notes
    lef_signals = {name: lef_pins[name] for name in signals}
    print()
    for line in edge_table(lef_signals, width, height):
        print("      " + line)
    print()

    print("pins check: " + (f"{failures} failed" if failures else "all passed"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
