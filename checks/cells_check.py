#!/usr/bin/env python3
"""Holds the final layout to the SLVT share and the starting and final utilization targets."""

import argparse
import re

from floorplan_check import Checker, core_box, read_def, read_lef_sizes, read_settings, run_check

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def utilization(design, sizes):
    """Cells, taps and macros over the core, as sign-off counts it; fill and decap aside."""
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for master, *_place in design["components"].values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    return used / core_area, core_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="final", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, _pins = read_lef_sizes(args.lef)
    final = read_def(args.final)
    start = read_def(args.floorplan_def)
    check = Checker()

    # SLVT share of the standard cells, physical cells aside
    counts = {"L": 0, "R": 0, "SL": 0}
    other = 0
    for master, *_place in final["components"].values():
        if PHYSICAL.match(master):
            continue
        flavour = FLAVOUR.search(master)
        if flavour:
            counts[flavour.group(1)] += 1
        else:
            other += 1
    cells = sum(counts.values())
    if cells == 0:
        raise ValueError(f"{args.final} has no standard cells")
    share = counts["SL"] / cells
    limit = float(settings["slvt_share_limit"])
    check.report("slvt_share", share <= limit,
                 f"{counts['SL']} SLVT of {cells} cells, {100 * share:.1f} %, limit {100 * limit:.0f} % "
                 f"(LVT {counts['L']}, RVT {counts['R']}; {other} instances of no flavour)")

    # Starting utilization, as the floorplan sized the core
    starting, core_area = utilization(start, sizes)
    target = float(settings["core_utilization"])
    check.report("starting_utilization", abs(starting - target) <= 0.01,
                 f"{100 * starting:.1f} % of {core_area:.0f} um2, target {100 * target:.0f} %")

    # Final utilization, with the room that ECO rounds need
    ending, core_area = utilization(final, sizes)
    limit = float(settings["final_utilization_limit"])
    check.report("final_utilization", ending <= limit,
                 f"{100 * ending:.1f} % of {core_area:.0f} um2, limit {100 * limit:.0f} %")

    return check.verdict()


if __name__ == "__main__":
    run_check(main)
