#!/usr/bin/env python3
"""Counts the instances that ECO rounds touched, against the routed base database, and holds
their share to the limit."""

import argparse
import re

from floorplan_check import Checker, read_def, run_check

# Fill and taps are laid anew around every change, so they are neither counted nor in the base.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def logic_instances(path):
    """Instances less fill and taps, and the net of each of their pins"""
    design = read_def(path)
    instances = {name: place for name, place in design["components"].items() if not PHYSICAL.match(place[0])}
    if not instances:
        raise ValueError(f"{path} has no instances besides fill and taps")
    unplaced = [name for name, place in instances.items() if place[1] is None]
    if unplaced:
        raise ValueError(f"{path} has {len(unplaced)} unplaced instances, such as {unplaced[0]}")
    pins = {key: net for key, net in design["nets"].items() if key[0] in instances}
    return instances, pins


def reconnected(base_pins, eco_pins):
    """Instances with a pin moved onto another net that the base already had, such as a clock
    buffer re-tapped higher up its tree. A pin moved onto a new net, behind an added buffer,
    is not counted: the buffer is."""
    base_nets = set(base_pins.values())
    names = set()
    for key, net in eco_pins.items():
        if key in base_pins and base_pins[key] != net and net in base_nets:
            names.add(key[0])
    return names


def kind_of_change(before, after):
    """added, removed, swapped (threshold flavour), resized (drive or function), moved, or None;
    reconnection is judged apart"""
    if before is None:
        return "added"
    if after is None:
        return "removed"
    if before[0] != after[0]:
        old, new = FLAVOUR.search(before[0]), FLAVOUR.search(after[0])
        if old and new and FLAVOUR.sub("", before[0]) == FLAVOUR.sub("", after[0]):
            return "swapped"
        return "resized"
    if before[1:] != after[1:]:
        return "moved"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the routed base database")
    parser.add_argument("--eco", required=True, help="DEF of the last ECO round")
    parser.add_argument("--limit", type=float, default=4.0, help="largest touched share, percent")
    parser.add_argument("--list", help="file for one line per touched instance")
    args = parser.parse_args()

    base, base_pins = logic_instances(args.base)
    eco, eco_pins = logic_instances(args.eco)
    check = Checker()
    moved_pins = reconnected(base_pins, eco_pins)

    counts = {kind: 0 for kind in ("added", "removed", "resized", "swapped", "moved", "reconnected")}
    touched = []
    for name in sorted(set(base) | set(eco)):
        kind = kind_of_change(base.get(name), eco.get(name))
        if kind is None and name in moved_pins:
            kind = "reconnected"
        if kind:
            counts[kind] += 1
            touched.append((name, kind, (base.get(name) or eco.get(name))[0], (eco.get(name) or base.get(name))[0]))
    if args.list:
        with open(args.list, "w") as handle:
            handle.writelines(f"{name} {kind} {old} {new}\n" for name, kind, old, new in touched)

    share = 100.0 * len(touched) / len(base)
    detail = ", ".join(f"{count} {kind}" for kind, count in counts.items())
    check.report("touched_share", share <= args.limit,
                 f"{len(touched)} of {len(base)} base instances touched ({detail}), "
                 f"{share:.2f} %, limit {args.limit:.1f} %")
    print(f"FIGURE touched_instances {len(touched)}")
    print(f"FIGURE base_instances {len(base)}")
    print(f"FIGURE touched_pct {share:.3f}")
    return check.verdict()


if __name__ == "__main__":
    run_check(main)
