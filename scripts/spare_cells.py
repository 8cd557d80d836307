#!/usr/bin/env python3
import argparse
import collections
import re
import sys


class ParseError(Exception):
    pass


# LEF
def read_masters(lef_files, masters):
    directions = {}
    sizes = {}
    for path in lef_files:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            if match.group(1) not in masters:
                continue
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", match.group(2), re.S | re.M):
                use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            directions[match.group(1)] = pins
    missing = sorted(set(masters) - set(directions))
    if missing:
        raise ParseError(f"no LEF macro for {', '.join(missing)}")
    return directions, sizes


# DEF
def section(text, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise ParseError(f"no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path, prefix):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise ParseError(str(error))
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ParseError("no UNITS DISTANCE MICRONS line")
    dbu = int(units.group(1))

    declared, body = section(text, "COMPONENTS")
    components = {}
    for statement in body.split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise ParseError(f"bad component statement: {statement.strip()[:80]}")
        name, master = tokens[1], tokens[2]
        placement = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                try:
                    x, y = int(tokens[index + 2]), int(tokens[index + 3])
                    orient = tokens[index + 5]
                except (IndexError, ValueError):
                    raise ParseError(f"bad placement of {name}")
                placement = (token, x, y, orient)
        components[name] = (master, placement)
    if len(components) != declared:
        print(f"warning: COMPONENTS declares {declared} and lists {len(components)}")

    # Only nets that name a spare cell are taken apart.
    _, body = section(text, "NETS")
    nets = {}
    for statement in body.split(";"):
        if prefix not in statement:
            continue
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0].split()
        if len(head) < 2 or head[0] != "-":
            raise ParseError(f"bad net statement: {statement.strip()[:80]}")
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head[2:]))
        nets[head[1]] = members
    return dbu, components, nets


# CHECKS
def check(args):
    per_group = {}
    for item in args.per_group:
        master, _, count = item.partition("=")
        per_group[master] = int(count)
    tie_masters = [master for master in per_group if master.startswith("TIE")]
    directions, sizes = read_masters(args.lef, per_group)
    dbu, components, nets = read_def(args.def_file, args.prefix)
    problems = []

    spares = {name: value for name, value in components.items() if name.startswith(args.prefix)}
    groups = collections.defaultdict(list)
    for name, (master, placement) in sorted(spares.items()):
        match = re.match(rf"{re.escape(args.prefix)}g(\d+)_", name)
        if not match:
            problems.append(f"{name}: name carries no group")
            continue
        groups[int(match.group(1))].append(name)
        if master not in per_group:
            problems.append(f"{name}: master {master} is not a spare master")
        if not placement or placement[0] != "FIXED":
            problems.append(f"{name}: not fixed ({placement[0] if placement else 'unplaced'})")

    # position against the floorplan
    if args.reference:
        _, reference, _ = read_def(args.reference, args.prefix)
        for name, (master, placement) in sorted(reference.items()):
            if not name.startswith(args.prefix):
                continue
            if name not in spares:
                problems.append(f"{name}: missing (placed in {args.reference})")
            elif spares[name][1] != placement:
                problems.append(f"{name}: moved from {placement} to {spares[name][1]}")

    # connections
    pin_net = {}
    for net, members in nets.items():
        for instance, pin in members:
            pin_net[(instance, pin)] = net
    # A gate that an ECO wired into the logic is used. Each of its inputs
    # must still be driven, by logic or a tie cell of its group, and its
    # output must be loaded.
    used = set()
    for name, (master, _) in spares.items():
        if master in tie_masters or master not in directions:
            continue
        ties = {f"{args.prefix}{name.split('_')[1]}_{level}" for level in ("low", "high")}
        for pin, direction in directions[master].items():
            net = pin_net.get((name, pin))
            others = [member for member in nets.get(net, []) if member != (name, pin)]
            if (direction == "OUTPUT" and others) or (direction != "OUTPUT" and net not in ties):
                used.add(name)
    for name, (master, _) in spares.items():
        if master not in directions:
            continue
        group = name.split("_")[1]
        for pin, direction in directions[master].items():
            net = pin_net.get((name, pin))
            others = [member for member in nets.get(net, []) if member != (name, pin)]
            logic = [f"{i} {p}" for i, p in others if not i.startswith(args.prefix)]
            if name in used:
                if net is None or not others:
                    problems.append(f"{name} {pin}: used gate with {'no net' if net is None else 'nothing else on ' + net}")
                continue
            if logic:
                problems.append(f"{name} {pin}: net {net} reaches logic ({', '.join(logic[:3])})")
                continue
            if master in tie_masters:
                loads = [(i, p) for i, p in others if directions.get(spares.get(i, ("",))[0], {}).get(p) != "INPUT"
                         or spares.get(i, ("",))[0] in tie_masters or i.split("_")[1] != group]
                if loads:
                    problems.append(f"{name} {pin}: net {net} reaches {loads[0][0]} {loads[0][1]}, not a gate input of its group")
            elif direction == "OUTPUT":
                if others:
                    problems.append(f"{name} {pin}: output loaded by {others[0][0]} {others[0][1]}")
            else:
                drivers = [i for i, p in others if spares.get(i, ("",))[0] in tie_masters and i.split("_")[1] == group]
                if not drivers:
                    problems.append(f"{name} {pin}: input not on a tie cell of its group")

    # counts
    found = collections.Counter(master for master, _ in spares.values())
    print(f"{'master':28s} {'expected':>8s} {'found':>6s}")
    for master, count in per_group.items():
        expected = count * args.groups
        print(f"{master:28s} {expected:8d} {found[master]:6d}")
        if found[master] != expected:
            problems.append(f"{master}: {found[master]} found, {expected} expected")
    if len(groups) != args.groups:
        problems.append(f"{len(groups)} groups found, {args.groups} expected")

    if len(used) != args.used:
        problems.append(f"{len(used)} spare gates are wired into the logic, {args.used} expected")

    print()
    print(f"{'group':8s} {'x_um':>8s} {'y_um':>8s} {'w_um':>6s} {'h_um':>6s} {'cells':>5s} {'used':>5s} {'free':>5s}  state")
    for group, names in sorted(groups.items()):
        placed = [(spares[name][1][1] / dbu, spares[name][1][2] / dbu, *sizes.get(spares[name][0], (0.0, 0.0)))
                  for name in names if spares[name][1]]
        composition = collections.Counter(spares[name][0] for name in names)
        complete = composition == collections.Counter(per_group)
        if not complete:
            problems.append(f"group g{group:02d}: holds {dict(composition)}")
        flagged = any(f"{args.prefix}g{group:02d}_" in problem for problem in problems)
        state = "ok" if complete and not flagged else "FAIL"
        if placed:
            left = min(x for x, _, _, _ in placed)
            bottom = min(y for _, y, _, _ in placed)
            width = max(x + w for x, _, w, _ in placed) - left
            height = max(y + h for _, y, _, h in placed) - bottom
            in_use = sum(1 for name in names if name in used)
            gates_here = sum(1 for name in names if spares[name][0] not in tie_masters)
            print(f"g{group:02d}     {left:8.3f} {bottom:8.3f} {width:6.2f} {height:6.2f} {len(names):5d} "
                  f"{in_use:5d} {gates_here - in_use:5d}  {state}")

    gates = sum(count for master, count in found.items() if master not in tie_masters)
    print()
    print(f"{gates} spare gates and {len(spares) - gates} tie cells in {len(groups)} groups, {len(nets)} spare nets, "
          f"{len(used)} gates used and {gates - len(used)} free")
    for name in sorted(used):
        print(f"used: {name} ({spares[name][0]})")
    for problem in problems:
        print(f"error: {problem}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Counts and checks the spare cell groups of a DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the spare masters")
    parser.add_argument("--groups", type=int, required=True, help="number of groups expected")
    parser.add_argument("--per-group", nargs="+", required=True, metavar="MASTER=COUNT",
                        help="cells of one group, tie cells included")
    parser.add_argument("--reference", help="DEF in which the spare cells were placed, such as floorplan.def")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--used", type=int, default=0, help="spare gates that an ECO wired into the logic")
    args = parser.parse_args()
    try:
        return check(args)
    except (ParseError, ValueError) as error:
        print(f"error: cannot read the design: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
