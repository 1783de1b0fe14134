#!/usr/bin/env python3
"""Hold a grade's floorplan to the base's: outline, pins, SRAMs and unit areas."""

import argparse
import json
import re
import sys


class InputError(Exception):
    pass


def read_floorplan(path):
    """Die area, pins (layer, place, orientation) and SRAM places of a floorplan DEF."""
    text = open(path).read()
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if not die:
        raise InputError(f"{path}: no DIEAREA")

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no PINS section")
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        layer = re.search(r"\+ LAYER (\S+) (.*?\))\s*(\(.*?\))", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) (\(.*?\)) (\S+)", entry)
        if not layer or not place:
            raise InputError(f"{path}: pin {name.group(1)} has no layer or place")
        pins[name.group(1)] = (layer.group(1), layer.group(2), layer.group(3), place.group(1), place.group(2))

    srams = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(RM_IHPSG13_\S+)(.*?);", section.group(1), re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) (\(.*?\)) (\S+)", match.group(3))
        if not place:
            raise InputError(f"{path}: SRAM {match.group(1)} is not placed")
        srams[match.group(1)] = (match.group(2), place.group(1), place.group(2))
    if not srams:
        raise InputError(f"{path}: no SRAM")
    return die.group(1), pins, srams


def read_units(path):
    units = {}
    for entry in json.load(open(path))["units"]:
        units[entry["name"]] = [[round(value, 2) for value in box] for box in entry["boxes"]]
    if not units:
        raise InputError(f"{path}: no unit")
    return units


def compare(kind, base, grade, failures):
    for name in sorted(set(base) | set(grade)):
        if name not in grade:
            failures.append(f"{kind} {name}: in the base only")
        elif name not in base:
            failures.append(f"{kind} {name}: in the grade only")
        elif base[name] != grade[name]:
            failures.append(f"{kind} {name}: base {base[name]}, grade {grade[name]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's floorplan DEF")
    parser.add_argument("--grade", required=True, help="the grade's floorplan DEF")
    parser.add_argument("--base-units", required=True, help="the base's unit areas (JSON)")
    parser.add_argument("--grade-units", required=True, help="the grade's unit areas (JSON)")
    args = parser.parse_args()

    try:
        base_die, base_pins, base_srams = read_floorplan(args.base)
        grade_die, grade_pins, grade_srams = read_floorplan(args.grade)
        base_units = read_units(args.base_units)
        grade_units = read_units(args.grade_units)
    except (OSError, KeyError, ValueError, InputError) as error:
        print(f"same_place: FAIL, cannot read the floorplans: {error}")
        return 1

    failures = []
    if base_die != grade_die:
        failures.append(f"outline: base {base_die}, grade {grade_die}")
    compare("pin", base_pins, grade_pins, failures)
    if list(base_pins) != list(grade_pins):
        failures.append("pin order differs")
    compare("SRAM", base_srams, grade_srams, failures)
    compare("unit", base_units, grade_units, failures)

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print(f"same_place: FAIL, {len(failures)} differences from the base")
        return 1
    print(f"same_place: PASS, outline, {len(grade_pins)} pins, {len(grade_srams)} SRAMs and "
          f"{len(grade_units)} unit areas as in the base")
    return 0


if __name__ == "__main__":
    sys.exit(main())
