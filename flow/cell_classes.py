# ------------------------------------------------------------------
# cell_classes.py : cell counts by unit and by layout class
# ------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

flow_dir = os.path.dirname(os.path.abspath(__file__))

# Units by instance-name prefix, first match wins
UNITS = [
    ("correlator array",   "u_corr."),
    ("lane 0",             "u_estimator.g_lane[0].u_lane."),
    ("lane 1",             "u_estimator.g_lane[1].u_lane."),
    ("estimator control",  "u_estimator.u_ctrl."),
    ("spectra",            "u_estimator.u_spectra."),
    ("estimator control",  "u_estimator."),
    ("order",              "u_order."),
    ("capture",            "u_capture."),
    ("result",             "u_result."),
    ("registers, bridge",  "u_regs."),
    ("registers, bridge",  "u_bridge."),
    ("AHB slave",          "u_ahb."),
    ("sequencer",          "u_seq."),
    ("reset synchronizer", "u_reset_sync."),
]
UNIT_ORDER = list(dict.fromkeys(name for name, _ in UNITS)) + ["top level"]

# Layout classes by instance name, in the order of the table. The names
# are those that the flow scripts and the router's commands give.
CLASSES = [
    ("spare cells",       r"^spare_\d+_(?!tie$)"),
    ("spare ties",        r"^spare_\d+_tie$"),
    ("clock tree",        r"^(clkbuf_|clkload|delaybuf|sram_clock_)"),
    ("reset tree",        r"^reset_tree_"),
    ("scan enable tree",  r"^scan_tree_"),
    ("hold buffers",      r"^hold\d+$"),
    ("port buffers",      r"^(input|output)\d+$"),
    ("setup repair",      r"^(rebuffer|split|clone|gate_clone)\d+$"),
    ("slew and load",     r"^(fanout|load_slew|max_cap|max_length|wire)\d+$"),
    ("antenna diodes",    r"^ANTENNA"),
]
TIE_MASTER = re.compile(r"^sg13g2_tie")
FILL_MASTER = re.compile(r"^sg13g2_(fill|decap)")
MACRO_MASTER = re.compile(r"^RM_IHPSG13_")
FLOP_MASTER = re.compile(r"^sg13g2_s?df")
SCAN_MASTER = re.compile(r"^sg13g2_sdf")


def unit_of(name):
    for unit, prefix in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------
# Settings and libraries
# ------------------------------------------------------------------

def read_settings():
    values = {}
    with open(os.path.join(flow_dir, "settings.tcl")) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if not match:
                continue
            text = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m[1], ""), match[2])
            text = re.sub(r"\$(\w+)", lambda m: values.get(m[1], m[0]), text)
            values[match[1]] = text
    return values


def read_lef(path, sizes, directions):
    master = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions.setdefault(master, {})
            elif master and words[0] == "SIZE":
                sizes[master] = float(words[1]) * float(words[3])
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None


def read_libraries(settings):
    sizes = {}
    directions = {}
    read_lef(settings["cell_lef"], sizes, directions)
    sram_lef = os.path.join(settings["kit_dir"], "sg13g2_sram", "lef")
    for master in settings_list("macro_masters"):
        read_lef(os.path.join(sram_lef, master + ".lef"), sizes, directions)
    return sizes, directions


def settings_list(name):
    with open(os.path.join(flow_dir, "settings.tcl")) as handle:
        match = re.search(r"^set\s+%s\s+\{([^}]*)\}" % name, handle.read(), re.M)
    return match[1].split()


# ------------------------------------------------------------------
# Synthesized netlist
# ------------------------------------------------------------------

# Cells of the flat netlist with their pins, kept modules opened
def read_netlist(path, directions):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.M | re.S):
        modules[match[1]] = match[2]
    top = "rscp"

    def instances(body):
        pattern = r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);"
        for match in re.finditer(pattern, body, re.M | re.S):
            if match[1] in ("input", "output", "wire", "inout", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", match[3]):
                if net.startswith("{"):
                    bits = [plain(bit).strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = plain(net).strip()
            yield match[1], plain(match[2]), pins

    cells = {}
    for master, name, pins in instances(modules[top]):
        if master in modules:
            body = modules[master]
            for inner_master, inner_name, inner_pins in instances(body):
                mapped = {pin: (pins.get(net, f"{name}/{net}")) for pin, net in inner_pins.items()}
                cells[f"{name}/{inner_name}"] = (inner_master, mapped)
        else:
            cells[name] = (master, pins)
    return cells


# Only registers, macros and kept modules carry their unit in their name.
# An unnamed gate takes the unit that most of its readers have, and one
# that drives ports alone takes that of its drivers.
def assign_units(cells, directions):
    readers = collections.defaultdict(list)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "OUTPUT":
                drivers[net] = name
            else:
                readers[net].append(name)

    units = {}
    for name in cells:
        unit = unit_of(name)
        if unit:
            units[name] = unit

    def outputs(name):
        master, pins = cells[name]
        return [net for pin, net in pins.items() if directions.get(master, {}).get(pin) == "OUTPUT"]

    def inputs(name):
        master, pins = cells[name]
        return [net for pin, net in pins.items() if directions.get(master, {}).get(pin) != "OUTPUT"]

    # Post-order walk over the readers, without recursion
    for start in cells:
        if start in units:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in units:
                continue
            following = [reader for net in outputs(name) for reader in readers[net]]
            if not expanded:
                stack.append((name, True))
                stack.extend((reader, False) for reader in following if reader not in units)
                continue
            votes = collections.Counter(units[reader] for reader in following if reader in units)
            units[name] = votes.most_common(1)[0][0] if votes else None

    for name in [name for name, unit in units.items() if unit is None]:
        votes = collections.Counter(units.get(drivers.get(net)) for net in inputs(name))
        votes.pop(None, None)
        units[name] = votes.most_common(1)[0][0] if votes else "top level"
    return units


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def unit_counts(cells, units, sizes):
    count = collections.Counter()
    flops = collections.Counter()
    area = collections.Counter()
    for name, (master, _) in cells.items():
        if MACRO_MASTER.match(master):
            continue
        count[units[name]] += 1
        area[units[name]] += sizes[master]
        if FLOP_MASTER.match(master):
            flops[units[name]] += 1
    return count, flops, area


def unit_table(args, sizes, directions):
    flat = read_netlist(args.netlist, directions)
    flat_count, _, _ = unit_counts(flat, assign_units(flat, directions), sizes)
    grouped = read_netlist(args.grouped, directions)
    count, flops, area = unit_counts(grouped, {name: unit_of(name) or "top level" for name in grouped}, sizes)

    lines = [
        "# generated by flow/cell_classes.py units (make cell-units)",
        f"# grouped run {args.grouped}",
        f"# flat netlist {args.netlist}",
        "",
        f"{'unit':<20} {'cells':>7} {'flops':>6} {'area um2':>10} {'flat':>7}",
    ]
    for unit in UNIT_ORDER:
        lines.append(f"{unit:<20} {count[unit]:>7} {flops[unit]:>6} {area[unit]:>10.0f} {flat_count[unit]:>7}")
    lines.append(f"{'total':<20} {sum(count.values()):>7} {sum(flops.values()):>6} "
                 f"{sum(area.values()):>10.0f} {sum(flat_count.values()):>7}")
    return lines


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[2], re.M)
    if len(components) != int(section[1]):
        sys.exit(f"cell_classes: {len(components)} components read of {section[1]} declared in {path}")
    return [(plain(name), master) for name, master in components]


def class_table(args, sizes, directions):
    synthesized = read_netlist(args.netlist, directions)
    units = assign_units(synthesized, directions)
    count = collections.Counter()
    area = collections.Counter()
    examples = {}
    placed = set()

    for name, master in read_def(args.layout):
        if FILL_MASTER.match(master):
            key = "fill"
        elif MACRO_MASTER.match(master):
            key = "macros"
        elif name in synthesized:
            placed.add(name)
            key = "logic " + units[name]
            old = synthesized[name][0]
            if SCAN_MASTER.match(master) and not SCAN_MASTER.match(old):
                count["scan swaps"] += 1
                area["scan swaps"] += sizes[master] - sizes[old]
            elif master != old:
                count["resized"] += 1
                area["resized"] += sizes[master] - sizes[old]
        else:
            leaf = name.rsplit("/", 1)[-1]
            key = next((label for label, pattern in CLASSES if re.match(pattern, leaf)), None)
            if key is None:
                key = "ties" if TIE_MASTER.match(master) else "other"
            examples.setdefault(key, f"{name} ({master})")
        count[key] += 1
        area[key] += sizes[master]

    for name, (master, _) in synthesized.items():
        if name not in placed and not MACRO_MASTER.match(master):
            count["removed"] -= 1
            area["removed"] -= sizes[master]

    def row(label, key):
        return f"{label:<28} {count[key]:>8} {area[key]:>12.0f}"

    logic_keys = ["logic " + unit for unit in UNIT_ORDER]
    added_keys = ["ties"] + [label for label, _ in CLASSES] + ["other"]
    cells_total = sum(count[key] for key in logic_keys + added_keys)
    area_total = sum(area[key] for key in logic_keys + added_keys)
    synthesized_cells = sum(1 for master, _ in synthesized.values() if not MACRO_MASTER.match(master))

    lines = [
        "# generated by flow/cell_classes.py classes (make cell-classes)",
        f"# layout {args.layout}",
        f"# netlist {args.netlist}, {synthesized_cells} standard cells",
        "",
        f"{'class':<28} {'cells':>8} {'area um2':>12}",
        "synthesized logic",
    ]
    lines += [row("  " + key[6:], key) for key in logic_keys if count[key]]
    lines.append(f"{'  all units':<28} {sum(count[key] for key in logic_keys):>8} "
                 f"{sum(area[key] for key in logic_keys):>12.0f}")
    lines.append(row("  of which scan swaps", "scan swaps"))
    lines.append(row("  of which resized", "resized"))
    lines.append(row("  removed by repair", "removed"))
    lines.append("layout additions")
    lines += [row("  " + key, key) for key in added_keys if count[key] or key != "other"]
    lines.append(f"{'standard cells':<28} {cells_total:>8} {area_total:>12.0f}")
    lines.append(row("macros", "macros"))
    lines.append(row("fill (not counted)", "fill"))
    if count["other"]:
        lines.append("")
        lines.append(f"other, first found: {examples['other']}")
    return lines


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("table", choices=["units", "classes"])
parser.add_argument("--netlist", default=os.environ.get("SYNTH_NETLIST", "build/synth/rscp.v"))
parser.add_argument("--grouped", default="build/size/rscp_units_flat.v")
parser.add_argument("--layout", default=os.path.join(os.environ.get("FLOW_OUT", "build/flow"), "final.def"))
parser.add_argument("--out")
args = parser.parse_args()

inputs = [args.netlist, args.layout if args.table == "classes" else args.grouped]
for path in inputs:
    if not os.path.isfile(path):
        sys.exit(f"cell_classes: missing file {path}")

settings = read_settings()
sizes, directions = read_libraries(settings)
lines = (unit_table if args.table == "units" else class_table)(args, sizes, directions)
text = "\n".join(lines) + "\n"
if args.out:
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
print(text, end="")
