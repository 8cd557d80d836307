#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from physical import Design, ORIENTATIONS, outline, pin_side, platform_library, read_settings
from targets import Verdicts

# TARGETS
TILE_UTILIZATION_PCT = 58.0
TILE_UTILIZATION_SPAN = 1.0
TILE_CHAINS = 5
TOP_OWN_CHAINS = {"clk": range(40, 47), "hclk": range(47, 48)}
CHAIN_LIMIT = 1000                  # flops, exclusive
CHANNEL_LIMIT_UM = 12.0
EDGE_SLACK_UM = 0.5                 # a pin counts as on an edge within this distance
CLOCK_PIN_SPAN = 0.05               # of the pin edge, either side of its middle
TOP_LAYER = {"siso_tile": "M6", "siso_top": "M7"}
TOP_SUPPLY_LAYER = {"siso_tile": "M6", "siso_top": "M9"}
SOUTH_PREFIXES = ("smp_", "apr_", "ext_")
WEST_PATTERN = r"ahb_\w+|clk|hclk|rst_n|hresetn|scan_\w+"
HANDSHAKES = r"(smp|apr|ext)_(valid|ready|slot|pass)"
SUBBLOCKS = 8
TILE_MASTER = "siso_tile"
PAIRED_SRAM = "fakeram_256x64"
BOUNDARY_SRAM = "fakeram7_64x256"
BOUNDARY_SRAMS = 3
PLACE_SLACK_UM = 0.001

BUFFER = re.compile(r"(BUF|INV|HB\d|CKINV)")


def bit(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found[1]) if found else 0


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def listing(values, limit=6):
    values = list(values)
    shown = ", ".join(str(value) for value in values[:limit])
    return shown + (f" and {len(values) - limit} more" if len(values) > limit else "")


class Floorplan:
    def __init__(self, design, library, settings, stage="routed"):
        self.design, self.library, self.settings, self.stage = design, library, settings, stage
        self.pin_net, self.driver = {}, {}
        for net, pins in design.nets.items():
            for owner, pin in pins:
                self.pin_net[(owner, pin)] = net
                if owner == "PIN":
                    port = design.ports.get(pin)
                    if port and port.direction == "INPUT":
                        self.driver[net] = (owner, pin)
                elif (master := self.master(owner)) and pin in master.pins and master.pins[pin].direction == "OUTPUT":
                    self.driver[net] = (owner, pin)

    def master(self, instance):
        part = self.design.components.get(instance)
        return self.library.masters.get(part.master) if part else None

    def placed(self):
        return [part for part in self.design.components.values() if part.x is not None]

    def cells(self):
        """Placed standard cells that are not fill, taps or decaps."""
        for part in self.placed():
            master = self.library.masters.get(part.master)
            if master and not master.is_block and not master.is_physical:
                yield part, master

    def macros(self):
        for part in self.placed():
            master = self.library.masters.get(part.master)
            if master and master.is_block:
                yield part, master

    def side_of(self, port):
        x0, y0, x1, y1 = self.design.die
        if port.x is None:
            return None
        distances = {"west": port.x - x0, "east": x1 - port.x, "south": port.y - y0, "north": y1 - port.y}
        side = min(distances, key=distances.get)
        return side if distances[side] <= EDGE_SLACK_UM else None

    def signal_ports(self):
        return [port for port in self.design.ports.values() if port.use not in ("POWER", "GROUND")]

    # UTILIZATION
    def utilization(self):
        x0, y0, x1, y1 = self.design.core(self.library)
        core = (x1 - x0) * (y1 - y0)
        used = 0.0
        for part in self.placed():
            master = self.library.masters.get(part.master)
            if master is None:
                return None, f"{part.master} is in no LEF"
            if not master.is_physical or master.is_tap:
                used += master.width * master.height
        share = 100 * used / core
        where = f"of the {x1 - x0:.1f} x {y1 - y0:.1f} um core (target {TILE_UTILIZATION_PCT:g} +- {TILE_UTILIZATION_SPAN:g} routed)"
        if self.stage == "placed":
            # The target is the routed share. A placed layout is held to it
            # with the growth that the settings expect from the clock tree on.
            growth = self.settings.get("ROUTED_GROWTH")
            try:
                growth = float(growth)
            except (TypeError, ValueError):
                return False, f"{share:.1f}% placed {where}; the settings give no ROUTED_GROWTH to judge it by"
            expected = share + growth
            met = abs(expected - TILE_UTILIZATION_PCT) <= TILE_UTILIZATION_SPAN
            return met, f"{share:.1f}% placed, {expected:.1f}% with the expected growth of {growth:g} points, {where}"
        met = abs(share - TILE_UTILIZATION_PCT) <= TILE_UTILIZATION_SPAN
        return met, f"{share:.1f}% {where}"

    # PINS
    def pins_on(self, wanted):
        wrong = []
        for port in self.signal_ports():
            side = self.side_of(port)
            expected = wanted(port.name)
            if expected and side != expected:
                wrong.append(f"{port.name} ({side or 'unplaced or inside'}, not {expected})")
        ports = len(self.signal_ports())
        if not ports:
            return None, "the DEF has no signal pins"
        return not wrong, f"{ports - len(wrong)} of {ports} pins on their edge" + (f"; off it: {listing(wrong)}" if wrong else "")

    def clock_pin(self, name="clk", edge="north"):
        port = self.design.ports.get(name)
        if port is None or port.x is None:
            return None, f"no placed pin {name}"
        x0, y0, x1, y1 = self.design.die
        middle, span = ((x0 + x1) / 2, x1 - x0) if edge in ("north", "south") else ((y0 + y1) / 2, y1 - y0)
        at = port.x if edge in ("north", "south") else port.y
        off = abs(at - middle)
        met = self.side_of(port) == edge and off <= CLOCK_PIN_SPAN * span
        return met, f"{name} is {off:.2f} um from the middle of the {self.side_of(port) or 'no'} edge (at most {CLOCK_PIN_SPAN * span:.2f} on the {edge} edge)"

    def south_order(self):
        south = sorted((port for port in self.signal_ports() if self.side_of(port) == "south"), key=lambda port: port.x)
        expected = []
        for subblock in range(SUBBLOCKS):
            expected += [f"smp_data[{8 * subblock + index}]" for index in range(8)]
            expected += [f"apr_data[{6 * subblock + index}]" for index in range(6)]
            expected += [f"ext_data[{6 * subblock + index}]" for index in range(6)]
        found = [port.name for port in south if port.name in set(expected)]
        if not found:
            return None, "no data pins on the south edge"
        first_wrong = next((index for index, (seen, wanted) in enumerate(zip(found, expected)) if seen != wanted), None)
        if first_wrong is None and len(found) < len(expected):
            first_wrong = len(found)
        problems = []
        if first_wrong is not None:
            problems.append(f"order breaks at position {first_wrong}: {found[first_wrong] if first_wrong < len(found) else 'missing'}, "
                            f"expected {expected[first_wrong]}")
        position = {port.name: port.x for port in south}
        middle_low = max((position[name] for name in expected[:len(expected) // 2] if name in position), default=None)
        middle_high = min((position[name] for name in expected[len(expected) // 2:] if name in position), default=None)
        handshakes = [port for port in self.signal_ports() if re.fullmatch(HANDSHAKES, base(port.name))]
        astray = [port.name for port in handshakes if middle_low is None or middle_high is None
                  or self.side_of(port) != "south" or not middle_low < port.x < middle_high]
        if astray:
            problems.append(f"handshake and tag pins not between subblocks 3 and 4: {listing(astray)}")
        return not problems, "; ".join(problems) or f"{len(found)} data pins subblock-major, LSB first, with {len(handshakes)} handshake and tag pins between subblocks 3 and 4"

    # MACROS
    def tile_rows(self):
        tiles = [part for part, master in self.macros() if master.name == TILE_MASTER]
        if len(tiles) != 2 * 4:
            return False, f"{len(tiles)} placed {TILE_MASTER} instances, expected 8"
        tiles.sort(key=lambda part: (part.y, part.x))
        lower, upper = tiles[:4], tiles[4:]
        problems = []
        if lower[-1].y >= upper[0].y:
            problems.append("the tiles do not form two rows")
        for row, orient, numbers in ((lower, "N", {0, 1, 2, 3}), (upper, "FS", {4, 5, 6, 7})):
            found = {int(re.findall(r"\d+", part.name)[-1]) if re.search(r"\d", part.name) else -1 for part in row}
            if found != numbers:
                problems.append(f"row at y = {row[0].y:.1f} holds tiles {sorted(found)}, expected {sorted(numbers)}")
            turned = [f"{part.name} {ORIENTATIONS.get(part.orient, part.orient)}" for part in row if part.orient != orient]
            if turned:
                problems.append(f"expected {ORIENTATIONS[orient]}: {listing(turned)}")
        return not problems, "; ".join(problems) or "tiles 0 to 3 in R0 below, tiles 4 to 7 in MX above"

    def channels(self):
        tiles = [(part, master) for part, master in self.macros() if master.name == TILE_MASTER]
        if len(tiles) < 2:
            return None, "fewer than two placed tiles"
        rows = {}
        for part, master in tiles:
            rows.setdefault(round(part.y, 1), []).append(outline(part, master))
        gaps, problems = [], []
        for y, boxes in sorted(rows.items()):
            boxes.sort()
            for left, right in zip(boxes, boxes[1:]):
                gap = right[0] - left[2]
                gaps.append(gap)
                if gap > CHANNEL_LIMIT_UM or gap < 0:
                    problems.append(f"{gap:.2f} um at x = {left[2]:.1f}, y = {y}")
        widest = max(gaps, default=0.0)
        return not problems, f"widest channel {widest:.2f} um (at most {CHANNEL_LIMIT_UM:g})" + (f"; outside: {listing(problems)}" if problems else "")

    def sram_pairs(self):
        srams = sorted(((part, master) for part, master in self.macros() if master.name == PAIRED_SRAM), key=lambda item: (item[0].x, item[0].y))
        if len(srams) != 8:
            return False, f"{len(srams)} placed {PAIRED_SRAM}, expected 8"
        problems = []
        for (left, left_master), (right, right_master) in zip(srams[0::2], srams[1::2]):
            sides = pin_side(left_master, left.orient), pin_side(right_master, right.orient)
            if sides != ("east", "west"):
                problems.append(f"{left.name} pins {sides[0]}, {right.name} pins {sides[1]}")
        return not problems, "; ".join(problems) or "four pairs with their pin edges facing"

    def boundary_srams(self):
        region = self.settings.get("BOUNDARY_SRAM_REGION") or "spine"
        boxes = sorted((outline(part, master), part.name) for part, master in self.macros() if master.name == BOUNDARY_SRAM)
        if len(boxes) != BOUNDARY_SRAMS:
            return False, f"{len(boxes)} placed {BOUNDARY_SRAM}, expected {BOUNDARY_SRAMS}"
        tiles = sorted((outline(part, master) for part, master in self.macros() if master.name == TILE_MASTER), key=lambda box: box[1])
        if len(tiles) != 8:
            return None, f"{len(tiles)} placed {TILE_MASTER}, so the tile rows are not known"
        lower, upper = tiles[:4], tiles[4:]
        x0, y0, x1, y1 = self.design.die
        problems = []
        if region == "spine":
            floor, ceiling = max(box[3] for box in lower), min(box[1] for box in upper)
            for (a0, b0, a1, b1), name in boxes:
                if b0 < floor - PLACE_SLACK_UM or b1 > ceiling + PLACE_SLACK_UM or a0 < x0 or a1 > x1:
                    problems.append(f"{name} at y = {b0:.3f} to {b1:.3f} um, outside the spine")
            where = f"in the spine, y = {floor:.3f} to {ceiling:.3f} um"
        elif region == "band":
            floor = min(box[1] for box in lower)
            pairs = sorted(outline(part, master) for part, master in self.macros() if master.name == PAIRED_SRAM)
            if len(pairs) != 8:
                return None, f"{len(pairs)} placed {PAIRED_SRAM}, so the gaps of the band are not known"
            gaps = [(max(pairs[2 * pair][2], pairs[2 * pair + 1][2]), min(pairs[2 * pair + 2][0], pairs[2 * pair + 3][0]))
                    for pair in range(3)]
            held = [[] for _ in gaps]
            for (a0, b0, a1, b1), name in boxes:
                if b1 > floor + PLACE_SLACK_UM or b0 < y0:
                    problems.append(f"{name} at y = {b0:.3f} to {b1:.3f} um, not below the lower tile row at {floor:.3f}")
                gap = next((index for index, (west, east) in enumerate(gaps)
                            if a0 >= west - PLACE_SLACK_UM and a1 <= east + PLACE_SLACK_UM), None)
                if gap is None:
                    problems.append(f"{name} at x = {a0:.3f} to {a1:.3f} um, in no gap between two pairs")
                else:
                    held[gap].append(name)
            for index, names in enumerate(held):
                if len(names) != 1:
                    problems.append(f"gap {index} ({gaps[index][0]:.3f} to {gaps[index][1]:.3f} um) holds {len(names)}")
            where = "in the three gaps of the south band, one each"
        else:
            return False, f"BOUNDARY_SRAM_REGION is '{region}', not spine or band"
        others = [(outline(part, master), part.name) for part, master in self.macros()]
        for (a0, b0, a1, b1), name in boxes:
            hit = [other for (c0, d0, c1, d1), other in others if other != name
                   and a0 < c1 - PLACE_SLACK_UM and a1 > c0 + PLACE_SLACK_UM and b0 < d1 - PLACE_SLACK_UM and b1 > d0 + PLACE_SLACK_UM]
            if hit:
                problems.append(f"{name} overlaps {listing(hit, 2)}")
        return not problems, "; ".join(problems) or f"{len(boxes)} {BOUNDARY_SRAM} {where}"

    def halos(self):
        text = self.settings.get("MACRO_PLACE_HALO") or self.settings.get("macro_halo", "")
        values = [float(value) for value in text.split()] if re.fullmatch(r"[\d. ]+", text) else []
        if not values:
            return None, f"the macro halo is not set as a number (MACRO_PLACE_HALO or macro_halo: '{text}')"
        across, up = values[0], values[-1]
        boxes = [(part.name, outline(part, master)) for part, master in self.macros()]
        if not boxes:
            return None, "no placed macros"
        intruders = []
        for part, master in self.cells():
            x0, y0 = part.x, part.y
            x1, y1 = x0 + master.width, y0 + master.height
            for name, (a0, b0, a1, b1) in boxes:
                if x0 < a1 + across and x1 > a0 - across and y0 < b1 + up and y1 > b0 - up:
                    intruders.append(f"{part.name} by {name}")
                    break
        return not intruders, f"{len(boxes)} macros with {across:g} x {up:g} um keep-outs" + (f"; cells inside: {listing(intruders)}" if intruders else ", no cell inside")

    def routing_layers(self, level):
        layers = self.library.layers
        top, supply_top = TOP_LAYER[level], TOP_SUPPLY_LAYER[level]
        problems = []
        lowest, highest = self.settings.get("MIN_ROUTING_LAYER"), self.settings.get("MAX_ROUTING_LAYER")
        if highest != top:
            problems.append(f"MAX_ROUTING_LAYER is {highest or 'unset'}, not {top}")
        if lowest not in layers or layers.index(lowest) > layers.index(top):
            problems.append(f"MIN_ROUTING_LAYER is {lowest or 'unset'}")
        above = lambda layer: layer in layers and layers.index(layer) > layers.index(top)
        high_pins = [port.name for port in self.signal_ports() if above(port.layer)]
        if high_pins:
            problems.append(f"pins above {top}: {listing(high_pins)}")
        high_wires = sorted(layer for layer in self.design.net_layers if above(layer))
        if high_wires:
            problems.append(f"signal wires on {listing(high_wires)}")
        high_supply = sorted(layer for layer in self.design.supply_layers if layer in layers and layers.index(layer) > layers.index(supply_top))
        if high_supply:
            problems.append(f"supply wires above {supply_top} on {listing(high_supply)}")
        return not problems, "; ".join(problems) or f"signals on {lowest} to {top}, supply up to {supply_top}"

    # SCAN
    def follow(self, net, seen):
        """Scan inputs, block scan pins and scan output ports that a net reaches through buffers and inverters."""
        ends, stack = [], [net]
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for owner, pin in self.design.nets.get(net, []):
                if owner == "PIN":
                    if re.fullmatch(r"scan_out(\[\d+\])?", pin):
                        ends.append(("port", pin, None))
                    continue
                master = self.master(owner)
                if master is None:
                    continue
                if master.is_scan_flop and pin == "SI":
                    ends.append(("flop", owner, master))
                elif master.is_block and base(pin) == "scan_in":
                    ends.append(("block", owner, pin))
                elif BUFFER.match(master.name) and pin in master.inputs():
                    stack += [self.pin_net.get((owner, out)) for out in master.outputs()]
        return ends

    def clock_of(self, instance):
        net = self.pin_net.get((instance, "CLK"))
        for _ in range(200):
            owner, pin = self.driver.get(net, (None, None))
            if owner is None:
                return None
            if owner == "PIN":
                return pin
            master = self.master(owner)
            source = "CLK" if "CLK" in master.pins else (master.inputs() or [None])[0]
            if source is None or not (BUFFER.match(master.name) or master.name.startswith("ICG")):
                return None
            net = self.pin_net.get((owner, source))
        return None

    def chains(self):
        starts = sorted((port for port in self.design.ports.values() if re.fullmatch(r"scan_in(\[\d+\])?", port.name)), key=lambda port: bit(port.name))
        found, chained = [], set()
        for port in starts:
            net = self.pin_net.get(("PIN", port.name)) or port.net
            flops, blocks, end, fault, seen = [], [], None, None, set()
            while end is None and fault is None:
                ends = self.follow(net, seen)
                if len(ends) != 1:
                    fault = f"{'forks' if ends else 'stops'} after {len(flops)} flops"
                    break
                kind, name, extra = ends[0]
                if kind == "port":
                    end = name
                elif kind == "flop":
                    if name in chained:
                        fault = f"meets {name} a second time"
                        break
                    flops.append(name)
                    chained.add(name)
                    net = self.pin_net.get((name, extra.outputs()[0]))
                else:
                    blocks.append((name, bit(extra)))
                    net = self.pin_net.get((name, extra.replace("scan_in", "scan_out")))
            found.append({"start": port.name, "end": end, "fault": fault, "flops": flops, "blocks": blocks})
        scan_flops = [part.name for part, master in self.cells() if master.is_scan_flop]
        plain_flops = [part.name for part, master in self.cells() if master.is_flop and not master.is_scan_flop]
        return found, [name for name in scan_flops if name not in chained], plain_flops

    def tile_chains(self):
        found, loose, plain = self.chains()
        if not found:
            return False, "no scan_in ports"
        if not any(chain["flops"] for chain in found):
            return False, f"not stitched: no chain passes a flop ({len(loose)} scan flops, {len(plain)} plain flops)"
        problems = [f"{chain['start']} {chain['fault']}" for chain in found if chain["fault"]]
        problems += [f"{chain['start']} ends at {chain['end']}" for chain in found if chain["end"] and bit(chain["end"]) != bit(chain["start"])]
        if len(found) != TILE_CHAINS:
            problems.append(f"{len(found)} chains, expected {TILE_CHAINS}")
        limit = int(self.settings.get("SCAN_CHAIN_LIMIT", CHAIN_LIMIT))
        long = [f"{chain['start']} {len(chain['flops'])}" for chain in found if len(chain["flops"]) >= limit]
        if long:
            problems.append(f"{limit} flops or more: {listing(long)}")
        if loose:
            problems.append(f"{len(loose)} scan flops on no chain, such as {listing(loose, 3)}")
        lengths = "/".join(str(len(chain["flops"])) for chain in found)
        return not problems, "; ".join(problems) or f"{len(found)} chains of {lengths} flops; {len(plain)} flops without scan"

    def top_chains(self):
        found, loose, plain = self.chains()
        if not found:
            return False, "no scan_in ports"
        problems = [f"{chain['start']} {chain['fault']}" for chain in found if chain["fault"]]
        problems += [f"{chain['start']} ends at {chain['end']}" for chain in found if chain["end"] and bit(chain["end"]) != bit(chain["start"])]
        expected = TILE_CHAINS * 8 + sum(len(numbers) for numbers in TOP_OWN_CHAINS.values())
        if len(found) != expected:
            problems.append(f"{len(found)} chains, expected {expected}")
        for chain in found:
            number = bit(chain["start"])
            if number < TILE_CHAINS * 8:
                tile, pin = divmod(number, TILE_CHAINS)
                through = [(re.findall(r"\d+", name)[-1] if re.search(r"\d", name) else name, pin_bit) for name, pin_bit in chain["blocks"]]
                if through != [(str(tile), pin)] or chain["flops"]:
                    problems.append(f"{chain['start']} passes tiles {through} and {len(chain['flops'])} top flops, expected tile {tile} chain {pin} alone")
                continue
            clock = next((name for name, numbers in TOP_OWN_CHAINS.items() if number in numbers), None)
            if chain["blocks"]:
                problems.append(f"{chain['start']} passes a tile")
            if len(chain["flops"]) >= CHAIN_LIMIT:
                problems.append(f"{chain['start']} has {len(chain['flops'])} flops")
            foreign = [name for name in chain["flops"] if self.clock_of(name) != clock]
            if foreign:
                problems.append(f"{chain['start']} holds {len(foreign)} flops not on {clock}, such as {listing(foreign, 2)}")
        if loose:
            problems.append(f"{len(loose)} scan flops on no chain, such as {listing(loose, 3)}")
        own = [len(chain["flops"]) for chain in found if bit(chain["start"]) >= TILE_CHAINS * 8]
        return not problems, "; ".join(problems) or f"{len(found)} chains, top chains of {'/'.join(map(str, own))} flops"


RULES = {
    "siso_tile": {
        "utilization": lambda plan: plan.utilization(),
        "pin_sides": lambda plan: plan.pins_on(lambda name: "north"),
        "clock_pin": lambda plan: plan.clock_pin("clk", "north"),
        "scan_chains": lambda plan: plan.tile_chains(),
        "routing_layers": lambda plan: plan.routing_layers("siso_tile"),
    },
    "siso_top": {
        "pin_sides": lambda plan: plan.pins_on(lambda name: "south" if name.startswith(SOUTH_PREFIXES) else "west" if re.fullmatch(WEST_PATTERN, base(name)) else None),
        "pin_order": lambda plan: plan.south_order(),
        "tile_rows": lambda plan: plan.tile_rows(),
        "channels": lambda plan: plan.channels(),
        "sram_pairs": lambda plan: plan.sram_pairs(),
        "boundary_srams": lambda plan: plan.boundary_srams(),
        "halos": lambda plan: plan.halos(),
        "scan_chains": lambda plan: plan.top_chains(),
        "routing_layers": lambda plan: plan.routing_layers("siso_top"),
    },
}


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(RULES))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append", required=True, help="a flow configuration (make or Tcl); may repeat")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the platform's, such as a hardened tile")
    parser.add_argument("--rules", help="comma-separated subset; the rest are reported as not judged")
    parser.add_argument("--pending", default="signoff/pending", help="open items; 'none' reads no list")
    parser.add_argument("--stage", choices=("placed", "routed"), default="routed", help="the layout's last stage")
    args = parser.parse_args()

    verdicts = Verdicts(args.pending, f"{args.level} floorplan")
    try:
        library = platform_library(args.lef)
        design = Design(args.def_file)
        settings = {}
        for path in args.settings:
            settings.update(read_settings(path))
    except (OSError, ValueError, IndexError) as error:
        print(f"ERROR {args.level}: cannot read the inputs: {error}")
        return 2
    if design.die is None:
        print(f"ERROR {args.level}: {args.def_file} has no DIEAREA")
        return 2
    plan = Floorplan(design, library, settings, args.stage)
    chosen = args.rules.split(",") if args.rules else list(RULES[args.level])
    unknown = [rule for rule in chosen if rule not in RULES[args.level]]
    if unknown:
        print(f"ERROR {args.level}: no rule {', '.join(unknown)}")
        return 2
    for rule, judge in RULES[args.level].items():
        if rule in chosen:
            met, text = judge(plan)
            verdicts.add(f"{args.level}/{rule}", met, text)
        else:
            verdicts.skip(f"{args.level}/{rule}", f"not judged on {Path(args.def_file).name}")
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(main())
