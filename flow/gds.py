# ------------------------------------------------------------------
# gds.py : final GDS from the routed DEF and the kit's layouts
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# The DEF is read with the LEF views that the layout was built on, each
# named by its full path: a technology file's LEF paths count from the
# DEF's folder, and a DEF read from elsewhere loses its vias.
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

TECH_LEF = os.path.join(PLATFORM, "lef", "sg13g2_tech.lef")
CELL_LEF = os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")
MACRO_LEF_FOLDERS = [os.path.join(PLATFORM, "lef"), os.path.join(KIT, "sg13g2_sram", "lef")]
LAYER_MAP = os.path.join(PLATFORM, "sg13g2.map")

CELL_GDS = os.path.join(KIT, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
MACRO_GDS_FOLDER = os.path.join(KIT, "sg13g2_sram", "gds")

CUT_LAYERS = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0)}


def fail(message):
    print(f"Error: {message}", file=sys.stderr)
    sys.exit(1)


def masters_of(def_path):
    """Masters of the DEF's components, and the design's name."""
    masters, design = set(), None
    in_components = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if found:
                    masters.add(found.group(1))
    return masters, design


def first_existing(folders, name):
    for folder in folders:
        path = os.path.join(folder, name)
        if os.path.exists(path):
            return path
    return None


# ------------------------------------------------------------------
# Merge
# ------------------------------------------------------------------

def merge(def_path, gds_path):
    masters, design = masters_of(def_path)
    macros = sorted(name for name in masters if not name.startswith("sg13g2_"))

    lefs = [TECH_LEF, CELL_LEF]
    layouts = [CELL_GDS]
    for name in macros:
        lef = first_existing(MACRO_LEF_FOLDERS, f"{name}.lef")
        gds = first_existing([MACRO_GDS_FOLDER], f"{name}.gds")
        if lef is None or gds is None:
            fail(f"no LEF or GDS view of {name}")
        lefs.append(lef)
        layouts.append(gds)
    for path in lefs + layouts + [LAYER_MAP]:
        if not os.path.exists(path):
            fail(f"{path} is missing")

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = LAYER_MAP
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_layout_files = layouts
    # Every cell comes from its GDS; none is drawn from its LEF abstract.
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(design)
    if top is None:
        fail(f"the DEF holds no cell {design}")

    # Checks of the merged layout
    empty = sorted({layout.cell(child).name for child in top.each_child_cell()
                    if layout.cell(child).bbox().empty()})
    if empty:
        fail(f"cells without layout: {', '.join(empty[:10])}")
    for name, (number, datatype) in CUT_LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None or db.Region(top.begin_shapes_rec(index)).is_empty():
            fail(f"no {name} shapes in the merged layout")

    layout.write(gds_path)
    print(f"{gds_path}: top cell {design}, {len(masters)} masters, {len(macros)} macro masters, "
          f"{top.child_instances()} instances")


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the kit's cell layouts")
    parser.add_argument("def_path")
    parser.add_argument("gds_path")
    arguments = parser.parse_args()
    merge(arguments.def_path, arguments.gds_path)


if __name__ == "__main__":
    main()
