#!/usr/bin/env python3
# ============================================================================
# compare_views.py
# Timing views that differ only at named pins
# ============================================================================
"""Usage: scripts/compare_views.py --base LIB --view LIB --pin NAME...

Compares the timing arcs of every pin of the one cell in two Liberty files:
related pin, timing type and sense, and every table's values. Template and
library names may differ. Fails unless the pins that differ are exactly the
named ones."""

import argparse
import re
import sys

COMMENT = re.compile(r"/\*.*?\*/", re.S)
TOKEN = re.compile(r"\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^;{]*)\)\s*;|(\}))", re.S)


class Failure(Exception):
    pass


def parse(path):
    """Groups as (head, children, attributes)."""
    text = COMMENT.sub("", open(path).read()).replace("\\\n", "")
    root = ("root", [], {})
    stack = [root]
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if not text[position:].strip():
                break
            raise Failure(f"{path}: cannot read '{text[position:position + 60].strip()}'")
        position = match.end()
        if match.group(1):
            group = (f"{match.group(1)}({match.group(2).strip()})", [], {})
            stack[-1][1].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip()
        elif match.group(5):
            stack[-1][2][match.group(5)] = match.group(6).strip()
        else:
            if len(stack) == 1:
                raise Failure(f"{path}: unbalanced braces")
            stack.pop()
    if len(stack) != 1:
        raise Failure(f"{path}: unbalanced braces")
    return root


def pin_arcs(path):
    libraries = [group for group in parse(path)[1] if group[0].startswith("library(")]
    if len(libraries) != 1:
        raise Failure(f"{path}: {len(libraries)} libraries, not one")
    cells = [group for group in libraries[0][1] if group[0].startswith("cell(")]
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells, not one")
    arcs = {}

    def walk(group):
        for child in group[1]:
            if child[0].startswith("pin("):
                timing = []
                for arc in child[1]:
                    if arc[0].startswith("timing("):
                        tables = tuple((table[0].split("(")[0], table[2].get("values", "")) for table in arc[1])
                        timing.append((arc[2].get("related_pin", ""), arc[2].get("timing_type", ""),
                                       arc[2].get("timing_sense", ""), tables))
                arcs[child[0][4:-1].strip('"')] = sorted(timing)
            elif child[0].startswith("bus("):
                walk(child)

    walk(cells[0])
    if not arcs:
        raise Failure(f"{path}: no pins")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--pin", action="append", required=True)
    args = parser.parse_args()
    try:
        base = pin_arcs(args.base)
        view = pin_arcs(args.view)
    except (Failure, OSError) as failure:
        print(f"views: FAIL cannot compare: {failure}")
        return 1

    differ = sorted(pin for pin in set(base) | set(view) if base.get(pin) != view.get(pin))
    unexpected = [pin for pin in differ if pin not in args.pin]
    unchanged = [pin for pin in args.pin if pin not in differ]
    for pin in unexpected[:5]:
        print(f"FAIL {pin} differs: {len(base.get(pin, []))} arcs in the base, {len(view.get(pin, []))} in the view")
    for pin in unchanged:
        print(f"FAIL {pin} is the same in both views")
    verdict = "FAIL" if unexpected or unchanged else "PASS"
    shown = ", ".join(differ[:5]) + (f" and {len(differ) - 5} more" if len(differ) > 5 else "")
    print(f"views: {verdict} {len(base)} pins, differing at {shown or 'none'}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
