#!/usr/bin/env python3
"""Counts the routed signal wires that cross a vertical cut of a DEF, by layer."""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def segments(text):
    """Yields (net, layer, x0, y0, x1, y1) for every straight wire in the NETS section."""
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for block in section.split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name:
            continue
        for path in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            layer = path.split()[0] if path.split() else None
            points, last = [], None
            for x, y in POINT.findall(path):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(last)
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                yield name.group(1), layer, x0, y0, x1, y1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--x", type=float, required=True, help="cut, um")
    parser.add_argument("--from-y", type=float, required=True, help="lower end of the cut, um")
    parser.add_argument("--to-y", type=float, required=True, help="upper end of the cut, um")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cut, low, high = (round(value * units) for value in (args.x, args.from_y, args.to_y))
    wires, nets = {}, set()
    for net, layer, x0, y0, x1, y1 in segments(text):
        if y0 != y1 or not low <= y0 <= high or not min(x0, x1) < cut < max(x0, x1):
            continue
        wires[layer] = wires.get(layer, 0) + 1
        nets.add(net)
    if not wires:
        print(f"no routed wire crosses x = {args.x} um between y = {args.from_y} and {args.to_y} um")
        return 1
    for layer in sorted(wires):
        print(f"{layer:4s} {wires[layer]:6d} wires")
    print(f"all  {sum(wires.values()):6d} wires of {len(nets)} nets across x = {args.x:.3f} um, "
          f"y = {args.from_y:.3f} to {args.to_y:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
