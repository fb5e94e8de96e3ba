# ------------------------------------------------------------------
# eco_layers.py : GDS layers below Metal1 against the start layout
# ------------------------------------------------------------------

import argparse
import sys
import time

import klayout.db as db

# Metal1 and everything above it, with the vias between: any datatype of
# these may change in a metal-only revision.
METAL_STACK = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
    50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1",
    133: "TopVia2", 134: "TopMetal2",
}

BASE_NAMES = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 14: "pSD", 31: "NWell", 189: "prBoundary",
}


def layer_name(number, datatype):
    name = BASE_NAMES.get(number, METAL_STACK.get(number, "layer"))
    return f"{name} {number}/{datatype}"


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"Error: {path} has {len(tops)} top cells", file=sys.stderr)
        sys.exit(1)
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description="Compare the layers below Metal1 of two GDS files")
    parser.add_argument("start")
    parser.add_argument("revised")
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()

    started = time.time()
    start, start_top = load(arguments.start)
    revised, revised_top = load(arguments.revised)
    if start_top.name != revised_top.name:
        print(f"Error: top cells {start_top.name} and {revised_top.name} differ", file=sys.stderr)
        sys.exit(1)
    if abs(start.dbu - revised.dbu) > 1e-12:
        print(f"Error: database units {start.dbu} and {revised.dbu} differ", file=sys.stderr)
        sys.exit(1)

    layers = set()
    for layout in (start, revised):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    base = sorted(key for key in layers if key[0] not in METAL_STACK)
    skipped = sorted(key for key in layers if key[0] in METAL_STACK)

    # Deep regions keep the hierarchy, so cells placed alike cancel without
    # being flattened.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    differing = []
    for number, datatype in base:
        regions = []
        for layout, top in ((start, start_top), (revised, revised_top)):
            index = layout.find_layer(number, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        verdict = "same" if count == 0 else "DIFFERS"
        print(f"{verdict:8s} {layer_name(number, datatype):24s} {regions[0].count():>10d} {regions[1].count():>10d} "
              f"{count:>8d} shapes in the XOR")
        if count:
            box = difference.bbox()
            print(f"         within ({box.left * start.dbu:.3f}, {box.bottom * start.dbu:.3f}) to "
                  f"({box.right * start.dbu:.3f}, {box.top * start.dbu:.3f}) um")
            differing.append(layer_name(number, datatype))

    print(f"not compared (Metal1 and above): {', '.join(layer_name(*key) for key in skipped)}")
    print(f"{len(base)} layers below Metal1 compared in {time.time() - started:.0f} s")
    if differing:
        print(f"FAIL  layers below Metal1 differ: {', '.join(differing)}")
        sys.exit(1)
    print("PASS  no layer below Metal1 differs")


if __name__ == "__main__":
    main()
