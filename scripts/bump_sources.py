#!/usr/bin/env python3
# ===========================================================================
# bump_sources.py : supply feed points under the bump array
# ===========================================================================
"""Print the [power] sources of signoff/ccc.toml for a routed DEF.

Each rail enters at a flip-chip bump array of 50 um pitch, and the ground
array is offset from the supply array by half a pitch in both directions.
A bump feeds the nearest M9 strap of its net, at the bump's height.
"""
import re
import sys

PITCH = 50.0


def straps(text, net):
    block = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S).group(0)
    body = re.search(rf"^\s*-\s+{net}\b(.*?);\s*$", block, re.M | re.S).group(1)
    found = []
    for x1, y1, x2, y2 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", body):
        if x1 == x2:
            found.append((int(x1) / 1000.0, int(y1) / 1000.0, int(y2) / 1000.0))
    if not found:
        sys.exit(f"bump_sources: no vertical M9 strap on {net}")
    return found


def points(text, net, offset, width, height):
    lines = straps(text, net)
    result = []
    y = offset
    while y < height:
        x = offset
        while x < width:
            strap = min(lines, key=lambda line: abs(line[0] - x))
            if strap[1] <= y <= strap[2]:
                result.append((strap[0], y))
            x += PITCH
        y += PITCH
    return result


def main():
    text = open(sys.argv[1]).read()
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    width, height = int(die.group(1)) / 1000.0, int(die.group(2)) / 1000.0
    for net, offset in (("VDD", PITCH / 4), ("VSS", 3 * PITCH / 4)):
        listed = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points(text, net, offset, width, height))
        print(f"sources.{net} = [{listed}]")


main()
