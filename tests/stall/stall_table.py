#!/usr/bin/env python3
import argparse
import os
import re
import sys

TILES = [f"u_tile{t}" for t in range(8)]

PROBE = re.compile(r"^STALL_PROBE (.*)$")
TILE_PATH = re.compile(r"^siso_tb\.dut\.(u_tile\d)\.(.+)$")
ENTRY = re.compile(r"\.g_entry\[\d+\]\.u_gate$")


def parse_probe(text):
    fields = dict(item.split("=", 1) for item in text.split())
    for key in ("stalls", "dropped", "open", "min", "max", "never", "late"):
        fields[key] = int(fields[key])
    return fields


# RUNS
# Each run leaves its log and, beside it, the simulator's exit status.
def read_run(name, log):
    run = {"name": name, "log": log, "probes": [], "verdict": "missing", "exit": None, "trouble": "",
           "register": "-"}
    if not os.path.isfile(log):
        return run
    with open(log, errors="replace") as text:
        lines = text.read().splitlines()
    for line in lines:
        match = PROBE.match(line)
        if match:
            run["probes"].append(parse_probe(match.group(1)))
        elif line.startswith("BENCH "):
            run["verdict"] = line.split()[1]
        elif line.startswith("FIGURE stall_latency_cycles "):
            run["register"] = line.split()[2]
        elif not run["trouble"] and re.match(r"^(ERROR|FATAL)|^error:", line):
            run["trouble"] = line.strip()
    try:
        with open(log + ".exit") as status:
            run["exit"] = int(status.read().strip())
    except (OSError, ValueError):
        pass
    return run


# A probe sits in a tile (u_tile3.u_forward_bmu.u_stall_product) or outside
# them. Clock probes are named after their gate and register probes after the
# gate of their group, so both come to the same group name.
def tile_probes(run):
    probes = []
    for probe in run["probes"]:
        match = TILE_PATH.match(probe["path"])
        if not match:
            continue
        tile, local = match.groups()
        scope, _, instance = local.rpartition(".")
        if probe["kind"] == "clock":
            gate = scope
        elif probe["kind"] == "run":
            gate = probe["group"]
        elif probe["group"] == "checks":
            gate = f"{scope}.checks" if scope else "checks"
        else:
            gate = f"{scope}.{probe['group']}" if scope else probe["group"]
        probes.append(dict(probe, tile=tile, gate=gate, instance=instance))
    return probes


def group_name(gate):
    return ENTRY.sub(".g_entry[*].u_gate", gate)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="NAME=LOG",
                        help="a bench run and its log, with the exit status in LOG.exit")
    parser.add_argument("--sources", required=True, help="the RTL under test, for the report")
    parser.add_argument("--bound", type=int, required=True, help="latest edge allowed for the hold")
    args = parser.parse_args()

    failures = []
    runs = [read_run(*item.rsplit("=", 1)) for item in args.run]

    # CHECKS OF EACH RUN
    per_tile = {tile: {"stalls": 0, "run": [], "clock": [], "register": []} for tile in TILES}
    groups = {}
    pin_gates = set()
    print(f"Stall latency at the tiles of {args.sources}")
    print("Edge 0 is the edge at which ext_ready_q samples a low. A group holds from the edge after its last")
    print("clock pulse or register change up to R + 3, R being the edge at which ext_ready_q samples high again.")
    print()
    print(f"{'run':28} {'bench':6} {'exit':>4} {'STALL_MAX':>9} {'stalls':>7} {'dropped':>7} {'open':>5}")
    total = 0
    for run in runs:
        probes = tile_probes(run)
        stalls = {p["stalls"] for p in probes if p["kind"] != "run"}
        first = next((p for p in probes if p["kind"] != "run"), None)
        print(f"{run['name']:28} {run['verdict']:6} {str(run['exit']):>4} {run['register']:>9} "
              f"{first['stalls'] if first else 0:>7} {first['dropped'] if first else 0:>7} "
              f"{first['open'] if first else 0:>5}")
        if run["verdict"] != "PASS" or run["exit"] != 0 or run["trouble"]:
            failures.append(f"{run['name']}: bench {run['verdict']}, exit {run['exit']}"
                            + (f", {run['trouble']}" if run["trouble"] else ""))
        if not probes:
            failures.append(f"{run['name']}: no probe report in {run['log']}")
            continue
        if len(stalls) != 1:
            failures.append(f"{run['name']}: the probes count {sorted(stalls)} stalls")
        if first["stalls"] == 0:
            failures.append(f"{run['name']}: no stall was measured")
        total += first["stalls"]

        # Every tile carries the same probes, and every gated group has a
        # register probe beside its clock probe.
        layouts = {}
        for tile in TILES:
            mine = [p for p in probes if p["tile"] == tile]
            layouts[tile] = sorted((p["kind"], p["gate"]) for p in mine)
            runs_q = [p for p in mine if p["kind"] == "run"]
            if len(runs_q) != 1:
                failures.append(f"{run['name']}: {tile} has {len(runs_q)} run_q probes")
                continue
            pin_gates.add(runs_q[0]["gate"])
            clocks = {p["gate"] for p in mine if p["kind"] == "clock"}
            registers = {p["gate"] for p in mine if p["kind"] == "register"}
            covered = set()
            for gate in registers:
                if gate.endswith(".g_entry"):
                    entries = {c for c in clocks if c.startswith(gate + "[")}
                    if not entries:
                        failures.append(f"{run['name']}: {tile}.{gate} names no entry gates")
                    covered |= entries
                elif not gate.endswith("checks"):
                    if gate not in clocks:
                        failures.append(f"{run['name']}: {tile}.{gate} is not a clock gate of the tile")
                    covered.add(gate)
            for gate in sorted(clocks - covered - {runs_q[0]["gate"]}):
                failures.append(f"{run['name']}: {tile}.{gate} has no register probe")
            per_tile[tile]["stalls"] += next(p["stalls"] for p in mine if p["kind"] != "run")
            for probe in mine:
                if probe["kind"] == "clock" and probe["gate"] == runs_q[0]["gate"]:
                    continue
                per_tile[tile][probe["kind"]].append(probe)
                if probe["kind"] == "run":
                    continue
                entry = groups.setdefault((group_name(probe["gate"]), probe["kind"]),
                                          {"max": -1, "late": 0, "never": 0, "members": set(), "idle": set()})
                entry["max"] = max(entry["max"], probe["max"])
                entry["late"] += probe["late"]
                entry["never"] += probe["never"]
                entry["members"].add((tile, probe["gate"]))
        if len({tuple(layout) for layout in layouts.values()}) != 1:
            failures.append(f"{run['name']}: the tiles do not carry the same probes")

    # A member of a group that was never active at edge 3 of any stall
    # would not have shown a late hold.
    late_members = {}
    for run in runs:
        for probe in tile_probes(run):
            if probe["kind"] in ("clock", "register"):
                key = (probe["tile"], probe["gate"], probe["kind"])
                late_members[key] = late_members.get(key, 0) + probe["late"]
    for (name, kind), entry in groups.items():
        entry["idle"] = {member for member in entry["members"] if late_members.get(member + (kind,), 0) == 0}

    # TILES
    print()
    print(f"{'tile':8} {'stalls':>7} {'run_q low':>10} {'clocks hold':>12} {'registers hold':>15} "
          f"{'hold':>5} {'clocks':>7} {'registers':>10}")
    figure = -1
    for tile in TILES:
        data = per_tile[tile]
        run_low = max((p["max"] for p in data["run"]), default=-1)
        clock = max((p["max"] for p in data["clock"]), default=-1)
        register = max((p["max"] for p in data["register"]), default=-1)
        hold = max(clock, register)
        figure = max(figure, hold)
        clock_count = len({p["gate"] for p in data["clock"]})
        register_count = len({p["gate"] for p in data["register"]})
        print(f"{tile:8} {data['stalls']:>7} {run_low:>10} {clock:>12} {register:>15} {hold:>5} "
              f"{clock_count:>7} {register_count:>10}")
        if clock < 0 or register < 0 or run_low < 0:
            failures.append(f"{tile}: no group was measured in any stall")
    print(f"{'all':8} {total:>7} {'':>10} {'':>12} {'':>15} {figure:>5}")

    # GROUPS
    print()
    print("Largest hold edge of each group over the tiles and runs, the stalls at which it was still")
    print("active at edge 3 (late) and those at which it was still active at R + 3 (at end).")
    print()
    print(f"{'group':42} {'kind':9} {'hold':>5} {'late':>7} {'at end':>7} {'never late':>11}")
    for (name, kind), entry in sorted(groups.items()):
        idle = f"{len(entry['idle'])} of {len(entry['members'])}" if entry["idle"] else ""
        print(f"{name:42} {kind:9} {entry['max']:>5} {entry['late']:>7} {entry['never']:>7} {idle:>11}")
    for gate in sorted(pin_gates):
        print(f"{gate:42} {'clock':9} {'-':>5}   always enabled, its run_q is the run_q column above")

    print()
    print(f"FIGURE tile_stall_latency_cycles {figure}")
    if figure > args.bound:
        failures.append(f"the tiles hold from edge {figure}, over the bound of {args.bound}")
    if total == 0:
        failures.append("no stall was seen")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print(f"PASS  every tile holds from edge {figure} or earlier in each of {total} stalls")
    return 0


if __name__ == "__main__":
    sys.exit(main())
