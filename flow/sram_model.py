#!/usr/bin/env python3
"""SRAM corner model: SRAM derates per corner from the cell delays of its own paths at each corner"""

import argparse
import math
import re
import sys
from collections import defaultdict

CORNERS = ("tt", "ss", "ff")
OCV = 0.05
FLOOR = 0.10

CLOCK_LINE = re.compile(r"^\s*(-?\d+\.\d+\s+){1,2}(clock \S+ \((rise|fall) edge\)|clock network delay \(\w+\))\s*$")
STAGE_LINE = re.compile(r"^\s*((?:-?\d+\.\d+\s+)+)([\^v])\s+(\S+)/(\S+)\s+\((\S+)\)\s*$")


def parse_report(path, macro):
    """Paths of a full timing report by endpoint pin: each a list of stages
    (instance, cell, from pin, to pin, output edge, delay). Every line of a path's data part
    must be a clock line or a pin line; any other line stops the model."""
    paths, stages, pending, endpoint, in_data = {}, None, None, None, False
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if line.startswith("Startpoint:"):
                if stages is not None:
                    raise ValueError(f"{path}:{number}: a path with no data arrival time")
                stages, pending, endpoint, in_data = [], None, None, False
                continue
            if stages is None:
                continue
            if not in_data:
                in_data = line.startswith("-----")
                continue
            if "data arrival time" in line:
                if endpoint is None:
                    raise ValueError(f"{path}:{number}: a path with no pin")
                paths[endpoint] = stages
                stages = None
                continue
            if CLOCK_LINE.match(line):
                continue
            match = STAGE_LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unread line: {line.rstrip()}")
            values = [float(value) for value in match.group(1).split()]
            edge, inst, pin, cell = match.group(2), match.group(3), match.group(4), match.group(5)
            endpoint = f"{inst}/{pin}"
            if len(values) == 3:
                pending = (inst, pin)
            elif len(values) == 4:
                if pending and pending[0] == inst and cell != macro:
                    stages.append((inst, cell, pending[1], pin, "rise" if edge == "^" else "fall", values[2]))
                pending = None
            else:
                raise ValueError(f"{path}:{number}: unread pin line: {line.rstrip()}")
    if stages is not None:
        raise ValueError(f"{path}: the last path has no data arrival time")
    if not paths:
        raise ValueError(f"{path} holds no path")
    return paths


def signature(stages):
    """Instances and pins of a path. The worst edge may differ between corners, and the
    worst path through the same pins is what the SRAM's neighbours show."""
    return [stage[:4] for stage in stages]


def corner_sums(reports, macro):
    """Per path that runs through the same pins at every corner: the sum of its cell delays at
    each corner, and of its launch register's arc alone; and the number of paths left out
    because their worst path takes other pins at some corner or holds no cell"""
    by_corner = {corner: parse_report(path, macro) for corner, path in reports.items()}
    sums, stages_used, left_out = [], [], 0
    for endpoint, stages in by_corner["tt"].items():
        others = [by_corner[corner].get(endpoint) for corner in CORNERS[1:]]
        if not stages or any(other is None or signature(other) != signature(stages) for other in others):
            left_out += 1
            continue
        item = {corner: sum(stage[5] for stage in by_corner[corner][endpoint]) for corner in CORNERS}
        # the launch register's clock-to-output arc (from a CLK pin), printed apart only
        item.update({f"launch_{corner}": sum(stage[5] for stage in by_corner[corner][endpoint]
                                             if stage[2] == "CLK") for corner in CORNERS})
        sums.append(item)
        stages_used.extend(stages)
    if not sums:
        raise ValueError(f"no path has the same stages at every corner in {reports['tt']}")
    return sums, stages_used, left_out


def summary(sums, left_out):
    tt = sum(item["tt"] for item in sums)
    ratios = {corner: [item[corner] / item["tt"] for item in sums] for corner in ("ss", "ff")}
    launch = {corner: sum(item[f"launch_{corner}"] for item in sums) for corner in CORNERS}
    rest = {corner: sum(item[corner] for item in sums) - launch[corner] for corner in CORNERS}
    return {
        "paths": len(sums),
        "left_out": left_out,
        "launch": launch,
        "rest": rest,
        "ss": sum(item["ss"] for item in sums) / tt,
        "ff": sum(item["ff"] for item in sums) / tt,
        "ss_range": (min(ratios["ss"]), max(ratios["ss"])),
        "ff_range": (min(ratios["ff"]), max(ratios["ff"])),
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
        "# corner as the cells on its read and write paths are, with 5% OCV on top, and never by",
        "# less than the 10% that a typical-only view carries (specification, SRAM corner model).",
        f"# Factors against TT: SS {factors['ss']:.4f}, FF {factors['ff']:.4f}",
        "#",
        "# Sign-off times one corner a session and names it in SIGNOFF_CORNER. The layout flow loads",
        "# every corner at once and takes the slow corner's late side with the fast corner's early one.",
        "# set_timing_derate -cell_check scales setup check values by -late and hold ones by -early.",
        "# Each list: delay early, delay late, check early (hold), check late (setup).",
        "",
        "if {![info exists ::SIGNOFF_CORNER]} {",
        "    error \"sram_model.sdc: set SIGNOFF_CORNER to SS, TT, FF or flow\"",
        "}",
        "switch -- $::SIGNOFF_CORNER {",
    ]
    for corner in ("SS", "TT", "FF", "flow"):
        row = table[corner]
        lines.append(f"    {corner} {{ set sram_model {{{down(row['delay_early']):.3f} {up(row['delay_late']):.3f} "
                     f"{up(row['check_early']):.3f} {up(row['check_late']):.3f}}} }}")
    lines += [
        "    default { error \"sram_model.sdc: no SRAM corner model for '$::SIGNOFF_CORNER'\" }",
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


def write_table(path, results, table, stages_used):
    lines = [
        ".. Generated by flow/sram_model.py (make sram-model); do not edit.",
        "",
        ".. table:: SRAM corner model: cell delay of the SRAM's paths against TT",
        "",
        "   =====  =====  =========  ======  ===========  ======  ===========",
        "   paths  count  left out   SS      SS per path  FF      FF per path",
        "   =====  =====  =========  ======  ===========  ======  ===========",
    ]
    for name, result in results.items():
        lines.append("   %-5s  %5d  %9d  %.4f  %.3f-%.3f  %.4f  %.3f-%.3f" % (
            name, result["paths"], result["left_out"], result["ss"], *result["ss_range"], result["ff"],
            *result["ff_range"]))
    lines += ["   =====  =====  =========  ======  ===========  ======  ===========", ""]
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
    arcs = defaultdict(int)
    for _, cell, source, target, _, _ in stages_used:
        arcs[(cell, f"{source} to {target}")] += 1
    lines += [
        ".. table:: Cells and arcs timed, with the number of path stages on each",
        "",
        "   ==============================  ==========  ======",
        "   cell                            arc         stages",
        "   ==============================  ==========  ======",
    ]
    for (cell, arc), count in sorted(arcs.items()):
        lines.append("   %-30s  %-10s  %6d" % (cell, arc, count))
    lines += ["   ==============================  ==========  ======", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--reports", required=True,
                        help="folder with read_CORNER.rpt and write_CORNER.rpt for tt, ss and ff")
    parser.add_argument("--source", required=True, help="the database that the reports time, for the header")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    results, stages_used = {}, []
    for side in ("read", "write"):
        reports = {corner: f"{args.reports}/{side}_{corner}.rpt" for corner in CORNERS}
        sums, stages, left_out = corner_sums(reports, args.macro)
        results[side] = summary(sums, left_out)
        stages_used.extend(stages)
    factors = {"ss": max(result["ss"] for result in results.values()),
               "ff": min(result["ff"] for result in results.values())}
    table = derates(factors["ss"], factors["ff"])
    for name, result in results.items():
        print("%-6s %4d paths (%d left out)  SS %.4f (%.3f to %.3f)  FF %.4f (%.3f to %.3f)" % (
            name, result["paths"], result["left_out"], result["ss"], *result["ss_range"], result["ff"],
            *result["ff_range"]))
    for name, result in results.items():
        launch, rest = result["launch"], result["rest"]
        if launch["tt"]:
            print("%-6s launch register arcs SS %.4f FF %.4f; the other stages SS %.4f FF %.4f (not used)" % (
                name, launch["ss"] / launch["tt"], launch["ff"] / launch["tt"], rest["ss"] / rest["tt"],
                rest["ff"] / rest["tt"]))
    print("factors: SS %.4f FF %.4f" % (factors["ss"], factors["ff"]))
    for corner, row in table.items():
        print("%-4s delay early %.4f late %.4f, checks early %.4f late %.4f" % (
            corner, row["delay_early"], row["delay_late"], row["check_early"], row["check_late"]))
    write_sdc(args.sdc, args.macro, factors, table, args.source)
    write_table(args.table, results, table, stages_used)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError) as error:
        print(f"sram_model: {error}", file=sys.stderr)
        sys.exit(1)
