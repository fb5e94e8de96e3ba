# ------------------------------------------------------------------
# overflow_rows.py : global-route overflow by macro row, street and band
# ------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys


def fail(message):
    print(f"overflow_rows: {message}", file=sys.stderr)
    sys.exit(1)


def row_names(settings_path):
    with open(settings_path) as handle:
        text = handle.read()
    block = re.search(r"^set macro_rows \{(.*?)\n\}", text, re.M | re.S)
    if not block:
        fail(f"{settings_path} has no macro_rows")
    return re.findall(r"^\s*\{(\w+)\s", block[1], re.M)


def macro_boxes(def_path):
    """Macro boxes of a DEF, from their placement and the LEF sizes."""
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    sizes = {"RM_IHPSG13_1P_256x48_c2_bm_bist": (596.48, 118.78), "RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97)}
    boxes = []
    for match in re.finditer(r"^\s*- (\S+) (RM_IHPSG13_\S+)\s.*?\+ (?:FIRM|FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        width, height = sizes[match[2]]
        x, y = int(match[3]) / units, int(match[4]) / units
        boxes.append((x, y, x + width, y + height))
    if len(boxes) != 16:
        fail(f"{def_path}: {len(boxes)} macros, 16 expected")
    return die, boxes


def main():
    parser = argparse.ArgumentParser(description="Global-route overflow by macro row, street and band")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    for path in (arguments.def_path, arguments.settings):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    names = row_names(arguments.settings)
    die, boxes = macro_boxes(arguments.def_path)

    # Row slabs from the macros' y extents, south to north
    slabs = []
    for box in sorted(boxes, key=lambda box: box[1]):
        if slabs and box[1] < slabs[-1][2]:
            slabs[-1][1] = min(slabs[-1][1], box[1])
            slabs[-1][2] = max(slabs[-1][2], box[3])
            slabs[-1][3].append(box)
        else:
            slabs.append([None, box[1], box[3], [box]])
    if len(slabs) != len(names):
        fail(f"{len(slabs)} macro rows in the layout, {len(names)} in the settings")
    for slab, name in zip(slabs, names):
        slab[0] = name

    # Bands between the rows take the names of the plan
    between = {("S1", "S2"): "street S", ("S2", "A"): "slot S2-A", ("A", "B"): "band",
               ("B", "N2"): "slot B-N2", ("N2", "N1"): "street N"}
    spans = []
    for index, (name, bottom, top, members) in enumerate(slabs):
        if index > 0:
            previous = slabs[index - 1]
            spans.append((between.get((previous[0], name), f"{previous[0]}-{name}"), previous[2], bottom, None))
        spans.append((f"row {name}", bottom, top, members))

    def place(x, y):
        for label, bottom, top, members in spans:
            if bottom <= y < top:
                if members is None:
                    return label, ""
                over = any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in members)
                return label, "over a macro" if over else "in an opening"
        return "edge", ""

    overflow = collections.defaultdict(lambda: [0, 0, 0])
    if os.path.isfile(arguments.report):
        with open(arguments.report) as handle:
            kind = None
            excess = 0
            for line in handle:
                if line.startswith("violation type:"):
                    kind = 0 if "Horizontal" in line else 1
                match = re.search(r"congestion:(\d+)", line)
                if match:
                    excess = int(match[1])
                match = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", line)
                if match:
                    x0, y0, x1, y1 = (float(value) for value in match.groups())
                    key = place((x0 + x1) / 2, (y0 + y1) / 2)
                    overflow[key][kind] += excess
                    overflow[key][2] += 1

    lines = [f"{'part':<14} {'where':<14} {'bottom':>8} {'top':>8} {'horizontal':>11} {'vertical':>9} {'gcells':>7}"]
    total = [0, 0, 0]
    for label, bottom, top, members in spans:
        wheres = ["in an opening", "over a macro"] if members is not None else [""]
        for where in wheres:
            horizontal, vertical, gcells = overflow.get((label, where), [0, 0, 0])
            lines.append(f"{label:<14} {where:<14} {bottom:8.1f} {top:8.1f} {horizontal:11d} {vertical:9d} {gcells:7d}")
            total = [a + b for a, b in zip(total, (horizontal, vertical, gcells))]
    lines.append(f"{'total':<14} {'':<14} {'':>8} {'':>8} {total[0]:11d} {total[1]:9d} {total[2]:7d}")
    if not os.path.isfile(arguments.report):
        lines.append("no congestion report: no gcell over its capacity")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
