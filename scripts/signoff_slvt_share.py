#!/usr/bin/env python3
# SLVT share of the standard cells over both levels
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from signoff_common import Failure, SLICE, TOP, layout_netlist, need, read_netlist, run_check

# The specification's limit on SLVT cells
LIMIT_PCT = 28.0

CELL = re.compile(r".+_ASAP7_75t_(L|R|SL)")


def count(level, path):
    module = read_netlist(path).get(level)
    if module is None:
        raise Failure(f"{path} has no module {level}")
    cells = slvt = slices = 0
    others = set()
    for master, _ in module.instances.values():
        match = CELL.fullmatch(master)
        if match:
            cells += 1
            slvt += match.group(1) == "SL"
        elif master == SLICE:
            slices += 1
        else:
            others.add(master)
    if cells == 0:
        raise Failure(f"{path}: no standard cells")
    print(f"slvt_share: {level} ({path}): {slvt} SLVT of {cells} standard cells ({100 * slvt / cells:.1f}%)"
          + (f", {slices} slice instances" if level == TOP else "")
          + (f"; not counted: {' '.join(sorted(others))}" if others else ""))
    return cells, slvt, slices


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE")
    arguments = parser.parse_args()
    given = dict(item.split("=", 1) for item in arguments.netlist)

    def body():
        netlists = {}
        for level in (SLICE, TOP):
            if level in given:
                netlists[level] = need(given[level])
            else:
                database, netlists[level] = layout_netlist(level)
                print(f"slvt_share: {level} netlist from {database}")
        slice_cells, slice_slvt, _ = count(SLICE, netlists[SLICE])
        top_cells, top_slvt, copies = count(TOP, netlists[TOP])
        if copies == 0:
            raise Failure(f"{netlists[TOP]} holds no {SLICE}")
        cells = top_cells + copies * slice_cells
        slvt = top_slvt + copies * slice_slvt
        share = 100 * slvt / cells
        summary = f"{slvt} SLVT of {cells} cells (top + {copies} x slice) is {share:.1f}%, limit {LIMIT_PCT:g}%"
        if share > LIMIT_PCT:
            raise Failure(summary)
        return summary

    return run_check("slvt_share", body)


if __name__ == "__main__":
    sys.exit(main())
