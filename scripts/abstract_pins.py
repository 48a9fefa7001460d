#!/usr/bin/env python3
# ===========================================================================
# abstract_pins.py : outline and pin shapes of an abstract LEF
# ===========================================================================
"""Print, or compare, the outline and the pin shapes of an abstract.

Usage: abstract_pins.py LEF                 prints the table
       abstract_pins.py LEF REFERENCE       compares it with a table

The table holds the macro's SIZE and, for every pin, its direction and
each shape as layer and rectangle, sorted. Obstructions are left out, as
they follow the layout inside. A line of the LEF's pin or size part that
is not understood fails the run.
"""

import sys


def fail(message):
    print(f"FAIL abstract_pins {message}")
    sys.exit(1)


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    size = None
    pins = {}
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            if len(words) != 5 or words[2] != "BY":
                fail(f"{path}:{number}: unparsed SIZE line")
            size = f"{float(words[1]):.3f} {float(words[3]):.3f}"
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "shapes": []}
        elif pin is not None:
            if key == "END" and len(words) > 1 and words[1] == pin:
                if not pins[pin]["shapes"]:
                    fail(f"{path}:{number}: pin {pin} has no shape")
                pin = None
                layer = None
            elif key == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                if layer is None or len(words) < 6:
                    fail(f"{path}:{number}: unparsed RECT line")
                rect = " ".join(f"{float(value):.3f}" for value in words[1:5])
                pins[pin]["shapes"].append(f"{layer} {rect}")
            elif key in ("USE", "SHAPE", "PORT", "END", "CLASS"):
                continue
            else:
                fail(f"{path}:{number}: unparsed line in pin {pin}: {raw.strip()}")
    if size is None:
        fail(f"{path}: no SIZE")
    if not pins:
        fail(f"{path}: no PIN")
    table = [f"SIZE {size}"]
    for name in sorted(pins):
        shapes = sorted(pins[name]["shapes"])
        table.append(f"PIN {name} {pins[name]['direction']} {len(shapes)}")
        table.extend(f"  {shape}" for shape in shapes)
    return table


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: abstract_pins.py LEF [REFERENCE]")
    table = read_table(sys.argv[1])
    if len(sys.argv) == 2:
        print("# outline and pin shapes of " + sys.argv[1] + ", written by scripts/abstract_pins.py")
        print("\n".join(table))
        return
    try:
        reference = [line for line in open(sys.argv[2]).read().splitlines() if not line.startswith("#")]
    except OSError as error:
        fail(f"{sys.argv[2]}: {error.strerror}")
    if not reference:
        fail(f"{sys.argv[2]} is empty")
    differences = []
    for index in range(max(len(table), len(reference))):
        ours = table[index] if index < len(table) else "(none)"
        theirs = reference[index] if index < len(reference) else "(none)"
        if ours != theirs:
            differences.append(f"line {index + 1}: {ours} against {theirs}")
    pins = sum(1 for line in table if line.startswith("PIN "))
    if differences:
        print("\n".join(differences[:6]))
        fail(f"{len(differences)} differences from {sys.argv[2]}")
    print(f"PASS abstract_pins outline and {pins} pins equal {sys.argv[2]}")


if __name__ == "__main__":
    main()
