#!/usr/bin/env python3
"""Count the violations in the detailed router's whole-die DRC report.

The route and ECO stages write the report of every violation that detailed
routing leaves, over the whole die. Each violation takes three lines: its
type, the nets or instances it involves, and its box and layer. An empty
report is a clean route.

Exit 0 when the report lists no violation, 1 when it lists any, and 2 when
the report is missing or holds a line that is not part of a violation.
"""
import collections
import re
import sys

TYPE = re.compile(r"^violation type: (?P<type>\S.*)$")
SOURCES = re.compile(r"^\tsrcs:(?: \S+)* ?$")
BOX = re.compile(r"^\tbbox = \(\s*(?P<x0>-?[\d.]+),\s*(?P<y0>-?[\d.]+)\s*\) - "
                 r"\(\s*(?P<x1>-?[\d.]+),\s*(?P<y1>-?[\d.]+)\s*\) on Layer (?P<layer>\S+)$")


def fail(message):
    print(f"check_router_drc: {message}")
    sys.exit(2)


def count(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    kinds = collections.Counter()
    index = 0
    while index < len(lines):
        if not lines[index].strip() and index == len(lines) - 1:
            break
        match = TYPE.match(lines[index])
        if not match:
            fail(f"{path}:{index + 1}: not the start of a violation: {lines[index]!r}")
        if index + 2 >= len(lines):
            fail(f"{path}:{index + 1}: violation cut short")
        if not SOURCES.match(lines[index + 1]):
            fail(f"{path}:{index + 2}: no sources line: {lines[index + 1]!r}")
        box = BOX.match(lines[index + 2])
        if not box:
            fail(f"{path}:{index + 3}: no box line: {lines[index + 2]!r}")
        kinds[(match.group("type"), box.group("layer"))] += 1
        index += 3
    return kinds


def main():
    if len(sys.argv) < 2:
        fail("usage: check_router_drc.py REPORT [REPORT ...]")
    total = 0
    for path in sys.argv[1:]:
        kinds = count(path)
        found = sum(kinds.values())
        total += found
        print(f"router DRC: {found} violations in {path}")
        for (kind, layer), number in sorted(kinds.items()):
            print(f"  {number:6d}  {kind} on {layer}")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
