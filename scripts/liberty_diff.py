#!/usr/bin/env python3
"""List the timing arcs of two Liberty views of the block whose tables differ."""

import re
import sys


def arcs(path):
    """Table values of every timing arc, by pin, related pin, timing type and table."""
    found = {}
    pin = None
    for block in re.split(r"\n\s*(?=pin\s*\()", open(path).read()):
        match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", block)
        if not match:
            continue
        pin = match.group(1)
        for timing in re.split(r"\btiming\s*\(\s*\)", block)[1:]:
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", timing)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)", timing)
            key_base = (pin, related.group(1) if related else "", kind.group(1) if kind else "combinational")
            for table, values in re.findall(r"(\w+)\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", timing, re.S):
                numbers = [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", values)]
                found[key_base + (table,)] = numbers
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: liberty_diff.py BEFORE.lib AFTER.lib [threshold_ps]")
    threshold = float(sys.argv[3]) if len(sys.argv) > 3 else 1.0
    before, after = arcs(sys.argv[1]), arcs(sys.argv[2])
    if not before:
        sys.exit(f"liberty_diff: no timing arcs read from {sys.argv[1]}")
    if set(before) != set(after):
        for key in sorted(set(before) ^ set(after)):
            print("only in", "before" if key in before else "after", *key)
    largest = 0.0
    moved = 0
    for key in sorted(set(before) & set(after)):
        change = max(abs(x - y) for x, y in zip(before[key], after[key]))
        largest = max(largest, change)
        if change > threshold:
            moved += 1
            print(f"{change:8.2f}  {' '.join(key)}")
    print(f"liberty_diff: {len(before)} tables, {moved} moved by more than {threshold} ps, largest change {largest:.2f} ps")


if __name__ == "__main__":
    main()
