# ------------------------------------------------------------------
# floorplan_figures.py : L4 outline, row openings and crossing signals
# ------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

FLOW = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")

STEP_X = 10.08
STEP_Y = 7.56
MACRO_HEIGHT = {"spec": 118.78, "cap": 118.78, "bank": 136.97}
MACRO_WIDTH = {"spec": 596.48, "cap": 596.48, "bank": 702.83}

# Vertical routing layers and their adjusted share of the tracks
VERTICAL = {"Metal2": 0.65, "Metal4": 0.15}
PITCH = 0.48

# Lane inputs that are not driven by the estimator control
LANE_OWN_INPUTS = {"clk", "rst_n", "scan_en", "mid_rd_data", "spec_data"}


def fail(message):
    print(f"floorplan_figures: {message}", file=sys.stderr)
    sys.exit(1)


def read_settings(paths):
    text = ""
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        with open(path) as handle:
            text += handle.read() + "\n"
    values = {}
    for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{[^}\n]*\}|\{.*?\n\}|\S+)", text, re.M | re.S):
        values[match[1]] = match[2]
    return values


def macro_rows(text):
    rows = []
    for line in text.strip("{}").strip().splitlines():
        match = re.match(r"\s*\{(\w+)\s+\{([^}]*)\}\s+\{([^}]*)\}\s+(\w+)\}", line)
        if match:
            rows.append((match[1], match[2].split(), [float(x) for x in match[3].split()], match[4]))
    if len(rows) != 6:
        fail("macro_rows does not hold six rows")
    return rows


def kind(role):
    return re.match(r"[a-z]+", role)[0].replace("_dw", "").replace("_mid", "")


def port_widths(path, module_inputs=True):
    """Input port widths of a module, by name."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    widths = {}
    direction = "input" if module_inputs else "output"
    for match in re.finditer(rf"^\s*{direction}\s+(?:wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", text, re.M):
        high, low, name = match.groups()
        widths[name] = int(high) - int(low) + 1 if high else 1
    return widths


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Outline and row figures of the L4 floorplan")
    parser.add_argument("--settings", nargs="+", default=[os.path.join(FLOW, "settings.tcl"),
                                                          os.path.join(FLOW, "l4", "settings.tcl")])
    parser.add_argument("--rtl", default="build/l4/src/rtl")
    parser.add_argument("--synth", default="build/l4/synth/summary.txt")
    parser.add_argument("--routed-ratio", type=float, default=1.322,
                        help="routed cell area per um2 of synthesized cells (B0's layout)")
    parser.add_argument("--units", default="runs/cell_units.txt")
    parser.add_argument("--floorplan-log", default="build/l4/flow/floorplan.log")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    rows = macro_rows(settings["macro_rows"])
    street = float(settings["street_height"])
    spacing = float(settings["macro_spacing"])
    steps = int(settings["die_steps"])
    target = float(settings["target_utilization"])
    keepout = float(settings["keepout_size"]) ** 2

    if not os.path.isfile(arguments.synth):
        fail(f"{arguments.synth} is missing")
    with open(arguments.synth) as handle:
        synth = dict(line.split()[:2] for line in handle if len(line.split()) >= 2)
    cell_area = float(synth["cell_area_um2"])
    macro_area = sum(MACRO_WIDTH[kind(role)] * MACRO_HEIGHT[kind(role)] for _, members, _, _ in rows for role in members)

    out = []

    # Outline from the routed cell area
    routed = cell_area * arguments.routed_ratio
    free = routed / target
    die = free + macro_area + keepout
    exact = math.sqrt(die / (STEP_X * STEP_Y))
    out.append("Outline from the synthesized cell area.\n")
    outline = []
    for count in (233, math.floor(exact), math.ceil(exact), 236):
        width, height = count * STEP_X, count * STEP_Y
        utilization = routed / (width * height - macro_area - keepout)
        outline.append((f"{count}", f"{width:,.2f} x {height:,.2f}", f"{width * height:,.0f}", f"{100 * utilization:.1f}%"))
    out.append(f"Synthesized cells {cell_area:,.0f} um2, routed estimate {routed:,.0f} um2 "
               f"(x {arguments.routed_ratio}), macros {macro_area:,.0f} um2, keep-out {keepout:,.0f} um2, "
               f"die at {100 * target:.0f}% {die:,.0f} um2 ({exact:.1f} steps).\n")
    out.append(table(["Steps", "Die (um)", "Area (um2)", "Utilization"], sorted(set(outline))))
    out.append("")

    # Row stack and openings
    width = steps * STEP_X
    height = steps * STEP_Y
    heights = {name: max(MACRO_HEIGHT[kind(role)] for role in members) for name, members, _, _ in rows}
    band = height - sum(heights.values()) - 2 * street - 2 * spacing
    tracks_per_um = sum(1.0 - share for share in VERTICAL.values()) / PITCH
    opening_rows = []
    for name, members, positions, pins in rows:
        edges = sorted((x, x + MACRO_WIDTH[kind(role)]) for role, x in zip(members, positions))
        openings = []
        previous = 0.0
        for left, right in edges:
            openings.append(left - previous)
            previous = right
        openings.append(width - previous)
        open_width = sum(openings)
        opening_rows.append((name, " ".join(members), f"{width - open_width:,.1f}",
                             " + ".join(f"{value:.1f}" for value in openings), f"{open_width:,.1f}",
                             f"{open_width * tracks_per_um:,.0f}"))
    out.append(f"Rows on a die of {width:,.2f} x {height:,.2f} um with streets of {street:.1f} um and a band of "
               f"{band:.1f} um. Vertical tracks are Metal2 and Metal4 at {PITCH} um, less the global "
               f"router's adjustment ({', '.join(f'{layer} {share}' for layer, share in VERTICAL.items())}), "
               f"{tracks_per_um:.2f} a micron of open width.\n")
    out.append(table(["Row", "Macros", "Macros (um)", "Openings west to east (um)", "Open (um)", "Tracks"],
                     opening_rows))
    out.append("")

    # Signals between a street and the band
    lane_inputs = port_widths(os.path.join(arguments.rtl, "rscp_lane.v"))
    control = sum(width for name, width in lane_inputs.items() if name not in LANE_OWN_INPUTS)
    lane_outputs = port_widths(os.path.join(arguments.rtl, "rscp_lane.v"), module_inputs=False)
    spec_inputs = port_widths(os.path.join(arguments.rtl, "rscp_sram_1p_256x48.v"))
    spec_outputs = port_widths(os.path.join(arguments.rtl, "rscp_sram_1p_256x48.v"), module_inputs=False)
    # The spectra write data is the host's 24-bit word twice, and the
    # mask two halves, so only their distinct bits are counted.
    spec_in = spec_inputs["addr"] + spec_inputs["en"] + spec_inputs["we"] + spec_inputs["wdata"] // 2 + 2
    crossing = [
        ("estimator control to both lanes", control, "rscp_lane inputs but clocks, reset, scan, data"),
        ("spectra broadcast to both lanes", lane_inputs["spec_data"], "spec_data"),
        ("midamble copy, 24 bits a lane", 2 * lane_inputs["mid_rd_data"] // 4, "mid_rd_data of cap_mid"),
        ("RSCP values to the result unit", 2 * lane_outputs["rscp_value"], "rscp_value"),
        ("outer spectra macro, requests", spec_in, "addr, en, we, host word, mask halves"),
        ("outer spectra macro, read word", spec_outputs["rdata"], "to the broadcast and host selects"),
    ]
    total = sum(count for _, count, _ in crossing)
    out.append("Signals between a street and the band, which cross its inner row and its capture row.\n")
    out.append(table(["Signal group", "Nets", "From the RTL"], [(a, b, c) for a, b, c in crossing] +
                     [("total, with the clock, reset and scan trees apart", total, "")]))
    out.append("")

    # Region sizes from the units' areas. The unit table is A0's at two
    # lanes; the four lanes share what L4's synthesis adds to the rest.
    for path in (arguments.units, arguments.floorplan_log):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    units = {}
    with open(arguments.units) as handle:
        for line in handle:
            match = re.match(r"(\S.*?)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)$", line.rstrip())
            if match and match[1] != "total":
                units[match[1]] = float(match[4])
    west_units = ["registers, bridge", "AHB slave"]
    lane_units = [name for name in units if name.startswith("lane ")]
    rest = sum(area for name, area in units.items() if name not in lane_units)
    lane = (cell_area - rest) / 4
    band_area = rest - sum(units[name] for name in west_units)
    demand = {"street_s": 2 * lane, "street_n": 2 * lane, "band": band_area,
              "gap_west": sum(units[name] for name in west_units), "gap_east": 0.0}
    supply = {}
    with open(arguments.floorplan_log) as handle:
        for line in handle:
            match = re.match(r"(street_s|street_n|band|gap_west|gap_east)\s+(\d+)$", line.strip())
            if match:
                supply[match[1]] = float(match[2])
    region_rows = []
    for region, area in demand.items():
        routed_region = area * arguments.routed_ratio
        rows_area = supply.get(region, 0.0)
        share = f"{100 * routed_region / rows_area:.1f}%" if rows_area else "-"
        region_rows.append((region, f"{area:,.0f}", f"{routed_region:,.0f}", f"{rows_area:,.0f}", share))
    out.append(f"Regions with their units, a lane at {lane:,.0f} um2 of synthesized cells, the row area from "
               f"{arguments.floorplan_log}.\n")
    out.append(table(["Region", "Synthesized (um2)", "Routed estimate (um2)", "Rows (um2)", "Share"], region_rows))
    out.append("")

    with open(arguments.out, "w") as handle:
        handle.write(".. generated by flow/l4/floorplan_figures.py from flow/l4/settings.tcl,\n"
                     f".. {arguments.synth} and {arguments.rtl}\n\n")
        handle.write("\n".join(out))
    print("\n".join(out))


if __name__ == "__main__":
    main()
