# SLVT share: standard-cell instances on *_SL masters over all standard-cell instances of a
# level (taps, fillers, decaps and macros left out).
# Run as: openroad -python -exit checks/slvt_share.py -- DATABASE

import argparse
from collections import Counter

import physical
import targets


def check_slvt(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    args = parser.parse_args(physical.arguments())

    block = physical.open_block(check, args.database)
    flavours = Counter()
    for inst in block.getInsts():
        if physical.is_logic_cell(inst):
            flavours[inst.getMaster().getName().rsplit("_", 1)[-1]] += 1
    cells = sum(flavours.values())
    if not cells:
        check.fail(f"{block.getName()} has no standard cells")
    share = flavours["SL"] / cells
    check.detail(f"{block.getName()}: {cells} cells, " + ", ".join(f"{count} {flavour}" for flavour, count in sorted(flavours.items())))
    check.detail(f"target at most {100 * targets.SLVT_SHARE:.0f}%")
    check.finish(share <= targets.SLVT_SHARE, f"{100 * share:.1f}% of the {block.getName()} cells")


physical.run("slvt_share", check_slvt)
