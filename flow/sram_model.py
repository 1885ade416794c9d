#!/usr/bin/env python3
"""SRAM corner model: how much slower at SS, and faster at FF, than at TT the kit's cells on the
SRAM's read and write paths are, from the kit's Liberty alone, and the SRAM derates that follow.

The SRAM macro has a typical Liberty view only. Its corner behaviour is taken from the standard
cells that the same paths use:

1. Each stage of the worst path to every read endpoint (from an SRAM clock pin) and from every
   write start (to an SRAM input pin) is read from a full timing report at TT on extracted wires:
   the cell, the arc (input pin to output pin, output edge), the input slew and the load.
2. Each stage's delay is looked up in the kit's NLDM tables at TT, SS and FF, at the same input
   slew and load (bilinear in slew and load, and linear beyond the table's edge).
3. The factor of a set of paths is the sum of the stages' SS (or FF) delays over the sum of their
   TT delays. The same sums over the kit's SRAM-threshold twins of the cells are a cross-check.
4. The SS factor is the larger of the read and write sets', and the FF factor the smaller.

The derates put the cells' 5% OCV on top, and are never easier than the 10% that a typical-only
view carries: late at least 1.10 and early at most 0.90 for delays, and both check values at
least 1.10 (the timer scales setup checks by the late derate and hold checks by the early one).
"""

import argparse
import bisect
import gzip
import math
import os
import re
import sys
from collections import defaultdict

CORNERS = ("TT", "SS", "FF")
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
OCV = 0.05
FLOOR = 0.10

CLOCK_LINE = re.compile(r"^\s*(-?\d+\.\d+\s+){1,2}(clock \S+ \((rise|fall) edge\)|clock network delay \(\w+\))\s*$")
STAGE_LINE = re.compile(r"^\s*((?:-?\d+\.\d+\s+)+)([\^v])\s+(\S+)/(\S+)\s+\((\S+)\)\s*$")


def parse_report(path, macro):
    """Paths of a full timing report: each a list of stages
    (cell, from pin, to pin, output edge, input slew, load, delay). Every line of a path's data
    part must be a clock line or a stage; any other line stops the model."""
    paths, stages, pending, in_data = [], None, None, False
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if line.startswith("Startpoint:"):
                if stages is not None:
                    raise ValueError(f"{path}:{number}: a path with no data arrival time")
                stages, pending, in_data = [], None, False
                continue
            if stages is None:
                continue
            if not in_data:
                in_data = line.startswith("-----")
                continue
            if "data arrival time" in line:
                paths.append(stages)
                stages = None
                continue
            if CLOCK_LINE.match(line):
                continue
            match = STAGE_LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unread line: {line.rstrip()}")
            values = [float(value) for value in match.group(1).split()]
            edge, inst, pin, cell = match.group(2), match.group(3), match.group(4), match.group(5)
            if len(values) == 3:
                pending = (inst, pin, values[0])
            elif len(values) == 4:
                if pending and pending[0] == inst and cell != macro:
                    stages.append((cell, pending[1], pin, "rise" if edge == "^" else "fall",
                                   pending[2], values[0], values[2]))
                pending = None
            else:
                raise ValueError(f"{path}:{number}: unread stage line: {line.rstrip()}")
    if stages is not None:
        raise ValueError(f"{path}: the last path has no data arrival time")
    if not paths:
        raise ValueError(f"{path} holds no path")
    return paths


def split_flavour(cell):
    match = re.match(r"^(.*_ASAP7_75t_)(L|R|SL|SRAM)$", cell)
    if not match:
        raise ValueError(f"{cell} is not a kit cell")
    return match.group(1), match.group(2)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def block_end(text, start):
    """Index just past the brace that closes the group opening at or after start"""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def read_tables(text, cell):
    """Delay tables of one cell: {(from, to, edge): [(slews, loads, values), ...]}"""
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
    if not match:
        return None
    body = text[match.start():block_end(text, match.start())]
    tables = defaultdict(list)
    for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin_body = body[pin_match.start():block_end(body, pin_match.start())]
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_body):
            timing_body = pin_body[timing.start():block_end(pin_body, timing.start())]
            related = re.search(r"related_pin\s*:\s*\"?(\w+)\"?", timing_body).group(1)
            for edge in ("rise", "fall"):
                table = re.search(r"\bcell_%s\s*\(\s*(\w+)\s*\)\s*\{" % edge, timing_body)
                if not table:
                    continue
                table_body = timing_body[table.start():block_end(timing_body, table.start())]
                slews = numbers(re.search(r"index_1\s*\(([^)]*)\)", table_body).group(1))
                loads = numbers(re.search(r"index_2\s*\(([^)]*)\)", table_body).group(1))
                values = numbers(re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S).group(1))
                if len(values) != len(slews) * len(loads):
                    raise ValueError(f"{cell} {related}->{pin_match.group(1)} {edge}: table size")
                rows = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
                tables[(related, pin_match.group(1), edge)].append((slews, loads, rows))
    return tables


def interpolate(axis, value):
    """Bracketing indexes and weight, extrapolating linearly past either end"""
    position = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    low, high = position - 1, position
    return low, high, (value - axis[low]) / (axis[high] - axis[low])


def lookup(table, slew, load):
    slews, loads, rows = table
    i0, i1, u = interpolate(slews, slew)
    j0, j1, v = interpolate(loads, load)
    return ((1 - u) * (1 - v) * rows[i0][j0] + u * (1 - v) * rows[i1][j0]
            + (1 - u) * v * rows[i0][j1] + u * v * rows[i1][j1])


class Kit:
    """The kit's NLDM delay tables, read on demand per corner and flavour"""

    def __init__(self, folder):
        self.folder = folder
        self.texts = {}
        self.cells = {}
        self.files = set()

    def text(self, group, flavour, corner):
        key = (group, flavour, corner)
        if key not in self.texts:
            pattern = re.compile(r"^asap7sc7p5t_%s_%s_%s_nldm_\d+\.lib(\.gz)?$" % (group, flavour, corner))
            names = sorted(name for name in os.listdir(self.folder) if pattern.match(name))
            # The first release of each group is the one that the flow and sign-off read.
            if not names:
                self.texts[key] = ""
            else:
                path = os.path.join(self.folder, names[0])
                opener = gzip.open if path.endswith(".gz") else open
                with opener(path, "rt") as stream:
                    self.texts[key] = stream.read()
                self.files.add(names[0])
        return self.texts[key]

    def tables(self, cell, corner):
        key = (cell, corner)
        if key not in self.cells:
            _, flavour = split_flavour(cell)
            found = None
            for group in GROUPS:
                found = read_tables(self.text(group, FLAVOURS[flavour], corner), cell)
                if found is not None:
                    break
            self.cells[key] = found
        if self.cells[key] is None:
            raise ValueError(f"{cell} is in no {corner} library of the kit")
        return self.cells[key]

    def delay(self, cell, arc, corner, slew, load):
        tables = self.tables(cell, corner).get(arc)
        if not tables:
            raise ValueError(f"{cell} has no {corner} table for {arc[0]} to {arc[1]} ({arc[2]})")
        return max(lookup(table, slew, load) for table in tables)


def path_sums(kit, paths, twin=False):
    """Per path: TT, SS and FF sums of its stages' delays"""
    sums = []
    for stages in paths:
        total = dict.fromkeys(CORNERS, 0.0)
        for cell, source, target, edge, slew, load, _ in stages:
            if twin:
                stem, _ = split_flavour(cell)
                cell = stem + "SRAM"
            for corner in CORNERS:
                total[corner] += kit.delay(cell, (source, target, edge), corner, slew, load)
        if total["TT"] > 0:
            sums.append(total)
    return sums


def summary(sums):
    tt = sum(item["TT"] for item in sums)
    ratios = {corner: [item[corner] / item["TT"] for item in sums] for corner in ("SS", "FF")}
    return {
        "paths": len(sums),
        "SS": sum(item["SS"] for item in sums) / tt,
        "FF": sum(item["FF"] for item in sums) / tt,
        "SS_range": (min(ratios["SS"]), max(ratios["SS"])),
        "FF_range": (min(ratios["FF"]), max(ratios["FF"])),
    }


def derates(ss, ff):
    """Per corner: cell delay early and late, and check values early (hold) and late (setup)"""
    table = {}
    for corner, factor in (("SS", ss), ("TT", 1.0), ("FF", ff)):
        late = max(1.0 + FLOOR, factor * (1.0 + OCV))
        table[corner] = {
            "delay_early": min(1.0 - FLOOR, factor * (1.0 - OCV)),
            "delay_late": late,
            "check_early": late,
            "check_late": late,
        }
    # The flow times every corner in one session. It takes the slow corner's late side, which
    # binds setup, with the fast corner's early side, which binds hold: delays and checks alike.
    table["flow"] = {
        "delay_early": table["FF"]["delay_early"],
        "delay_late": table["SS"]["delay_late"],
        "check_early": table["FF"]["check_early"],
        "check_late": table["SS"]["check_late"],
    }
    return table


def down(value):
    """Early delay derates to three places, rounded to the harder side"""
    return math.floor(value * 1000) / 1000


def up(value):
    """Late delay derates and check derates to three places, rounded to the harder side"""
    return math.ceil(value * 1000) / 1000


def write_sdc(path, macro, factors, table, source):
    lines = [
        "# SRAM corner model. Generated by flow/sram_model.py (make sram-model); do not edit.",
        f"# Source: {source}",
        "#",
        "# The SRAM has a typical Liberty view only. Its arcs and check values are scaled at each",
        "# corner as the kit's cells on its read and write paths are, with 5% OCV on top, and never",
        "# by less than the 10% that a typical-only view carries (specification, SRAM corner model).",
        f"# Factors against TT: SS {factors['SS']:.4f}, FF {factors['FF']:.4f}",
        "#",
        "# Sign-off times one corner a session and names it in SIGNOFF_CORNER. The layout flow loads",
        "# every corner at once and takes the slow corner's late side with the fast corner's early one.",
        "# set_timing_derate -cell_check scales setup check values by -late and hold ones by -early.",
        "# Each list: delay early, delay late, check early (hold), check late (setup).",
        "",
        "set sram_model_corner [expr {[info exists ::SIGNOFF_CORNER] ? $::SIGNOFF_CORNER : \"flow\"}]",
        "switch -- $sram_model_corner {",
    ]
    for corner in ("SS", "TT", "FF", "flow"):
        row = table[corner]
        label = corner if corner != "flow" else "default"
        lines.append(f"    {label} {{ set sram_model {{{down(row['delay_early']):.3f} {up(row['delay_late']):.3f} "
                     f"{up(row['check_early']):.3f} {up(row['check_late']):.3f}}} }}")
    lines += [
        "}",
        "lassign $sram_model sram_delay_early sram_delay_late sram_check_early sram_check_late",
        f"set sram_cells [get_lib_cells */{macro}]",
        "set_timing_derate -early $sram_delay_early -cell_delay $sram_cells",
        "set_timing_derate -late $sram_delay_late -cell_delay $sram_cells",
        "set_timing_derate -early $sram_check_early -cell_check $sram_cells",
        "set_timing_derate -late $sram_check_late -cell_check $sram_cells",
        "",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def write_table(path, kit, paths_by_set, results, factors, table):
    arcs = defaultdict(lambda: [0, 0.0])
    for paths in paths_by_set.values():
        for stages in paths:
            for cell, source, target, edge, _, _, _ in stages:
                entry = arcs[(cell, f"{source} to {target}")]
                entry[0] += 1
    lines = [
        ".. Generated by flow/sram_model.py (make sram-model); do not edit.",
        "",
        ".. table:: SRAM corner model: factors against TT",
        "",
        "   ===============  =====  ======  ===========  ======  ===========",
        "   paths            count  SS      SS per path  FF      FF per path",
        "   ===============  =====  ======  ===========  ======  ===========",
    ]
    for name, result in results.items():
        lines.append("   %-15s  %5d  %.4f  %.3f-%.3f  %.4f  %.3f-%.3f" % (
            name.replace(" twin", " (SRAM-Vt)"), result["paths"], result["SS"], *result["SS_range"], result["FF"], *result["FF_range"]))
    lines += ["   ===============  =====  ======  ===========  ======  ===========", ""]
    lines += [
        ".. table:: SRAM derates by corner: cell delays, and check values (hold by the early one, setup by the late one)",
        "",
        "   ======  ===========  ==========  ===========  ==========",
        "   corner  delay early  delay late  check early  check late",
        "   ======  ===========  ==========  ===========  ==========",
    ]
    for corner in ("SS", "TT", "FF", "flow"):
        row = table[corner]
        lines.append("   %-6s  %11.3f  %10.3f  %11.3f  %10.3f" % (
            corner, down(row["delay_early"]), up(row["delay_late"]), up(row["check_early"]), up(row["check_late"])))
    lines += ["   ======  ===========  ==========  ===========  ==========", ""]
    lines += [
        f"The kit's libraries read: {', '.join(sorted(kit.files))}.",
        "",
        ".. table:: Cells and arcs read, with the number of path stages on each",
        "",
        "   ==============================  ==========  ======",
        "   cell                            arc         stages",
        "   ==============================  ==========  ======",
    ]
    for (cell, arc), (count, _) in sorted(arcs.items()):
        lines.append("   %-30s  %-10s  %6d" % (cell, arc, count))
    lines += ["   ==============================  ==========  ======", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--libs", required=True, help="the kit's NLDM folder")
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--read", required=True, help="full report of the worst path to each read endpoint, at TT")
    parser.add_argument("--write", required=True, help="full report of the worst path to each SRAM input, at TT")
    parser.add_argument("--source", required=True, help="the database that the reports time, for the header")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    kit = Kit(args.libs)
    paths = {"read": parse_report(args.read, args.macro), "write": parse_report(args.write, args.macro)}
    results = {}
    for name, found in paths.items():
        results[name] = summary(path_sums(kit, found))
        results[name + " twin"] = summary(path_sums(kit, found, twin=True))
    # The SRAM-threshold twins are a cross-check of the spread, not a source of the factors.
    factors = {"SS": max(results["read"]["SS"], results["write"]["SS"]),
               "FF": min(results["read"]["FF"], results["write"]["FF"])}
    table = derates(factors["SS"], factors["FF"])
    for name, result in results.items():
        print("%-12s %4d paths  SS %.4f (%.3f to %.3f)  FF %.4f (%.3f to %.3f)" % (
            name, result["paths"], result["SS"], *result["SS_range"], result["FF"], *result["FF_range"]))
    print("factors: SS %.4f FF %.4f" % (factors["SS"], factors["FF"]))
    for corner, row in table.items():
        print("%-4s delay early %.4f late %.4f, checks early %.4f late %.4f" % (
            corner, row["delay_early"], row["delay_late"], row["check_early"], row["check_late"]))
    write_sdc(args.sdc, args.macro, factors, table, args.source)
    write_table(args.table, kit, paths, results, factors, table)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError, AttributeError) as error:
        print(f"sram_model: {error}", file=sys.stderr)
        sys.exit(1)
