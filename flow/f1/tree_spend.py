# ------------------------------------------------------------------
# tree_spend.py : cost of a layout's clock tree and spare groups
# ------------------------------------------------------------------

import argparse
import collections
import hashlib
import importlib.util
import math
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# The classes and readers of F1's power table by class, which knows the
# second layout's port and branch buffers
spec = importlib.util.spec_from_file_location("f1_power_table", os.path.join(HERE, "power_table.py"))
power_table = importlib.util.module_from_spec(spec)
spec.loader.exec_module(power_table)
table = power_table.table
Failure = table.Failure

# Stage databases in flow order, each with the step that saved it
STAGES = [
    ("3_1_placed", "global placement"),
    ("3_1_global", "placement repair before the spare step"),
    ("3_2_spares", "spare step"),
    ("3_3_scan", "scan stitching"),
    ("3_place", "placement repair after the spare step"),
    ("5_1_cts", "clock tree stage"),
    ("5_cts", "repair after the tree"),
    ("6_1_groute", "repair on global routes"),
    ("6_route", "repair on extracted wires"),
    ("final", "finish"),
]
STAGE_STEPS = dict(STAGES)

TABLE_COLUMNS = ["row", "clock", "name", "cell", "kind", "parent", "depth", "area_um2", "x_um", "y_um",
                 "slow_ns", "fast_ns"]
ROLES = ("register", "port", "spare", "macro")
CORE_CLOCK = "clk_core"
COMPONENT = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) \S+ ;$")


def short(cell):
    return cell.replace("sg13g2_", "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def require(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    return path


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

class Node:
    def __init__(self, fields, number, path):
        self.row, self.clock, self.name, self.cell, self.kind, self.parent = fields[:6]
        try:
            self.depth = int(fields[6])
            self.area, self.x, self.y, self.slow, self.fast = (float(value) for value in fields[7:])
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {chr(9).join(fields)}")
        self.name = table.plain(self.name)
        self.parent = table.plain(self.parent)
        self.children = []
        self.roles = collections.Counter()


def read_tree(path):
    cells = {}
    sinks = []
    with open(require(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_COLUMNS:
            raise Failure(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TABLE_COLUMNS) or fields[0] not in ("cell", "sink") \
                    or (fields[0] == "cell" and fields[4] not in ("buffer", "gate")) \
                    or (fields[0] == "sink" and fields[4] not in ROLES):
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
            node = Node(fields, number, path)
            if node.row == "sink":
                sinks.append(node)
            elif node.name in cells:
                raise Failure(f"{path}:{number}: {node.name} listed twice")
            else:
                cells[node.name] = node
    if not cells or not sinks:
        raise Failure(f"{path}: no tree")
    for node in list(cells.values()) + sinks:
        if node.parent != "port":
            if node.parent not in cells:
                raise Failure(f"{path}: {node.name} hangs on {node.parent}, which is no tree cell")
            cells[node.parent].children.append(node)
    # Sink roles below each tree cell, counted up from the sinks
    for sink in sinks:
        parent = sink.parent
        while parent != "port":
            cells[parent].roles[sink.kind] += 1
            parent = cells[parent].parent
    return cells, sinks


def read_sizes(path):
    sizes = {}
    master = None
    with open(require(path)) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    if not sizes:
        raise Failure(f"{path}: no cell sizes")
    return sizes


# Cell centres from the COMPONENTS section of a stage's DEF
def read_places(path, sizes):
    places = {}
    units = None
    declared = None
    inside = False
    with open(require(path)) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                inside = True
            elif inside and line.startswith("END COMPONENTS"):
                break
            elif inside:
                stripped = line.strip()
                found = COMPONENT.match(stripped)
                if found:
                    name, cell, x, y = found.groups()
                    if cell.startswith("sg13g2_"):
                        if cell not in sizes:
                            raise Failure(f"{path}:{number}: no LEF size of {cell}")
                        width, height = sizes[cell]
                        places[table.plain(name)] = (cell, int(x) / units + width / 2, int(y) / units + height / 2)
                    else:
                        places[table.plain(name)] = (cell, None, None)
                else:
                    raise Failure(f"{path}:{number}: unparsed line: {stripped}")
    if units is None or declared is None or len(places) != declared:
        raise Failure(f"{path}: {len(places)} components read of {declared} declared")
    return places


# ------------------------------------------------------------------
# Formatting
# ------------------------------------------------------------------

def columns_table(header, rows, right=None):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    right = set(range(1, len(header))) if right is None else right
    lines = []
    for row in [header] + rows:
        cells = [str(value).rjust(width) if index in right else str(value).ljust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    rule = "  ".join("-" * width for width in widths)
    return [lines[0], rule] + lines[1:]


def cell_mix(cells):
    mix = collections.Counter(short(cell) for cell in cells)
    return ", ".join(f"{count} {cell}" for cell, count in sorted(mix.items(), key=lambda item: (-item[1], item[0])))


def spread(values):
    return (f"{min(values):.3f}", f"{sum(values) / len(values):.3f}", f"{max(values):.3f}") if values else ("", "", "")


def heading(title):
    return ["", title, "=" * len(title), ""]


# ------------------------------------------------------------------
# Clock tree and its branches
# ------------------------------------------------------------------

class Spend:
    def __init__(self, cells, sinks, layout):
        self.cells = cells
        self.sinks = sinks
        self.layout = layout
        for node in cells.values():
            if node.name not in layout.power:
                raise Failure(f"{node.name} is in the layout's tree but not in the power table")
        registers = [sink for sink in sinks if sink.clock == CORE_CLOCK and sink.kind in ("register", "spare")]
        if not registers:
            raise Failure(f"no registers on {CORE_CLOCK}")
        self.mean = {corner: sum(getattr(sink, corner) for sink in registers) / len(registers)
                     for corner in ("slow", "fast")}
        self.register_count = len(registers)

    def mw(self, nodes):
        return sum(self.layout.milliwatts(node.name) for node in nodes)

    def core(self):
        return [node for node in self.cells.values() if node.clock == CORE_CLOCK]

    def exclusive(self, role):
        return [node for node in self.core() if set(node.roles) == {role}]

    def leaves(self):
        return [node for node in self.core() if node.kind == "buffer"
                and any(child.row == "sink" and child.kind != "macro" for child in node.children)]


def tree_lines(spend):
    lines = heading("1. Clock tree of clk_core by level")
    lines.append("Depth counts the buffers and clock gates from the clk_core pin; arrivals are at the cells'")
    lines.append("outputs at the slow corner, power is total_w of the sign-off table at the workload.")
    lines.append("")
    rows = []
    levels = collections.defaultdict(list)
    for node in spend.core():
        levels[node.depth, node.kind].append(node)
    for (depth, kind), nodes in sorted(levels.items()):
        rows.append([f"{depth}", kind + "s", f"{len(nodes)}", f"{sum(node.area for node in nodes):,.0f}",
                     f"{spend.mw(nodes):.3f}", *spread([node.slow for node in nodes]), cell_mix(node.cell for node in nodes)])
    nodes = spend.core()
    rows.append(["all", "", f"{len(nodes)}", f"{sum(node.area for node in nodes):,.0f}", f"{spend.mw(nodes):.3f}",
                 "", "", "", ""])
    lines += columns_table(["depth", "cells", "count", "um2", "mW", "min ns", "mean ns", "max ns", "cell types"],
                           rows, right={0, 2, 3, 4, 5, 6, 7})

    fabric = [node for node in spend.cells.values() if node.clock != CORE_CLOCK]
    lines += ["", f"clk_fabric: {len(fabric)} buffers, {sum(node.area for node in fabric):,.0f} um2, "
                  f"{spend.mw(fabric):.3f} mW."]
    lines += ["", f"Mean register arrival (clk_core, {spend.register_count} register clock pins, spare flops in, "
                  f"result and interrupt registers out): {spend.mean['slow']:.3f} ns slow, "
                  f"{spend.mean['fast']:.3f} ns fast."]

    leaves = spend.leaves()
    lines += ["", "Leaves are the buffers that drive register clock pins, by the number of register pins each drives."]
    lines.append("")
    groups = collections.defaultdict(list)
    for node in leaves:
        groups[sum(1 for child in node.children if child.row == "sink" and child.kind != "macro")].append(node)
    rows = [[f"{pins}", f"{len(nodes)}", f"{sum(node.area for node in nodes):,.0f}", f"{spend.mw(nodes):.3f}",
             cell_mix(node.cell for node in nodes)] for pins, nodes in sorted(groups.items())]
    drives = sum(pins * len(nodes) for pins, nodes in groups.items())
    rows.append(["all", f"{len(leaves)}", f"{sum(node.area for node in leaves):,.0f}", f"{spend.mw(leaves):.3f}",
                 f"{drives / len(leaves):.2f} register pins a leaf"])
    lines += columns_table(["pins", "leaves", "um2", "mW", "cell types"], rows, right={0, 1, 2, 3})
    return lines


def macro_role(name):
    found = re.search(r"(cap_mid|cap_dw|spec)(\d+)\.u_macro$", name)
    if found:
        return found.group(1) + found.group(2)
    found = re.search(r"g_lane\[(\d+)\]\.u_lane\.bank_([ab])\.u_macro$", name)
    if found:
        return f"bank{2 * int(found.group(1)) + (found.group(2) == 'b')}"
    raise Failure(f"no role for macro {name}")


# Walk up from a sink while the cells serve nothing but sinks of one role
def branch_of(spend, sink, role):
    path = []
    parent = sink.parent
    while parent != "port" and set(spend.cells[parent].roles) == {role}:
        path.append(spend.cells[parent])
        parent = spend.cells[parent].parent
    return path, parent


def sram_lines(spend):
    lines = heading("2. SRAM clock branches")
    lines.append("A branch runs from its tap, the last tree cell that also serves registers, to the macro's clock")
    lines.append("pins. Cells that serve two macros are split evenly between them. The lead is the mean register")
    lines.append("arrival less the macro's clock arrival.")
    lines.append("")
    macros = collections.defaultdict(list)
    for sink in spend.sinks:
        if sink.kind == "macro":
            macros[sink.name].append(sink)
    if len(macros) != 12:
        raise Failure(f"{len(macros)} macros on {CORE_CLOCK}, not 12")
    rows = []
    served = collections.Counter()
    branches = {}
    for name, pins in macros.items():
        paths = {tuple(node.name for node in branch_of(spend, pin, "macro")[0]) for pin in pins}
        if len(paths) != 1:
            raise Failure(f"the clock pins of {name} hang on different branches")
        path, tap = branch_of(spend, pins[0], "macro")
        branches[name] = (path, tap, pins)
        for node in path:
            served[node.name] += 1
    all_cells = set()
    for name, (path, tap, pins) in sorted(branches.items(), key=lambda item: macro_role(item[0])):
        area = sum(node.area / served[node.name] for node in path)
        power = sum(spend.layout.milliwatts(node.name) / served[node.name] for node in path)
        all_cells.update(node.name for node in path)
        tap_node = spend.cells[tap] if tap != "port" else None
        slow = sum(pin.slow for pin in pins) / len(pins)
        fast = sum(pin.fast for pin in pins) / len(pins)
        rows.append([macro_role(name), f"{tap}" + (f" (depth {tap_node.depth})" if tap_node else ""),
                     " > ".join(f"{short(node.cell)}" for node in reversed(path)), f"{area:.1f}", f"{power:.3f}",
                     f"{slow:.3f}", f"{spend.mean['slow'] - slow:.3f}", f"{fast:.3f}", f"{spend.mean['fast'] - fast:.3f}"])
    nodes = [spend.cells[name] for name in all_cells]
    rows.append(["all", "", f"{len(nodes)} cells", f"{sum(node.area for node in nodes):.1f}", f"{spend.mw(nodes):.3f}",
                 "", "", "", ""])
    lines += columns_table(["macro", "tap", "branch cells", "um2", "mW", "slow ns", "lead slow", "fast ns", "lead fast"],
                           rows, right={3, 4, 5, 6, 7, 8})
    shared = sorted(name for name, count in served.items() if count > 1)
    if shared:
        lines += ["", "Cells shared by two or more macros: " + ", ".join(shared) + "."]
    return lines


def port_lines(spend):
    lines = heading("3. Result and interrupt registers")
    ports = [sink for sink in spend.sinks if sink.kind == "port"]
    if not ports:
        raise Failure("no result or interrupt registers on the clock")

    # Branches that clock these registers and nothing but spare flops
    def edge(node):
        return "port" in node.roles and set(node.roles) <= {"port", "spare"}

    own = [node for node in spend.core() if edge(node)]
    roots = [node for node in own if node.parent == "port" or not edge(spend.cells[node.parent])]
    alone = [node for node in own if set(node.roles) == {"port"}]
    lines.append(f"{len(ports)} registers drive res_valid, res_data and irq. {len(own)} tree cells clock them and")
    lines.append(f"nothing else but spare flops, in {len(roots)} branches from the taps below ({len(alone)} of the cells")
    lines.append("clock these registers alone). The cells above the taps are shared with other registers.")
    lines.append("")
    rows = []
    for root in sorted(roots, key=lambda node: node.name):
        members = [node for node in own if in_branch(spend, node, root)]
        tap = spend.cells.get(root.parent)
        rows.append([root.name, f"{root.parent}" + (f" (depth {tap.depth})" if tap else ""), f"{len(members)}",
                     f"{root.roles['port']}", f"{root.roles['spare']}", f"{sum(node.area for node in members):.1f}",
                     f"{spend.mw(members):.3f}", f"{root.x:.0f}, {root.y:.0f}", cell_mix(node.cell for node in members)])
    rows.append(["all", "", f"{len(own)}", f"{sum(root.roles['port'] for root in roots)}",
                 f"{sum(root.roles['spare'] for root in roots)}", f"{sum(node.area for node in own):.1f}",
                 f"{spend.mw(own):.3f}", "", ""])
    lines += columns_table(["branch", "tap", "cells", "registers", "spare flops", "um2", "mW", "at x, y um",
                            "cell types"], rows, right={2, 3, 4, 5, 6})
    on_edge = sum(1 for sink in ports if edge(spend.cells[sink.parent]))
    lines += ["", f"{on_edge} of the {len(ports)} registers hang on such branches; "
                  f"{sum(1 for sink in ports if set(spend.cells[sink.parent].roles) == {'port'})} on leaves of their own."]
    lines += ["", "Their arrival against the mean register arrival (positive is later):", ""]
    rows = []
    for corner in ("slow", "fast"):
        values = [getattr(sink, corner) - spend.mean[corner] for sink in ports]
        low, mean, high = spread([getattr(sink, corner) for sink in ports])
        rows.append([corner, low, mean, high, f"{min(values):+.3f}", f"{sum(values) / len(values):+.3f}",
                     f"{max(values):+.3f}"])
    lines += columns_table(["corner", "min ns", "mean ns", "max ns", "min - mean", "mean - mean", "max - mean"], rows)
    return lines


def in_branch(spend, node, root):
    while True:
        if node is root:
            return True
        if node.parent == "port":
            return False
        node = spend.cells[node.parent]


def spare_lines(spend):
    lines = heading("4. Spare flops and spare cells")
    spares = [sink for sink in spend.sinks if sink.kind == "spare"]
    by_clock = collections.Counter(sink.clock for sink in spares)
    on_leaves = [sink for sink in spares if sink.parent != "port" and spend.cells[sink.parent].kind == "buffer"]
    lines.append(f"{len(spares)} spare flops are clocked ({', '.join(f'{count} on {clock}' for clock, count in sorted(by_clock.items()))}), "
                 f"{len(on_leaves)} of them from leaf buffers.")
    lines.append("")
    rows = []
    groups = {"spare flops only": [], "spare flops mainly": [], "spare flops and registers": []}
    for node in spend.cells.values():
        if node.kind != "buffer":
            continue
        pins = [child for child in node.children if child.row == "sink" and child.kind != "macro"]
        spare = sum(1 for child in pins if child.kind == "spare")
        if not spare:
            continue
        if spare == len(pins):
            groups["spare flops only"].append(node)
        elif 2 * spare > len(pins):
            groups["spare flops mainly"].append(node)
        else:
            groups["spare flops and registers"].append(node)
    for label, nodes in groups.items():
        pins = sum(1 for node in nodes for child in node.children if child.row == "sink" and child.kind == "spare")
        rows.append([label, f"{len(nodes)}", f"{pins}", f"{sum(node.area for node in nodes):.1f}", f"{spend.mw(nodes):.3f}",
                     cell_mix(node.cell for node in nodes)])
    above = [node for node in spend.cells.values() if set(node.roles) == {"spare"}
             and not any(child.row == "sink" for child in node.children)]
    rows.append(["above the leaves, spare flops only", f"{len(above)}", "", f"{sum(node.area for node in above):.1f}",
                 f"{spend.mw(above):.3f}", cell_mix(node.cell for node in above)])
    lines += columns_table(["leaf buffers", "count", "spare flops", "um2", "mW", "cell types"], rows, right={1, 2, 3, 4})

    lines += ["", "Spare cells by kind, with their power at the workload:", ""]
    kinds = collections.defaultdict(list)
    for name, cell in spend.layout.components.items():
        if table.SPARE.match(name):
            kinds[short(cell)].append(name)
    rows = [[kind, f"{len(names)}", f"{spend.layout.total_of(names):.3f}"] for kind, names in sorted(kinds.items())]
    every = [name for names in kinds.values() for name in names]
    groups_count = len({name.split("_")[1] for name in every})
    rows.append([f"all, {groups_count} groups", f"{len(every)}", f"{spend.layout.total_of(every):.3f}"])
    lines += columns_table(["cell", "count", "mW"], rows)
    return lines


# ------------------------------------------------------------------
# Distance from logic to the spare groups
# ------------------------------------------------------------------

def logic_and_spares(places):
    logic = {}
    spares = []
    for name, (cell, x, y) in places.items():
        if x is None or table.FILL.match(cell) or not cell.startswith("sg13g2_"):
            continue
        if name.startswith("spare_"):
            spares.append((name, x, y))
        else:
            logic[name] = (cell, x, y)
    return logic, spares


# Distance from each logic cell to the nearest spare cell, centre to
# centre, as the floorplan check measures it
def nearest_spares(logic, spares):
    bin_size = 50.0
    bins = collections.defaultdict(list)
    for spare in spares:
        bins[int(spare[1] // bin_size), int(spare[2] // bin_size)].append(spare)
    span = max(max(x for _, x, _ in spares), max(y for _, _, y in spares)) // bin_size + 2
    found = {}
    for name, (cell, x, y) in logic.items():
        i, j = int(x // bin_size), int(y // bin_size)
        best = (math.inf, None)
        ring = 0
        while ring <= span:
            for di in range(-ring, ring + 1):
                for dj in range(-ring, ring + 1):
                    if max(abs(di), abs(dj)) != ring:
                        continue
                    for spare in bins.get((i + di, j + dj), ()):
                        distance = math.hypot(spare[1] - x, spare[2] - y)
                        if distance < best[0]:
                            best = (distance, spare[0])
            if best[0] <= ring * bin_size:
                break
            ring += 1
        found[name] = best
    return found


def edge_of(x, y, die):
    width, height = die
    edges = {"west": x, "east": width - x, "south": y, "north": height - y}
    edge = min(edges, key=edges.get)
    return f"{edges[edge]:.0f} um from the {edge} edge"


def reach_lines(flow, stages, reach, listed, listed_stages):
    sizes = read_sizes(table.CELL_LEF)
    lines = heading("5. Distance from logic cells to the spare groups")
    lines.append(f"Stage databases of {flow}, in flow order. A cell's stage is the first of them that holds it;")
    lines.append(f"cells already in {stages[0]} were placed at or before it. Distances run centre to centre from")
    lines.append("each logic cell to the nearest spare cell, as the floorplan check measures them.")
    lines.append("")
    paths = [require(os.path.join(flow, f"{stage}.def")) for stage in stages]
    times = [os.path.getmtime(path) for path in paths]
    for earlier, later, first, second in zip(times, times[1:], stages, stages[1:]):
        if later < earlier:
            raise Failure(f"{second}.def is older than {first}.def in {flow}, so it was not built from it")
    places = {stage: read_places(path, sizes) for stage, path in zip(stages, paths)}
    first_seen = {}
    for stage in stages:
        for name in places[stage]:
            first_seen.setdefault(name, stage)
    die = None
    with open(paths[-1]) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
                break
    if die is None:
        raise Failure(f"{paths[-1]}: no DIEAREA")

    rows = []
    distances = {}
    centres = {}
    for stage in stages:
        logic, spares = logic_and_spares(places[stage])
        if not spares:
            continue
        distances[stage] = (logic, nearest_spares(logic, spares))
        members = collections.defaultdict(list)
        for name, x, y in spares:
            members[name.rsplit("_", 1)[0]].append((x, y))
        centres[stage] = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                          for group, points in members.items()}
        found = distances[stage][1]
        far = max(found, key=lambda name: found[name][0])
        beyond = sum(1 for value in found.values() if value[0] > reach)
        groups = len({spare[0].split("_")[1] for spare in spares})
        rows.append([stage, STAGE_STEPS[stage], f"{groups}", f"{len(logic)}", f"{found[far][0]:.1f}", far,
                     f"{beyond}"])
    if not distances:
        raise Failure(f"no spare cells in the stage databases of {flow}")
    lines += columns_table(["stage", "step", "groups", "logic cells", "farthest um", "cell", f"over {reach:.0f} um"],
                           rows, right={2, 3, 4, 6})

    for stage in listed_stages:
        if stage not in distances:
            raise Failure(f"no spare distances at {stage}")
        logic, found = distances[stage]
        components, nets = table.read_def(os.path.join(flow, f"{stage}.def"))
        netlist = table.Netlist(components, nets, table.read_lef(table.lef_paths(set(components.values()))))
        order = sorted(found, key=lambda name: -found[name][0])
        beyond = [name for name in order if found[name][0] > reach]
        shown = beyond if beyond else order[:listed]
        lines += ["", f"Logic cells of {stage} {'over ' + format(reach, '.0f') + ' um' if beyond else 'farthest'} "
                      f"from a spare group, with the stage that added each and its place there:", ""]
        rows = []
        for name in shown:
            cell, x, y = logic[name]
            first = first_seen[name]
            _, x0, y0 = places[first][name]
            cell0 = places[first][name][0]
            group = found[name][1].rsplit("_", 1)[0]
            rows.append([name, short(cell0) + ("" if cell0 == cell else " > " + short(cell)), f"{found[name][0]:.1f}",
                         "{} at {:.0f}, {:.0f}".format(group, *centres[stage][group]), first, f"{x0:.0f}, {y0:.0f}", f"{x:.0f}, {y:.0f}",
                         edge_of(x, y, die), source_of(netlist, name)])
        lines += columns_table(["cell", "type", "um", "group", "added at", "x, y there", f"x, y at {stage}", "place",
                                "input from"], rows, right={2})
    return lines


def through(buffers):
    return f" through {buffers} buffer{'s' if buffers > 1 else ''}" if buffers else ""


# The port or cell behind a cell's first input, through buffers
def source_of(netlist, name):
    buffers = 0
    while True:
        inputs = netlist.inputs.get(name, [])
        if not inputs:
            return "no input"
        net = inputs[0]
        ports = [port for port, port_net in netlist.port_nets.items() if port_net == net]
        if ports:
            return f"port {ports[0]}" + through(buffers)
        driver = netlist.driver.get(net)
        if driver is None:
            return f"net {net} without a driver"
        if not table.BUFFER.match(netlist.components[driver]):
            return driver + through(buffers)
        name = driver
        buffers += 1


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Cost of a layout's clock tree and spare groups")
    parser.add_argument("--flow", required=True, help="the flow folder with the stage databases")
    parser.add_argument("--signoff", help="the sign-off folder of the flow's final layout")
    parser.add_argument("--tree", help="the table of flow/f1/tree_spend.tcl")
    parser.add_argument("--stages", default=" ".join(stage for stage, _ in STAGES),
                        help="stage databases read for the spare distance, in flow order")
    parser.add_argument("--reach", type=float, default=100.0, help="distance rule to spare groups, um")
    parser.add_argument("--listed", type=int, default=6, help="farthest cells listed where none is over the rule")
    parser.add_argument("--listed-stages", default="3_place final", help="stages whose farthest cells are listed")
    parser.add_argument("--reach-only", action="store_true", help="the spare distance alone, without sign-off")
    parser.add_argument("--source", required=True, help="the run that this report stands for")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        stages = arguments.stages.split()
        unknown = [stage for stage in stages if stage not in STAGE_STEPS]
        if unknown or not stages:
            raise Failure(f"unknown stages {unknown}")
        final_def = require(os.path.join(arguments.flow, f"{stages[-1]}.def"))
        lines = [f"Clock tree and spare spend of {arguments.flow}", "", f"Run: {arguments.source}",
                 f"Layout: {final_def} (SHA-256 {sha256(final_def)[:16]})"]
        if arguments.reach_only:
            lines += reach_lines(arguments.flow, stages, arguments.reach, arguments.listed, arguments.listed_stages.split())
        else:
            if not arguments.signoff or not arguments.tree:
                raise Failure("--signoff and --tree are needed without --reach-only")
            layout = table.Layout("layout", arguments.signoff, final_def)
            lines.append(f"Power: {layout.table} (SHA-256 {layout.table_sha[:16]}), "
                         f"{layout.total_mw:.3f} mW in all, the DEF being the one that its sign-off checked")
            cells, sinks = read_tree(arguments.tree)
            traced = {name for name in layout.buffers}
            tree_buffers = {name for name, node in cells.items() if node.kind == "buffer"}
            if traced != tree_buffers:
                raise Failure(f"{len(traced ^ tree_buffers)} buffers differ between the DEF's clock nets and "
                              f"{arguments.tree} ({', '.join(sorted(traced ^ tree_buffers)[:3])})")
            spend = Spend(cells, sinks, layout)
            report = os.path.join(arguments.flow, "clock_report.txt")
            if os.path.isfile(report):
                with open(report) as handle:
                    text = handle.read()
                found = re.search(r"^clk_core\s+slow\s+\d+\s+\S+\s+(\S+)", text, re.M)
                if not found or abs(float(found.group(1)) - spend.mean["slow"]) > 0.0015:
                    raise Failure(f"mean register arrival {spend.mean['slow']:.3f} ns against {report}")
            classes = collections.Counter()
            for name, key in layout.classes.items():
                if key in ("clock-tree buffers", "SRAM clock lead", "clock gates"):
                    classes[key] += layout.milliwatts(name)
            tree_mw = spend.mw([node for node in cells.values() if node.kind == "buffer"])
            if abs(tree_mw - classes["clock-tree buffers"] - classes["SRAM clock lead"]) > 1e-6:
                raise Failure(f"the traced tree draws {tree_mw:.3f} mW, the power table's classes "
                              f"{classes['clock-tree buffers'] + classes['SRAM clock lead']:.3f} mW")
            lines.append(f"Classes of the power table: clock-tree buffers {classes['clock-tree buffers']:.3f} mW, "
                         f"SRAM clock lead {classes['SRAM clock lead']:.3f} mW, clock gates "
                         f"{classes['clock gates']:.3f} mW")
            lines += tree_lines(spend)
            lines += sram_lines(spend)
            lines += port_lines(spend)
            lines += spare_lines(spend)
            lines += reach_lines(arguments.flow, stages, arguments.reach, arguments.listed, arguments.listed_stages.split())
    except (Failure, OSError) as error:
        print(f"tree spend: FAIL {error}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"tree spend: {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
