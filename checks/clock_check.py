#!/usr/bin/env python3
"""Holds a clock report of the layout flow to the clock tree targets of the settings."""

import argparse

from floorplan_check import Checker, read_settings, run_check


def read_report(path):
    clocks = {}
    macros = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            fields = dict(zip(words[0::2], words[1::2]))
            key = (fields[words[0]], fields["corner"])
            values = {name: float(value) for name, value in fields.items() if name not in (words[0], "corner")}
            if words[0] == "clock":
                clocks[key] = values
            elif words[0] == "macro_clock":
                macros[key] = values
            else:
                raise ValueError(f"unknown line in {path}: {line.strip()}")
    return clocks, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--slew-corner", default="tt", help="corner at which the clock-pin slew is limited")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    clocks, macros = read_report(args.report)
    check = Checker()
    if not clocks:
        raise ValueError(f"{args.report} names no clock")

    skew_limit = float(settings["clock_max_skew"])
    insertion_limit = float(settings["clock_insertion_limit"])
    window = float(settings["port_window"])
    slew_limit = float(settings["clock_slew_limit"])
    tolerance = float(settings["clock_balance_tolerance"])
    corners = sorted({corner for _name, corner in clocks})

    # Skew and insertion delay of each clock
    for (name, corner), values in sorted(clocks.items()):
        check.report(f"skew {name} {corner}", values["skew"] <= skew_limit,
                     f"{values['skew']:.1f} ps over {values['registers']:.0f} registers, limit {skew_limit:.0f} ps")
        check.report(f"insertion {name} {corner}", values["last"] <= insertion_limit,
                     f"{values['first']:.1f} to {values['last']:.1f} ps, mean {values['mean']:.1f} ps, "
                     f"limit {insertion_limit:.0f} ps")
        check.report(f"port_window {name} {corner}", values["port_offset"] <= window,
                     f"{values['port_registers']:.0f} port registers within {values['port_offset']:.1f} ps "
                     f"of the mean, window {window:.0f} ps")

    # Balance between the clocks whose crossings are timed
    balanced, reference = settings["balanced_clock"], settings["reference_clock"]
    for corner in corners:
        if (balanced, corner) not in clocks or (reference, corner) not in clocks:
            check.report(f"balance {corner}", False, f"{balanced} or {reference} missing at {corner}")
            continue
        gap = clocks[(balanced, corner)]["mean"] - clocks[(reference, corner)]["mean"]
        check.report(f"balance {corner}", abs(gap) <= tolerance,
                     f"{balanced} mean {gap:+.1f} ps from {reference}, tolerance {tolerance:.0f} ps")

    # Clock-pin slew at registers and macros, where sign-off limits it
    slews = {name: values["max_slew"] for (name, corner), values in clocks.items() if corner == args.slew_corner}
    for (name, corner), values in macros.items():
        if corner == args.slew_corner:
            slews[f"{name} macros"] = values["max_slew"]
    if not slews:
        check.report("slew", False, f"no clock at corner {args.slew_corner}")
    for name, slew in sorted(slews.items()):
        check.report(f"slew {name}", slew <= slew_limit,
                     f"{slew:.1f} ps at {args.slew_corner}, limit {slew_limit:.0f} ps")

    return check.verdict()


if __name__ == "__main__":
    run_check(main)
