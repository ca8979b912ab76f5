#!/usr/bin/env python3
"""The [frozen] except list of ECO 1, from the ECO's patch report.

Prints a TOML array of the cells that the patch removed (gates left without
loads and their antenna diodes) and of the new flops, which join existing
clock leaves.
"""
import re
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: frozen_except.py build/eco1/patch.txt", file=sys.stderr)
        return 2
    removed = []
    sinks = []
    for line in open(sys.argv[1]):
        match = re.match(r"removed (\S+)$", line.strip())
        if match:
            removed.append(match.group(1))
            continue
        match = re.match(r"clock: (\S+) on \S+", line.strip())
        if match:
            sinks.append(match.group(1))
    if not removed or not sinks:
        print("frozen_except.py: no removed cells or no new clock sinks in the report", file=sys.stderr)
        return 1
    print("except = [")
    print("  # gates of the old read hold select left without loads (EC-2)")
    for name in sorted(removed):
        print(f'  "{name}",')
    print("  # new flops on existing clock leaves")
    for name in sorted(sinks):
        print(f'  "{name}",')
    print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
