#!/usr/bin/env python3
"""Lists which windows of the die the sign-off DRC runs drew, from the window layouts that each
run leaves in its drc folder, and counts the distinct ones over all the runs given."""

import argparse
import glob
import math
import os
import statistics

import klayout.db as db

from floorplan_check import run_check


def window_of(path, columns, rows, width, height):
    """Grid place of a window layout. Shapes that cross the window are kept whole, and long
    rails and straps reach far past it, so each edge of the window is the median of that edge
    over the layers."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    edges = [[], [], [], []]
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        for edge, value in zip(edges, (box.left, box.bottom, box.right, box.top)):
            edge.append(value)
    if not edges[0]:
        raise ValueError(f"{path} holds no shapes")
    left, bottom, right, upper = (statistics.median(edge) for edge in edges)
    centre_x, centre_y = (left + right) / 2, (bottom + upper) / 2
    return (min(columns - 1, int(centre_x / (width / columns))), min(rows - 1, int(centre_y / (height / rows))))


def drawn_windows(run, columns, rows, width, height):
    """Number of window layouts in a sign-off run's drc folder, and their grid places"""
    paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not paths:
        raise ValueError(f"{run} holds no drc window layouts")
    return len(paths), {window_of(path, columns, rows, width, height) for path in paths}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--window", type=float, default=10.0, help="window size, um")
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs that ran drc")
    args = parser.parse_args()

    columns, rows = math.ceil(args.die[0] / args.window), math.ceil(args.die[1] / args.window)
    seen = set()
    for run in args.runs:
        count, places = drawn_windows(run, columns, rows, *args.die)
        new = places - seen
        seen |= places
        print(f"{run}: {count} windows drawn, {len(places)} distinct, {len(new)} not drawn before")
    print(f"windows covered: {len(seen)} of {columns * rows} ({100 * len(seen) / (columns * rows):.0f} %)")
    return 0


if __name__ == "__main__":
    run_check(main)
