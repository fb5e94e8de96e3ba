# ------------------------------------------------------------------
# check_dropin.py : abstract against the abstract it replaces
# ------------------------------------------------------------------

import argparse
import os
import re
import sys


def read_macro(path):
    """Outline and pins of the one macro of a LEF file."""
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise ValueError(f"{path} holds {len(macros)} macros, not one")
    outline = {}
    for key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY"):
        match = re.search(rf"^\s*{key}\s+([^;]*);", text, re.M)
        outline[key] = " ".join(match[1].split()) if match else None
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match[1], match[2]
        fields = {}
        for key in ("DIRECTION", "USE", "SHAPE"):
            found = re.search(rf"^\s*{key}\s+(\w+)", body, re.M)
            fields[key] = found[1] if found else None
        shapes = set()
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer, *(round(float(value), 3) for value in words[1:5])))
        fields["shapes"] = shapes
        pins[name] = fields
    return macros[0], outline, pins


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract with the one it replaces on the chip")
    parser.add_argument("--reference", required=True, help="abstract of the released revision")
    parser.add_argument("--candidate", required=True, help="abstract of the new revision")
    arguments = parser.parse_args()

    failures = 0

    def verdict(passed, text, faults=()):
        nonlocal failures
        faults = list(faults)
        if faults:
            text += ": " + ", ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else "")
        print(("PASS  " if passed else "FAIL  ") + text)
        failures += not passed

    for path in (arguments.reference, arguments.candidate):
        if not os.path.isfile(path):
            print(f"FAIL  {path} is missing")
            print("drop-in check: 1 failed")
            sys.exit(1)
    try:
        reference_name, reference_outline, reference_pins = read_macro(arguments.reference)
        candidate_name, candidate_outline, candidate_pins = read_macro(arguments.candidate)
    except ValueError as error:
        print(f"FAIL  {error}")
        print("drop-in check: 1 failed")
        sys.exit(1)

    # Outline
    verdict(reference_name == candidate_name, f"macro name {candidate_name} (reference {reference_name})")
    differ = [f"{key} {candidate_outline[key]} for {reference_outline[key]}"
              for key in reference_outline if candidate_outline[key] != reference_outline[key]]
    verdict(not differ and reference_outline["SIZE"] is not None,
            f"outline SIZE {candidate_outline['SIZE']}, ORIGIN {candidate_outline['ORIGIN']}, CLASS {candidate_outline['CLASS']}",
            differ)

    # Pins by name
    missing = sorted(set(reference_pins) - set(candidate_pins))
    extra = sorted(set(candidate_pins) - set(reference_pins))
    verdict(not missing and not extra, f"pin names, {len(candidate_pins)} against {len(reference_pins)}",
            [f"missing {name}" for name in missing] + [f"new {name}" for name in extra])

    common = sorted(set(reference_pins) & set(candidate_pins))
    supplies = [name for name in common if reference_pins[name]["USE"] in ("POWER", "GROUND")]
    signals = [name for name in common if name not in supplies]

    differ = [f"{name} {key} {candidate_pins[name][key]} for {reference_pins[name][key]}"
              for name in common for key in ("DIRECTION", "USE")
              if candidate_pins[name][key] != reference_pins[name][key]]
    verdict(not differ, f"direction and use of {len(common)} pins", differ)

    # Shapes: layer and rectangle of every port shape, to a nanometre
    for group, names in (("signal", signals), ("supply", supplies)):
        differ = []
        shapes = 0
        for name in names:
            wanted, found = reference_pins[name]["shapes"], candidate_pins[name]["shapes"]
            shapes += len(wanted)
            for shape in sorted(wanted - found)[:2]:
                differ.append(f"{name} lacks {shape[0]} ({shape[1]:g} {shape[2]:g} {shape[3]:g} {shape[4]:g})")
            for shape in sorted(found - wanted)[:2]:
                differ.append(f"{name} has {shape[0]} ({shape[1]:g} {shape[2]:g} {shape[3]:g} {shape[4]:g})")
        verdict(not differ and shapes > 0, f"{group} pin shapes, layer and place of {shapes} shapes on {len(names)} pins", differ)

    print("drop-in check: " + (f"{failures} failed" if failures else "all passed"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
