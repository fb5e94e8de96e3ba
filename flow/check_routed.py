# ------------------------------------------------------------------
# check_routed.py : routed layout against the keep-out and cell count
# ------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

out_dir = os.environ.get("FLOW_OUT", "build/flow")
def_path = os.environ.get("CHECK_DEF", os.path.join(out_dir, "final.def"))
gds_path = os.environ.get("CHECK_GDS", os.path.join(out_dir, "final.gds"))
settings_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")

failures = 0


def verdict(name, passed, figure):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {figure}")
    if not passed:
        failures += 1


for path in (def_path, gds_path, settings_path):
    if not os.path.isfile(path):
        print(f"FAIL  missing file {path}")
        sys.exit(1)

# ------------------------------------------------------------------
# Settings and die
# ------------------------------------------------------------------

settings = {}
with open(settings_path) as handle:
    for line in handle:
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            settings[match[1]] = match[2]
x_fraction = float(settings["keepout_x_fraction"])
y_fraction = float(settings["keepout_y_fraction"])
size = float(settings["keepout_size"])
planned_cells = int(settings["planned_cells"])

with open(def_path) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
width = die[2] - die[0]
height = die[3] - die[1]
keepout = (x_fraction * width - size / 2, y_fraction * height - size / 2,
           x_fraction * width + size / 2, y_fraction * height + size / 2)

# ------------------------------------------------------------------
# Placed cells
# ------------------------------------------------------------------

# Fill and decap are left out, macros are counted apart.
components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", components[2], re.M)
if len(masters) != int(components[1]):
    verdict("components", False, f"{len(masters)} read of {components[1]} declared")
macros = sum(1 for master in masters if master.startswith("RM_IHPSG13_"))
filler = sum(1 for master in masters if re.match(r"sg13g2_(fill|decap)", master))
cells = len(masters) - macros - filler

# Synthesis settings move the netlist by up to 2.9 % and repair moves the
# routed count by up to 1.1 %, so the count may stray 4 % either way.
tolerance = 0.04
low = round(planned_cells * (1 - tolerance))
high = round(planned_cells * (1 + tolerance))
verdict("placed cells", low <= cells <= high,
        f"{cells} standard cells without fill, {macros} macros; {planned_cells} planned, {low} to {high}")

# ------------------------------------------------------------------
# Keep-out in the GDS
# ------------------------------------------------------------------

# Device layers and Metal1 to Metal3, any datatype: no cell and no wire
# may stand over the process monitor.
layers = {"Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Metal2": 10, "Metal3": 30}
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
region = db.DBox(*keepout).to_itype(layout.dbu)
inside = db.Box(region.left + 1, region.bottom + 1, region.right - 1, region.top - 1)
found = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = next((key for key, number in layers.items() if number == info.layer), None)
    if name is None:
        continue
    shapes = top.begin_shapes_rec_overlapping(index, inside)
    count = 0
    while not shapes.at_end():
        count += 1
        shapes.next()
    if count:
        found[f"{name}/{info.datatype}"] = found.get(f"{name}/{info.datatype}", 0) + count
box_text = "(%.1f %.1f %.1f %.1f)" % keepout
verdict("keep-out shapes", not found, f"{box_text}: {sum(found.values())} shapes {found if found else ''}")

if failures:
    print(f"routed check: {failures} failed")
    sys.exit(1)
print("routed check: all passed")
