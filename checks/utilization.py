# Partition utilization: cells and macros over the core of the final database.
# Run as: openroad -python -exit checks/utilization.py -- DATABASE

import argparse

import physical
import targets


def check_utilization(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    args = parser.parse_args(physical.arguments())

    block = physical.open_block(check, args.database)
    cells, macros = physical.occupied_area(block)
    core = physical.core_area(block)
    if core <= 0:
        check.fail(f"{block.getName()} has no core area")
    utilization = (cells + macros) / core
    check.detail(f"{block.getName()}: cells and taps {cells:.0f} um2, macros {macros:.0f} um2, core {core:.0f} um2")
    check.detail(f"target at most {100 * targets.UTILIZATION:.0f}%")
    check.finish(utilization <= targets.UTILIZATION, f"{100 * utilization:.1f}% of the {block.getName()} core")


physical.run("utilization", check_utilization)
