#!/usr/bin/env python3
"""Lists the nets and components that differ between two DEFs of one design: those removed,
those added, and those whose text (connections, routing, place) changed."""

import argparse
import sys


def sections(path):
    """Each net's and component's full text in a DEF, by name"""
    found = {"COMPONENTS": {}, "NETS": {}}
    current = None
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in found and len(words) > 1:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                if name is not None:
                    found[current][name] = "".join(lines)
                current, name, lines = None, None, []
                continue
            if words[0] == "-":
                if name is not None:
                    found[current][name] = "".join(lines)
                name, lines = words[1], []
            lines.append(line)
    for section, items in found.items():
        if not items:
            raise ValueError(f"{path} has no {section} section")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF before the change")
    parser.add_argument("--after", required=True, help="DEF after the change")
    args = parser.parse_args()

    before = sections(args.before)
    after = sections(args.after)
    for section in ("COMPONENTS", "NETS"):
        old, new = before[section], after[section]
        removed = sorted(set(old) - set(new))
        added = sorted(set(new) - set(old))
        changed = sorted(name for name in set(old) & set(new) if old[name] != new[name])
        print(f"{section.lower()}: {len(old)} before, {len(new)} after, {len(removed)} removed, "
              f"{len(added)} added, {len(changed)} changed")
        for label, names in (("removed", removed), ("added", added), ("changed", changed)):
            if names and len(names) <= 40:
                print(f"  {label}: {' '.join(names)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
