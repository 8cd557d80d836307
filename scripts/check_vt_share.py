#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from targets import Verdicts

SLVT_LIMIT_PCT = 32.0
TILES = 8
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


def flavours(path):
    """Counts of logic cells by threshold flavour, from a DEF or a Verilog netlist."""
    text = Path(path).read_text(errors="replace")
    if re.search(r"^\s*COMPONENTS\s+\d+", text, re.M):
        section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)[1]
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M)
    else:
        masters = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)
    counts = Counter()
    for master in masters:
        found = CELL.match(master)
        if found and not PHYSICAL.match(found[1]):
            counts[found[2]] += 1
    return counts


def share(counts):
    total = sum(counts.values())
    return 100 * counts["SL"] / total if total else None


def main():
    parser = argparse.ArgumentParser(description="Hold the share of SLVT cells to its limit at each level and over the block.")
    parser.add_argument("--tile", help="placed DEF or netlist of siso_tile")
    parser.add_argument("--top", help="placed DEF or netlist of siso_top, with the tiles as macros")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    if not (args.tile or args.top):
        parser.error("give --tile, --top or both")

    verdicts = Verdicts(args.pending, "SLVT share")
    levels = {}
    for level, path in (("siso_tile", args.tile), ("siso_top", args.top)):
        if not path:
            verdicts.skip(f"{level}/slvt_share", "no netlist given")
            continue
        try:
            counts = flavours(path)
        except (OSError, TypeError) as error:
            verdicts.add(f"{level}/slvt_share", None, str(error))
            continue
        levels[level] = counts
        value = share(counts)
        if value is None:
            verdicts.add(f"{level}/slvt_share", None, f"no ASAP7 logic cells in {path}")
            continue
        mix = ", ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items()))
        verdicts.add(f"{level}/slvt_share", value <= SLVT_LIMIT_PCT, f"{value:.1f}% of {sum(counts.values())} cells ({mix}; at most {SLVT_LIMIT_PCT:g}%)")

    if len(levels) == 2:
        whole = Counter()
        for flavour, count in levels["siso_tile"].items():
            whole[flavour] += TILES * count
        whole.update(levels["siso_top"])
        value = share(whole)
        verdicts.add("siso/slvt_share", value is not None and value <= SLVT_LIMIT_PCT,
                     f"{value or 0:.1f}% of {sum(whole.values())} cells over {TILES} tiles and the top (at most {SLVT_LIMIT_PCT:g}%)")
    else:
        verdicts.skip("siso/slvt_share", "needs both levels")
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(main())
