# ------------------------------------------------------------------
# power_table.py : power by unit and class from sign-off
# ------------------------------------------------------------------

import argparse
import collections
import hashlib
import json
import os
import re
import sys
import textwrap

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
CELL_LEF = os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")
MACRO_LEF_FOLDERS = [os.path.join(PLATFORM, "lef"), os.path.join(KIT, "sg13g2_sram", "lef")]

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PORTS = ["clk_core", "clk_fabric"]

# Units by instance-name prefix, first match wins
UNITS = [
    ("correlator array",   "u_corr."),
    ("lanes",              "u_estimator.g_lane["),
    ("spectra",            "u_estimator.u_spectra."),
    ("estimator control",  "u_estimator."),
    ("order",              "u_order."),
    ("capture",            "u_capture."),
    ("result",             "u_result."),
    ("registers",          "u_regs."),
    ("bridge",             "u_bridge."),
    ("AHB slave",          "u_ahb."),
    ("sequencer",          "u_seq."),
    ("reset synchronizer", "u_reset_sync."),
]
UNIT_ORDER = list(dict.fromkeys(unit for unit, _ in UNITS)) + ["top level"]

# Cells that the layout adds, by instance name. Clock-tree buffers are
# found by tracing the clocks and are checked against CLOCK_NAMES.
ADDED = [
    ("scan-enable tree",   r"^scan_tree_"),
    ("reset tree",         r"^reset_tree_"),
    ("hold buffers",       r"^hold\d+$"),
    ("port buffers",       r"^(input|output)\d+$"),
    ("setup repair",       r"^(rebuffer|split|clone|gate_clone)\d+$"),
    ("slew and load",      r"^(fanout|load_slew|max_cap|max_length|wire)\d+$"),
]
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|delaybuf|sram_clock_|clock_split_)")
SRAM_LEAD = re.compile(r"^sram_clock_")
SHARED = {"scan-enable tree", "reset tree"}

FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
MACRO = re.compile(r"^RM_IHPSG13_")
FILL = re.compile(r"^sg13g2_(fill|decap)")
TIE = re.compile(r"^sg13g2_tie")
ANTENNA = re.compile(r"^sg13g2_antenna")
SPARE = re.compile(r"^spare_\d+_")
SYNTHESIZED = re.compile(r"^(_\d+_|u_\S+)$")

# Rows of the class table, in order
CLASS_ROWS = [
    "flops, gated", "flops, ungated", "clock-tree buffers", "clock gates", "SRAM clock lead", "logic",
    "setup repair", "hold buffers", "slew and load", "port buffers", "scan-enable tree",
    "reset tree", "SRAMs", "spare flops", "spare gates", "spare ties", "ties", "fill and antenna",
]


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_power(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            raise Failure(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(TABLE_HEADER):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
            name = plain(fields[0])
            if name in power:
                raise Failure(f"{path}:{number}: {name} listed twice")
            power[name] = (fields[1], *values)
    if not power:
        raise Failure(f"{path}: no instances")
    return power


def read_lef(paths):
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    directions[master][pin] = words[1]
                elif words[0] == "END" and words[1:] == [master]:
                    master = pin = None
    return directions


def read_def(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    components = {}
    nets = {}
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                declared = int(line.split()[1])
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            stripped = line.strip()
            if section == "components" and stripped.startswith("- "):
                words = stripped.split()
                components[plain(words[1])] = words[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    current = plain(stripped.split()[1])
                    text = [stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""]
                elif current is not None:
                    text.append(stripped)
                else:
                    continue
                joined = " ".join(text)
                end = re.search(r"(^|\s)(\+|;)", joined)
                if end:
                    nets[current] = [(plain(instance), pin) for instance, pin in
                                     re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", joined[:end.start()])]
                    current = None
    if len(components) != declared:
        raise Failure(f"{path}: {len(components)} components read of {declared} declared")
    if not nets:
        raise Failure(f"{path}: no nets")
    return components, nets


# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

class Netlist:
    def __init__(self, components, nets, directions):
        self.components = components
        self.directions = directions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    continue
                master = components.get(instance)
                if master is None:
                    raise Failure(f"net {net} names an unknown instance {instance}")
                if self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = instance
                    self.outputs[instance].append(net)
                else:
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append(net)
        self.port_nets = {instance_pin[1]: net for net, pins in nets.items()
                          for instance_pin in pins if instance_pin[0] == "PIN"}

    def direction(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            raise Failure(f"no LEF view of {master}")
        if pin not in pins:
            raise Failure(f"{master} has no pin {pin}")
        return pins[pin]


# Buffers get their level below the port or the gate that feeds them. A
# clock that reaches anything but a buffer, gate, flop or SRAM clock pin
# stops the table, since its power would be counted in the wrong class.
def trace_clocks(netlist):
    buffers = {}
    flops = {}
    gates = {}
    macros = set()
    for clock in CLOCK_PORTS:
        if clock not in netlist.port_nets:
            raise Failure(f"no net on the clock port {clock}")
        stack = [(netlist.port_nets[clock], "port", 0, None)]
        while stack:
            net, root, level, gate = stack.pop()
            for instance, pin in netlist.loads[net]:
                master = netlist.components[instance]
                if BUFFER.match(master) and not SPARE.match(instance):
                    buffers[instance] = (clock, root, level + 1)
                    for output in netlist.outputs[instance]:
                        stack.append((output, root, level + 1, gate))
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    gates[instance] = clock
                    for output in netlist.outputs[instance]:
                        stack.append((output, "gate", 0, instance))
                elif FLOP.match(master) and pin == "CLK":
                    flops[instance] = (clock, gate)
                elif MACRO.match(master) and pin.endswith("CLK"):
                    macros.add(instance)
                else:
                    raise Failure(f"clock {clock} reaches {instance} ({master}) pin {pin}")
    sinks = set(flops) | set(gates) | macros
    leaves = {name for name in buffers
              if any(load in sinks for net in netlist.outputs[name] for load, _ in netlist.loads[net])}
    return buffers, leaves, flops, gates


# ------------------------------------------------------------------
# Classes and units
# ------------------------------------------------------------------

def unit_of(name):
    for unit, prefix in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def classify(components, buffers, flops):
    classes = {}
    for name, master in components.items():
        added = next((label for label, pattern in ADDED if re.match(pattern, name)), None)
        if MACRO.match(master):
            key = "SRAMs"
        elif SPARE.match(name):
            if name.endswith("_tie"):
                key = "spare ties"
            elif FLOP.match(master):
                key = "spare flops"
            else:
                key = "spare gates"
        elif FILL.match(master) or ANTENNA.match(master):
            key = "fill and antenna"
        elif TIE.match(master):
            key = "ties"
        elif CLOCK_GATE.match(master):
            key = "clock gates"
        elif FLOP.match(master):
            if name not in flops:
                raise Failure(f"flop {name} has no clock from a clock port")
            key = "flops, gated" if flops[name][1] else "flops, ungated"
        elif name in buffers:
            if not CLOCK_NAMES.match(name):
                raise Failure(f"{name} ({master}) drives a clock but is not named as a clock-tree buffer")
            key = "SRAM clock lead" if SRAM_LEAD.match(name) else "clock-tree buffers"
        elif CLOCK_NAMES.match(name):
            raise Failure(f"{name} ({master}) is named as a clock-tree buffer but drives no clock")
        elif added:
            key = added
        elif SYNTHESIZED.match(name):
            key = "logic"
        else:
            raise Failure(f"{name} ({master}) falls in no class")
        classes[name] = key
    return classes


# Named cells take their unit from their name. A logic or repair cell
# without one takes the unit that most of its readers have, and one that
# drives ports alone takes that of its drivers. Clock, scan-enable and
# reset trees serve every unit and get rows of their own.
def assign_units(netlist, classes):
    units = {}
    votable = set()
    for name, key in classes.items():
        if key.startswith("spare"):
            units[name] = "spares"
        elif key in ("clock-tree buffers", "SRAM clock lead"):
            units[name] = "clock tree"
        elif key in SHARED:
            units[name] = key
        elif key == "fill and antenna":
            units[name] = "fill and antenna"
        elif unit_of(name):
            units[name] = unit_of(name)
        else:
            votable.add(name)

    def readers(name):
        return [load for net in netlist.outputs[name] for load, _ in netlist.loads[net]]

    for start in sorted(votable):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in units:
                continue
            following = [reader for reader in readers(name) if reader in votable or reader in units]
            if not expanded:
                stack.append((name, True))
                stack.extend((reader, False) for reader in following if reader not in units)
                continue
            votes = collections.Counter(units[reader] for reader in following
                                        if units.get(reader) in UNIT_ORDER)
            units[name] = votes.most_common(1)[0][0] if votes else None

    for name in sorted(name for name in votable if units[name] is None):
        votes = collections.Counter(units.get(netlist.driver.get(net)) for net in netlist.inputs[name])
        votes = collections.Counter({unit: count for unit, count in votes.items() if unit in UNIT_ORDER})
        units[name] = votes.most_common(1)[0][0] if votes else "top level"
    return units


# ------------------------------------------------------------------
# One layout
# ------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Layout:
    def __init__(self, label, signoff_dir, def_path):
        self.label = label
        self.table = os.path.join(signoff_dir, "power", "instances.tsv")
        self.def_path = def_path
        report_path = os.path.join(signoff_dir, "report.json")
        if not os.path.isfile(report_path):
            raise Failure(f"{report_path} is missing")
        with open(report_path) as handle:
            try:
                self.report_mw = float(json.load(handle)["figures"]["power_mw"])
            except (KeyError, TypeError, ValueError):
                raise Failure(f"{report_path}: no figures.power_mw")

        power = read_power(self.table)
        components, nets = read_def(def_path)
        self.def_sha = sha256(def_path)
        self.table_sha = sha256(self.table)
        missing = sorted(set(components) - set(power))
        extra = sorted(set(power) - set(components))
        if missing or extra:
            raise Failure(f"{label}: {len(missing)} layout instances not in the power table "
                          f"({', '.join(missing[:3])}), {len(extra)} table rows not in the layout "
                          f"({', '.join(extra[:3])})")
        for name, (cell, *_) in power.items():
            if cell != components[name]:
                raise Failure(f"{label}: {name} is {cell} in the power table and {components[name]} in the layout")

        directions = read_lef(lef_paths(set(components.values())))
        netlist = Netlist(components, nets, directions)
        self.buffers, self.leaves, self.flops, self.gates = trace_clocks(netlist)
        self.classes = classify(components, self.buffers, self.flops)
        self.units = assign_units(netlist, self.classes)
        self.components = components
        self.power = {name: values[1:] for name, values in power.items()}

        self.total_mw = sum(values[3] for values in self.power.values()) * 1e3
        if abs(self.total_mw - self.report_mw) > 0.005:
            raise Failure(f"{label}: the table adds up to {self.total_mw:.3f} mW, "
                          f"the sign-off report gives {self.report_mw:.3f} mW")

    def milliwatts(self, name):
        return self.power[name][3] * 1e3

    def total_of(self, names):
        return sum(self.power[name][3] for name in names) * 1e3


def lef_paths(masters):
    paths = [CELL_LEF]
    for master in sorted(master for master in masters if MACRO.match(master)):
        found = [os.path.join(folder, master + ".lef") for folder in MACRO_LEF_FOLDERS
                 if os.path.isfile(os.path.join(folder, master + ".lef"))]
        if not found:
            raise Failure(f"no LEF view of {master}")
        paths.append(found[0])
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
    return paths


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def by_class(layout):
    rows = collections.OrderedDict((key, [0, 0.0]) for key in CLASS_ROWS)
    for name, key in layout.classes.items():
        rows[key][0] += 1
        rows[key][1] += layout.milliwatts(name)
    return rows


# SRAM clock lead buffers get one row, since they sit at several levels
# of the tree for their own insertion delay.
def by_tree_level(layout):
    rows = collections.defaultdict(lambda: [0, 0, 0.0])
    for name, (clock, root, level) in layout.buffers.items():
        key = (clock, "sram", 0) if SRAM_LEAD.match(name) else (clock, root, level)
        row = rows[key]
        row[0] += 1
        row[1] += name in layout.leaves
        row[2] += layout.milliwatts(name)
    return rows


def level_order(key):
    clock, root, level = key
    return CLOCK_PORTS.index(clock), ["port", "gate", "sram"].index(root), level


def level_label(clock, root, level):
    if root == "sram":
        return f"{clock}, SRAM clock lead"
    return f"{clock}, {'from the port' if root == 'port' else 'after a gate'}, level {level}"


def leaf_groups(layout):
    groups = collections.defaultdict(lambda: [0, 0.0])
    for name in layout.leaves:
        if SRAM_LEAD.match(name):
            continue
        clock, root, _ = layout.buffers[name]
        group = groups[clock, root, layout.components[name]]
        group[0] += 1
        group[1] += layout.milliwatts(name)
    return sorted(groups.items(), key=lambda item: -item[1][1])


UNIT_ROWS = UNIT_ORDER + ["spares", "clock tree", "scan-enable tree", "reset tree", "fill and antenna"]


def by_unit(layout):
    rows = collections.OrderedDict((unit, {"gated": 0, "ungated": 0, "gated_mw": 0.0, "ungated_mw": 0.0,
                                           "other_mw": 0.0}) for unit in UNIT_ROWS)
    for name, unit in layout.units.items():
        key = layout.classes[name]
        row = rows[unit]
        if key in ("flops, gated", "flops, ungated", "spare flops"):
            kind = "gated" if key == "flops, gated" else "ungated"
            row[kind] += 1
            row[kind + "_mw"] += layout.milliwatts(name)
        else:
            row["other_mw"] += layout.milliwatts(name)
    return rows


def unit_total(row):
    return row["gated_mw"] + row["ungated_mw"] + row["other_mw"]


def check_sum(layout, label, total):
    if abs(total - layout.total_mw) > 1e-6:
        raise Failure(f"{layout.label}: the {label} rows add up to {total:.6f} mW "
                      f"against the table's {layout.total_mw:.6f} mW")


# ------------------------------------------------------------------
# Record
# ------------------------------------------------------------------

def table(columns, rows):
    widths = [max(len(column), *(len(row[index]) for row in rows)) for index, column in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        cells = [value.ljust(widths[0]) if index == 0 else value.rjust(widths[index])
                 for index, value in enumerate(values)]
        return "  ".join(cells).rstrip()

    return [rule, line(columns), rule] + [line(row) for row in rows] + [rule]


def mw(value):
    return f"{value:.2f}"


def uw(milliwatts, count):
    return f"{milliwatts * 1e3 / count:.2f}" if count else "-"


def change(values):
    return f"{values[1] - values[0]:+.2f}"


def wrap(text):
    return textwrap.fill(text, width=96, break_on_hyphens=False)


def section(title):
    return [title, "-" * len(title), ""]


def class_section(layouts):
    tables = [by_class(layout) for layout in layouts]
    for layout, rows in zip(layouts, tables):
        check_sum(layout, "class", sum(value for _, value in rows.values()))
    lines = section("2. Power by class")
    lines += [wrap("The power of each class of cell is listed in the following table. A flop is gated when a "
                   "clock gate lies between its clock pin and the clock port. SRAM clock lead buffers are the "
                   "tree's own buffers in front of the SRAM clock pins."), ""]
    if len(layouts) == 1:
        total = layouts[0].total_mw
        columns = ["Class", "Cells", "mW", "Share"]
        rows = [[key, f"{count:,}", mw(value), f"{value / total:.1%}"] for key, (count, value) in tables[0].items()]
        rows.append(["total", f"{len(layouts[0].power):,}", mw(total), "100.0%"])
    else:
        columns = ["Class"] + [f"{layout.label} {what}" for layout in layouts for what in ("cells", "mW")] + ["Change mW"]
        rows = [[key] + [item for rows_of in tables for item in (f"{rows_of[key][0]:,}", mw(rows_of[key][1]))]
                + [change([rows_of[key][1] for rows_of in tables])] for key in CLASS_ROWS]
        rows.append(["total"] + [item for layout in layouts for item in (f"{len(layout.power):,}", mw(layout.total_mw))]
                    + [change([layout.total_mw for layout in layouts])])
    return lines + table(columns, rows) + [""], tables


def tree_section(layouts, class_tables):
    tables = [by_tree_level(layout) for layout in layouts]
    for layout, rows, class_rows in zip(layouts, tables, class_tables):
        tree = class_rows["clock-tree buffers"][1] + class_rows["SRAM clock lead"][1]
        if abs(sum(row[2] for row in rows.values()) - tree) > 1e-6:
            raise Failure(f"{layout.label}: the clock-tree levels do not add up to the tree's {tree:.3f} mW")
    lines = section("3. Clock tree by level")
    lines += [wrap("The clock-tree buffers are listed in the following table by clock and level, counted from "
                   "the clock port or from the clock gate that feeds them. A leaf drives flop, clock-gate or "
                   "SRAM clock pins."), ""]
    keys = sorted({key for rows in tables for key in rows}, key=level_order)
    columns = ["Buffers"]
    for layout in layouts:
        prefix = f"{layout.label} " if len(layouts) > 1 else ""
        columns += [f"{prefix}count", f"{prefix}leaves", f"{prefix}mW"]
    rows = []
    for key in keys:
        row = [level_label(*key)]
        for rows_of in tables:
            count, leaves, value = rows_of.get(key, (0, 0, 0.0))
            row += [f"{count:,}", f"{leaves:,}", mw(value)]
        rows.append(row)
    lines += table(columns, rows) + [""]
    for layout in layouts:
        (clock, root, master), (count, value) = leaf_groups(layout)[0]
        lines.append(wrap(f"In {layout.label} the leaves draw {layout.total_of(layout.leaves):.2f} of the tree's "
                     f"{layout.total_of(layout.buffers):.2f} mW. The biggest group of leaves is {count:,} "
                     f"{master.replace('sg13g2_', '')} cells of {clock} "
                     f"{'from the port' if root == 'port' else 'after a gate'}, {value:.2f} mW."))
    return lines + [""]


def unit_section(layouts):
    tables = [by_unit(layout) for layout in layouts]
    for layout, rows in zip(layouts, tables):
        check_sum(layout, "unit", sum(unit_total(row) for row in rows.values()))
    lines = section("4. Power by unit")
    lines += [wrap("The power of each unit of the hierarchy is listed in the following table with its flops, "
                   "gated and ungated, and their mean power. Logic and repair buffers without a unit in their "
                   "name take the unit that most of their readers have. Other cells are logic, repair and port "
                   "buffers, clock gates, ties and SRAMs. The clock, scan-enable and reset trees serve every "
                   "unit and have rows of their own."), ""]
    units = [unit for unit in UNIT_ROWS
             if any(unit_total(rows[unit]) or rows[unit]["gated"] + rows[unit]["ungated"] for rows in tables)]
    if len(layouts) == 1:
        columns = ["Unit", "Gated flops", "uW each", "Ungated flops", "uW each", "Flops mW", "Other mW", "Total mW"]
        rows = []
        for unit in units:
            row = tables[0][unit]
            rows.append([unit, f"{row['gated']:,}", uw(row["gated_mw"], row["gated"]),
                         f"{row['ungated']:,}", uw(row["ungated_mw"], row["ungated"]),
                         mw(row["gated_mw"] + row["ungated_mw"]), mw(row["other_mw"]), mw(unit_total(row))])
        values = tables[0].values()
        rows.append(["total", f"{sum(row['gated'] for row in values):,}", "",
                     f"{sum(row['ungated'] for row in values):,}", "",
                     mw(sum(row["gated_mw"] + row["ungated_mw"] for row in values)),
                     mw(sum(row["other_mw"] for row in values)), mw(layouts[0].total_mw)])
    else:
        columns = ["Unit"]
        for layout in layouts:
            columns += [f"{layout.label} gated", f"{layout.label} ungated", f"{layout.label} uW/flop",
                        f"{layout.label} mW"]
        columns.append("Change mW")
        rows = []
        for unit in units:
            row = [unit]
            for rows_of in tables:
                value = rows_of[unit]
                row += [f"{value['gated']:,}", f"{value['ungated']:,}",
                        uw(value["gated_mw"] + value["ungated_mw"], value["gated"] + value["ungated"]),
                        mw(unit_total(value))]
            rows.append(row + [change([unit_total(rows_of[unit]) for rows_of in tables])])
        row = ["total"]
        for layout, rows_of in zip(layouts, tables):
            row += [f"{sum(value['gated'] for value in rows_of.values()):,}",
                    f"{sum(value['ungated'] for value in rows_of.values()):,}", "", mw(layout.total_mw)]
        rows.append(row + [change([layout.total_mw for layout in layouts])])
    return lines + table(columns, rows) + [""], tables


def causes(layout, class_rows, unit_rows):
    total = layout.total_mw
    paragraphs = []

    always = [name for name, key in layout.classes.items() if key in ("flops, ungated", "spare flops")]
    always_mw = layout.total_of(always)
    internal = sum(layout.power[name][0] for name in always) * 1e3
    switching = sum(layout.power[name][1] for name in always) * 1e3
    busiest = sorted(((unit, row) for unit, row in unit_rows.items() if row["ungated"]),
                     key=lambda item: -item[1]["ungated_mw"])[:6]
    listed = ", ".join(f"{unit} ({row['ungated']:,}, {row['ungated_mw']:.2f} mW)" for unit, row in busiest)
    text = (f"Always-clocked flops. The {len(always):,} flops on ungated leaves, spares included, draw "
            f"{always_mw:.2f} mW ({always_mw / total:.0%}), {uw(always_mw, len(always))} uW each. "
            f"{internal / always_mw:.0%} of it is internal power, which the clock pin takes on every edge, "
            f"and only {switching / always_mw:.1%} is switching of their outputs, so they are clocked every "
            f"cycle although they seldom change. The largest groups are in {listed}.")
    gated_count, gated_mw = class_rows["flops, gated"]
    if gated_count:
        text += (f" The {gated_count:,} flops behind clock gates draw {gated_mw:.2f} mW, "
                 f"{uw(gated_mw, gated_count)} uW each, because their clock stops while they hold.")
    paragraphs.append(text)

    port_leaves = [name for name in layout.leaves if layout.buffers[name][1] == "port" and not SRAM_LEAD.match(name)]
    ungated = sum(1 for clock, gate in layout.flops.values() if gate is None)
    tree_mw = class_rows["clock-tree buffers"][1]
    paragraphs.append(
        f"Clock tree. The tree draws {tree_mw:.2f} mW ({tree_mw / total:.0%}) without the SRAM clock lead, "
        f"{layout.total_of(port_leaves):.2f} mW of it in the {len(port_leaves):,} leaves that the ports feed "
        f"without a gate. They toggle every cycle and carry the clock pins of the {ungated:,} ungated flops, "
        f"{ungated / max(len(port_leaves), 1):.1f} a leaf, so the tree's power follows the number of "
        f"always-clocked flops.")

    logic = [name for name, key in layout.classes.items() if key == "logic"]
    logic_mw = layout.total_of(logic)
    logic_switching = sum(layout.power[name][1] for name in logic) * 1e3
    by_unit_mw = collections.Counter()
    for name in logic:
        by_unit_mw[layout.units[name]] += layout.milliwatts(name)
    top = " and ".join(f"the {unit} ({value:.2f} mW)" for unit, value in by_unit_mw.most_common(2))
    repair = sum(class_rows[key][1] for key in ("setup repair", "hold buffers", "slew and load", "port buffers"))
    paragraphs.append(
        f"Logic. Logic draws {logic_mw:.2f} mW ({logic_mw / total:.0%}), {logic_switching / logic_mw:.0%} of "
        f"it switching power, most in {top}, whose datapaths change every cycle of a pass. Repair and port "
        f"buffers add {repair:.2f} mW, most of it the setup repair's "
        f"{class_rows['setup repair'][0]:,} buffers on the same datapaths.")

    sram_count, sram_mw = class_rows["SRAMs"]
    lead_count, lead_mw = class_rows["SRAM clock lead"]
    paragraphs.append(
        f"SRAMs. The {sram_count} SRAMs draw {sram_mw:.2f} mW ({sram_mw / total:.0%}) for their reads and "
        f"writes, and their {lead_count} clock lead buffers {lead_mw:.2f} mW. Clock gates draw "
        f"{class_rows['clock gates'][1]:.2f} mW.")
    return paragraphs


def write_record(layouts, sources, path):
    names = " and ".join(layout.label for layout in layouts)
    lines = [".. Generated by flow/power_table.py (make power-table) from the power check's per-instance",
             "   table and the final DEF of each layout. Do not edit."]
    for layout in layouts:
        lines.append(f"   {layout.label}: {layout.table} and {layout.def_path}")
    title = f"Power of {names} by class and unit"
    lines += ["", title, "=" * len(title), ""]

    lines += section("1. Source")
    for layout, source in zip(layouts, sources):
        lines.append(wrap(f"The power of {layout.label} is that of {source}, {layout.total_mw:.1f} mW at the "
                          f"typical corner with the workload's activity ({layout.report_mw:.3f} mW in the "
                          f"sign-off report). Its per-instance table holds {len(layout.power):,} instances "
                          f"(SHA-256 {layout.table_sha[:16]}), and its final DEF has the SHA-256 "
                          f"{layout.def_sha[:16]}."))
        lines.append("")
    lines += [wrap("Every instance falls in exactly one class and one unit, and the rows of every table add "
                   "up to the table's total."), ""]

    text, class_tables = class_section(layouts)
    lines += text
    lines += tree_section(layouts, class_tables)
    text, unit_tables = unit_section(layouts)
    lines += text

    lines += section("5. Causes of the large shares")
    for layout, class_rows, unit_rows in zip(layouts, class_tables, unit_tables):
        if len(layouts) > 1:
            lines += [f"{layout.label}:", ""]
        for paragraph in causes(layout, class_rows, unit_rows):
            lines += [wrap(paragraph), ""]

    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power by unit and class of one or two layouts")
    parser.add_argument("--layout", nargs=3, action="append", required=True,
                        metavar=("LABEL", "SIGNOFF_DIR", "DEF"),
                        help="a sign-off folder holding power/instances.tsv and report.json, and the final DEF")
    parser.add_argument("--source", action="append", required=True,
                        help="the run that made each layout's table, in the order of --layout")
    parser.add_argument("--compare", action="store_true", help="two layouts in one table")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    expected = 2 if arguments.compare else 1
    try:
        if len(arguments.layout) != expected or len(arguments.source) != expected:
            raise Failure(f"give {expected} --layout and --source")
        layouts = [Layout(*values) for values in arguments.layout]
        write_record(layouts, arguments.source, arguments.out)
    except (Failure, OSError) as error:
        print(f"power_table: FAIL {error}", file=sys.stderr)
        sys.exit(1)
    for layout in layouts:
        print(f"power_table: {layout.label} {layout.total_mw:.3f} mW over {len(layout.power)} instances, "
              f"all classified")
    print(f"power_table: {arguments.out}")


if __name__ == "__main__":
    main()
