# ------------------------------------------------------------------
# views_check.py : hand-off view files against each other
# ------------------------------------------------------------------

import os
import re
import sys
from collections import Counter

import klayout.db as db

views_dir = os.environ.get("VIEWS_OUT", "build/views/a0")
revision = os.environ.get("VIEWS_REVISION", "a0")
work_dir = os.path.join(views_dir, "work")
flow_dir = os.path.dirname(os.path.abspath(__file__))
constraints_dir = os.path.join(os.path.dirname(flow_dir), "constraints")

corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
main_corner = corners[0]
modes = ["func", "shift"]

failures = 0


def verdict(passed, text, faults=()):
    global failures
    faults = list(faults)
    if faults:
        text += ": " + ", ".join(str(fault) for fault in faults[:5])
        if len(faults) > 5:
            text += f" and {len(faults) - 5} more"
    print(("PASS " if passed else "FAIL ") + text)
    if not passed:
        failures += 1


def path_of(name):
    return os.path.join(views_dir, name)


def read_or_fail(path):
    if not os.path.isfile(path):
        verdict(False, f"{path} is missing")
        return None
    with open(path) as handle:
        return handle.read()


def finish():
    print(f"views check {revision}: " + (f"{failures} failed" if failures else "all passed"))
    sys.exit(1 if failures else 0)


# ------------------------------------------------------------------
# Sessions of the database and constraints checks
# ------------------------------------------------------------------

# A session that stopped before its last line counts as a failure.
def session(name):
    text = read_or_fail(os.path.join(work_dir, f"check_{name}.log"))
    if text is None:
        return None
    status = re.search(r"^exit (\d+)\s*\Z", text, re.M)
    if "views check: done" not in text or status is None:
        verdict(False, f"check session {name} did not finish (see work/check_{name}.log)")
        return None
    return text, int(status[1])


# A mode's constraints as signed off, with the files that they source
# from beside them inlined, since a speed grade's file sets its periods and
# leaves the rest to A0's files
def constraints_text(path, depth=0):
    text = read_or_fail(path) or ""
    if depth > 4:
        return text

    def inline(match):
        return constraints_text(os.path.join(os.path.dirname(path), *match[1].split()), depth + 1)

    return re.sub(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+([^]]+)\]\s*$", inline, text, flags=re.M)


result = session("layout")
if result:
    text, status = result
    for line in text.splitlines():
        if line.startswith(("PASS ", "FAIL ")):
            print(line)
        elif line.startswith("note:"):
            print(line)
    if status != 0 and "\nFAIL " not in "\n" + text:
        verdict(False, f"check session layout ended with status {status}")
    failures += ("\n" + text).count("\nFAIL ")

for mode in modes:
    result = session(mode)
    if not result:
        continue
    text, status = result
    read_lines = text.split("constraints read: begin", 1)[-1].split("constraints read: end", 1)[0]
    messages = [line.strip() for line in read_lines.splitlines() if re.search(r"warning|error", line, re.I)]
    verdict(status == 0 and "constraints read: end" in text and not messages,
            f"rscp_{mode}.sdc reads clean in a fresh session ({len(messages)} warnings or errors)", messages)

    source = constraints_text(os.environ.get(f"VIEWS_SDC_{mode}", os.path.join(constraints_dir, f"rscp_{mode}.sdc")))
    wanted = {}
    for clock, variable in (("clk_core", "core_period"), ("clk_fabric", "fabric_period")):
        match = re.search(rf"^set\s+{variable}\s+(\S+)", source, re.M)
        if match:
            wanted[clock] = float(match[1])
    found = {name: float(period) for name, period in re.findall(r"^clock (\S+) period (\S+)", text, re.M)}
    verdict(found.keys() == wanted.keys() and all(abs(found[clock] - wanted[clock]) < 1e-4 for clock in wanted),
            f"rscp_{mode}.sdc clocks " + ", ".join(f"{clock} {period:g} ns" for clock, period in sorted(found.items())))

    pattern = rf"^constraints {mode} at \S+: setup wns (\S+)  hold wns (\S+)"
    read_back = re.search(pattern, text, re.M)
    written = re.search(pattern, read_or_fail(os.path.join(work_dir, f"{mode}.log")) or "", re.M)
    same = bool(read_back and written) and all(
        abs(float(read_back[index]) - float(written[index])) < 0.0005 for index in (1, 2))
    verdict(same, f"rscp_{mode}.sdc alone gives the slack of the signed-off constraints (setup, hold: "
            + (f"{read_back[1]} {read_back[2]} ns read back, {written[1]} {written[2]} ns written)" if read_back and written
               else "not found)"))

# ------------------------------------------------------------------
# Constraints read no other file
# ------------------------------------------------------------------

file_commands = r"source|read_\w+|open|exec|load|package|glob|file|include|cd"
for mode in modes:
    text = read_or_fail(path_of(f"rscp_{mode}.sdc"))
    if text is None:
        continue
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        if re.search(rf"(^|[\[;{{]\s*)({file_commands})\b", line.strip()):
            found.append(f"line {number}: {line.strip()[:60]}")
    verdict(not found, f"rscp_{mode}.sdc reads no other file", found)

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "").strip()


netlist = read_or_fail(path_of("rscp.v"))
if netlist is None:
    finish()
header = netlist[:netlist.index(";") + 1]
ports = []
for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", netlist, re.M):
    if msb:
        low, high = sorted((int(msb), int(lsb)))
        ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
    else:
        ports.append(name)

connections = Counter(ports)
instances = {}
for master, instance, body in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", netlist, re.M | re.S):
    if master in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
        pins[pin] = plain(net)
        connections[plain(net)] += 1
    instances[plain(instance)] = (master, pins)
for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", netlist, re.M):
    connections[plain(left)] += 1
    connections[plain(right)] += 1
routed_nets = {net for net, count in connections.items() if count >= 2 and not re.match(r"\d+'", net)}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# Every corner covers exactly the nets of the netlist that join two or
# more pins, and its capacitance unit follows the corner.
spef_nets = {}
capacitance_units = {}
for corner in corners:
    path = path_of(f"rscp_{corner}.spef")
    if not os.path.isfile(path):
        verdict(False, f"{path} is missing")
        continue
    names = {}
    nets = set()
    with open(path) as handle:
        section = ""
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                capacitance_units[corner] = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*D_NET"):
                section = "nets"
                name = line.split()[1]
                nets.add(plain(names.get(name, name)))
            elif section == "map" and line.startswith("*") and not line.startswith("*PORTS"):
                fields = line.split(None, 1)
                if len(fields) == 2:
                    names[fields[0]] = fields[1].strip()
    spef_nets[corner] = nets
    unknown = sorted(nets - set(connections))
    missing = sorted(routed_nets - nets)
    verdict(not unknown and not missing,
            f"rscp_{corner}.spef: {len(nets)} nets, {len(routed_nets)} netlist nets of two or more pins"
            + (f", {len(unknown)} unknown, {len(missing)} missing" if unknown or missing else ""),
            unknown[:3] + missing[:3])

if len(capacitance_units) == len(corners):
    units = [capacitance_units[corner] for corner in corners]
    verdict(units[0] > units[1] > units[2],
            "capacitance scale falls from slow to typical to fast (" + ", ".join(f"{unit:g}" for unit in units) + " pF)")

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

lef = read_or_fail(path_of("rscp.lef"))
if lef is None:
    finish()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", lef, re.M)
die_width, die_height = float(size[1]), float(size[2])

lef_shapes = {}
for block, body in [(match[1], match[2]) for match in re.finditer(r"^\s*(PIN\s+\S+|OBS)\s*$(.*?)^\s*END\b", lef, re.M | re.S)]:
    layer = None
    for line in body.splitlines():
        fields = line.replace(";", " ").split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif fields[:1] == ["RECT"]:
            lef_shapes.setdefault(layer, []).append(tuple(float(value) for value in fields[1:5]))

layout = db.Layout()
gds_path = path_of("rscp.gds")
if not os.path.isfile(gds_path):
    verdict(False, f"{gds_path} is missing")
    finish()
layout.read(gds_path)
dbu = layout.dbu


def to_box(rect):
    return db.DBox(*rect).to_itype(dbu)


def lef_region(layer):
    region = db.Region()
    for rect in lef_shapes.get(layer, []):
        region.insert(to_box(rect))
    return region.merged()


# ------------------------------------------------------------------
# GDS against the outline
# ------------------------------------------------------------------

tops = [cell.name for cell in layout.top_cells()]
verdict(tops == ["rscp"], f"GDS top cell {', '.join(tops)}")

# The layout may reach beyond the outline by half a rail or a strap end,
# but never further than the abstract's own shapes show the chip.
reach = 0.0
for rects in lef_shapes.values():
    for left, bottom, right, top_edge in rects:
        reach = max(reach, -left, -bottom, right - die_width, top_edge - die_height)
top = layout.cell("rscp") or layout.top_cell()
bbox = top.dbbox()
overhang = max(-bbox.left, -bbox.bottom, bbox.right - die_width, bbox.top - die_height)
verdict(overhang <= reach + 0.0005,
        f"GDS box ({bbox.left:.3f} {bbox.bottom:.3f} {bbox.right:.3f} {bbox.top:.3f}) reaches {overhang:.3f} um "
        f"beyond the outline {die_width} x {die_height} um, the abstract {reach:.3f} um")
for index in layout.layer_indexes():
    box = top.dbbox_per_layer(index)
    if box.empty():
        continue
    sides = (-box.left, box.right - die_width, -box.bottom, box.top - die_height)
    if max(sides) > 0.0005:
        info = layout.get_info(index)
        print(f"note: GDS layer {info.layer}/{info.datatype} reaches beyond the outline by "
              + " ".join(f"{side} {max(value, 0.0) + 0.0:.3f}" for side, value in zip(("west", "east", "south", "north"), sides)) + " um")

# ------------------------------------------------------------------
# Keep-out and obstructions against the GDS
# ------------------------------------------------------------------

settings = {}
with open(os.path.join(flow_dir, "settings.tcl")) as handle:
    for line in handle:
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match[1]] = match[2]
        match = re.match(r"\s*set\s+(\w+)\s+\{([^}]*)\}", line)
        if match:
            settings[match[1]] = match[2].split()
keepout_size = float(settings["keepout_size"])
keepout_x = round((float(settings["keepout_x_fraction"]) * die_width - keepout_size / 2) / 0.005) * 0.005
keepout_y = round((float(settings["keepout_y_fraction"]) * die_height - keepout_size / 2) / 0.005) * 0.005
keepout = db.DBox(keepout_x, keepout_y, keepout_x + keepout_size, keepout_y + keepout_size)
keepout_layers = settings["keepout_layers"]

numbers = {"Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Metal2": 10, "Metal3": 30,
           "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}


def gds_region(layer, area, datatypes=(0, 2)):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == numbers[layer] and info.datatype in datatypes:
            region.insert(db.RecursiveShapeIterator(layout, top, index, area, True))
    return region & (area if isinstance(area, db.Region) else db.Region(area))


# Device layers and the keep-out's metals, any datatype, inside its edges
inside = to_box((keepout.left + 0.001, keepout.bottom + 0.001, keepout.right - 0.001, keepout.top - 0.001))
found = {}
for layer in ["Activ", "GatPoly", "Cont"] + keepout_layers:
    count = gds_region(layer, inside, datatypes=range(256)).count()
    if count:
        found[layer] = count
verdict(not found, f"keep-out ({keepout.left:.1f} {keepout.bottom:.1f} {keepout.right:.1f} {keepout.top:.1f}) "
        f"holds no device or {'/'.join(keepout_layers)} shape in the GDS", [f"{layer} {count}" for layer, count in found.items()])

# Metal1 to Metal5 are closed inside the edge band, the keep-out's layers
# are open over it, and every GDS shape outside the closed part lies
# under an obstruction or a pin of its layer.
die = to_box((0, 0, die_width, die_height))
band = float(re.search(r"^set edge_band\s+(\S+)", open(os.path.join(flow_dir, "views.tcl")).read(), re.M)[1])
closed = db.Region(to_box((band, band, die_width - band, die_height - band)))
edges = db.Region(die) - closed
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]:
    cover = lef_region(layer)
    wanted = closed - db.Region(to_box((keepout.left, keepout.bottom, keepout.right, keepout.top))) \
        if layer in keepout_layers else closed
    if layer != "TopMetal1":
        open_area = (wanted - cover).area() * dbu * dbu
        verdict(open_area == 0, f"{layer} closed inside {band:g} um of the edges"
                + (", open over the keep-out" if layer in keepout_layers else "")
                + (f" ({open_area:.1f} um2 open)" if open_area else ""))
        if layer in keepout_layers:
            over = (cover & db.Region(inside)).area() * dbu * dbu
            verdict(over == 0, f"{layer} free over the keep-out in the abstract ({over:.1f} um2 obstructed)")
        shapes = gds_region(layer, edges)
        area_text = "edge band"
    else:
        shapes = gds_region(layer, die)
        area_text = "die"
    uncovered = shapes - cover
    spots = [f"({polygon.bbox().left * dbu:.2f} {polygon.bbox().bottom * dbu:.2f})" for polygon in list(uncovered.each())[:5]]
    verdict(uncovered.is_empty(), f"{layer} shapes of the GDS in the {area_text} covered by the abstract "
            f"({shapes.count()} shapes, {uncovered.count()} uncovered)", spots)

top_metal = gds_region("TopMetal2", die, datatypes=range(256)).count()
verdict(top_metal == 0 and not lef_shapes.get("TopMetal2"),
        f"TopMetal2 left to the chip ({top_metal} GDS shapes, {len(lef_shapes.get('TopMetal2', []))} abstract shapes)")

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Rows of the simple tables of a reStructuredText file, as dictionaries
# keyed by the header
def simple_tables(text):
    lines = text.splitlines()
    rule = re.compile(r"^=+( +=+)+\s*$")
    index = 0
    while index < len(lines):
        if not rule.match(lines[index]) or index + 2 >= len(lines) or not rule.match(lines[index + 2]):
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[index])]

        def cells(line):
            bounds = [start for start, _ in spans[1:]] + [None]
            return [line[start:end].strip() for (start, _), end in zip(spans, bounds)]

        header = cells(lines[index + 1])
        rows = []
        index += 3
        while index < len(lines) and not rule.match(lines[index]):
            if lines[index].strip():
                rows.append(dict(zip(header, cells(lines[index]))))
            index += 1
        index += 1
        yield rows



# The table lists every spare of the netlist, its connections agree with
# the netlist, A0 uses none, and A1's usage list names exactly the spares
# that the A1 layout connects.
table = read_or_fail(path_of("rscp_spares.tsv"))
if table is not None:
    rows = [line.split("\t") for line in table.splitlines() if line and not line.startswith(("#", "instance\t"))]
    listed = {row[0]: row for row in rows}
    spares = {name for name, (master, pins) in instances.items()
              if re.match(r"spare_\d+_", name) and not master.startswith("sg13g2_tie")}
    verdict(set(listed) == spares, f"spare table lists the netlist's {len(spares)} spare cells",
            sorted(set(listed) ^ spares))

    used = {name for name, row in listed.items() if row[4] == "used"}
    disagree = []
    for name in used:
        pins = instances.get(name, ("", {}))[1]
        for pair in listed[name][5].split():
            pin, net = pair.split("=", 1)
            if pins.get(pin, "-") != plain(net):
                disagree.append(f"{name}.{pin}")
    verdict(not disagree, f"connections of the {len(used)} used spares agree with the netlist", disagree)

    if revision == "a0":
        verdict(not used, f"A0 uses no spare ({len(used)} used)", sorted(used))
    else:
        usage = read_or_fail(path_of("spare_usage.rst"))
        if usage is not None:
            spare_rows = {}
            changed_pins = []
            for table_rows in simple_tables(usage):
                for row in table_rows:
                    if "Spare" in row and "Nets" in row:
                        spare_rows[row["Spare"]] = row["Nets"]
                    elif {"Instance", "Pin", "New net"} <= row.keys():
                        changed_pins.append((row["Instance"], row["Pin"], row["New net"]))
            verdict(set(spare_rows) == used, f"spare_usage.rst names the {len(used)} spares that the netlist connects "
                    f"({len(spare_rows)} named)", sorted(set(spare_rows) ^ used))

            wrong = []
            for name, nets in spare_rows.items():
                pins = instances.get(name, ("", {}))[1]
                for pair in nets.split(","):
                    pin, _, net = pair.strip().partition("=")
                    if pins.get(pin) != plain(net):
                        wrong.append(f"{name}.{pin}")
            for name, pin, net in changed_pins:
                pins = instances.get(name, ("", {}))[1]
                if name not in instances or pins.get(pin, "(open)") != ("(open)" if net == "(open)" else plain(net)):
                    wrong.append(f"{name}.{pin}")
            verdict(not wrong, f"spare_usage.rst connections agree with the netlist "
                    f"({len(spare_rows)} spares, {len(changed_pins)} changed pins of A0 cells)", wrong)

            committed = os.path.join(os.path.dirname(flow_dir), "eco", "spare_usage.rst")
            if os.path.isfile(committed):
                verdict(open(committed).read() == usage, "spare_usage.rst equals the committed eco/spare_usage.rst")
            else:
                verdict(False, "eco/spare_usage.rst is missing")

finish()
