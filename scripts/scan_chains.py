import argparse
import json
import os
import random
import re
import sys
from dataclasses import dataclass, field

from cell_models import cell_models

CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CHAIN_LIMIT = 1000
MARGIN = 64


class ChainError(Exception):
    pass


@dataclass
class Instance:
    master: str
    name: str
    pins: dict = field(default_factory=dict)          # pin bit -> net


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)         # port -> (direction, msb, lsb)
    instances: list = field(default_factory=list)
    assigns: dict = field(default_factory=dict)       # net -> net that drives it
    widths: dict = field(default_factory=dict)        # vector net -> (msb, lsb)

    def port_bits(self, direction):
        bits = []
        for port, (kind, msb, lsb) in self.ports.items():
            if kind != direction:
                continue
            if msb is None:
                bits.append(port)
            else:
                step = 1 if msb >= lsb else -1
                bits += [f"{port}[{i}]" for i in range(lsb, msb + step, step)]
        return bits


# VERILOG READING
# Structural netlists only: declarations, assigns of single nets and
# instances with named pins. Escaped and plain names end up in one name space.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def parse_range(tokens, at):
    if at < len(tokens) and tokens[at] == "[":
        close = tokens.index("]", at)
        msb, lsb = "".join(tokens[at + 1:close]).split(":")
        return int(msb), int(lsb), close + 1
    return None, None, at


def expand(tokens, module):
    """Bits of a pin expression, most significant first."""
    bits = []
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token in "{},":
            at += 1
            continue
        constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", token)
        if constant:
            digits = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
            bits += [f"1'b{d}" for d in digits[-int(constant.group(1)):]]
            at += 1
            continue
        net = name_of(token)
        at += 1
        if at < len(tokens) and tokens[at] == "[":
            close = tokens.index("]", at)
            index = "".join(tokens[at + 1:close])
            at = close + 1
            if ":" in index:
                msb, lsb = (int(x) for x in index.split(":"))
                step = -1 if msb >= lsb else 1
                bits += [f"{net}[{i}]" for i in range(msb, lsb + step, step)]
            else:
                bits.append(f"{net}[{index}]")
        elif net in module.widths:
            msb, lsb = module.widths[net]
            step = -1 if msb >= lsb else 1
            bits += [f"{net}[{i}]" for i in range(msb, lsb + step, step)]
        else:
            bits.append(net)
    return bits


def read_verilog(paths):
    modules = {}
    for path in paths:
        text = strip_comments(open(os.path.expandvars(path)).read())
        for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            module = Module(name_of(match.group(1)))
            header = match.group(3)
            for decl in re.finditer(r"\b(input|output|inout)\b([^;,]*?)(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(\\?[A-Za-z_][\w$\[\]]*)\s*(?=,|$)", header):
                declare(module, decl.group(1), decl.group(3), decl.group(4), [decl.group(5)])
            for statement in match.group(4).split(";"):
                read_statement(module, statement)
            modules[module.name] = module
    return modules


def declare(module, kind, msb, lsb, names):
    for raw in names:
        net = name_of(raw.strip())
        if not net:
            continue
        width = (int(msb), int(lsb)) if msb is not None else (None, None)
        if kind in ("input", "output", "inout"):
            module.ports[net] = (kind, *width)
        if msb is not None:
            module.widths[net] = (int(msb), int(lsb))


def read_statement(module, statement):
    tokens = TOKEN.findall(statement)
    if not tokens:
        return
    head = tokens[0]
    if head in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
        at = 1
        while at < len(tokens) and tokens[at] in ("wire", "reg", "logic", "signed"):
            at += 1
        msb, lsb, at = parse_range(tokens, at)
        names = [t for t in tokens[at:] if t != ","]
        declare(module, head if head in ("input", "output", "inout") else "wire", msb, lsb, names)
        return
    if head == "assign":
        equal = tokens.index("=")
        left = expand(tokens[1:equal], module)
        right = expand(tokens[equal + 1:], module)
        for target, source in zip(reversed(left), reversed(right)):
            module.assigns[target] = source
        return
    if len(tokens) < 3 or tokens[2] != "(":
        return
    instance = Instance(name_of(head), name_of(tokens[1]))
    at = 3
    while at < len(tokens):
        if tokens[at] == "." and at + 2 < len(tokens):
            pin = tokens[at + 1]
            depth = 0
            start = at + 3
            end = start
            while end < len(tokens):
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            bits = expand(tokens[start:end], module)
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
            else:
                for index, net in enumerate(reversed(bits)):
                    instance.pins[f"{pin}[{index}]"] = net
            at = end + 1
        else:
            at += 1
    module.instances.append(instance)


def read_directions(paths):
    """Output pins of every module in the model files."""
    outputs = {}
    for path in paths:
        text = strip_comments(open(os.path.expandvars(path)).read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            names = set()
            for decl in re.finditer(r"\boutput\b(?:\s+(?:logic|wire|reg))?\s*(?:\[[^\]]*\])?\s*([\w\s,]+)", match.group(3) + ";" + match.group(4)):
                names |= {n.strip() for n in decl.group(1).split(",") if n.strip() and n.strip() not in ("input", "output")}
            outputs[match.group(1)] = names
    return outputs


# DEF READING
# The top level writes its layout as DEF alone, so its netlist is read from
# there: pins, components with signal connections and nets.
def read_def(path):
    text = open(path).read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
    module = Module(design)
    unescape = lambda name: name.replace("\\", "")
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S).group(1)
    port_nets = {}
    for entry in pins.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+).*?DIRECTION\s+(\w+)", entry, re.S)
        if not match:
            continue
        bit, net, direction = unescape(match.group(1)), unescape(match.group(2)), match.group(3).lower()
        vector = re.fullmatch(r"(.+)\[(\d+)\]", bit)
        if vector:
            port, index = vector.group(1), int(vector.group(2))
            _, msb, lsb = module.ports.get(port, (direction, index, index))
            module.ports[port] = (direction, max(msb, index), min(lsb, index))
            module.widths[port] = (max(msb, index), min(lsb, index))
        else:
            module.ports[bit] = (direction, None, None)
        port_nets[bit] = net
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    instances = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)", components):
        instances[unescape(match.group(1))] = Instance(match.group(2), unescape(match.group(1)))
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in nets.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        net = unescape(match.group(1))
        connections = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if inst == "PIN":
                continue
            instances[unescape(inst)].pins[unescape(pin)] = net
    module.instances = [inst for inst in instances.values() if inst.pins]
    # A port's own net takes the port's name, and further ports on it are
    # driven by assigns.
    rename = {}
    for bit, net in port_nets.items():
        kind = module.ports[re.sub(r"\[\d+\]$", "", bit)][0]
        if net not in rename and kind == "input":
            rename[net] = bit
    for bit, net in port_nets.items():
        if net not in rename:
            rename[net] = bit
    for inst in module.instances:
        inst.pins = {pin: rename.get(net, net) for pin, net in inst.pins.items()}
    for bit, net in port_nets.items():
        if rename[net] != bit:
            module.assigns[bit] = rename[net]
    return module


# CHAIN TRACING
class Tracer:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {}
        self.memo = {}

    def driver_map(self, module):
        if module.name not in self.drivers:
            drivers = {}
            for inst in module.instances:
                outputs = self.outputs.get(inst.master)
                if inst.master in self.modules:
                    outputs = {p for p, (kind, _, _) in self.modules[inst.master].ports.items() if kind == "output"}
                for pin, net in inst.pins.items():
                    base = re.sub(r"\[\d+\]$", "", pin)
                    if (outputs is not None and base in outputs) or (outputs is None and base in CELL_OUTPUTS):
                        drivers[net] = (inst, pin)
            for net, source in module.assigns.items():
                drivers[net] = ("assign", source)
            self.drivers[module.name] = drivers
        return self.drivers[module.name]

    def trace(self, module, out_bit, in_prefix="scan_in", enable="scan_en"):
        """Flops from the scan input to out_bit, the input bit and the number of inversions."""
        key = (module.name, out_bit)
        if key in self.memo:
            return self.memo[key]
        drivers = self.driver_map(module)
        inputs = set(module.port_bits("input"))
        net = module.assigns.get(out_bit, out_bit)
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in inputs:
                if not net.startswith(in_prefix + "["):
                    raise ChainError(f"{module.name}/{out_bit}: chain reaches input {net}")
                break
            if net in seen:
                raise ChainError(f"{module.name}/{out_bit}: loop at net {net}")
            seen.add(net)
            source = drivers.get(net)
            if source is None:
                raise ChainError(f"{module.name}/{out_bit}: net {net} has no driver")
            if source[0] == "assign":
                net = source[1]
                continue
            inst, pin = source
            if BUFFER.match(inst.master):
                net = inst.pins["A"]
            elif INVERTER.match(inst.master):
                inversions += 1
                net = inst.pins["A"]
            elif SCAN_FLOP.match(inst.master) and pin == "QN":
                inversions += 1
                flops.append(inst.name)
                if not self.reaches(module, inst.pins.get("SE"), enable):
                    raise ChainError(f"{module.name}/{inst.name}: SE is not driven by {enable}")
                net = inst.pins["SI"]
            elif inst.master in self.modules:
                inner = self.modules[inst.master]
                inner_flops, inner_input, inner_inversions = self.trace(inner, pin, in_prefix, enable)
                flops += [f"{inst.name}/{name}" for name in inner_flops]
                inversions += inner_inversions
                net = inst.pins[inner_input]
            else:
                raise ChainError(f"{module.name}/{out_bit}: net {net} is driven by {inst.name} ({inst.master}) pin {pin}")
        result = (list(reversed(flops)), net, inversions)
        self.memo[key] = result
        return result

    def reaches(self, module, net, port):
        drivers = self.driver_map(module)
        for _ in range(64):
            if net == port:
                return True
            source = drivers.get(net)
            if source is None:
                return False
            if source[0] == "assign":
                net = source[1]
            elif BUFFER.match(source[0].master):
                net = source[0].pins["A"]
            else:
                return False
        return False


def scan_flops(modules, top):
    """Every scan flop below top, by hierarchical name."""
    names = []
    for inst in modules[top].instances:
        if SCAN_FLOP.match(inst.master):
            names.append(inst.name)
        elif inst.master in modules:
            names += [f"{inst.name}/{n}" for n in scan_flops(modules, inst.master)]
    return names


# NETLIST WRITING
def verilog_name(net, module):
    if net.startswith("1'b"):
        return net
    vector = re.fullmatch(r"(.+)\[(\d+)\]", net)
    if net in module.ports or (vector and vector.group(1) in module.ports):
        return net
    return f"\\{net} "


def write_verilog(module, widths, path):
    """widths gives the bus pins of blocks: master -> pin -> (msb, lsb)."""
    nets = set()
    lines = []
    for inst in module.instances:
        connections = []
        groups = {}
        for pin, net in inst.pins.items():
            vector = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            if vector and vector.group(1) in widths.get(inst.master, {}):
                groups.setdefault(vector.group(1), {})[int(vector.group(2))] = net
            else:
                connections.append(f".{pin}({verilog_name(net, module)})")
            nets.add(net)
        for pin, bits in groups.items():
            msb, lsb = widths[inst.master][pin]
            parts = []
            for index in range(msb, lsb - 1, -1):
                if index in bits:
                    parts.append(verilog_name(bits[index], module))
                else:
                    parts.append(f"\\{inst.name}_open_{pin}_{index} ")
                    nets.add(f"{inst.name}_open_{pin}_{index}")
            connections.append(f".{pin}({{{', '.join(parts)}}})")
        lines.append(f"  {inst.master} \\{inst.name}  ({', '.join(connections)});")
    with open(path, "w") as out:
        out.write(f"// generated by scripts/scan_chains.py from the layout of {module.name}\n")
        out.write(f"module {module.name} ({', '.join(module.ports)});\n")
        for port, (kind, msb, lsb) in module.ports.items():
            out.write(f"  {kind} {'' if msb is None else f'[{msb}:{lsb}] '}{port};\n")
        for net in sorted(nets):
            if verilog_name(net, module).startswith("\\"):
                out.write(f"  wire {verilog_name(net, module)};\n")
        for target, source in module.assigns.items():
            out.write(f"  assign {verilog_name(target, module)} = {verilog_name(source, module)};\n")
        out.write("\n".join(lines) + "\n")
        out.write("endmodule\n")


# TESTBENCH
def write_bench(top, chains, clocks, length, memory, path):
    """Drives scan_in with one random stream per chain and prints scan_out after every shift."""
    width = max(chains) + 1
    ports = top.ports
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    lines.append(f"  localparam int SHIFTS = {length};")
    lines.append("")
    for clock in clocks:
        lines.append(f"  logic {clock} = 1'b0;")
    lines.append("  logic scan_en = 1'b1;")
    lines.append(f"  logic [{width - 1}:0] scan_in = '0;")
    lines.append(f"  wire  [{width - 1}:0] scan_out;")
    lines.append(f"  logic [{width - 1}:0] stream [SHIFTS];")
    lines.append("")
    lines.append(f"  initial $readmemb(\"{memory}\", stream);")
    lines.append("")
    connections = []
    for port, (kind, msb, lsb) in ports.items():
        if port in clocks or port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif kind == "input":
            value = "1'b1" if port in ("rst_n", "hresetn") else "'0"
            connections.append(f".{port}({value})")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {top.name} dut ({', '.join(connections)});")
    lines.append("")
    lines.append("  // SHIFT")
    lines.append("  // Every clock shifts at 10 ns on the same edges, and scan_out is")
    lines.append("  // printed just before each edge.")
    lines.append("  initial begin")
    lines.append("    for (int shift = 0; shift < SHIFTS; shift++) begin")
    lines.append("      scan_in = stream[shift];")
    lines.append("      #5;")
    lines.append("      $display(\"SCAN %0d %b\", shift, scan_out);")
    lines.append(f"      {' '.join(f'{c} = 1;' for c in clocks)}")
    lines.append("      #5;")
    lines.append(f"      {' '.join(f'{c} = 0;' for c in clocks)}")
    lines.append("    end")
    lines.append("    $display(\"SCAN END\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("// generated by scripts/scan_chains.py\n" + "\n".join(lines) + "\n")


def streams(chains, length, seed):
    generator = random.Random(seed)
    width = max(chains) + 1
    bits = {c: [generator.randint(0, 1) for _ in range(length)] for c in range(width)}
    return bits


# COMMANDS
def load(args):
    paths = args.netlist
    if paths[0].endswith(".def"):
        top = read_def(paths[0])
        modules = read_verilog(paths[1:])
        modules[top.name] = top
    else:
        modules = read_verilog(paths)
        top = modules[args.top]
    outputs = read_directions(cell_models(args.out) + args.models)
    return modules, top, outputs


def prepare(args):
    modules, top, outputs = load(args)
    tracer = Tracer(modules, outputs)
    chains = {}
    problems = []
    for chain in args.chains:
        try:
            flops, start, inversions = tracer.trace(top, f"scan_out[{chain}]")
            if start != f"scan_in[{chain}]":
                problems.append(f"chain {chain} starts at {start}")
            chains[chain] = {"flops": flops, "inversions": inversions}
        except ChainError as error:
            problems.append(f"chain {chain}: {error}")
            chains[chain] = {"flops": None, "inversions": None}

    on_chains = [f for c in chains.values() if c["flops"] for f in c["flops"]]
    every = scan_flops(modules, top.name)
    if len(on_chains) != len(set(on_chains)):
        problems.append("a flop sits on two chains")
    if chains and all(c["flops"] is not None for c in chains.values()):
        missing = sorted(set(every) - set(on_chains))
        if missing:
            problems.append(f"{len(missing)} scan flops on no chain, {missing[0]} first")
    for chain, record in chains.items():
        if record["flops"] is not None and len(record["flops"]) >= args.chain_limit:
            problems.append(f"chain {chain} holds {len(record['flops'])} flops, the limit is under {args.chain_limit}")

    longest = max([len(c["flops"]) for c in chains.values() if c["flops"]] + [args.chain_limit])
    length = longest + 2 * MARGIN
    bits = streams(args.chains, length, args.seed)
    width = max(args.chains) + 1
    with open(os.path.join(args.out, "scan_in.mem"), "w") as out:
        for shift in range(length):
            out.write("".join(str(bits[c][shift]) for c in reversed(range(width))) + "\n")

    sources = [os.path.abspath(p) for p in args.netlist if p.endswith(".v")]
    if args.netlist[0].endswith(".def"):
        widths = {name: {p: (m, l) for p, (_, m, l) in mod.ports.items() if m is not None}
                  for name, mod in modules.items() if name != top.name}
        for model in args.models:
            for name, mod in read_verilog([model]).items():
                widths.setdefault(name, {p: (m, l) for p, (_, m, l) in mod.ports.items() if m is not None})
        netlist = os.path.join(args.out, f"{top.name}.v")
        write_verilog(top, widths, netlist)
        sources.insert(0, os.path.abspath(netlist))
    write_bench(top, args.chains, args.clocks, length, os.path.abspath(os.path.join(args.out, "scan_in.mem")),
                os.path.join(args.out, "scan_tb.sv"))
    with open(os.path.join(args.out, "files.f"), "w") as out:
        for path in cell_models(args.out) + [os.path.abspath(m) for m in args.models] + sources:
            out.write(path + "\n")
        out.write(os.path.abspath(os.path.join(args.out, "scan_tb.sv")) + "\n")
    with open(os.path.join(args.out, "chains.json"), "w") as out:
        json.dump({"top": top.name, "length": length, "seed": args.seed, "problems": problems,
                   "chains": {str(c): {"length": None if r["flops"] is None else len(r["flops"]),
                                       "inversions": r["inversions"], "flops": r["flops"]}
                              for c, r in chains.items()}}, out, indent=1)
    print(f"{top.name}: {len(every)} scan flops, {len(args.chains)} chains traced, {len(problems)} problems")
    for problem in problems:
        print(f"  {problem}")


def judge(args):
    record = json.load(open(os.path.join(args.out, "chains.json")))
    length = record["length"]
    seen = {}
    for line in open(args.log):
        match = re.match(r"SCAN (\d+) ([01xXzZ]+)$", line.strip())
        if match:
            seen[int(match.group(1))] = match.group(2)[::-1]
    chains = {int(c): r for c, r in record["chains"].items()}
    bits = streams(list(chains), length, record["seed"])
    failures = list(record["problems"])
    if len(seen) != length:
        failures.append(f"the log holds {len(seen)} of {length} shifts")
    rows = []
    for chain, info in sorted(chains.items()):
        out = [seen.get(shift, "x" * (chain + 1))[chain] for shift in range(length)]
        expected = info["length"]
        found = None
        for delay in range(length - MARGIN):
            for parity in (0, 1):
                if all(out[s] == str(bits[chain][s - delay] ^ parity) for s in range(delay, length)):
                    found = (delay, parity)
                    break
            if found:
                break
        if expected is None:
            verdict = "FAIL (broken)"
        elif found == (expected, info["inversions"] % 2):
            verdict = "pass"
        else:
            verdict = "FAIL"
        if verdict != "pass":
            failures.append(f"chain {chain}")
        shown = "none" if found is None else f"{found[0]} shifts, {'inverted' if found[1] else 'true'}"
        traced = "broken" if expected is None else f"{expected} flops, {'inverted' if info['inversions'] % 2 else 'true'}"
        rows.append(f"chain {chain:2d}  traced {traced:22s} simulated {shown:24s} {verdict}")
    print("\n".join(rows))
    if failures:
        print(f"SCAN FAIL {record['top']}: {len(failures)} problems: {', '.join(failures[:6])}")
        return 1
    total = sum(c["length"] for c in chains.values())
    print(f"SCAN PASS {record['top']}: {len(chains)} chains, {total} flops, {length} shifts")
    return 0


def break_link(args):
    """Copies a netlist with the SI pin of the middle flop of a chain moved to the flop's D net."""
    record = json.load(open(args.chains_json))
    flops = record["chains"][str(args.chain)]["flops"]
    victim = flops[len(flops) // 2].split("/")[-1]
    text = open(args.netlist).read()
    match = re.search(r"(\\" + re.escape(victim) + r"|\b" + re.escape(victim) + r")\s+\(", text)
    if not match:
        raise SystemExit(f"cannot find {victim} in {args.netlist}")
    end = text.index(";", match.end())
    body = text[match.start():end]
    data = re.search(r"\.D\(([^)]*)\)", body).group(1)
    link = re.search(r"\.SI\(([^)]*)\)", body).group(1)
    with open(args.output, "w") as out:
        out.write(text[:match.start()] + body.replace(f".SI({link})", f".SI({data})") + text[end:])
    print(f"{args.output}: SI of {victim} (chain {args.chain}) moved from {link.strip()} to its D net {data.strip()}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--top", required=True)
    setup.add_argument("--out", required=True)
    setup.add_argument("--chains", required=True, help="first:last")
    setup.add_argument("--clock", dest="clocks", action="append", default=[])
    setup.add_argument("--model", dest="models", action="append", default=[])
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--chain-limit", type=int, default=CHAIN_LIMIT, help="flops a chain must stay under")
    setup.add_argument("netlist", nargs="+")
    check = commands.add_parser("judge")
    check.add_argument("--out", required=True)
    check.add_argument("log")
    damage = commands.add_parser("break")
    damage.add_argument("--chains-json", required=True)
    damage.add_argument("--chain", type=int, default=1)
    damage.add_argument("netlist")
    damage.add_argument("output")
    args = parser.parse_args()
    if args.command == "prepare":
        first, last = (int(x) for x in args.chains.split(":"))
        args.chains = list(range(first, last + 1))
        args.clocks = args.clocks or ["clk"]
        os.makedirs(args.out, exist_ok=True)
        prepare(args)
        return 0
    if args.command == "judge":
        return judge(args)
    break_link(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
