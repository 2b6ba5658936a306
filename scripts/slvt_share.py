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
FLAVOURS = (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"))

# Taps, fillers and decaps carry no logic and would dilute the share, so they are left out.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

ROLES = (("flops", re.compile(r"^(DFF|SDF|DHL|DLL)")), ("clock gates", re.compile(r"^ICG")),
         ("buffers and inverters", re.compile(r"^(BUF|INV|CKINV|HB)")), ("ties", re.compile(r"^TIE")))


def netlist_cells(path):
    return [cell for cell, _ in checklib.Netlist(path).instances.values()]


def database_cells(path):
    _, block = checklib.open_database(path)
    return [inst.getMaster().getName() for inst in block.getInsts()]


# sort every instance into standard cells by flavour and role, physical-only cells and macros
def census(cells, macros):
    flavours = collections.Counter()
    roles = collections.Counter()
    left_out = collections.Counter()
    for cell in cells:
        if cell in macros:
            left_out["SRAM macros"] += 1
            continue
        match = FLAVOUR.search(cell)
        if match is None:
            raise ValueError(f"cell {cell} is neither an ASAP7 standard cell nor one of the macros")
        if PHYSICAL_ONLY.match(cell):
            left_out["taps, fillers and decaps"] += 1
            continue
        flavours[match.group(1)] += 1
        roles[next((role for role, pattern in ROLES if pattern.match(cell)), "other logic")] += 1
    total = sum(flavours.values())
    if total == 0:
        raise ValueError("no standard cells found")
    return flavours, roles, left_out, total


def main(check):
    parser = argparse.ArgumentParser(description="SLVT cells as a share of all standard cells")
    parser.add_argument("design", nargs="?", default=str(checklib.BUILD / "6_final.v"),
                        help="a netlist (.v) or a database (.odb)")
    parser.add_argument("--synthesized", default=str(checklib.BUILD / "1_synth.v"),
                        help="a netlist whose share is printed for information only")
    checklib.add_build_option(parser)
    args = parser.parse_args()
    macros = set(checklib.flow_settings(["macro_masters"])["macro_masters"])

    check.say(f"reading {args.design}")
    if args.design.endswith(".odb"):
        cells = database_cells(args.design)
    else:
        cells = netlist_cells(args.design)
    flavours, roles, left_out, total = census(cells, macros)
    check.say(f"{total} standard cells, " + ", ".join(f"{count} {role}" for role, count in roles.most_common()))
    if left_out:
        check.say("left out: " + ", ".join(f"{count} {kind}" for kind, count in left_out.items()))
    for flavour, name in FLAVOURS:
        check.say(f"{name:5s} {flavours[flavour]:7d}  {100 * flavours[flavour] / total:5.1f}%")
    share = 100 * flavours["SL"] / total

    # give the synthesized share beside it
    synthesized = pathlib.Path(args.synthesized)
    if synthesized.resolve() == pathlib.Path(args.design).resolve():
        pass
    elif synthesized.is_file():
        check.say(f"reading {synthesized} for information")
        early, _, _, early_total = census(netlist_cells(synthesized), macros)
        check.say(f"information: {early['SL']} SLVT of {early_total} standard cells, "
                  f"{100 * early['SL'] / early_total:.1f}%, at synthesis")
    else:
        check.say(f"information: no {synthesized}, so the synthesized share is not given")

    check.expect(share <= LIMIT_PCT, f"SLVT share {share:.1f}% of {args.design} is at most {LIMIT_PCT:.0f}%")


if __name__ == "__main__":
    if any(argument.endswith(".odb") for argument in sys.argv[1:]):
        checklib.reenter_openroad()
    checklib.run("slvt_share", main)
