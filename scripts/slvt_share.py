#!/usr/bin/env python3
# SLVT share

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import checklib

LIMIT_PCT = 35.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Taps, fillers and decaps carry no logic and would dilute the share, so they are left out.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def netlist_cells(path):
    pattern = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", flags=re.M)
    return pattern.findall(checklib.require_file(path).read_text())


def database_cells(path):
    _, block = checklib.open_database(path)
    return [inst.getMaster().getName() for inst in block.getInsts() if not inst.getMaster().isBlock()]


def main(check):
    parser = argparse.ArgumentParser(description="SLVT cells as a share of all standard cells")
    parser.add_argument("design", nargs="?", default=str(checklib.BUILD / "1_synth.v"),
                        help="a netlist (.v) or a database (.odb)")
    args = parser.parse_args()

    check.say(f"reading {args.design}")
    if args.design.endswith(".odb"):
        cells = database_cells(args.design)
    else:
        cells = netlist_cells(args.design)
    flavours = collections.Counter()
    skipped = 0
    for cell in cells:
        match = FLAVOUR.search(cell)
        if match is None:
            raise ValueError(f"cell {cell} has no ASAP7 threshold flavour")
        if PHYSICAL_ONLY.match(cell):
            skipped += 1
            continue
        flavours[match.group(1)] += 1
    total = sum(flavours.values())
    if total == 0:
        raise ValueError(f"{args.design} holds no standard cells")
    check.say(f"{total} standard cells ({skipped} taps, fillers and decaps left out)")
    for flavour, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        check.say(f"{name:5s} {flavours[flavour]:7d}  {100 * flavours[flavour] / total:5.1f}%")
    share = 100 * flavours["SL"] / total
    check.expect(share <= LIMIT_PCT, f"SLVT share {share:.1f}% is at most {LIMIT_PCT:.0f}%")


if __name__ == "__main__":
    if any(argument.endswith(".odb") for argument in sys.argv[1:]):
        checklib.reenter_openroad()
    checklib.run("slvt_share", main)
