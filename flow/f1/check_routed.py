# ------------------------------------------------------------------
# check_routed.py : F1 routed layout, keep-out, window and cell count
# ------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

f1_dir = os.path.dirname(os.path.abspath(__file__))
flow_dir = os.path.dirname(f1_dir)
sys.path.insert(0, os.path.join(flow_dir, "b0"))
import check_window  # noqa: E402

out_dir = os.environ.get("FLOW_OUT", "build/f1/flow")
def_path = os.environ.get("CHECK_DEF", os.path.join(out_dir, "final.def"))
gds_path = os.environ.get("CHECK_GDS", os.path.join(out_dir, "final.gds"))
settings_paths = [os.path.join(flow_dir, "settings.tcl"), check_window.SETTINGS,
                  os.path.join(f1_dir, "settings.tcl")]

failures = 0


def verdict(name, passed, figure):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {figure}")
    if not passed:
        failures += 1


for path in [def_path, gds_path] + settings_paths:
    if not os.path.isfile(path):
        print(f"FAIL  missing file {path}")
        sys.exit(1)

# ------------------------------------------------------------------
# Settings and die
# ------------------------------------------------------------------

# B0's settings are read after A0's and F1's after B0's, each replacing
# the ones before, as in the flow.
settings = {}
for path in settings_paths:
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+([^\s{]\S*)", line)
            if match:
                settings[match[1]] = match[2]
size = float(settings["keepout_size"])
planned_cells = int(settings["planned_cells"])

with open(def_path) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
width = die[2] - die[0]
height = die[3] - die[1]
centre = (float(settings["keepout_x_fraction"]) * width, float(settings["keepout_y_fraction"]) * height)
keepout = (centre[0] - size / 2, centre[1] - size / 2, centre[0] + size / 2, centre[1] + size / 2)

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

tolerance = float(settings["planned_cells_tolerance"])
low = round(planned_cells * (1 - tolerance))
high = round(planned_cells * (1 + tolerance))
verdict("placed cells", low <= cells <= high,
        f"{cells} standard cells without fill, {macros} macros; {planned_cells} planned, {low} to {high}")

# ------------------------------------------------------------------
# Keep-out and window in the GDS
# ------------------------------------------------------------------

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()

# Device layers and Metal1 to Metal3, any datatype
numbers = {"Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Metal2": 10, "Metal3": 30}
region = db.DBox(*keepout).to_itype(layout.dbu)
inside = db.Box(region.left + 1, region.bottom + 1, region.right - 1, region.top - 1)
found = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = next((key for key, number in numbers.items() if number == info.layer), None)
    if name is None:
        continue
    shapes = top.begin_shapes_rec_overlapping(index, inside)
    while not shapes.at_end():
        found[name] = found.get(name, 0) + 1
        shapes.next()
verdict("keep-out shapes", not found, "(%.1f %.1f %.1f %.1f): %d shapes %s" % (*keepout, sum(found.values()), found or ""))

box, layers, cuts, least = check_window.window_settings()
found = check_window.gds_shapes(layout, top, box, layers + cuts)
west, east = check_window.gds_straps(layout, top, box)
between = west is not None and east is not None
verdict("window shapes", not found and between,
        "(%.1f %.1f %.1f %.1f): %d shapes on %s %s; TopMetal1 straps %s" % (
            *box, sum(found.values()), "/".join(layers + cuts), found or "",
            f"at x {west:.2f} and {east:.2f}" if between else "missing"))

if failures:
    print(f"routed check: {failures} failed")
    sys.exit(1)
print("routed check: all passed")
