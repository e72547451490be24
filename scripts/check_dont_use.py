#!/usr/bin/env python3
"""No barred cell in a final netlist.

Reads a gate-level netlist and the dont-use patterns that the layout flow reads (PNR_DONT_USE in
tools/pnr.mk, passed as one argument), prints the count of barred cells by master and by the
pattern that bars them, and fails (exit 1) on any barred cell. Partition instances and other
masters without a match are not counted. Exit 2 on unreadable input.

  check_dont_use.py NETLIST 'PATTERNS' [--top MODULE] [--label TEXT]
"""

import argparse
import collections
import sys

sys.dont_write_bytecode = True  # no __pycache__ beside the scripts
from gate_netlist import barred_by, read_netlist, read_patterns  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("patterns", help="the dont-use patterns, white-space separated, in one argument")
    parser.add_argument("--top", help="module to read (default: the netlist's last module)")
    parser.add_argument("--label", help="name of the netlist in the verdict (default: its path)")
    args = parser.parse_args()
    try:
        patterns = read_patterns(args.patterns)
        module = read_netlist(args.netlist, args.top, pins=False)
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    by_master = collections.Counter()
    pattern_of = {}
    for master in module.masters().values():
        pattern = barred_by(master, patterns)
        if pattern:
            by_master[master] += 1
            pattern_of[master] = pattern
    by_pattern = collections.Counter()
    for master, count in by_master.items():
        by_pattern[pattern_of[master]] += count

    label = args.label or args.netlist
    total = sum(by_master.values())
    print(f"barred cells of {label} ({module.name}, {len(module.instances)} instances)")
    print(f"patterns: {' '.join(patterns)}")
    if total:
        print(f"{'master':<28} {'cells':>7}  pattern")
        for master, count in sorted(by_master.items(), key=lambda item: (-item[1], item[0])):
            print(f"{master:<28} {count:>7}  {pattern_of[master]}")
        print("by pattern: " + ", ".join(f"{pattern} {count}" for pattern, count in
                                         sorted(by_pattern.items(), key=lambda item: -item[1])))
    print(f"DONT_USE {'FAIL' if total else 'PASS'} {label}: {total} barred cells")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
