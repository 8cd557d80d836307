#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import glob
import gzip
import os
import re
import sys
import time

PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
NLDM = os.path.join(PLATFORM, "lib/NLDM")
LIBERTY = [f"{NLDM}/asap7sc7p5t_*_TT_*.lib*", f"{NLDM}/fakeram_256x64.lib", f"{NLDM}/fakeram7_64x256.lib"]
CLOCK, PORTS, OTHER, UNREACHED = "clock tree", "ports", "other", "unreached"

# The last tile pattern takes the tile's own registers by the suffix that
# synthesis gives every register ($_DFF_P_, $_SDFF_PP0_). Generated logic never carries it.
UNITS = {
    "siso_tile": ["forward_bmu=u_forward_bmu.*", "backward_bmu=u_backward_bmu.*", "forward_acs=u_forward_acs.*",
                  "backward_acs=u_backward_acs.*", "window_buffer=u_alpha_buffer.*", "step_buffer=u_step_buffer.*",
                  "extrinsic=u_extrinsic.*", "llr_reverse=u_llr_reverse.*", "control=u_control.*",
                  "control=u_gate_*", "spares=spare_*", f"{CLOCK}=clkbuf_*", "control=*$_*"],
    "siso_top": [f"tile{index}=u_tile{index}" for index in range(8)] + [
        "sram=*.u_macro", "feeders=u_sample_feeder.*", "feeders=u_apriori_feeder.*", "boundary=u_boundary.*",
        "sequencer=u_sequencer.*", "output=u_output.*", "spine=u_step_stream.*", "spine=u_stall_chain.*",
        "ahb_regs=u_ahb_regs.*", "crossings=u_table*_crossing.*", "crossings=u_status_crossing.*",
        "control=u_core_reset.*", "control=u_stall_monitor.*", "spares=spare_*", f"{CLOCK}=clkbuf_*",
        f"{CLOCK}=clk_trunk_*"],
}


class CheckError(Exception):
    pass


# LIBERTY
GROUP = re.compile(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'\b(direction|clock|function|clock_gating_integrated_cell)\s*:\s*"?([^";]*)')


def read_liberty(patterns):
    cells = {}
    for pattern in patterns:
        paths = sorted(glob.glob(pattern))
        if not paths:
            raise CheckError(f"no Liberty file matches {pattern}")
        for path in paths:
            stack = []
            with (gzip.open if path.endswith(".gz") else open)(path, "rt") as file:
                for line in file:
                    if "{" in line:
                        match = GROUP.match(line)
                        kind, name = match.groups() if match else ("", "")
                        target = None
                        if kind == "cell":
                            target = cells[name] = {"pins": {}, "flags": set()}
                        elif kind in ("pin", "bus") and stack and stack[-1][0] in ("cell", "bus"):
                            pins = stack[-1 if stack[-1][0] == "cell" else -2][1]["pins"]
                            target = pins.setdefault(name.split("[")[0], {"direction": None, "function": None})
                        elif kind in ("ff", "latch", "ff_bank", "latch_bank") and stack and stack[-1][0] == "cell":
                            stack[-1][1]["flags"].add("register")
                        stack.append((kind, target))
                    # Attributes are read only in cell and pin groups, which skips the tables.
                    if stack and stack[-1][1] is not None and ":" in line:
                        for key, value in ATTRIBUTE.findall(line):
                            if key == "clock_gating_integrated_cell":
                                stack[-1][1]["flags"].add("gate")
                            else:
                                stack[-1][1][key] = value.strip()
                    del stack[len(stack) - line.count("}"):]
    return cells


def kind_of(cell):
    functions = [pin["function"] for pin in cell["pins"].values() if pin["direction"] == "output"]
    if cell["flags"]:
        return "gate" if "gate" in cell["flags"] else "register"
    if not functions:
        return "physical"
    if set(functions) <= {"0", "1"}:
        return "tie"
    return "macro" if None in functions else "logic"


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO]\w+|\d+|\S")


def bus_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def expand(tokens, widths):
    nets, at = [], 0
    while at < len(tokens):
        token = tokens[at]
        if tokens[at + 1:at + 2] == ["["]:
            if tokens[at + 3] != "]":
                raise CheckError(f"part select of {token} in the netlist")
            nets.append(f"{token}[{tokens[at + 2]}]")
            at += 3
        elif token[0].isdigit():
            nets.append(None)
        elif token not in "{},":
            nets += bus_bits(token, *widths[token]) if token in widths else [token]
        at += 1
    return nets


def read_netlist(path):
    with open(path) as file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", file.read(), flags=re.S)
    # Escaped names lose the backslash here, as they do in the instance table.
    tokens = [token[1:] if token[0] == "\\" else token for token in TOKEN.findall(text)]
    if tokens.count("module") != 1 or tokens.count("endmodule") != 1 or tokens[-1] != "endmodule":
        raise CheckError(f"{path}: one flat module expected")
    statements = [part.split() for part in (" ".join(tokens[:-1]) + " ").split(" ; ")]
    if statements.pop() or statements[0][0] != "module":
        raise CheckError(f"{path}: netlist ends inside a statement")

    widths, ports, instances = {}, {}, {}
    for statement in statements[1:]:
        if statement[0] in ("input", "output", "wire"):
            width, names = None, statement[1:]
            if names[0] == "[":
                width, names = (int(names[1]), int(names[3])), names[5:]
            for name in names[::2]:
                if width:
                    widths[name] = width
                if statement[0] != "wire":
                    ports[name] = statement[0]
        elif len(statement) > 3 and statement[2] == "(" and statement[-1] == ")":
            pins, at = {}, 3
            while statement[at] == "." and statement[at + 2] == "(":
                end = statement.index(")", at + 3)
                pins[statement[at + 1]] = expand(statement[at + 3:end], widths)
                at = end + 1 + (statement[end + 1] == ",")
            if at != len(statement) - 1:
                raise CheckError(f"unparsed connection in {statement[1]}: {' '.join(statement[at:at + 6])}")
            instances[statement[1]] = (statement[0], pins)
        else:
            raise CheckError(f"unparsed netlist statement: {' '.join(statement[:8])}")
    outputs = [net for name, head in ports.items() if head == "output"
               for net in (bus_bits(name, *widths[name]) if name in widths else [name])]
    return instances, outputs


# POWER AND ACTIVITY
def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    table = {}
    with open(path) as file:
        if file.readline().rstrip("\n").split("\t") != header:
            raise CheckError(f"{path}: header is not {' '.join(header)}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                table[fields[0]] = (fields[1], [float(value) for value in fields[2:]])
            except (IndexError, ValueError):
                raise CheckError(f"{path} line {number}: unparsed")
            if len(fields) != 6:
                raise CheckError(f"{path} line {number}: {len(fields)} fields")
    return table


def read_activity(path):
    entry = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')
    activity = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith('set "::so::activity('):
                match = entry.match(line)
                if not match:
                    raise CheckError(f"{path} line {number}: unparsed")
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return activity


# REPORT
def milli(watts):
    return f"{watts * 1e3:.4f}"


def rst(header, rows):
    lines = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(line[index]) for line in lines) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = ["  ".join(value.ljust(width) if index == 0 else value.rjust(width)
                      for index, (value, width) in enumerate(zip(line, widths))).rstrip() for line in lines]
    return "\n".join([rule, text[0], rule] + text[1:] + [rule])


def study(args):
    started = time.time()
    units = [pair.split("=", 1) for pair in args.units or UNITS[args.level]]
    if any(len(pair) != 2 for pair in units):
        raise CheckError("units are given as NAME=PATTERN")
    patterns = [(name, re.compile(fnmatch.translate(pattern))) for name, pattern in units]
    rows = list(dict.fromkeys([name for name, _ in units] + [CLOCK, PORTS, OTHER, UNREACHED]))

    def unit_of(instance):
        return next((name for name, pattern in patterns if pattern.match(instance)), None)

    tile_view = os.path.join(os.path.dirname(args.netlist), "..", "siso_tile", "siso_tile_typical.lib")
    cells = read_liberty(args.liberty or LIBERTY + [tile_view] * (args.level == "siso_top"))
    table = read_instances(args.instances)
    instances, port_nets = read_netlist(args.netlist)
    activity = read_activity(args.activity)

    # matching the inputs
    unviewed = collections.Counter(cell for cell, _ in table.values() if cell not in cells)
    problems = [f"{name} is in the netlist only" for name in instances if name not in table]
    problems += [f"{name} ({cell}) is in the instance table only" for name, (cell, _) in table.items()
                 if name not in instances and cell in cells]
    problems += [f"{name} is {cell} in the table and {instances[name][0]} in the netlist"
                 for name, (cell, _) in table.items() if name in instances and instances[name][0] != cell]
    problems += [f"{name} ({cell}) has no Liberty view" for name, (cell, _) in instances.items() if cell not in cells]
    if problems:
        raise CheckError(f"{len(problems)} mismatches, first: " + "; ".join(problems[:5]))
    kinds = {name: kind_of(cells[cell]) for name, (cell, _) in instances.items()}
    owner = {name: unit_of(name) for name, kind in kinds.items() if kind in ("register", "gate", "macro")}
    unowned = [name for name, row in owner.items() if row is None]
    if unowned:
        raise CheckError(f"{len(unowned)} registers or macros match no unit, first: {', '.join(unowned[:5])}")

    # endpoints and the logic between them
    drives, loads = collections.defaultdict(list), collections.defaultdict(list)
    endpoints = [(PORTS, net, net) for net in port_nets]
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            entry, nets = cells[cell]["pins"].get(pin, {}), [net for net in nets if net]
            if entry.get("direction") == "output":
                drives[name] += nets
            elif entry.get("direction") != "input":
                raise CheckError(f"{name}: {cell} has no input or output pin {pin}")
            elif kinds[name] == "logic":
                for net in nets:
                    loads[net].append(name)
            else:
                endpoints += [(CLOCK if entry.get("clock") == "true" else owner[name], net, name) for net in nets]
    endpoints.sort(key=lambda endpoint: rows.index(endpoint[0]))
    direct, masks, flop_at = collections.defaultdict(int), collections.defaultdict(int), {}
    for bit, (row, net, name) in enumerate(endpoints):
        direct[net] |= 1 << bit
        masks[row] |= 1 << bit
        if row == CLOCK and kinds[name] == "register":
            flop_at[bit] = name

    # Reached endpoints are kept per net as a bit set. They are built depth first
    # on an explicit stack to stay clear of Python's recursion limit.
    cones, active = {}, set()

    def cone(nets):
        stack, reach = list(nets), 0
        while stack:
            net = stack[-1]
            if net in cones:
                stack.pop()
                continue
            onward = [after for load in loads[net] for after in drives[load]]
            pending = [after for after in onward if after not in cones]
            if pending and net in active:
                raise CheckError(f"combinational loop through net {net}")
            elif pending:
                active.add(net)
                stack += pending
            else:
                cones[net] = direct[net]
                for after in onward:
                    cones[net] |= cones[after]
                stack.pop()
        for net in nets:
            reach |= cones[net]
        return reach

    # attribution
    sums = {row: [0.0] * 10 for row in rows}   # cells registers internal switching leakage total register logic gate macro
    split = collections.Counter()
    clock_cells = collections.defaultdict(lambda: [0.0, 0.0])
    for name, (cell, power) in table.items():
        kind = kinds.get(name, "physical")
        shares = {owner[name]: 1.0} if name in owner else {OTHER: 1.0}
        if kind == "logic":
            reach = cone(drives[name])
            counts = {row: (reach & masks[row]).bit_count() for row in rows if reach & masks[row]}
            if counts.keys() == {CLOCK}:
                shares = {CLOCK: 1.0}
            elif unit_of(name) or not counts:
                shares = {unit_of(name) or UNREACHED: 1.0}
            else:
                shares = {row: count / sum(counts.values()) for row, count in counts.items()}
            if len(shares) > 1:
                split.update(cells=1, power=power[3])
                split["widest"] = max(split["widest"], len(shares))
        column = {"register": 6, "gate": 8, "macro": 9}.get(kind, 7)
        for row, share in shares.items():
            line = sums[row]
            line[0] += share
            line[1] += share * (kind == "register")
            for index in range(4):
                line[2 + index] += share * power[index]
            line[column] += share * power[3]
            if row == CLOCK:
                clock_cells[cell][0] += share
                clock_cells[cell][1] += share * power[3]

    # clock gates
    gates = []
    for name in sorted(name for name, kind in kinds.items() if kind == "gate"):
        if f"{name}.ENA" not in activity:
            raise CheckError(f"{args.activity} has no entry for {name}.ENA")
        toggles, duty = activity[f"{name}.ENA"]
        clocked = bin(cone(drives[name]) & masks[CLOCK])[:1:-1]
        flops = [flop_at[bit] for bit, digit in enumerate(clocked) if digit == "1" and bit in flop_at]
        gates.append([name, owner[name], duty, toggles, len(flops),
                      sum(table[flop][1][3] for flop in flops), table[name][1][3]])

    # printing
    level_total = sum(power[3] for _, power in table.values())
    row_total = sum(line[5] for line in sums.values())
    unit_lines = [[row, f"{line[0]:.0f}", f"{line[1]:.0f}", *map(milli, line[2:6]),
                   f"{100 * line[5] / level_total:.1f}", *map(milli, line[6:])]
                  for row, line in sums.items() if line[0]]
    gate_lines = [[name, unit, f"{duty:.4f}", f"{toggles / 1e6:.2f}", flops, milli(regs), milli(own)]
                  for name, unit, duty, toggles, flops, regs, own in sorted(gates, key=lambda gate: -gate[5])]
    gate_lines.append(["total", "", "", "", sum(gate[4] for gate in gates), milli(sum(gate[5] for gate in gates)),
                       milli(sum(gate[6] for gate in gates))])
    tables = [
        ("units", ["unit", "cells", "registers", "internal", "switching", "leakage", "total", "share %",
                   "register", "logic", "clock gate", "macro"], unit_lines),
        ("gates", ["clock gate", "unit", "enable duty", "toggles (MHz)", "registers", "register", "gate"],
         gate_lines),
        ("clock", ["clock buffer", "count", "total"],
         [[cell, f"{count:.0f}", milli(power)] for cell, (count, power) in sorted(clock_cells.items())]),
        ("unviewed", ["cell without Liberty view", "instances"], sorted(unviewed.items())),
    ]
    print(f"Power of {args.netlist} by unit, from {args.instances}, in mW.\n")
    print("Registers, clock gates and macros count in the unit their name matches. A logic cell counts in the\n"
          "units of the endpoints its output cone reaches through logic (register data, scan and reset inputs,\n"
          "clock gate enables, macro inputs, output ports) and is split between units in proportion to the\n"
          "endpoint pins reached in each. Logic that reaches only clock pins is clock tree. Fill, decap, tap\n"
          "and tie cells and cells without a Liberty view are other. Split cells are counted fractionally.\n")
    print(f"{split['cells']} logic cells are split between units ({milli(split['power'])} mW),"
          f" the widest over {split['widest']} units.")
    idle = [name for name in owner if kinds[name] == "macro" and not table[name][1][3]]
    if idle:
        print(f"{len(idle)} macros have no power in the instance table: {' '.join(sorted(idle))}.")
    for _, header, lines in tables:
        print(f"\n{rst(header, lines)}")
    if args.tsv:
        with open(args.tsv, "w") as file:
            for title, header, lines in tables:
                file.writelines("\t".join(map(str, [title, *line])) + "\n" for line in [header, *lines])
    print(f"\ntotal over units {milli(row_total)} mW, instance table {milli(level_total)} mW,"
          f" {len(table)} instances in {time.time() - started:.1f} s")
    if abs(row_total - level_total) > 1e-4 * abs(level_total):
        raise CheckError("the units do not add up to the instance table")


def main():
    parser = argparse.ArgumentParser(description="Break the sign-off power of a routed level down by unit.")
    parser.add_argument("--instances", required=True, help="per-instance power table of the sign-off")
    parser.add_argument("--netlist", required=True, help="routed flat Verilog of the same level")
    parser.add_argument("--activity", required=True, help="activity.tcl of the same run")
    parser.add_argument("--liberty", nargs="+", help="Liberty files or globs (default: ASAP7 TT and the macros)")
    parser.add_argument("--level", choices=sorted(UNITS), default="siso_tile")
    parser.add_argument("--units", nargs="+", metavar="NAME=PATTERN", help="rows in order, first match wins")
    parser.add_argument("--tsv", help="also write the tables as tab-separated lines led by the table name (mW)")
    try:
        study(parser.parse_args())
    except (CheckError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
