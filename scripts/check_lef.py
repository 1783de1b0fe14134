#!/usr/bin/env python3
"""Compare the abstract LEF of foa with the final DEF and GDS."""

import argparse
import re
import sys

import klayout.db as kdb


def read_lef(path, dbu):
    """Size, {pin: {direction, use, shapes}} and {layer: [box]} of the one macro, in database units."""
    size, pins, obstructions = None, {}, {}
    pin, layer, in_obstructions = None, None, False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        elif key == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": set()})
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "OBS":
            in_obstructions, pin = True, None
        elif key == "END" and len(words) == 1:
            in_obstructions = False
        elif key == "END" and pin is not None and words[1] not in ("PORT",):
            pin = None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(round(float(value) * dbu) for value in words[-4:])
            if in_obstructions:
                obstructions.setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].add((layer,) + box)
        elif key in ("POLYGON", "VIA"):
            sys.exit(f"{path}: {key} shapes are not read by this check")
    return size, pins, obstructions


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def placed(box, at, orientation):
    turn = ORIENTATIONS[orientation]
    x1, y1 = turn(box[0], box[1])
    x2, y2 = turn(box[2], box[3])
    return (min(x1, x2) + at[0], min(y1, y2) + at[1], max(x1, x2) + at[0], max(y1, y2) + at[1])


def read_def(path):
    """Database units a micron, die box, {pin: {direction, use, shapes}} and {layer: [box]} of the blockages."""
    units, die, pins, blockages = 1000, None, {}, {}
    section, entry = None, []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif re.match(r"(PINS|BLOCKAGES) \d+", line):
                section = line.split()[0]
            elif line.startswith("END ") and line.split()[1] == section:
                section = None
            elif line.startswith(("SPECIALNETS", "NETS")):
                break
            elif section:
                entry.append(line.strip())
                if line.rstrip().endswith(";"):
                    text = " ".join(entry)
                    entry = []
                    if section == "PINS":
                        name, pin = def_pin(text)
                        pins[name] = pin
                    else:
                        found = re.match(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                        if found:
                            blockages.setdefault(found[1], []).append(tuple(int(value) for value in found.groups()[1:]))
    return units, die, pins, blockages


def def_pin(text):
    name = text.split()[1]
    direction = re.search(r"\+ DIRECTION (\S+)", text)
    use = re.search(r"\+ USE (\S+)", text)
    pin = {"direction": direction and direction[1], "use": use[1] if use else "SIGNAL", "shapes": set()}
    pending = []
    for found in re.finditer(r"\+ LAYER (\S+)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                             r"|\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text):
        if found[1]:
            pending.append((found[1], tuple(int(value) for value in found.groups()[1:5])))
        else:
            at = (int(found[6]), int(found[7]))
            pin["shapes"] |= {(layer,) + placed(box, at, found[8]) for layer, box in pending}
            pending = []
    return name, pin


def read_map(path):
    """{layer: (number, pin datatype, label datatype)} and the die's (number, datatype), from the kit's layer map."""
    pins, labels, die = {}, {}, None
    for line in open(path):
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, purposes, number, datatype = words[0], words[1], int(words[2]), int(words[3])
        if name == "NAME" and purposes.endswith("/PIN"):
            labels[purposes[:-4]] = (number, datatype)
        elif name == "DIEAREA":
            die = (number, datatype)
        elif purposes == "PIN,LEFPIN":
            pins[name] = (number, datatype)
    return {name: (pins[name][0], pins[name][1], labels.get(name, (None, None))[1]) for name in pins}, die


def side(box, die):
    sides = [name for name, touches in (("west", box[0] == die[0]), ("south", box[1] == die[1]),
                                        ("east", box[2] == die[2]), ("north", box[3] == die[3])) if touches]
    return sides[0] if len(sides) == 1 else ("inside" if not sides else "corner")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True, help="the kit's DEF to GDS layer map")
    parser.add_argument("--keepout", type=float, required=True, help="side of the southwest keep-out in um")
    parser.add_argument("--layers", nargs="+", required=True, help="layers that the LEF must obstruct")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--chip-layer", required=True, help="layer that the block must leave free")
    args = parser.parse_args()

    failures = []
    units, die, def_pins, blockages = read_def(args.def_file)
    size, lef_pins, obstructions = read_lef(args.lef, units)
    layers, die_layer = read_map(args.map)

    layout = kdb.Layout()
    layout.read(args.gds)
    if round(layout.dbu * units, 9) != 1:
        failures.append(f"GDS grid {layout.dbu} um against the DEF's {1 / units} um")
    top = layout.top_cell()
    boundary = layout.find_layer(*die_layer)
    gds_box = top.bbox_per_layer(boundary) if boundary is not None else kdb.Box()

    # size
    die_size = (die[2] - die[0], die[3] - die[1])
    gds_size = (gds_box.width(), gds_box.height())
    if size != die_size or gds_size != die_size or (gds_box.left, gds_box.bottom) != die[:2]:
        failures.append(f"size: LEF {size}, DEF {die_size}, GDS boundary {gds_size} at "
                        f"({gds_box.left}, {gds_box.bottom}), in {1 / units} um")
    origin_die = (0, 0, die_size[0], die_size[1])

    # pin names and kinds
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"{name}: pin only in the LEF")
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"{name}: pin only in the DEF")

    # labels and pin shapes of the GDS, by layer
    gds_pins, gds_labels = {}, {}
    for layer, (number, pin_type, label_type) in layers.items():
        index = layout.find_layer(number, pin_type)
        if index is not None:
            gds_pins[layer] = {(box.left, box.bottom, box.right, box.top)
                               for box in (shape.bbox() for shape in top.shapes(index).each())}
        index = layout.find_layer(number, label_type) if label_type is not None else None
        if index is not None:
            gds_labels[layer] = [(shape.text_string, shape.text_pos.x, shape.text_pos.y)
                                 for shape in top.shapes(index).each() if shape.is_text()]

    sides = {}
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef, design = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if lef[key] != design[key]:
                failures.append(f"{name}: {key} {lef[key]} in the LEF, {design[key]} in the DEF")
        for shape in sorted(lef["shapes"] - design["shapes"]):
            failures.append(f"{name}: LEF shape {shape} is not in the DEF")
        for shape in sorted(design["shapes"] - lef["shapes"]):
            failures.append(f"{name}: DEF shape {shape} is not in the LEF")
        supply = lef["use"] in ("POWER", "GROUND")
        for layer, *box in sorted(lef["shapes"]):
            if supply and layer != args.supply_layer:
                failures.append(f"{name}: supply shape on {layer}, not {args.supply_layer}")
            if not supply:
                sides.setdefault(name, set()).add(side(box, origin_die))
            if tuple(box) not in gds_pins.get(layer, set()):
                failures.append(f"{name}: no GDS pin shape on {layer} at {tuple(box)}")
            if not supply and not any(text == name and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                                      for text, x, y in gds_labels.get(layer, [])):
                failures.append(f"{name}: no GDS label on {layer} inside {tuple(box)}")
        if supply and not any(text == name for text, _, _ in gds_labels.get(args.supply_layer, [])):
            failures.append(f"{name}: no GDS label on {args.supply_layer}")
        if supply and not lef["shapes"]:
            failures.append(f"{name}: supply pin without shapes")
    for name, found in sorted(sides.items()):
        if found & {"inside", "corner"} or len(found) != 1:
            failures.append(f"{name}: pin sides {sorted(found)}, not one edge")
    if not any(pin["use"] in ("POWER", "GROUND") for pin in lef_pins.values()):
        failures.append("no supply pin in the LEF")

    # obstructions and the keep-out
    for layer in sorted(set(obstructions) - set(args.layers)):
        failures.append(f"obstruction on {layer}, which the block does not use")
    keepout_side = round(args.keepout * units)
    keepout = kdb.Region(kdb.Box(0, 0, keepout_side, keepout_side))
    for layer in args.layers:
        covered = kdb.Region()
        for box in obstructions.get(layer, []):
            covered.insert(kdb.Box(*box))
        if not (keepout - covered).is_empty():
            failures.append(f"keep-out not covered on {layer} by the LEF's obstructions")
        if not any(box[0] <= die[0] and box[1] <= die[1] and box[2] >= die[0] + keepout_side
                   and box[3] >= die[1] + keepout_side for box in blockages.get(layer, [])):
            failures.append(f"keep-out: the DEF has no blockage over it on {layer}")

    # the chip's layer
    in_lef = sorted({name for name, pin in lef_pins.items() for shape in pin["shapes"] if shape[0] == args.chip_layer})
    if args.chip_layer in obstructions or in_lef:
        failures.append(f"{args.chip_layer} in the LEF: obstruction {args.chip_layer in obstructions}, pins {in_lef}")
    chip_number = layers[args.chip_layer][0]
    drawn = sum(layout.cell(cell).shapes(index).size() for index in layout.layer_indexes()
                if layout.get_info(index).layer == chip_number for cell in range(layout.cells()))
    if drawn:
        failures.append(f"{args.chip_layer} in the GDS: {drawn} shapes")

    signal = sorted(name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND"))
    supply_shapes = sum(len(pin["shapes"]) for pin in lef_pins.values() if pin["use"] in ("POWER", "GROUND"))
    print(f"{args.lef}: {die_size[0] / units} x {die_size[1] / units} um, {len(signal)} signal pins, "
          f"{supply_shapes} supply shapes on {args.supply_layer}, obstructions on {', '.join(sorted(obstructions))}")
    counts = {}
    for found in sides.values():
        for name in found:
            counts[name] = counts.get(name, 0) + 1
    print("  pins by side: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
    for line in failures[:50]:
        print(f"FAIL {line}")
    if len(failures) > 50:
        print(f"FAIL and {len(failures) - 50} more")
    print("LEF check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
