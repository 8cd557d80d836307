#!/usr/bin/env python3
"""Hold a new top layout to the outline, pins and macro places of an earlier one."""
import argparse
import fnmatch
import re
import sys


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA line")

    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not components or not pins:
        raise ValueError(f"{path}: no COMPONENTS or PINS section")

    places = {}
    for entry in components[1].split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            places[name] = (master, int(x), int(y), orient)

    pin_shapes = {}
    for entry in pins[1].split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        pin_shapes[name[1]] = (tuple(layers), place.groups() if place else None)
    return int(units[1]), die[1].split(), places, pin_shapes


# Offsets of a pin shape under each DEF orientation of its pin
TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
         "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


def south_pins(die, pin_shapes):
    """Pins with a shape on the die's south edge, west to east, as (name, x, shapes across the edge)."""
    bottom = min(int(value) for value in die[2::4])
    found = []
    for name, (layers, place) in pin_shapes.items():
        if not place:
            continue
        x, y, orient = int(place[0]), int(place[1]), place[2]
        shapes = []
        for layer, *corners in layers:
            points = [TURNS[orient](int(corners[index]), int(corners[index + 1])) for index in (0, 2)]
            x0, x1 = sorted(x + point[0] for point in points)
            if min(y + point[1] for point in points) == bottom:
                shapes.append((layer, x0, x1))
        if shapes:
            found.append((name, x, tuple(sorted(shapes))))
    return sorted(found, key=lambda pin: (pin[1], pin[0]))


def shown(x, shapes):
    return f"x = {x} (" + ", ".join(f"{layer} {x0} to {x1}" for layer, x0, x1 in shapes) + ")"


def compare_south(start, new):
    """Problems of a new top against the die width and south pins of the start."""
    start_units, start_die, _, start_pins = start
    new_units, new_die, _, new_pins = new
    problems = []
    if start_units != new_units:
        problems.append(f"units {new_units}, earlier {start_units}")
    span = lambda die: (min(int(value) for value in die[1::4]), max(int(value) for value in die[1::4]))
    if span(start_die) != span(new_die):
        problems.append(f"die spans x = {span(new_die)[0]} to {span(new_die)[1]}, earlier {span(start_die)[0]} to {span(start_die)[1]}")
    earlier, now = south_pins(start_die, start_pins), south_pins(new_die, new_pins)
    if not earlier:
        problems.append("no pin on the south edge of the start")
    placed = {name: (x, shapes) for name, x, shapes in now}
    for name, x, shapes in earlier:
        if name not in placed:
            problems.append(f"pin {name} is not on the south edge")
        elif placed[name] != (x, shapes):
            problems.append(f"pin {name} at {shown(*placed[name])}, earlier at {shown(x, shapes)}")
    kept = {name for name, _, _ in earlier}
    added = [name for name, _, _ in now if name not in kept]
    if added:
        problems.append(f"{len(added)} other pins on the south edge: {', '.join(added[:6])}")
    order = [name for name, _, _ in now if name in kept]
    if order != [name for name, _, _ in earlier if name in placed]:
        problems.append("the south pins are in another order")
    return problems, len(earlier)


def write_frame(path, out, patterns):
    """Write the start's outline, pins and the macros of the patterns alone, as a small DEF."""
    text = open(path).read()
    head = "\n".join(re.findall(r"^(?:VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) .*$", text, re.M))
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    kept = [entry.strip() + " ;" for entry in components.split(";")
            if re.match(r"\s*-\s+\S+\s+(\S+)", entry)
            and any(fnmatch.fnmatch(re.match(r"\s*-\s+\S+\s+(\S+)", entry)[1], pattern) for pattern in patterns)]
    pins = re.search(r"^PINS \d+ ;\n.*?^END PINS\n", text, re.M | re.S)[0]
    with open(out, "w") as file:
        file.write(f"# written by scripts/compare_placement.py --frame from {path}\n")
        file.write(head.rstrip() + "\n\n")
        file.write(f"COMPONENTS {len(kept)} ;\n" + "".join(f"    {entry}\n" for entry in kept) + "END COMPONENTS\n\n")
        file.write(pins + "\nEND DESIGN\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the earlier layout")
    parser.add_argument("--new", help="DEF of the new layout")
    parser.add_argument("--macros", action="append", default=[], help="master pattern of macros that must not move")
    parser.add_argument("--frame", help="write the start's outline, pins and macros to this DEF instead of comparing")
    parser.add_argument("--south-edge", action="store_true",
                        help="hold only the die width and the south pins (x, layer, order, no others) to the start")
    args = parser.parse_args()

    if args.south_edge:
        if args.frame or args.macros or not args.new:
            parser.error("--south-edge takes --start and --new alone")
        try:
            problems, pins = compare_south(read_def(args.start), read_def(args.new))
        except (OSError, ValueError, KeyError) as error:
            print(f"compare_placement: {error}")
            return 1
        for problem in problems[:20]:
            print(f"FAIL  {problem}")
        if len(problems) > 20:
            print(f"FAIL  {len(problems) - 20} more")
        print(f"compare_placement: the die width and {pins} south pins compared, {len(problems)} differences")
        return 1 if problems else 0

    if args.frame:
        write_frame(args.start, args.frame, args.macros)
        return 0

    try:
        start_units, start_die, start_places, start_pins = read_def(args.start)
        new_units, new_die, new_places, new_pins = read_def(args.new)
    except (OSError, ValueError) as error:
        print(f"compare_placement: {error}")
        return 1

    problems = []
    if start_units != new_units:
        problems.append(f"units {new_units}, earlier {start_units}")
    if start_die != new_die:
        problems.append(f"outline {' '.join(new_die)}, earlier {' '.join(start_die)}")

    macros = {name: place for name, place in start_places.items()
              if any(fnmatch.fnmatch(place[0], pattern) for pattern in args.macros)}
    if args.macros and not macros:
        problems.append(f"no macro of {', '.join(args.macros)} in {args.start}")
    for name, place in sorted(macros.items()):
        if new_places.get(name) != place:
            problems.append(f"macro {name} at {new_places.get(name)}, earlier {place}")

    if list(start_pins) != list(new_pins):
        problems.append(f"pin list or order differs ({len(new_pins)} pins, earlier {len(start_pins)})")
    for name, shape in start_pins.items():
        if name in new_pins and new_pins[name] != shape:
            problems.append(f"pin {name} moved or changed")

    for problem in problems[:20]:
        print(f"FAIL  {problem}")
    if len(problems) > 20:
        print(f"FAIL  {len(problems) - 20} more")
    print(f"compare_placement: {len(start_pins)} pins, {len(macros)} macros and the outline compared, "
          f"{len(problems)} differences")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
