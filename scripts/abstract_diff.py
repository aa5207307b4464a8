#!/usr/bin/env python3
"""Compare two abstract LEFs with their pins taken in name order."""

import difflib
import re
import sys


def normalized(path):
    text = open(path).read()
    pins = dict((name, block) for block, name in re.findall(r"(  PIN (\S+)\n.*?\n  END \2\n)", text, re.S))
    for block in pins.values():
        text = text.replace(block, "", 1)
    lines = text.splitlines(keepends=True)
    for name in sorted(pins):
        lines += pins[name].splitlines(keepends=True)
    return lines, len(pins)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: abstract_diff.py BEFORE.lef AFTER.lef")
    before, before_pins = normalized(sys.argv[1])
    after, after_pins = normalized(sys.argv[2])
    if before_pins == 0:
        sys.exit(f"abstract_diff: no pins read from {sys.argv[1]}")
    difference = list(difflib.unified_diff(before, after, sys.argv[1], sys.argv[2]))
    sys.stdout.writelines(difference)
    if difference:
        print(f"FAIL abstract: {sum(1 for line in difference if line[:1] in '+-') - 2} lines differ")
        sys.exit(1)
    supplies = []
    for name in ("VDD", "VSS"):
        block = re.search(rf"  PIN {name}\n.*?\n  END {name}\n", "".join(after), re.S)
        if not block:
            sys.exit(f"abstract_diff: no supply pin {name} in {sys.argv[2]}")
        rects = re.findall(r"RECT ([\d. ]+) ;", block.group(0))
        layers = sorted(set(re.findall(r"LAYER (\S+) ;", block.group(0))))
        supplies.append(f"{name} {len(rects)} shapes on {' '.join(layers)}")
    print(f"PASS abstract: outline, {before_pins} pins and obstructions the same; {', '.join(supplies)} the same")


if __name__ == "__main__":
    main()
