# ------------------------------------------------------------------
# views_compare.py : F1's timing models beside B0's, by port group
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CLOCKS = ["clk_core", "clk_fabric"]

OUTPUT_GROUPS = [
    ("res_valid", r"res_valid"),
    ("res_data", r"res_data\[\d+\]"),
    ("irq", r"irq"),
    ("ahb outputs", r"ahb_hrdata\[\d+\]|ahb_hreadyout|ahb_hresp"),
    ("scan_out", r"scan_out\[\d+\]"),
]
INPUT_GROUPS = [
    ("smp_*", r"smp_\w+(\[\d+\])?"),
    ("res_ready", r"res_ready"),
    ("ahb inputs", r"ahb_(hresetn|hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]|hready)"),
]

# The slave tells a transfer from idle by ahb_htrans[1] alone, so bit 0
# reaches no register and has no setup in the model.
UNCHECKED_INPUTS = {"ahb_htrans[0]"}


class ParseError(Exception):
    pass


# ------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------

def logical_lines(path):
    """Lines without comments, continuations joined, with their numbers."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match[0].count("\n"), text, flags=re.S)
    pending, start = "", None
    for number, line in enumerate(text.split("\n"), 1):
        if start is None:
            start = number
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        yield start, pending + line
        pending, start = "", None
    if pending:
        raise ParseError(f"{path}: line {start}: continuation at the end of the file")


def read_liberty(path):
    """The library as nested groups: (kind, name, attributes, children)."""
    root = ("file", "", {}, [])
    stack = [root]
    group_open = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{\s*$")
    simple = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
    complex_attribute = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")
    for number, line in logical_lines(path):
        if not line.strip():
            continue
        if re.match(r"^\s*\}\s*$", line):
            if len(stack) == 1:
                raise ParseError(f"{path}: line {number}: closing brace without a group")
            stack.pop()
            continue
        match = group_open.match(line)
        if match:
            group = (match[1], match[2], {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            continue
        match = simple.match(line)
        if match:
            stack[-1][2].setdefault(match[1], []).append((number, match[2].strip('"')))
            continue
        match = complex_attribute.match(line)
        if match:
            stack[-1][2].setdefault(match[1], []).append((number, match[2].strip()))
            continue
        raise ParseError(f"{path}: line {number}: cannot parse '{line.strip()[:70]}'")
    if len(stack) != 1:
        raise ParseError(f"{path}: {len(stack) - 1} groups left open at the end of the file")
    return root


def attribute(group, name, path):
    values = group[2].get(name)
    if not values:
        raise ParseError(f"{path}: {group[0]}({group[1]}) has no {name}")
    return values[-1][1]


def numbers(text, number, path):
    try:
        return [float(value) for value in text.replace('"', "").split(",") if value.strip()]
    except ValueError:
        raise ParseError(f"{path}: line {number}: unread numbers '{text[:70]}'") from None


def table(group, templates, path):
    """A table as (axis names, indexes, rows); a scalar table has no axis."""
    number, text = group[2].get("values", [(None, None)])[-1]
    if text is None:
        raise ParseError(f"{path}: {group[0]}({group[1]}) has no values")
    rows = [numbers(row, number, path) for row in re.findall(r'"([^"]*)"', text)]
    if not rows:
        raise ParseError(f"{path}: line {number}: no rows in '{text[:70]}'")
    if group[1] == "scalar":
        return [], [], rows
    if group[1] not in templates:
        raise ParseError(f"{path}: line {number}: unknown template {group[1]}")
    axes, indexes = templates[group[1]]
    shape = [len(index) for index in indexes]
    found = [len(rows), len(rows[0])] if len(axes) == 2 else [len(rows[0])]
    if found != shape or any(len(row) != len(rows[0]) for row in rows):
        raise ParseError(f"{path}: line {number}: table of {found} values for template {group[1]} of {shape}")
    return axes, indexes, rows


def at_least_slew(axes, indexes, rows, load):
    """Value at the least transition of every transition axis and at the
    given load on a load axis, linear between its nearest points."""
    position = []
    for axis, index in zip(axes, indexes):
        if axis.endswith("capacitance"):
            segment = 0
            while segment < len(index) - 2 and load > index[segment + 1]:
                segment += 1
            position.append((segment, (load - index[segment]) / (index[segment + 1] - index[segment])))
        else:
            position.append((0, 0.0))
    if not position:
        return rows[0][0]
    if len(position) == 1:
        position.insert(0, (0, 0.0))
        rows = [rows[0]]
    (row, row_share), (column, column_share) = position

    def value(i, j):
        return rows[min(i, len(rows) - 1)][min(j, len(rows[0]) - 1)]

    low = value(row, column) + (value(row, column + 1) - value(row, column)) * column_share
    high = value(row + 1, column) + (value(row + 1, column + 1) - value(row + 1, column)) * column_share
    return low + (high - low) * row_share


def walk(group, kind):
    for child in group[3]:
        if child[0] == kind:
            yield child
        yield from walk(child, kind)


def read_model(path, load):
    """Per pin: direction, and per related clock the late clock-to-output,
    the setup at the least slews and the minimum period, in ns."""
    root = read_liberty(path)
    libraries = list(walk(root, "library"))
    if len(libraries) != 1:
        raise ParseError(f"{path}: {len(libraries)} libraries, not one")
    unit = attribute(libraries[0], "time_unit", path)
    if unit != "1ns":
        raise ParseError(f"{path}: time unit {unit}, not 1ns")
    templates = {}
    for template in walk(libraries[0], "lu_table_template"):
        axes, indexes = [], []
        for position in ("1", "2"):
            if f"variable_{position}" in template[2]:
                axes.append(attribute(template, f"variable_{position}", path))
                attribute(template, f"index_{position}", path)
                index_number, index_text = template[2][f"index_{position}"][-1]
                indexes.append(numbers(index_text, index_number, path))
        templates[template[1]] = (axes, indexes)
    cells = list(walk(libraries[0], "cell"))
    if len(cells) != 1:
        raise ParseError(f"{path}: {len(cells)} cells, not one")

    pins = {}
    for pin in walk(cells[0], "pin"):
        entry = {"direction": attribute(pin, "direction", path), "output": {}, "setup": {}, "period": {}}
        for timing in walk(pin, "timing"):
            kind = attribute(timing, "timing_type", path)
            if kind not in ("rising_edge", "setup_rising", "minimum_period") or "sdf_cond" in timing[2]:
                continue
            related = attribute(timing, "related_pin", path)
            names = {"rising_edge": ("cell_rise", "cell_fall")}.get(kind, ("rise_constraint", "fall_constraint"))
            tables = {child[0]: table(child, templates, path) for child in timing[3] if child[0] in names}
            if not tables:
                raise ParseError(f"{path}: pin {pin[1]}, {kind} of {related} has no {' or '.join(names)}")
            worst = max(at_least_slew(*tables[name], load) for name in tables)
            slot = {"rising_edge": "output", "setup_rising": "setup", "minimum_period": "period"}[kind]
            entry[slot][related] = max(worst, entry[slot].get(related, worst))
        pins[pin[1]] = entry
    return pins


def read_periods(path):
    """Periods of the clocks that the written constraints create."""
    with open(path) as handle:
        found = re.findall(r"^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", handle.read(), re.M)
    if sorted(name for name, _ in found) != sorted(CLOCKS):
        raise ParseError(f"{path}: clocks {', '.join(name for name, _ in found) or 'none'}, not {', '.join(CLOCKS)}")
    return {name: float(period) for name, period in found}


def read_manifest(folder):
    path = os.path.join(folder, "MANIFEST.txt")
    if not os.path.isfile(path):
        raise ParseError(f"{path} is missing, so the views were not checked")
    with open(path) as handle:
        lines = handle.read().splitlines()
    fields = {line.split(" ", 1)[0]: line.split(" ", 1)[1] for line in lines[1:4] if " " in line}
    if "commit" not in fields or "layout" not in fields:
        raise ParseError(f"{path}: no commit or layout line")
    return lines[0], fields["commit"], fields["layout"].split()[0]


# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

def group_ranges(models, groups, direction, slot):
    """Per group and related clock the least and greatest figure over the
    group's pins at each corner."""
    ranges = {}
    for label, pattern in groups:
        for corner in CORNERS:
            pins = {name: pin for name, pin in models[corner].items()
                    if re.fullmatch(pattern, name) and pin["direction"] == direction}
            if not pins:
                raise ParseError(f"{corner}: no {direction} pin of group {label}")
            checked = {name: pin for name, pin in pins.items() if name not in UNCHECKED_INPUTS}
            clocks = sorted({clock for pin in checked.values() for clock in pin[slot]})
            bare = sorted(name for name, pin in checked.items() if not pin[slot])
            if bare or not clocks:
                raise ParseError(f"{corner}: group {label} has pins without {slot} arcs: {', '.join(bare[:5]) or 'all'}")
            for clock in clocks:
                values = [pin[slot][clock] for pin in checked.values() if clock in pin[slot]]
                ranges.setdefault((label, clock), {})[corner] = (len(values), min(values), max(values))
    return ranges


def main():
    parser = argparse.ArgumentParser(description="Print F1's timing models beside B0's by port group")
    parser.add_argument("--f1", required=True, help="views folder of F1")
    parser.add_argument("--b0", required=True, help="views folder of B0")
    parser.add_argument("--load", type=float, default=0.020, help="output load in pF (the constraints' 20 fF)")
    arguments = parser.parse_args()

    grades = {"F1": arguments.f1, "B0": arguments.b0}
    models, periods, sources = {}, {}, {}
    try:
        for grade, folder in grades.items():
            sources[grade] = read_manifest(folder)
            periods[grade] = read_periods(os.path.join(folder, "rscp_func.sdc"))
            models[grade] = {}
            for corner in CORNERS:
                path = os.path.join(folder, f"rscp_{corner}.lib")
                if not os.path.isfile(path):
                    raise ParseError(f"{path} is missing")
                models[grade][corner] = read_model(path, arguments.load)
        outputs = {grade: group_ranges(models[grade], OUTPUT_GROUPS, "output", "output") for grade in grades}
        inputs = {grade: group_ranges(models[grade], INPUT_GROUPS, "input", "setup") for grade in grades}
        for grade in grades:
            for corner in CORNERS:
                for clock in CLOCKS:
                    pin = models[grade][corner].get(clock)
                    if pin is None or clock not in pin["period"]:
                        raise ParseError(f"{grade} {corner}: clock port {clock} missing or without a minimum period")
        for kind, found in (("output", outputs), ("input", inputs)):
            if found["F1"].keys() != found["B0"].keys():
                raise ParseError(f"{kind} groups and clocks differ: F1 {sorted(found['F1'])}, B0 {sorted(found['B0'])}")
    except (OSError, ParseError) as error:
        print(f"views compare: {error}", file=sys.stderr)
        sys.exit(1)

    # Sources
    print("Timing models of mode func, F1 beside B0")
    for grade, folder in grades.items():
        title, commit, layout = sources[grade]
        print(f"  {grade}: {folder} ({title}), views at commit {commit}, layout final.odb {layout[:16]}")

    def figures(found, corner):
        _, low, high = found[corner]
        return f"{low:6.3f} to {high:6.3f}"

    # Clock ports
    print()
    print("Clock ports: period of rscp_func.sdc and minimum period of the model (ns)")
    print(f"{'port':<12}{'corner':<17}{'F1 period':>10}{'F1 minimum':>12}{'B0 period':>11}{'B0 minimum':>12}")
    for clock in CLOCKS:
        for corner in CORNERS:
            print(f"{clock:<12}{corner:<17}{periods['F1'][clock]:>10.4f}"
                  f"{models['F1'][corner][clock]['period'][clock]:>12.3f}"
                  f"{periods['B0'][clock]:>11.4f}{models['B0'][corner][clock]['period'][clock]:>12.3f}")

    # Outputs and inputs
    for title, found in (
            (f"Clock-to-output at {arguments.load * 1000:g} fF and the least input slew, late arcs (ns)", outputs),
            ("Setup at the input pins at the least clock and data slews (ns)", inputs)):
        print()
        print(title)
        print(f"{'group':<13}{'clock':<12}{'pins':>5}  {'corner':<17}{'F1':>18}{'B0':>20}")
        for (label, clock), by_corner in found["F1"].items():
            for corner in CORNERS:
                count = by_corner[corner][0]
                print(f"{label:<13}{clock:<12}{count:>5}  {corner:<17}{figures(by_corner, corner):>18}"
                      f"{figures(found['B0'][(label, clock)], corner):>20}")

    print()
    print("views compare: done")


if __name__ == "__main__":
    main()
