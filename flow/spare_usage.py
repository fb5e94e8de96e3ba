#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_usage.py : spare choice and usage list for revision A1
# ------------------------------------------------------------------

import argparse
import hashlib
import csv
import heapq
import math
import os
import random
import re
import sys
from collections import defaultdict

HOP_UM = 300.0
PATH_WIDTH_UM = 60.0
GRID_UM = 10.0
MACRO_HALO_UM = 5.0
GATE_LIMIT = 30
# Liberty's fanout limit, which sign-off holds every output pin to
MAX_FANOUT = 8
PATTERNS = 8192
SEED = 1

KINDS = ["nand2", "nor2", "inv", "mux2", "xor2", "a22oi", "sdfrbpq"]
KIND_LABEL = {"nand2": "NAND2", "nor2": "NOR2", "inv": "INV", "mux2": "MUX2",
              "xor2": "XOR2", "a22oi": "AOI22", "sdfrbpq": "flop"}
REGIONS = ["street_s", "band", "street_n", "gap_west", "gap_east"]
REGION_LABEL = {"street_s": "street S", "band": "band", "street_n": "street N",
                "gap_west": "west gap", "gap_east": "east gap"}


def fail(message):
    print(f"Error: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def register_of(name):
    return plain(name).split("$")[0]


# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

def read_liberty(paths):
    """Output functions of combinational cells, and pin directions of all."""
    functions, outputs, sequential = {}, defaultdict(set), set()
    for path in paths:
        text = open(path).read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = cell_match.group(1)
            start = cell_match.end()
            depth, end = 1, start
            while depth and end < len(text):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                end += 1
            body = text[start:end]
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body):
                sequential.add(cell)
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                if re.search(r"direction\s*:\s*\"?output", pin.group(2)):
                    outputs[cell].add(pin.group(1))
                    found = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                    if found and cell not in sequential:
                        functions.setdefault(cell, {})[pin.group(1)] = found.group(1)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                if re.search(r"direction\s*:\s*\"?output", bus.group(2)):
                    outputs[cell].add(bus.group(1) + "[")
    compiled = {}
    for cell, pins in functions.items():
        compiled[cell] = {}
        for pin, function in pins.items():
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r'p["\1"]', expression)
            compiled[cell][pin] = compile(expression, cell, "eval")
    return compiled, outputs, sequential


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# ------------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------------

class Layout:
    def __init__(self, def_path, sizes, outputs):
        self.master, self.origin, self.orient = {}, {}, {}
        self.pins = defaultdict(dict)
        self.nets = defaultdict(list)
        self.ports = {}
        self.driver = {}
        section, entry = None, []
        scale = 1000.0
        with open(def_path) as text:
            for line in text:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                if line.startswith("DIEAREA"):
                    corners = [int(v) for v in re.findall(r"-?\d+", line)]
                    self.die = (corners[2] / scale, corners[3] / scale)
                if line.startswith(("COMPONENTS", "PINS", "NETS")):
                    section = line.split()[0]
                    continue
                if line.startswith("END "):
                    self._entry(section, entry, scale)
                    section, entry = None, []
                    continue
                if section is None:
                    continue
                stripped = line.strip()
                if stripped.startswith("- "):
                    self._entry(section, entry, scale)
                    entry = [stripped]
                elif entry and section != "NETS":
                    entry.append(stripped)
                elif entry and section == "NETS" and not entry[-1].startswith("+"):
                    if stripped.startswith("+") or stripped.startswith("NEW"):
                        entry.append("+")
                    else:
                        entry.append(stripped)
        self.sizes = sizes
        for net, members in self.nets.items():
            for inst, pin in members:
                if inst == "PIN":
                    if self.ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                elif pin in outputs.get(self.master.get(inst), ()) or \
                        any(o.endswith("[") and plain(pin).startswith(o) for o in outputs.get(self.master.get(inst), ())):
                    self.driver[net] = (inst, pin)

    def _entry(self, section, entry, scale):
        if not entry:
            return
        text = " ".join(entry)
        if section == "COMPONENTS":
            found = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if found:
                name = found.group(1)
                self.master[name] = found.group(2)
                self.origin[name] = (int(found.group(3)) / scale, int(found.group(4)) / scale)
                self.orient[name] = found.group(5)
        elif section == "PINS":
            found = re.match(r"- (\S+) \+ NET (\S+).*?DIRECTION (\w+)", text)
            if found:
                self.ports[found.group(1)] = found.group(3)
        elif section == "NETS":
            found = re.match(r"- (\S+)", text)
            net = found.group(1)
            head = text.split("+")[0]
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                self.nets[net].append((inst, pin))
                if inst != "PIN":
                    self.pins[inst][pin] = net

    def center(self, inst):
        x, y = self.origin[inst]
        width, height = self.sizes.get(self.master[inst], (0.0, 0.0))
        if self.orient[inst] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x + width / 2.0, y + height / 2.0)

    def macro_boxes(self):
        boxes = []
        for inst, master in self.master.items():
            if master.startswith("RM_"):
                x, y = self.origin[inst]
                width, height = self.sizes[master]
                boxes.append((x - MACRO_HALO_UM, y - MACRO_HALO_UM,
                              x + width + MACRO_HALO_UM, y + height + MACRO_HALO_UM))
        return boxes


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


# ------------------------------------------------------------------
# Signatures
# ------------------------------------------------------------------

# Every register, macro and input port gets a random word of PATTERNS bits,
# and the gates are evaluated on those words. Address bits above the control
# page are mostly low and the bus flags mostly high, so that decodes of the
# control registers are hit often enough to tell nets apart.
def biased(generator, share):
    word = 0
    for bit in range(PATTERNS):
        if generator.random() < share:
            word |= 1 << bit
    return word


class Signatures:
    def __init__(self, layout, functions):
        self.layout = layout
        self.functions = functions
        self.mask = (1 << PATTERNS) - 1
        self.sources = {}
        generator = random.Random(SEED)
        for net in sorted(layout.nets):
            driver = layout.driver.get(net)
            if driver is None or driver[0] == "PIN" or layout.master[driver[0]] not in functions:
                self.sources[net] = generator.getrandbits(PATTERNS)
        for inst in sorted(layout.master):
            register = register_of(inst)
            q_net = layout.pins[inst].get("Q")
            if q_net is None or q_net not in self.sources:
                continue
            found = re.match(r"u_bridge\.bus_addr\[(\d+)\]$", register)
            if found and int(found.group(1)) >= 6:
                self.sources[q_net] = biased(generator, 1 / 32)
            elif register in ("u_bridge.bus_valid", "u_bridge.bus_write", "u_bridge.bus_size_ok"):
                self.sources[q_net] = biased(generator, 0.9)
        for inst in sorted(layout.master):
            pins = layout.pins[inst]
            if "Q" in pins and "Q_N" in pins and pins["Q"] in self.sources:
                self.sources[pins["Q_N"]] = ~self.sources[pins["Q"]] & self.mask

    def evaluate(self, pins_of, driver_of):
        """Values of every net, for a connectivity given as two lookups."""
        values = dict(self.sources)
        for net in list(driver_of):
            if net in values:
                continue
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                driver = driver_of.get(top)
                if driver is None:
                    values[top] = 0
                    stack.pop()
                    continue
                inst, pin = driver
                master = self.layout.master[inst]
                inputs = {p: n for p, n in pins_of(inst).items() if p not in self.functions[master]}
                missing = [n for n in inputs.values() if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                arguments = {p: values[n] for p, n in inputs.items()}
                for output, code in self.functions[master].items():
                    out_net = pins_of(inst).get(output)
                    if out_net:
                        values[out_net] = eval(code, {}, {"p": arguments}) & self.mask
                if top not in values:
                    values[top] = 0
                stack.pop()
        return values


# ------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------

class Group:
    def __init__(self, name):
        self.name = name
        self.cells = defaultdict(list)
        self.tie_net = None
        self.region = ""
        self.clock = ""
        self.flops_ok = False
        self.center = (0.0, 0.0)

    def free(self, kind):
        return len(self.cells[kind])

    def take(self, kind):
        return self.cells[kind].pop(0)


def root_of(layout, functions, net):
    """First driver behind buffers and inverters, and whether a clock gate lies on the way."""
    gated = False
    for _ in range(64):
        driver = layout.driver.get(net)
        if driver is None:
            return net, gated
        inst, pin = driver
        if inst == "PIN":
            return pin, gated
        master = layout.master[inst]
        if "lgcp" in master:
            gated = True
            net = layout.pins[inst]["CLK"]
            continue
        cell_functions = functions.get(master, {})
        inputs = [p for p in layout.pins[inst] if p not in cell_functions]
        if len(cell_functions) == 1 and inputs == ["A"]:
            net = layout.pins[inst]["A"]
            continue
        return net, gated
    return net, gated


def read_groups(layout, functions, groups_tsv, reference_reset):
    groups = {}
    for inst in sorted(layout.master):
        found = re.match(r"^(spare_\d+)_(tie|nand2|nor2|inv|mux2|xor2|a22oi|sdfrbpq)\d*$", inst)
        if not found:
            continue
        group = groups.setdefault(found.group(1), Group(found.group(1)))
        kind = found.group(2)
        if kind == "tie":
            group.tie_net = next(iter(layout.pins[inst].values()), None)
        else:
            group.cells[kind].append(inst)
    regions = {}
    with open(groups_tsv) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            regions[row["group"]] = row["region"]
    for group in groups.values():
        members = [c for kind in KINDS for c in group.cells[kind]]
        points = [layout.center(c) for c in members]
        group.center = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        group.region = regions.get(group.name, "")
        for kind in KINDS:
            keep = []
            for inst in group.cells[kind]:
                pins = layout.pins[inst]
                cell_functions = functions.get(layout.master[inst], {})
                if kind == "sdfrbpq":
                    used = root_of(layout, functions, pins.get("D"))[0] != group.tie_net
                else:
                    used = any(root_of(layout, functions, n)[0] != group.tie_net
                               for p, n in pins.items() if p not in cell_functions)
                    used = used or any(len(layout.nets.get(n, [])) > 1
                                       for p, n in pins.items() if p in cell_functions)
                if not used:
                    keep.append(inst)
            group.cells[kind] = keep
        flops = group.cells["sdfrbpq"]
        if flops:
            clock, gated = root_of(layout, functions, layout.pins[flops[0]]["CLK"])
            reset, _ = root_of(layout, functions, layout.pins[flops[0]]["RESET_B"])
            group.clock = clock
            chained = all(layout.pins[f].get("SCD") is not None and
                          root_of(layout, functions, layout.pins[f]["SCD"])[0] != group.tie_net for f in flops)
            group.flops_ok = (clock == "clk_core" and not gated and reset == reference_reset and chained)
    return groups


# ------------------------------------------------------------------
# Paths around the macros
# ------------------------------------------------------------------

def macro_path(layout, start, end, die):
    """Shortest path from start to end on a grid that the macros block."""
    columns = int(math.ceil(die[0] / GRID_UM))
    rows = int(math.ceil(die[1] / GRID_UM))
    blocked = set()
    for x0, y0, x1, y1 in layout.macro_boxes():
        for i in range(max(0, int(x0 // GRID_UM)), min(columns, int(x1 // GRID_UM) + 1)):
            for j in range(max(0, int(y0 // GRID_UM)), min(rows, int(y1 // GRID_UM) + 1)):
                blocked.add((i, j))

    def cell(point):
        return (min(columns - 1, int(point[0] // GRID_UM)), min(rows - 1, int(point[1] // GRID_UM)))

    source, target = cell(start), cell(end)
    blocked.discard(source)
    blocked.discard(target)
    best = {source: 0.0}
    previous = {}
    queue = [(0.0, source)]
    steps = [(di, dj, math.hypot(di, dj)) for di in (-1, 0, 1) for dj in (-1, 0, 1) if di or dj]
    while queue:
        cost, node = heapq.heappop(queue)
        if node == target:
            break
        if cost > best[node]:
            continue
        for di, dj, length in steps:
            following = (node[0] + di, node[1] + dj)
            if not (0 <= following[0] < columns and 0 <= following[1] < rows) or following in blocked:
                continue
            if cost + length < best.get(following, 1e18):
                best[following] = cost + length
                previous[following] = node
                heapq.heappush(queue, (cost + length, following))
    if target not in best:
        fail(f"no path from {start} to {end} around the macros")
    nodes = [target]
    while nodes[-1] != source:
        nodes.append(previous[nodes[-1]])
    points = [start] + [((i + 0.5) * GRID_UM, (j + 0.5) * GRID_UM) for i, j in reversed(nodes[1:-1])] + [end]
    along = [0.0]
    for a, b in zip(points, points[1:]):
        along.append(along[-1] + distance(a, b))
    return points, along


def place_on_path(points, along, point):
    """Length along the path of its point nearest to the given one, and the distance to it."""
    best = (1e18, 0.0)
    for k, p in enumerate(points):
        gap = distance(p, point)
        if gap < best[0]:
            best = (gap, along[k])
    return best[1], best[0]


# ------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------

class Plan:
    def __init__(self, layout, groups):
        self.layout = layout
        self.groups = groups
        self.steps = []
        self.used = []

    def nearest(self, kind, point, flops=False, exclude=()):
        options = []
        for group in self.groups.values():
            if group.free(kind) == 0 or group.name in exclude:
                continue
            if flops and not group.flops_ok:
                continue
            options.append((round(distance(group.center, point), 3), group.name))
        if not options:
            fail(f"no spare group with a free {KIND_LABEL[kind]} is left")
        return self.groups[min(options)[1]]

    def use(self, change, kind, group, connections, role):
        inst = group.take(kind)
        self.used.append({"change": change, "inst": inst, "kind": kind, "group": group.name,
                          "role": role, "connections": connections})
        for pin, net in connections:
            if net is None:
                self.steps.append((change, "disconnect", inst, pin, "-"))
            else:
                self.steps.append((change, "connect", inst, pin, net))
        return inst

    def move(self, change, inst, pin, net):
        self.steps.append((change, "disconnect" if net is None else "connect", inst, pin, net or "-"))


def load_count(layout, net):
    return sum(1 for member in layout.nets.get(net, []) if member != layout.driver.get(net))


def pick_copy(layout, candidates, point):
    """Of nets that carry one signal, the one whose driver is nearest and that
    can take one more load; delay cells last."""
    ranked = []
    for net in candidates:
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "PIN" or load_count(layout, net) >= MAX_FANOUT:
            continue
        slow = "dlygate" in layout.master[driver[0]]
        ranked.append((slow, round(distance(layout.center(driver[0]), point), 3), net))
    if not ranked:
        fail(f"no driven net with a load to spare carries the signal of {candidates[0]}")
    return min(ranked)[2]


def main():
    parser = argparse.ArgumentParser(description="Choose the spares of revision A1 and list them")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--reach", required=True)
    parser.add_argument("--list", dest="list_path", required=True)
    arguments = parser.parse_args()

    functions, outputs, sequential = read_liberty(arguments.liberty)
    sizes = read_lef_sizes(arguments.lef)
    layout = Layout(arguments.def_path, sizes, outputs)
    die = layout.die

    # ------------------------------------------------------------------
    # Registers and nets of A0
    # ------------------------------------------------------------------

    registers = {}
    for inst, master in layout.master.items():
        if master in sequential and "Q" in layout.pins[inst] and not inst.startswith("spare_"):
            registers[register_of(inst)] = inst

    def register(name):
        if name not in registers:
            fail(f"register {name} is not in the layout")
        return registers[name]

    signatures = Signatures(layout, functions)
    values = signatures.evaluate(lambda inst: layout.pins[inst], layout.driver)
    mask = signatures.mask

    def q(name):
        return values[layout.pins[register(name)]["Q"]]

    address = {bit: q(f"u_bridge.bus_addr[{bit}]") for bit in range(2, 16)}
    control_hit = mask
    for bit in range(6, 16):
        control_hit &= ~address[bit]

    def index(number):
        word = mask
        for bit in range(4):
            word &= address[2 + bit] if (number >> bit) & 1 else ~address[2 + bit]
        return word & mask

    write = q("u_bridge.bus_valid") & q("u_bridge.bus_size_ok") & q("u_bridge.bus_write")
    host_reply = q("u_regs.host_reply")
    wanted = {
        "write_status":   write & control_hit & index(1),
        "write_int_mask": write & control_hit & index(2),
        "wdata7":         q("u_bridge.bus_wdata[7]"),
        "index_status":   index(1),
        "index_int_mask": index(2),
        "read_off":       ~(~host_reply & control_hit) & mask,
    }
    by_value = defaultdict(list)
    for net, word in values.items():
        by_value[word].append(net)
    found = {}
    for name, word in wanted.items():
        nets = sorted(n for n in by_value.get(word, []) if n in layout.driver)
        if not nets:
            fail(f"no net of A0 carries {name}")
        found[name] = nets

    corr_sat = "u_corr.u_energy.corr_sat"
    if corr_sat not in layout.nets:
        fail(f"net {corr_sat} is not in the layout")

    irq_flop = register("u_regs.irq")
    irq_d = layout.pins[irq_flop]["D"]

    # The read data of bit 7 is the net X for which the capture register's D
    # equals "enable ? X : Q", with the enable of a BUSY bridge that sees
    # bus_done.
    capture = register("u_bridge.ack_rdata[7]")
    capture_q = values[layout.pins[capture]["Q"]]
    capture_d = values[layout.pins[capture]["D"]]
    enable = q("u_bridge.state[1]") & ~q("u_bridge.state[0]") & (q("u_regs.reply") | host_reply) & mask
    cone, order, queue = set(), [], [layout.pins[capture]["D"]]
    while queue:
        net = queue.pop(0)
        if net in cone:
            continue
        cone.add(net)
        order.append(net)
        driver = layout.driver.get(net)
        if driver and driver[0] != "PIN" and layout.master[driver[0]] in functions:
            for pin, source in sorted(layout.pins[driver[0]].items()):
                if pin not in functions[layout.master[driver[0]]]:
                    queue.append(source)
    read_data = None
    for net in order:
        if capture_d == ((enable & values[net]) | (~enable & capture_q)) & mask and net != layout.pins[capture]["D"]:
            read_data = net
            break
    if read_data is None:
        fail("no net of A0 is the read data that u_bridge.ack_rdata[7] captures")
    cone_cells = {layout.driver[n][0] for n in cone if n in layout.driver and layout.driver[n][0] != "PIN"}
    read_pins = sorted((inst, pin) for inst, pin in layout.nets[read_data]
                       if inst in cone_cells and (inst, pin) != layout.driver[read_data])

    carries = []
    for inst, master in sorted(layout.master.items()):
        if re.search(r"u_carry_(re|im)/", plain(inst)) and master.startswith("sg13g2_nor2_"):
            carries.append(inst)
    if len(carries) != 4:
        fail(f"expected four rounding-carry NOR2 cells, found {len(carries)}")

    # The new flags are status bits, so their flops take the status
    # registers' reset, the core reset, and not irq's port reset.
    reset_reference, _ = root_of(layout, functions, layout.pins[register("u_regs.status_cap_done")]["RESET_B"])
    groups = read_groups(layout, functions, arguments.groups, reset_reference)
    plan = Plan(layout, groups)
    reach = []

    # ------------------------------------------------------------------
    # Rounding: a NAND2 in place of each NOR2
    # ------------------------------------------------------------------

    for nor in carries:
        pins = layout.pins[nor]
        point = layout.center(nor)
        group = plan.nearest("nand2", point)
        b_net = pick_copy(layout, sorted(by_value[values[pins["A"]]]), group.center)
        l_net = pick_copy(layout, sorted(by_value[values[pins["B"]]]), group.center)
        cin = pins["Y"]
        reach.append(("rounding", plain(nor), point, group.name, distance(point, group.center)))
        plan.move("rounding", nor, "Y", None)
        plan.use("rounding", "nand2", group, [("A", b_net), ("B", l_net), ("Y", cin)],
                 f"cin of {plain(nor).split('/')[0]}")

    # ------------------------------------------------------------------
    # Saturation flag
    # ------------------------------------------------------------------

    change = "saturation"

    def at(net):
        return layout.center(layout.driver[net][0])

    status_site = at(found["write_status"][0])
    mask_site = at(found["write_int_mask"][0])
    irq_site = ((at(irq_d)[0] + layout.center(irq_flop)[0]) / 2, (at(irq_d)[1] + layout.center(irq_flop)[1]) / 2)
    read_site = ((at(read_data)[0] + layout.center(read_pins[0][0])[0]) / 2,
                 (at(read_data)[1] + layout.center(read_pins[0][0])[1]) / 2)
    # The saturation net may have no load to spare, and its copies or its
    # complement serve as well; a complement adds one inversion to the chain.
    source = at(corr_sat)
    nearest_core = plan.nearest("sdfrbpq", source, flops=True)
    reach.append((change, corr_sat, source, nearest_core.name, distance(source, nearest_core.center)))
    true_copies = by_value.get(values[corr_sat], [])
    inverse_copies = by_value.get(~values[corr_sat] & mask, [])
    sat_tap = pick_copy(layout, sorted(true_copies) + sorted(inverse_copies), source)
    sat_inverted = sat_tap in inverse_copies
    source = at(sat_tap)

    status_group = plan.nearest("sdfrbpq", status_site, flops=True)
    status_flop = status_group.cells["sdfrbpq"][0]
    status_q = layout.pins[status_flop]["Q"]
    mask_group = status_group
    if status_group.free("sdfrbpq") < 2:
        mask_group = plan.nearest("sdfrbpq", mask_site, flops=True, exclude=(status_group.name,))
    mask_flop = mask_group.cells["sdfrbpq"][1 if mask_group is status_group else 0]
    mask_q = layout.pins[mask_flop]["Q"]
    if status_q is None or mask_q is None:
        fail("a spare flop has no Q net")

    # Repeaters from the energy unit to the status logic, one spare
    # inverter every HOP_UM along a path around the macros.
    keep_group = plan.nearest("nand2", status_site)
    points, along = macro_path(layout, source, keep_group.center, die)
    chain = []
    first = plan.nearest("inv", source)
    chain.append(first)
    position, _ = place_on_path(points, along, first.center)
    # Where no group lies within the corridor, a corridor twice as wide is
    # searched before the plan fails.
    while along[-1] - position > HOP_UM:
        options = []
        for width in (PATH_WIDTH_UM, 2 * PATH_WIDTH_UM):
            for group in groups.values():
                if group.free("inv") - chain.count(group) <= 0:
                    continue
                spot, off = place_on_path(points, along, group.center)
                if off <= width and position + HOP_UM / 3 < spot <= position + HOP_UM:
                    options.append((round(abs(position + HOP_UM - spot) + off, 3), group.name, spot))
            if options:
                break
        if not options:
            fail(f"no spare inverter near the path {position:.0f} um from the energy unit")
        _, name, spot = min(options)
        chain.append(groups[name])
        position = spot
    net_in = sat_tap
    for number, group in enumerate(chain):
        net_out = f"eco_sat_repeat{number}"
        plan.use(change, "inv", group, [("A", net_in), ("Y", net_out)], "repeater")
        net_in = net_out
    reach.append((change, f"path around the macros, {len(chain)} repeaters", source, keep_group.name, along[-1]))

    wdata7 = pick_copy(layout, found["wdata7"], keep_group.center)
    write_status = pick_copy(layout, found["write_status"], keep_group.center)
    plan.use(change, "nand2", keep_group, [("A", write_status), ("B", wdata7), ("Y", "eco_sat_keep")],
             "keep unless cleared")
    if (len(chain) + sat_inverted) % 2 == 0:
        group = plan.nearest("a22oi", status_site)
        plan.use(change, "a22oi", group, [("A1", status_q), ("A2", "eco_sat_keep"), ("B1", net_in), ("B2", net_in),
                                          ("Y", "eco_sat_next_n")], "set or hold")
        group = plan.nearest("inv", status_site)
        plan.use(change, "inv", group, [("A", "eco_sat_next_n"), ("Y", "eco_sat_next")], "set or hold")
    else:
        group = plan.nearest("nand2", status_site)
        plan.use(change, "nand2", group, [("A", status_q), ("B", "eco_sat_keep"), ("Y", "eco_sat_held_n")], "hold")
        group = plan.nearest("nand2", status_site)
        plan.use(change, "nand2", group, [("A", net_in), ("B", "eco_sat_held_n"), ("Y", "eco_sat_next")], "set or hold")
    plan.use(change, "sdfrbpq", status_group, [("D", "eco_sat_next")], "status_corr_sat")

    group = plan.nearest("mux2", mask_site)
    wdata7_mask = pick_copy(layout, found["wdata7"], group.center)
    write_int_mask = pick_copy(layout, found["write_int_mask"], group.center)
    plan.use(change, "mux2", group, [("A0", mask_q), ("A1", wdata7_mask), ("S", write_int_mask),
                                     ("X", "eco_mask_next")], "mask load")
    plan.use(change, "sdfrbpq", mask_group, [("D", "eco_mask_next")], "mask_corr_sat")

    group = plan.nearest("a22oi", irq_site)
    plan.use(change, "a22oi", group, [("A1", status_q), ("A2", mask_q), ("B1", irq_d), ("B2", irq_d),
                                      ("Y", "eco_irq_next_n")], "interrupt term")
    group = plan.nearest("inv", irq_site)
    plan.use(change, "inv", group, [("A", "eco_irq_next_n"), ("Y", "eco_irq_next")], "interrupt term")
    plan.move(change, irq_flop, "D", "eco_irq_next")

    group = plan.nearest("a22oi", read_site)
    index_status = pick_copy(layout, found["index_status"], group.center)
    index_mask = pick_copy(layout, found["index_int_mask"], group.center)
    plan.use(change, "a22oi", group, [("A1", index_status), ("A2", status_q), ("B1", index_mask), ("B2", mask_q),
                                      ("Y", "eco_read_bit_n")], "read select")
    # Where every copy of the read-off term drives its fanout limit, a spare
    # inverter makes it from a copy of its complement.
    group = plan.nearest("nor2", read_site)
    if any(load_count(layout, net) < MAX_FANOUT and layout.driver[net][0] != "PIN" for net in found["read_off"]):
        read_off = pick_copy(layout, found["read_off"], group.center)
    else:
        read_on = sorted(net for net in by_value.get(~wanted["read_off"] & mask, []) if net in layout.driver)
        if not read_on:
            fail("no net of A0 carries the read-off term or its complement")
        inverter = plan.nearest("inv", group.center)
        plan.use(change, "inv", inverter, [("A", pick_copy(layout, read_on, inverter.center)), ("Y", "eco_read_off")],
                 "read select")
        read_off = "eco_read_off"
    plan.use(change, "nor2", group, [("A", "eco_read_bit_n"), ("B", read_off), ("Y", "eco_read_bit")], "read select")
    group = plan.nearest("nor2", read_site)
    plan.use(change, "nor2", group, [("A", read_data), ("B", "eco_read_bit"), ("Y", "eco_read_data_n")], "read data")
    group = plan.nearest("inv", read_site)
    plan.use(change, "inv", group, [("A", "eco_read_data_n"), ("Y", "eco_read_data")], "read data")
    for inst, pin in read_pins:
        plan.move(change, inst, pin, "eco_read_data")

    # ------------------------------------------------------------------
    # Check of the patched connectivity
    # ------------------------------------------------------------------

    patched = {inst: dict(pins) for inst, pins in layout.pins.items()}
    for _, action, inst, pin, net in plan.steps:
        if action == "disconnect":
            patched[inst].pop(pin, None)
        else:
            patched[inst][pin] = net
    driver = {}
    for inst, pins in patched.items():
        if inst not in layout.master:
            continue
        for pin, net in pins.items():
            if pin in outputs.get(layout.master[inst], ()):
                if net in driver and driver[net] != (inst, pin):
                    fail(f"net {net} gets a second driver {inst}/{pin}")
                driver[net] = (inst, pin)
    for net, source_pin in layout.driver.items():
        if source_pin[0] == "PIN":
            driver[net] = source_pin
    after = signatures.evaluate(lambda inst: patched[inst], driver)
    fanout = defaultdict(int)
    for inst, pins in patched.items():
        for pin, net in pins.items():
            if driver.get(net) != (inst, pin):
                fanout[net] += 1
    for net in sorted({step[4] for step in plan.steps if step[4] != "-"}):
        if fanout[net] > MAX_FANOUT:
            fail(f"net {net} would drive {fanout[net]} loads, over the limit of {MAX_FANOUT}")
    status = values[status_q]
    masked = values[mask_q]
    keep = ~(wanted["write_status"] & wanted["wdata7"]) & mask
    expected = {
        (status_flop, "D"): values[corr_sat] | (status & keep),
        (mask_flop, "D"): (wanted["write_int_mask"] & wanted["wdata7"]) | (~wanted["write_int_mask"] & masked),
        (irq_flop, "D"): values[irq_d] | (status & masked),
        (capture, "D"): (enable & (values[read_data] | (~host_reply & control_hit &
                         ((index(1) & status) | (index(2) & masked))))) | (~enable & capture_q),
    }
    for nor in carries:
        pins = layout.pins[nor]
        expected[("cin", pins["Y"])] = ~(values[pins["A"]] & values[pins["B"]])
    errors = 0
    for (inst, pin), word in expected.items():
        net = pin if inst == "cin" else patched[inst][pin]
        if after[net] != word & mask:
            print(f"Error: {plain(inst)} {pin} does not follow revision A1 after the patch", file=sys.stderr)
            errors += 1
    # Registers fed by a carry change with the new rounding; all others keep
    # their next state.
    rounded, queue = set(), [layout.pins[nor]["Y"] for nor in carries]
    while queue:
        net = queue.pop()
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN" or inst in rounded:
                continue
            rounded.add(inst)
            if layout.master[inst] in functions:
                queue.extend(n for p, n in layout.pins[inst].items() if p in functions[layout.master[inst]])
    for inst, pins in layout.pins.items():
        d_net = pins.get("D")
        if d_net and inst in registers.values() and inst not in (irq_flop, capture) and inst not in rounded:
            if after.get(patched[inst].get("D")) != values.get(d_net):
                print(f"Error: the patch changes the next state of {plain(inst)}", file=sys.stderr)
                errors += 1
    if errors:
        sys.exit(1)
    print(f"patch check: {len(expected)} changed next-state functions follow A1, "
          f"{len(registers) - 2 - len(rounded & set(registers.values()))} other registers unchanged, "
          f"{PATTERNS} patterns")

    # ------------------------------------------------------------------
    # Plan, reach and list
    # ------------------------------------------------------------------

    os.makedirs(os.path.dirname(os.path.abspath(arguments.plan)), exist_ok=True)
    with open(arguments.plan, "w") as out:
        out.write("change\taction\tinstance\tpin\tnet\n")
        for step in plan.steps:
            out.write("\t".join(step) + "\n")

    with open(arguments.reach, "w") as out:
        out.write("change\tobject\tx_um\ty_um\tgroup\tdistance_um\n")
        for change_name, name, point, group_name, figure in reach:
            out.write(f"{change_name}\t{name}\t{point[0]:.2f}\t{point[1]:.2f}\t{group_name}\t{figure}\n")

    write_list(arguments, layout, groups, plan, reach)


def write_list(arguments, layout, groups, plan, reach):
    lines = []
    title = "Spare usage of revision A1"
    lines += [title, "=" * len(title), ""]
    # The layout's hash, not the commit, names the source, so that a rebuild
    # of the same layout gives the same list as the committed copy.
    with open(arguments.def_path, "rb") as handle:
        layout_hash = hashlib.sha256(handle.read()).hexdigest()[:16]
    lines += [f".. Generated by flow/spare_usage.py (make a1-spares) from {arguments.def_path} "
              f"(SHA-256 {layout_hash}); do not edit.", ""]
    lines += ["Revision A1 is made on A0's routed layout from its spare groups alone. "
              "The groups are chosen by distance, nearest first, with ties going to the lower group number. "
              "Every spare keeps its place, and only its connections change.", ""]

    section = 0
    for change, heading in (("rounding", "Rounding"), ("saturation", "Saturation flag")):
        section += 1
        entries = [u for u in plan.used if u["change"] == change]
        head = f"{section}. {heading}"
        lines += [head, "-" * len(head), ""]
        if change == "rounding":
            lines += ["Each rounding-carry NOR2 keeps its inputs and loses its output, and the spare NAND2 below "
                      "takes b and l and drives cin.", ""]
        else:
            repeaters = sum(1 for u in entries if u["role"] == "repeater")
            lines += [f"The status and mask flags are spare flops on clk_core. The energy unit's saturation net "
                      f"reaches the status logic through {repeaters} spare inverters, placed along a path around "
                      f"the macros.", ""]
        lines += ["The following table lists the spares of this change.", ""]
        rows = []
        for u in entries:
            x, y = layout.center(u["inst"])
            nets = ", ".join(f"{p}={plain(n)}" for p, n in u["connections"])
            rows.append([u["inst"], layout.master[u["inst"]], f"{x:.1f}", f"{y:.1f}", u["role"], nets])
        lines += table(["Spare", "Cell", "x (um)", "y (um)", "Role", "Nets"], rows)
        moves = [s for s in plan.steps if s[0] == change and not s[2].startswith("spare_")]
        if moves:
            lines += ["The cells of A0 below change one connection each.", ""]
            lines += table(["Instance", "Pin", "New net"],
                           [[plain(s[2]), s[3], "(open)" if s[4] == "-" else plain(s[4])] for s in moves])

    section += 1
    head = f"{section}. Gate count"
    lines += [head, "-" * len(head), ""]
    lines += [f"Each change may use at most {GATE_LIMIT} spare cells, which the following table counts.", ""]
    rows = []
    for change in ("rounding", "saturation"):
        entries = [u for u in plan.used if u["change"] == change]
        flops = sum(1 for u in entries if u["kind"] == "sdfrbpq")
        total = len(entries)
        verdict = "within" if total <= GATE_LIMIT else "over"
        rows.append([change, str(total - flops), str(flops), str(total), f"{verdict} {GATE_LIMIT}"])
    lines += table(["Change", "Gates", "Flops", "Cells", "Limit"], rows)

    section += 1
    head = f"{section}. Spares left"
    lines += [head, "-" * len(head), ""]
    lines += ["The spare cells that stay free after A1 are counted by region in the following table.", ""]
    rows = []
    totals = defaultdict(int)
    for region in REGIONS:
        members = [g for g in groups.values() if g.region == region]
        row = [REGION_LABEL[region], str(len(members))]
        for kind in KINDS:
            count = sum(g.free(kind) for g in members)
            totals[kind] += count
            row.append(str(count))
        rows.append(row)
    rows.append(["all", str(len(groups))] + [str(totals[k]) for k in KINDS])
    lines += table(["Region", "Groups"] + [KIND_LABEL[k] for k in KINDS], rows)

    used_total = len(plan.used)
    lines += [f"A1 uses {used_total} of the {sum(len(g.cells[k]) for g in groups.values() for k in KINDS) + used_total} "
              f"spare cells, ties aside.", ""]

    with open(arguments.list_path, "w") as out:
        out.write("\n".join(lines))


def table(header, rows):
    widths = [max(len(str(c)) for c in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    out += [rule, ""]
    return out


if __name__ == "__main__":
    main()
