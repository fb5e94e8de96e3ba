# ------------------------------------------------------------------
# spend.py : repair and hold cells of an F1 layout by stage
# ------------------------------------------------------------------

import argparse
import collections
import gzip
import os
import re
import sys

# Stage, the view before its repair and the view after it
STAGES = [
    ("3_1_global",    "3_1_placed.placement",        "3_1_global.placement"),
    ("3_place",       "3_3_scan.placement",          "3_place.placement"),
    ("5_1_cts",       "3_place.placement",           "5_1_cts.placement"),
    ("5_cts",         "5_1_cts.placement",           "5_cts.placement"),
    ("6_1_groute",    "5_cts.groute",                "6_1_groute.groute"),
    ("6_route/final", "6_1_groute.6_route_repair",   "final.final"),
]

# The flow's own tables of setup and hold per corner, by log and row
LOG_ROWS = {
    "repair.log":       ["tree", "setup", "hold", "legal"],
    "route_global.log": ["groute", "repaired"],
    "route.log":        ["routed", "route"],
    "finish.log":       ["final"],
}
LOG_UTILIZATION = {
    "3_place": "legalize.log",
    "5_cts": "repair.log",
    "6_1_groute": "route_global.log",
    "6_route/final": "finish.log",
}

# Kinds by instance name, first match wins, then by master
NAME_KINDS = [
    ("spare cells",        r"^spare_\d+_"),
    ("clock tree",         r"^(clkbuf_|clkload|delaybuf|sram_clock_|clock_split_)"),
    ("reset and scan-enable trees", r"^(reset_tree_|scan_tree_)"),
    ("hold buffers",       r"^hold\d+$"),
    ("port buffers",       r"^(input|output)\d+$"),
    ("setup repair",       r"^(rebuffer|split|clone|gate_clone)\d+$"),
    ("slew and load repair", r"^(fanout|load_slew|max_cap|max_length|wire)\d+$"),
    ("antenna diodes",     r"^ANTENNA"),
]
KIND_ORDER = ["synthesized logic", "flops", "clock gates", "setup repair", "slew and load repair",
              "hold buffers", "clock tree", "reset and scan-enable trees", "spare cells", "port buffers",
              "tie cells", "antenna diodes"]
REPAIR_KINDS = ("setup repair", "slew and load repair")
CLOCK_GATES = ("sg13g2_lgcp_1", "sg13g2_slgcp_1")

HOLD_CLASSES = ["SRAM input", "scan in (SCD)", "scan enable (SCE)", "flop D", "clock-gate enable",
                "output port", "other"]


def fail(message):
    sys.exit(f"spend: {message}")


def plain(name):
    return name.replace("\\", "")


def kind_of(name, master):
    base = name.rsplit("/", 1)[-1]
    for kind, pattern in NAME_KINDS:
        if re.match(pattern, base):
            return kind
    if master.startswith("RM_IHPSG13_"):
        return "macros"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if master in CLOCK_GATES:
        return "clock gates"
    if re.match(r"^sg13g2_s?df", master):
        return "flops"
    return "synthesized logic"


# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

# An endpoint's group is its register bus with the generate indices of its
# module collapsed, lanes kept apart; a macro's is its wrapper.
def module_path(levels):
    return [level if level.startswith("g_lane") else re.sub(r"\[\d+\]", "[*]", level) for level in levels]


def register_group(name, master):
    if name.startswith("spare_"):
        return "spare cells"
    levels = name.split(".")
    if master.startswith("RM_IHPSG13_"):
        return ".".join(module_path(levels[:-1])) + " (SRAM)"
    bus = re.sub(r"(\[\d+\])?\$.*$|\[\d+\]$", "", levels[-1])
    if re.match(r"^_\d+_$", bus):
        bus = "(unnamed)"
    return ".".join(module_path(levels[:-1]) + [bus])


def port_group(port):
    return "port " + re.sub(r"\[\d+\]$", "", port)


def unit_of(group):
    if group.startswith("port ") or group in ("spare cells", "no endpoint"):
        return group
    return group.split(" ")[0].rsplit(".", 1)[0] or "top level"


# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

def read_rows(path, fields):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    rows = []
    try:
        with gzip.open(path, "rt") as handle:
            for line in handle:
                parts = line.rstrip("\n").split("\t")
                if parts[0] == "end":
                    if len(parts) != 2 or parts[1] != str(len(rows)):
                        fail(f"{path} holds {len(rows)} rows against its count line {line.strip()!r}")
                    return rows
                if len(parts) != fields:
                    fail(f"{path}: cannot parse {line.strip()!r}")
                rows.append(parts)
    except (OSError, EOFError) as error:
        fail(f"{path}: {error}")
    fail(f"{path} has no count line, so its run stopped early")


def number(text, path):
    if text == "INF":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: {text!r} is no number")


class View:
    def __init__(self, folder, tag):
        self.tag = tag
        base = os.path.join(folder, tag)
        self.summary = {}
        if not os.path.isfile(base + ".summary"):
            fail(f"missing {base}.summary")
        with open(base + ".summary") as handle:
            for line in handle:
                words = line.split()
                self.summary[words[0]] = words[1:]
        for key, count in (("utilization", 3), ("setup", 2), ("hold", 2)):
            if len(self.summary.get(key, [])) != count:
                fail(f"{base}.summary: no {key} line with {count} figures")
        self.utilization = 100.0 * number(self.summary["utilization"][2], base)
        self.setup = [number(text, base) for text in self.summary["setup"]]
        self.hold = [number(text, base) for text in self.summary["hold"]]

        self.cells = {}
        for name, master, area, x, y in read_rows(base + ".cells.tsv.gz", 5):
            self.cells[plain(name)] = (master, number(area, base), number(x, base), number(y, base))
        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.kept = set()
        for inst, pin, net, direction, kept in read_rows(base + ".pins.tsv.gz", 5):
            inst = plain(inst)
            pin = plain(pin)
            if kept == "1":
                self.kept.add(net)
            if inst == "PORT":
                if direction == "OUTPUT":
                    self.loads[net].append((inst, pin))
                else:
                    self.driver[net] = (inst, pin)
            elif direction == "OUTPUT":
                self.driver[net] = (inst, pin)
                self.outputs[inst].append(net)
            else:
                self.loads[net].append((inst, pin))
                self.inputs[inst].append((pin, net))
        self.slack = {}
        for pin, setup, hold in read_rows(base + ".slack.tsv.gz", 3):
            self.slack[plain(pin)] = (number(setup, base), number(hold, base))
        self._groups = None

    def kind(self, name):
        return kind_of(name, self.cells[name][0])

    def area(self, name):
        return self.cells[name][1]

    def readers(self, name):
        for net in self.outputs.get(name, []):
            yield from self.loads.get(net, [])

    # Cells with a register, macro or clock gate of their own take its
    # group; any other takes the group that most of its readers have.
    def groups(self):
        if self._groups is not None:
            return self._groups
        groups = {}
        for name, (master, _, _, _) in self.cells.items():
            kind = kind_of(name, master)
            if kind in ("flops", "macros", "clock gates") or name.startswith("spare_"):
                groups[name] = register_group(name, master)
        for start in self.cells:
            if start in groups:
                continue
            stack = [(start, False)]
            open_cells = set()
            while stack:
                name, expanded = stack.pop()
                if name in groups:
                    continue
                if not expanded:
                    stack.append((name, True))
                    open_cells.add(name)
                    for inst, _ in self.readers(name):
                        if inst != "PORT" and inst not in groups and inst not in open_cells:
                            stack.append((inst, False))
                    continue
                votes = collections.Counter()
                for inst, pin in self.readers(name):
                    if inst == "PORT":
                        votes[port_group(pin)] += 1
                    elif inst in groups:
                        votes[groups[inst]] += 1
                groups[name] = votes.most_common(1)[0][0] if votes else "no endpoint"
        self._groups = groups
        return groups

    def endpoint_group(self, pin):
        if "/" not in pin:
            return port_group(pin)
        inst = pin.rsplit("/", 1)[0]
        if inst not in self.cells:
            fail(f"{self.tag}: endpoint {pin} has no cell")
        return register_group(inst, self.cells[inst][0])

    def worst_by_group(self):
        worst = {}
        for pin, (setup, _) in self.slack.items():
            if setup is None:
                continue
            group = self.endpoint_group(pin)
            worst[group] = min(worst.get(group, setup), setup)
        return worst


# ------------------------------------------------------------------
# Logs
# ------------------------------------------------------------------

def read_log(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        fail(f"missing log {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def log_tables(folder):
    rows = {}
    pattern = re.compile(r"^(\w+)\s+(slow|fast)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s*$")
    for log, names in LOG_ROWS.items():
        for line in read_log(folder, log):
            words = line.split()
            if len(words) < 2 or words[0] not in names or words[1] not in ("slow", "fast"):
                continue
            match = pattern.match(line)
            if not match:
                fail(f"{log}: cannot parse {line!r}")
            rows[(match[1], match[2])] = [float(match[i]) for i in range(3, 7)]
        for name in names:
            for corner in ("slow", "fast"):
                if (name, corner) not in rows:
                    fail(f"{log}: no row {name} {corner} in its setup and hold table")
    return rows


def log_utilization(folder, log):
    found = None
    for line in read_log(folder, log):
        if line.startswith("utilization "):
            match = re.match(r"^utilization (\d+\.\d)% \((\d+) um2 of (\d+) um2\)", line)
            if not match:
                fail(f"{log}: cannot parse {line!r}")
            found = float(match[1])
    if found is None:
        fail(f"{log}: no utilization line")
    return found


def log_line(folder, log, pattern):
    for line in read_log(folder, log):
        if re.match(pattern, line):
            return line
    fail(f"{log}: no line matching {pattern!r}")


def scan_order(folder):
    path = os.path.join(folder, "scan_chains.tsv")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    order = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 4:
                fail(f"{path}: cannot parse {line.strip()!r}")
            order[plain(parts[3])] = (parts[0], int(parts[2]))
    return order


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def slack_text(value):
    return "-" if value is None else f"{value:+.3f}"


def cell_table(views, out):
    out.append("1. Cells by kind after each stage (count, then area in um2)")
    out.append("")
    header = f"{'kind':<30}" + "".join(f"{stage:>15}" for stage, _, _ in STAGES)
    for figure in ("count", "area"):
        out.append(header)
        for kind in KIND_ORDER + ["total"]:
            line = f"{kind:<30}"
            for _, _, after in STAGES:
                view = views[after]
                names = [name for name in view.cells if kind == "total" and view.kind(name) != "macros"
                         or view.kind(name) == kind]
                value = len(names) if figure == "count" else sum(view.area(name) for name in names)
                line += f"{value:>15,.0f}"
            out.append(line)
        out.append("")
    out.append(f"{'utilization %':<30}" + "".join(f"{views[after].utilization:>15.1f}" for _, _, after in STAGES))


def stage_changes(before, after):
    new = [name for name in after.cells if name not in before.cells]
    removed = [name for name in before.cells if name not in after.cells]
    resized = [name for name in after.cells if name in before.cells and after.cells[name][0] != before.cells[name][0]]
    return new, removed, resized


def change_table(views, folder, out):
    logs = log_tables(folder)
    log_rows = {"5_cts": ("tree", "legal"), "6_1_groute": ("groute", "repaired"), "6_route/final": ("routed", "final")}
    out.append("2. Repair by stage")
    out.append("")
    out.append(f"{'stage':<14}{'added':>8}{'um2':>10}{'removed':>9}{'um2':>10}{'up':>7}{'um2':>9}{'down':>7}{'um2':>9}"
               f"{'hold':>6}{'um2':>8}{'net um2':>10}{'util %':>8}{'WNS':>9}{'TNS':>10}{'WNS':>9}{'TNS':>10}")
    out.append(f"{'':<14}{'repair buffers':>18}{'':>19}{'resized':>16}{'':>16}{'hold buffers':>14}{'':>18}"
               f"{'setup before':>19}{'setup after':>19}")
    details = []
    for stage, before_tag, after_tag in STAGES:
        before = views[before_tag]
        after = views[after_tag]
        new, removed, resized = stage_changes(before, after)
        added = [name for name in new if after.kind(name) in REPAIR_KINDS]
        gone = [name for name in removed if before.kind(name) in REPAIR_KINDS]
        holds = [name for name in new if after.kind(name) == "hold buffers"]
        up = [name for name in resized if after.area(name) > before.area(name)]
        down = [name for name in resized if after.area(name) <= before.area(name)]
        area = lambda view, names: sum(view.area(name) for name in names)
        delta = lambda names: sum(after.area(name) - before.area(name) for name in names)
        net = sum(after.area(name) for name in after.cells if after.kind(name) != "macros") - \
            sum(before.area(name) for name in before.cells if before.kind(name) != "macros")
        out.append(f"{stage:<14}{len(added):>8}{area(after, added):>10.0f}{len(gone):>9}{area(before, gone):>10.0f}"
                   f"{len(up):>7}{delta(up):>9.0f}{len(down):>7}{delta(down):>9.0f}{len(holds):>6}"
                   f"{area(after, holds):>8.0f}{net:>10.0f}{after.utilization:>8.1f}"
                   f"{before.setup[0]:>+9.3f}{before.setup[1]:>10.3f}{after.setup[0]:>+9.3f}{after.setup[1]:>10.3f}")
        details.append((stage, before, after, new, removed, resized, added, gone))
    out.append("")
    out.append("Setup and hold per corner by the flow's own tables (log rows before and after the stage's repair)")
    out.append(f"{'stage':<14}{'row':<10}{'corner':<8}{'setup wns':>10}{'setup tns':>11}{'hold wns':>10}{'hold tns':>10}")
    for stage, rows in log_rows.items():
        for row in rows:
            for corner in ("slow", "fast"):
                figures = logs[(row, corner)]
                out.append(f"{stage:<14}{row:<10}{corner:<8}" + "".join(f"{value:>10.3f} " for value in figures))
    out.append("")
    out.append("Utilization by the flow's own logs against this report")
    for stage, log in LOG_UTILIZATION.items():
        after = dict((name, views[after_tag]) for name, _, after_tag in STAGES)[stage]
        out.append(f"{stage:<14}{log:<18}{log_utilization(folder, log):>6.1f}%{after.utilization:>8.1f}%")
    out.append("")

    # Kinds added and removed by each stage
    out.append("Cells added and removed by kind (count)")
    out.append(f"{'kind':<30}" + "".join(f"{stage:>15}" for stage, _, _ in STAGES))
    for kind in KIND_ORDER:
        line = f"{kind:<30}"
        for stage, before, after, new, removed, _, _, _ in details:
            plus = sum(1 for name in new if after.kind(name) == kind)
            minus = sum(1 for name in removed if before.kind(name) == kind)
            line += f"{f'+{plus}/-{minus}':>15}"
        out.append(line)
    out.append("")

    units = collections.defaultdict(lambda: collections.Counter())
    for stage, before, after, new, removed, resized, added, gone in details:
        groups = after.groups()
        old_groups = before.groups()
        spent = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
        for name in added:
            spent[groups[name]][0] += 1
            spent[groups[name]][1] += after.area(name)
        for name in resized:
            spent[groups[name]][2] += 1
            spent[groups[name]][3] += after.area(name) - before.area(name)
        for name in gone:
            spent[old_groups[name]][4] += 1
            spent[old_groups[name]][5] += before.area(name)
        for group, figures in spent.items():
            units[unit_of(group)][stage] += figures[1] + figures[3] - figures[5]
        worst_before = before.worst_by_group()
        worst_after = after.worst_by_group()
        ranked = sorted(spent.items(), key=lambda item: -(item[1][1] + item[1][3]))[:10]
        out.append(f"Stage {stage}: the ten groups that took the most area (added repair buffers and resizing)")
        out.append(f"{'group':<58}{'added':>7}{'um2':>8}{'resized':>8}{'um2':>8}{'removed':>8}{'um2':>8}"
                   f"{'before':>9}{'after':>9}")
        for group, figures in ranked:
            out.append(f"{group[:57]:<58}{figures[0]:>7}{figures[1]:>8.0f}{figures[2]:>8}{figures[3]:>8.0f}"
                       f"{figures[4]:>8}{figures[5]:>8.0f}{slack_text(worst_before.get(group)):>9}"
                       f"{slack_text(worst_after.get(group)):>9}")
        total = [sum(figures[i] for figures in spent.values()) for i in range(6)]
        out.append(f"{'all groups':<58}{total[0]:>7}{total[1]:>8.0f}{total[2]:>8}{total[3]:>8.0f}"
                   f"{total[4]:>8}{total[5]:>8.0f}")
        out.append("")

    out.append("Net repair area by unit and stage (added plus resized less removed, um2)")
    out.append(f"{'unit':<44}" + "".join(f"{stage:>14}" for stage, _, _ in STAGES) + f"{'total':>10}")
    ranked = sorted(units.items(), key=lambda item: -sum(item[1].values()))
    for unit, figures in ranked[:15]:
        out.append(f"{unit[:43]:<44}" + "".join(f"{figures[stage]:>14.0f}" for stage, _, _ in STAGES)
                   + f"{sum(figures.values()):>10.0f}")
    out.append("")


# ------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------

def macro_role(name):
    levels = name.split(".")
    wrapper = levels[-2] if len(levels) > 1 else name
    side = re.match(r"^bank_([ab])$", wrapper)
    if side:
        lane = re.search(r"g_lane\[(\d+)\]", name)
        if not lane:
            fail(f"no lane for bank {name}")
        return f"bank{2 * int(lane[1]) + (side[1] == 'b')}"
    return wrapper


def pin_class(view, inst, pin):
    if inst == "PORT":
        return "output port", None
    master = view.cells[inst][0]
    if master.startswith("RM_IHPSG13_"):
        return "SRAM input", macro_role(inst)
    if master in CLOCK_GATES and pin == "GATE":
        return "clock-gate enable", None
    if re.match(r"^sg13g2_s?df", master):
        return {"SCD": "scan in (SCD)", "SCE": "scan enable (SCE)", "D": "flop D"}.get(pin, "other"), None
    return "other", None


def is_repeater(master):
    return re.match(r"^sg13g2_(buf|inv|dlygate|dlyb)", master) is not None


# Each hold buffer takes the class of the pins that its chain of hold
# buffers ends on. A chain before a scan-in pin sits on a scan connection
# when the net behind it comes from a register output through repeaters
# alone.
def hold_chains(view, names, order):
    classes = collections.Counter()
    areas = collections.Counter()
    macros = collections.Counter()
    scan = collections.Counter()
    for name in names:
        ends = []
        stack = [name]
        seen = {name}
        while stack:
            current = stack.pop()
            for inst, pin in view.readers(current):
                if inst != "PORT" and view.kind(inst) == "hold buffers":
                    if inst not in seen:
                        seen.add(inst)
                        stack.append(inst)
                else:
                    ends.append((inst, pin))
        found = collections.Counter(pin_class(view, inst, pin) for inst, pin in ends)
        if not found:
            found[("other", None)] = 1
        (kind, macro), _ = sorted(found.items(), key=lambda item: (-item[1], HOLD_CLASSES.index(item[0][0])))[0]
        classes[kind] += 1
        areas[kind] += view.area(name)
        if macro:
            macros[macro] += 1
        if kind != "scan in (SCD)":
            continue
        # Back to the register behind the chain
        current = name
        while True:
            net = [net for pin, net in view.inputs[current]][0]
            source, source_pin = view.driver.get(net, (None, None))
            if source is None or source == "PORT":
                break
            master = view.cells[source][0]
            if re.match(r"^sg13g2_s?df", master):
                break
            if not is_repeater(master) or len(view.inputs[source]) != 1:
                source = None
                break
            current = source
        ends_scd = [inst for inst, pin in ends if pin == "SCD"]
        if source and source != "PORT" and re.match(r"^sg13g2_s?df", view.cells[source][0]):
            adjacent = any(source in order and inst in order and order[source][0] == order[inst][0]
                           and order[inst][1] == order[source][1] + 1 for inst in ends_scd)
            scan["next flop in chain" if adjacent else "other flop"] += 1
        else:
            scan["logic or port"] += 1
    return classes, areas, macros, scan


def hold_table(views, folder, out):
    order = scan_order(folder)
    out.append("3. Hold buffers by the pins they delay, added by each stage (count, then area in um2)")
    out.append("")
    header = f"{'class':<22}" + "".join(f"{stage:>15}" for stage, _, _ in STAGES) + f"{'at final':>10}"
    results = []
    for stage, before_tag, after_tag in STAGES:
        before = views[before_tag]
        after = views[after_tag]
        new, _, _ = stage_changes(before, after)
        holds = [name for name in new if after.kind(name) == "hold buffers"]
        results.append(hold_chains(after, holds, order))
    final = views["final.final"]
    final_result = hold_chains(final, [name for name in final.cells if final.kind(name) == "hold buffers"], order)
    for index, title in ((0, "count"), (1, "area")):
        out.append(header)
        for kind in HOLD_CLASSES + ["total"]:
            values = [sum(figures.values()) if kind == "total" else figures[kind]
                      for figures in [result[index] for result in results] + [final_result[index]]]
            out.append(f"{kind:<22}" + "".join(f"{value:>15,.0f}" for value in values[:-1]) + f"{values[-1]:>10,.0f}")
        out.append("")
    out.append("Hold buffers on SRAM inputs by macro")
    macros = sorted(set().union(*[result[2] for result in results], final_result[2]))
    out.append(header)
    for macro in macros:
        line = f"{macro:<22}" + "".join(f"{result[2][macro]:>15}" for result in results) + f"{final_result[2][macro]:>10}"
        out.append(line)
    out.append("")
    out.append("Hold buffers before scan-in pins by what drives the net they delay")
    kinds = sorted(set().union(*[result[3] for result in results], final_result[3]))
    out.append(header)
    for kind in kinds:
        line = f"{kind:<22}" + "".join(f"{result[3][kind]:>15}" for result in results) + f"{final_result[3][kind]:>10}"
        out.append(line)
    out.append("")

    # Worst hold endpoints of the routed layout by class
    worst = {}
    for pin, (_, hold) in final.slack.items():
        if hold is None:
            continue
        if "/" in pin:
            inst, name = pin.rsplit("/", 1)
            kind, _ = pin_class(final, inst, name)
        else:
            kind = "output port"
        if kind not in worst or hold < worst[kind][0]:
            worst[kind] = (hold, pin)
    out.append("Worst hold slack of the routed layout by endpoint class (fast corner, func)")
    for kind in HOLD_CLASSES:
        if kind in worst:
            out.append(f"{kind:<22}{worst[kind][0]:>+9.3f}  {worst[kind][1]}")
    out.append("")


# ------------------------------------------------------------------
# Worst hold paths
# ------------------------------------------------------------------

def path_section(views, folder, out):
    order = scan_order(folder)
    final = views["final.final"]
    out.append("4. Worst hold path of the routed layout at the fast corner")
    out.append("")
    # The first layout's stages name the moved registers and the kept nets;
    # the second layout's name the output registers' port branches
    out.append(log_line(folder, "place.log", r"^(output registers beside their pins: \d+ moved|port branches \(place\): \d+ outputs)"))
    out.append(log_line(folder, "cts.log", r"^(output paths: \d+ nets|port branches \(cts\): \d+ outputs)"))
    out.append("")
    for mode in ("func", "shift"):
        path = os.path.join(args.views, f"final.final.{mode}.paths.txt")
        if not os.path.isfile(path):
            fail(f"missing {path}")
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not lines or not re.match(r"^worst hold \w+ \S+ -> \S+ slack -?\d+\.\d+$", lines[0]) or lines[-1] != "end":
            fail(f"{path}: cannot parse its first or last line")
        points = [line.split()[1] for line in lines if line.startswith("point ")]
        net = [line.split() for line in lines if line.startswith("net ")]
        loads = [line.split() for line in lines if line.startswith("load ")]
        if len(points) < 2 or len(net) != 1:
            fail(f"{path}: no path points or no start net")
        start = points[0].rsplit("/", 1)[0]
        # A path may end at an output port, which has no pin name
        end, end_pin = points[-1].rsplit("/", 1) if "/" in points[-1] else (points[-1], "port")
        cells = [point.rsplit("/", 1)[0] for point in points[1:-1]]
        out.append(f"mode {mode}: {lines[0][len('worst hold ' + mode) + 1:]}")
        out.append(f"  pins: {' -> '.join(points)}")
        if end_pin == "SCD":
            verdict = "scan connection (scan-in pin SCD)"
        elif end_pin == "SCE":
            verdict = "scan-enable path"
        elif end_pin == "port":
            verdict = "output port"
        else:
            verdict = "functional path"
        out.append(f"  endpoint pin {end_pin}: {verdict}, {len(cells)} cells between the registers")
        if start in final.cells and end in final.cells:
            x0, y0 = final.cells[start][2:]
            x1, y1 = final.cells[end][2:]
            out.append(f"  start at ({x0:.1f}, {y0:.1f}) um, end at ({x1:.1f}, {y1:.1f}) um, "
                       f"{abs(x1 - x0) + abs(y1 - y0):.1f} um apart")
        if start in order and end in order:
            out.append(f"  scan order: chain {order[start][0]} position {order[start][1]} -> "
                       f"chain {order[end][0]} position {order[end][1]}")
        out.append(f"  net {net[0][1]} from the start pin, kept from repair: {'yes' if net[0][3] == '1' else 'no'}, "
                   f"loads: {', '.join(load[1] for load in loads if load[2] != 'OUTPUT')}")
        clock_lines = [line for line in lines if re.search(r"/CLK \(", line)]
        for label, cell in (("launch", start), ("capture", end)):
            times = [re.search(r"(-?\d+\.\d+) [\^v] \S+/CLK \(", line) for line in clock_lines if f"{cell}/CLK (" in line]
            if times and times[0]:
                out.append(f"  {label} clock at {cell}/CLK: {times[0][1]} ns")
        out.append("")
        out.append("  " + "\n  ".join(line for line in lines[1:] if not re.match(r"^(point|net|load|end)( |$)", line)).rstrip())
        out.append("")


parser = argparse.ArgumentParser()
parser.add_argument("--flow", required=True)
parser.add_argument("--views", required=True)
args = parser.parse_args()

tags = sorted({tag for _, before, after in STAGES for tag in (before, after)})
views = {tag: View(args.views, tag + ".func") for tag in tags}
out = [f"Repair and hold cells of the layout in {args.flow}", ""]
cell_table(views, out)
out.append("")
change_table(views, args.flow, out)
hold_table(views, args.flow, out)
path_section(views, args.flow, out)
print("\n".join(out))
