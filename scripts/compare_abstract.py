#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb

DBU = 1000


# LEF
def read_abstract(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    section = None
    pin = None
    layer = None
    with open(path) as file:
        for number, raw in enumerate(file, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ").split()
            key = words[0]
            if key == "MACRO":
                if macro is not None:
                    raise SystemExit(f"{path}:{number}: a second macro, {words[1]}")
                macro = words[1]
            elif key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                section, pin, layer = "pin", words[1], None
                pins[pin] = {"direction": None, "use": None, "shapes": {}}
            elif key == "OBS":
                section, layer = "obs", None
            elif key == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
                section = None
            elif key == "END" and len(words) == 1 and section == "obs":
                section = None
            elif key == "DIRECTION" and section == "pin":
                pins[pin]["direction"] = words[1]
            elif key == "USE" and section == "pin":
                pins[pin]["use"] = words[1]
            elif key == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
            elif key == "RECT" and section in ("pin", "obs"):
                box = kdb.Box(*[round(float(value) * DBU) for value in words[1:5]])
                shapes = pins[pin]["shapes"] if section == "pin" else obstructions
                shapes.setdefault(layer, kdb.Region()).insert(box)
            elif key in ("PORT", "END", "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE",
                         "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "SHAPE", "ANTENNAGATEAREA",
                         "ANTENNADIFFAREA", "PROPERTY"):
                continue
            else:
                raise SystemExit(f"{path}:{number}: unread line: {line}")
    if macro is None or size is None:
        raise SystemExit(f"{path}: no macro or no size")
    return macro, size, pins, obstructions


def region_difference(first, second):
    return (first.merged() ^ second.merged()).area() / DBU / DBU


# PARENT LAYOUT
ORIENTATIONS = {"N": (False, False), "FS": (False, True), "S": (True, True), "FN": (True, False)}


def read_parent(path, macro):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    instances = []
    for match in re.finditer(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if match.group(2) != macro:
            continue
        orient = match.group(5)
        if orient not in ORIENTATIONS:
            raise SystemExit(f"{path}: {match.group(1)} has orientation {orient}, which is not read")
        instances.append((match.group(1), int(match.group(3)) * DBU // units, int(match.group(4)) * DBU // units,
                          orient))
    wires = {}
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    scale = DBU // units
    boxes = None
    points = []
    tokens = iter(nets.replace("(", " ( ").replace(")", " ) ").split())
    for token in tokens:
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = next(tokens)
            boxes = wires.setdefault(layer, [])
            points = []
        elif token in (";", "-", "+"):
            boxes = None
        elif token == "(" and boxes is not None:
            values = []
            for value in tokens:
                if value == ")":
                    break
                values.append(value)
            x = points[-1][0] if values[0] == "*" else int(values[0]) * scale
            y = points[-1][1] if values[1] == "*" else int(values[1]) * scale
            if points:
                boxes.append((min(x, points[-1][0]), min(y, points[-1][1]), max(x, points[-1][0]), max(y, points[-1][1])))
            else:
                boxes.append((x, y, x, y))
            points.append((x, y))
        elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "SHAPE"):
            continue
        elif token[0].isalpha() and token != "RECT" and boxes is not None and points:
            # A via lands on the layer above the statement's layer too.
            level = re.fullmatch(r"M(\d+)", layer)
            if level:
                x, y = points[-1]
                wires.setdefault(f"M{int(level.group(1)) + 1}", []).append((x, y, x, y))
        elif token == "RECT" and boxes is not None:
            values = [next(tokens) for _ in range(6)]
            x, y = points[-1]
            left, bottom, right, top = (int(value) * scale for value in (values[1], values[2], values[3], values[4]))
            boxes.append((x + left, y + bottom, x + right, y + top))
    return instances, wires


def wires_near(boxes, region):
    near = 0
    for area in region.each():
        area = area.bbox()
        near += sum(1 for box in boxes
                    if box[0] <= area.right and box[2] >= area.left and box[1] <= area.top and box[3] >= area.bottom)
    return near


def placed(region, instance, size):
    name, x, y, orient = instance
    mirror_x, mirror_y = ORIENTATIONS[orient]
    width, height = round(size[0] * DBU), round(size[1] * DBU)
    result = kdb.Region()
    for box in region.each():
        box = box.bbox()
        left, right = (width - box.right, width - box.left) if mirror_x else (box.left, box.right)
        bottom, top = (height - box.top, height - box.bottom) if mirror_y else (box.bottom, box.top)
        result.insert(kdb.Box(x + left, y + bottom, x + right, y + top))
    return result


# COMPARISON
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="abstract that the parent level was built on")
    parser.add_argument("--new", required=True)
    parser.add_argument("--parent", help="parent DEF, whose wires must keep clear of area that the new abstract adds")
    parser.add_argument("--clearance", type=float, default=0.1, help="um between a parent wire and added area")
    args = parser.parse_args()

    start = read_abstract(args.start)
    new = read_abstract(args.new)
    faults = []
    if start[0] != new[0]:
        faults.append(f"macro {start[0]} became {new[0]}")
    if start[1] != new[1]:
        faults.append(f"size {start[1]} became {new[1]}")

    start_pins, new_pins = start[2], new[2]
    for name in sorted(set(start_pins) ^ set(new_pins)):
        faults.append(f"pin {name} is only in the {'start' if name in start_pins else 'new'} abstract")
    changed_pins = 0
    for name in sorted(set(start_pins) & set(new_pins)):
        first, second = start_pins[name], new_pins[name]
        layers = set(first["shapes"]) | set(second["shapes"])
        moved = any(region_difference(first["shapes"].get(layer, kdb.Region()),
                                      second["shapes"].get(layer, kdb.Region())) > 0 for layer in layers)
        if moved or first["direction"] != second["direction"] or first["use"] != second["use"]:
            changed_pins += 1
            faults.append(f"pin {name} changed")

    # Obstructions are compared as the area they block, since the same area
    # can be written as other rectangles. Area that only the new abstract
    # blocks is allowed where no wire of the parent comes near it in any copy,
    # and area that it frees is allowed always.
    start_obstructions, new_obstructions = start[3], new[3]
    parent = read_parent(args.parent, new[0]) if args.parent else None
    if parent is not None and not parent[0]:
        faults.append(f"the parent holds no instance of {new[0]}")
    obstruction_rows = []
    for layer in sorted(set(start_obstructions) | set(new_obstructions)):
        first = start_obstructions.get(layer, kdb.Region()).merged()
        second = new_obstructions.get(layer, kdb.Region()).merged()
        added = second - first
        freed = (first - second).area() / DBU / DBU
        rectangles = (first.count(), second.count())
        near = None
        if not added.is_empty() and parent is not None:
            grown = added.sized(round(args.clearance * DBU))
            wires = parent[1].get(layer, [])
            near = sum(wires_near(wires, placed(grown, instance, new[1])) for instance in parent[0])
        obstruction_rows.append((layer, rectangles, added.area() / DBU / DBU, freed, near))
        if not added.is_empty() and near is None:
            faults.append(f"obstruction on {layer} grows by {added.area() / DBU / DBU:.4f} um2, and no parent was read")
        elif near:
            faults.append(f"obstruction on {layer} grows where {near} parent wires lie within {args.clearance} um")

    print(f"abstract: {new[0]}, size {new[1][0]} x {new[1][1]} um, {len(new_pins)} pins, "
          f"{changed_pins} changed")
    if parent is not None:
        print(f"abstract: parent {args.parent}, {len(parent[0])} copies")
    for layer, rectangles, added, freed, near in obstruction_rows:
        if rectangles[0] != rectangles[1] or added > 0 or freed > 0:
            print(f"abstract: obstruction on {layer}: {rectangles[0]} shapes, now {rectangles[1]}, "
                  f"{added:.4f} um2 added, {freed:.4f} um2 freed"
                  + (f", {near} parent wires within {args.clearance} um of the added area" if near is not None else ""))
    for fault in faults[:20]:
        print(f"FAIL  {fault}")
    if len(faults) > 20:
        print(f"FAIL  and {len(faults) - 20} more")
    if faults:
        return 1
    print("PASS  abstract: size and pins unchanged, and no parent wire near added blockage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
