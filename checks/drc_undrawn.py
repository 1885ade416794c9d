#!/usr/bin/env python3
"""Runs the kit's DRC deck on the windows of the die that no sign-off draw has checked, and
fails on any rule that fires there and in none of the drawn windows that sign-off passed."""

import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import xml.etree.ElementTree as ElementTree

import klayout.db as db

from drc_windows import drawn_windows
from floorplan_check import Checker, run_check

NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def drawn_places(runs, columns, rows, width, height):
    places = set()
    for run in runs:
        places |= drawn_windows(run, columns, rows, width, height)[1]
    return places


def stock_rules(runs):
    """Rules with markers in windows that a passing sign-off run drew"""
    rules = set()
    for run in runs:
        with open(os.path.join(run, "drc", "violations.txt")) as violations:
            rules |= {line.split()[0] for line in violations if line.strip()}
    return rules


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stale_draws(runs, def_file):
    """Runs whose report does not show a passing DRC of the layout of this DEF: a draw of another
    layout, or one that failed or did not finish, reached no window of this one. The DEF names
    the layout, since the GDS written from it carries the time that it was written."""
    wanted = sha256(def_file)
    stale = []
    for run in runs:
        path = os.path.join(run, "report.json")
        if not os.path.exists(path):
            stale.append((run, "no report.json"))
            continue
        with open(path) as stream:
            report = json.load(stream)
        status = report.get("checks", {}).get("drc", {}).get("status")
        # A run's inputs hold the start of its frozen check too, which has no GDS, so the drawn
        # DEF is the one in the folder of the one GDS.
        inputs = report.get("inputs", {})
        gds_names = [name for name in inputs if name.endswith(".gds")]
        drawn = [inputs[name] for name in inputs if name.endswith(".def") and len(gds_names) == 1
                 and os.path.dirname(name) == os.path.dirname(gds_names[0])]
        if status != "pass":
            stale.append((run, f"its drc check is {status or 'missing'}"))
        elif len(gds_names) != 1 or len(drawn) != 1:
            stale.append((run, f"its inputs name {len(gds_names)} GDS and {len(drawn)} DEF beside them"))
        elif drawn[0] != wanted:
            stale.append((run, f"it drew another layout than {def_file}"))
    return stale


def window_box(place, pitch, width, height, margin):
    column, row = place
    return db.DBox(max(0.0, column * pitch[0] - margin), max(0.0, row * pitch[1] - margin),
                   min(width, (column + 1) * pitch[0] + margin), min(height, (row + 1) * pitch[1] + margin))


def clip_windows(gds, places, pitch, width, height, margin, output):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    undrawn = layout.create_cell("undrawn_windows")
    names = {undrawn.name}
    for place in sorted(places):
        box = window_box(place, pitch, width, height, margin).to_itype(layout.dbu)
        clip = layout.clip(top.cell_index(), box)
        undrawn.insert(db.CellInstArray(clip, db.Trans()))
        names.add(layout.cell(clip).name)
    options = db.SaveLayoutOptions()
    options.select_cell(undrawn.cell_index())
    layout.write(output, options)
    return names


def rule_name(category):
    """The rule of a marker category. The kit's deck joins some rules' names to their
    descriptions without a space, which leaves the name twice at the start."""
    name = re.match(r"[A-Za-z0-9_.+\-]*", category.strip().strip("'")).group(0)
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def markers(report):
    """(rule, cell, x, y) of each marker, its centre in um in the frame of its cell"""
    root = ElementTree.parse(report).getroot()
    # The deck names M1.S.2 with blanks alone, so that rule is read from its description.
    rules = {}
    for category in root.find("categories").iter("category"):
        name = category.findtext("name", "")
        described = re.match(r"\s*([A-Za-z0-9_.+\-]+) :", category.findtext("description", ""))
        rules[name] = rule_name(name) or (described.group(1) if described else "")
    found = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip()
        if category.startswith("'") and category.endswith("'"):
            category = category[1:-1]
        rule = rules.get(category) or rule_name(category)
        numbers = [float(value) for text in (value.text or "" for value in item.iter("value"))
                   for value in NUMBER.findall(text.split(":", 1)[-1])]
        if not rule or len(numbers) < 2:
            raise ValueError(f"marker of {rule or 'no rule'} without coordinates in {report}")
        xs, ys = numbers[0::2], numbers[1::2]
        found.append((rule, item.findtext("cell", "").strip(), (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True, help="the kit's KLayout DRC deck")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--window", type=float, default=10.0, help="nominal window size, um")
    parser.add_argument("--margin", type=float, default=1.0, help="layout kept around each window, um")
    parser.add_argument("--out", required=True, help="folder for the clipped layout and the report")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds the deck may take")
    parser.add_argument("--def", dest="def_file",
                        help="DEF of the layout that the draws ran on; by default final.def beside --gds")
    parser.add_argument("runs", nargs="+", help="output folders of passing sign-off runs that ran drc")
    args = parser.parse_args()

    width, height = args.die
    columns, rows = math.ceil(width / args.window), math.ceil(height / args.window)
    # The draws split the die into equal windows, a little under the nominal size.
    pitch = (width / columns, height / rows)
    checker = Checker()
    def_file = args.def_file or os.path.join(os.path.dirname(args.gds), "final.def")
    stale = stale_draws(args.runs, def_file)
    for run, reason in stale:
        checker.report(f"draw/{os.path.basename(os.path.normpath(run))}", False,
                       f"{run} is not counted: {reason}")
    if stale:
        return checker.verdict()
    print(f"INFO draws: {len(args.runs)} passing sign-off draws of the layout of {def_file}")
    drawn = drawn_places(args.runs, columns, rows, width, height)
    undrawn = {(column, row) for column in range(columns) for row in range(rows)} - drawn
    stock = stock_rules(args.runs)
    print(f"INFO windows: {len(drawn)} drawn by sign-off, {len(undrawn)} of {columns * rows} never drawn")
    if not undrawn:
        checker.report("coverage", True, "sign-off's draws reached every window")
        return checker.verdict()

    os.makedirs(args.out, exist_ok=True)
    # KLayout takes a relative report path from the layout's folder, so both are given whole.
    clipped = os.path.abspath(os.path.join(args.out, "undrawn.gds"))
    report = os.path.abspath(os.path.join(args.out, "undrawn.lyrdb"))
    for path in (clipped, report):
        if os.path.exists(path):
            os.remove(path)
    top_cells = clip_windows(args.gds, undrawn, pitch, width, height, args.margin, clipped)
    subprocess.run(["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={clipped}", "-rd", f"report_file={report}"],
                   check=True, timeout=args.timeout, stdout=subprocess.DEVNULL)

    # A marker inside a cell's own layout is reported in that cell's frame. Those cells are the
    # kit's, held to their library by LVS, or cells that the clip cut at a margin.
    inside = {}
    in_cells = 0
    for rule, cell, x, y in markers(report):
        if cell not in top_cells:
            in_cells += 1
            continue
        place = (min(columns - 1, int(x // pitch[0])), min(rows - 1, int(y // pitch[1])))
        if place in undrawn:
            inside.setdefault(rule, []).append(place)
    print(f"INFO {in_cells} markers lie inside the layouts of cells, kit cells or cells cut by the clip")
    for rule in sorted(inside):
        places = inside[rule]
        detail = f"{len(places)} markers in {len(set(places))} windows, first at window {min(places)}"
        if rule in stock:
            print(f"INFO {rule}: {detail}, a rule that also fires in windows that sign-off passed")
        else:
            checker.report(f"rule/{rule}", False, f"{detail}, and in no drawn window")
    checker.report("undrawn", all(rule in stock for rule in inside),
                   f"{len(undrawn)} windows checked, {sum(map(len, inside.values()))} markers in "
                   f"{len(inside)} rules, {len([rule for rule in inside if rule not in stock])} of them beyond "
                   f"the {len(stock)} rules of the drawn windows")
    return checker.verdict()


if __name__ == "__main__":
    run_check(main)
