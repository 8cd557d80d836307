#!/usr/bin/env python3
"""Prints the sign-off supply points of the top: one on each M9 strap under each bump pad."""
import argparse
import re
import sys


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(BUMP_PITCH|BUMP_SIZE)\s+([\d.]+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values["BUMP_PITCH"], values["BUMP_SIZE"]


def straps(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    found = {"VDD": set(), "VSS": set()}
    for block in section.split(";\n"):
        net = re.match(r"\s*- (\S+)", block)
        if not net or net.group(1) not in found:
            continue
        for x0, y0, x1, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
            if x1 == x0 or x1 == "*":
                found[net.group(1)].add(int(x0) / units)
    return die, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()
    pitch, size = settings(args.settings)
    (_, _, width, height), found = straps(args.def_path)

    # Same bump array as the layout's own IR stage
    columns = int((width - size - pitch / 2) / pitch) + 1
    rows = int((height - size - pitch / 2) / pitch) + 1
    print(f"# written by scripts/bump_points.py from the routed top, {columns} x {rows} bumps a rail")
    for net, shift in (("VDD", 0.0), ("VSS", pitch / 2)):
        x0 = (width - (columns - 0.5) * pitch) / 2 + shift
        y0 = (height - (rows - 0.5) * pitch) / 2 + shift
        points = []
        for i in range(columns):
            for j in range(rows):
                x, y = x0 + i * pitch, y0 + j * pitch
                under = sorted(strap for strap in found[net] if abs(strap - x) <= size / 2)
                if not under:
                    sys.exit(f"bump_points: no {net} strap on M9 under the bump at {x:.3f}, {y:.3f}")
                points += [f'["M9", {strap:.3f}, {y:.3f}]' for strap in under]
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            print("    " + ", ".join(points[start:start + 4]) + ",")
        print("]")


main()
