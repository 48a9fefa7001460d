#!/usr/bin/env python3
# ===========================================================================
# drc_markers.py : where the sign-off's unjudged DRC markers lie
# ===========================================================================
# Usage: drc_markers.py VIOLATIONS DEF LEF...
#
# VIOLATIONS is the sign-off's drc/violations.txt (one marker a line: rule,
# then the box x0 y0 x1 y1 in um). DEF is the final DEF that the deck read,
# and the LEFs give the cell and via sizes. The layers in a rule's name
# (V7.M8.AUX.2: V7 and M8) decide where its markers are sought:
#
#   rules of the cell layers (M1, V0, LIG, LISD, GATE, SDT): inside a
#   standard cell's outline (logic, tap, fill, decap), else routing;
#   rules of V1 to V8 and M2 to M9: at a via of the VDD or VSS special
#   wiring on those layers (its whole array), inside a macro's outline,
#   else routing.
#
# The table gives the count of each rule by class. A line of either input
# that is not understood, or a rule whose layers are not known, stops the
# script with an error.
# ===========================================================================

import re
import sys
from collections import defaultdict

GRID = 2.0  # um per bucket of the spatial index


def fail(text):
    print(f"FAIL drc_markers {text}")
    sys.exit(1)


def read_lef(paths):
    """Cell sizes (um) and fixed via boxes (um, about the via's origin)."""
    sizes, classes, vias = {}, {}, {}
    for path in paths:
        macro = via = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "VIA" and len(words) >= 2 and macro is None:
                via = words[1]
                vias[via] = [None, None, None, None]
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) >= 2 and words[1] == macro:
                macro = None
            elif words[0] == "END" and len(words) >= 2 and words[1] == via:
                via = None
            elif via and words[0] == "LAYER":
                layer = words[1]
            elif via and words[0] == "RECT":
                x0, y0, x1, y1 = (float(w) for w in words[1:5])
                box = vias[via]
                vias[via] = [min(x0, box[0] if box[0] is not None else x0),
                             min(y0, box[1] if box[1] is not None else y0),
                             max(x1, box[2] if box[2] is not None else x1),
                             max(y1, box[3] if box[3] is not None else y1)]
    return sizes, classes, vias


def generated_via_box(fields, units):
    """Box of a via of the DEF's VIAS section, about its origin, in um:
    the union of its rectangles, or its cut array with the enclosures."""
    rects = re.findall(r"\+ RECT \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", fields)
    if rects:
        values = [[int(v) / units for v in rect] for rect in rects]
        return (min(v[0] for v in values), min(v[1] for v in values),
                max(v[2] for v in values), max(v[3] for v in values))
    cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", fields)
    spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", fields)
    enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", fields)
    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", fields)
    if not (cut and spacing and enclosure and rowcol):
        return None
    cx, cy = int(cut.group(1)), int(cut.group(2))
    sx, sy = int(spacing.group(1)), int(spacing.group(2))
    e = [int(v) for v in enclosure.groups()]
    rows, cols = int(rowcol.group(1)), int(rowcol.group(2))
    width = cols * cx + (cols - 1) * sx + 2 * max(e[0], e[2])
    height = rows * cy + (rows - 1) * sy + 2 * max(e[1], e[3])
    return (-width / 2 / units, -height / 2 / units, width / 2 / units, height / 2 / units)


def read_def(path, sizes, classes, fixed_vias):
    units = None
    boxes = {"macro": [], "cell": []}
    generated = {}
    section = None
    pending = ""
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
            continue
        if words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            if section == "VIAS" and pending:
                fail(f"{path}:{number}: an unfinished via definition")
            section = None
            continue
        if section == "VIAS":
            pending += " " + line.strip()
            if pending.rstrip().endswith(";"):
                name = pending.split()[1]
                box = generated_via_box(pending, units)
                if box is None:
                    fail(f"{path}:{number}: via {name} is not understood")
                generated[name] = box
                pending = ""
        elif section == "COMPONENTS":
            if words[0] != "-":
                continue
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if not match:
                fail(f"{path}:{number}: a component line is not understood")
            master = words[2]
            if master not in sizes:
                fail(f"{path}:{number}: no LEF size for {master}")
            w, h = sizes[master]
            if match.group(4) in ("E", "W", "FE", "FW"):
                w, h = h, w
            x, y = int(match.group(2)) / units, int(match.group(3)) / units
            kind = "macro" if classes.get(master) == "BLOCK" else "cell"
            boxes[kind].append((x, y, x + w, y + h))
        elif section == "SPECIALNETS":
            for match in re.finditer(r"\( (-?\d+) (-?\d+) \) (\w+)", line):
                name = match.group(3)
                if name in generated:
                    box = generated[name]
                elif name in fixed_vias and fixed_vias[name][0] is not None:
                    box = fixed_vias[name]
                else:
                    fail(f"{path}:{number}: via {name} has no size")
                cut = re.match(r"(?i)via(\d)", name)
                if not cut:
                    fail(f"{path}:{number}: via {name} names no cut layer")
                x, y = int(match.group(1)) / units, int(match.group(2)) / units
                boxes.setdefault(f"V{cut.group(1)}", []).append((x + box[0], y + box[1], x + box[2], y + box[3]))
    if units is None:
        fail(f"{path}: no UNITS line")
    return boxes


def index(boxes):
    table = defaultdict(list)
    for box in boxes:
        for i in range(int(box[0] // GRID), int(box[2] // GRID) + 1):
            for j in range(int(box[1] // GRID), int(box[3] // GRID) + 1):
                table[(i, j)].append(box)
    return table


def touches(table, box):
    i0, i1 = int(box[0] // GRID), int(box[2] // GRID)
    j0, j1 = int(box[1] // GRID), int(box[3] // GRID)
    for i in range(i0, i1 + 1):
        for j in range(j0, j1 + 1):
            for other in table.get((i, j), ()):
                if box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]:
                    return True
    return False


def main():
    if len(sys.argv) < 4:
        fail("usage: drc_markers.py VIOLATIONS DEF LEF...")
    violations, def_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes, classes, fixed_vias = read_lef(lefs)
    boxes = read_def(def_path, sizes, classes, fixed_vias)
    tables = {kind: index(found) for kind, found in boxes.items()}
    cell_layers = {"M1", "V0", "LIG", "LISD", "GATE", "SDT"}
    counts = defaultdict(lambda: defaultdict(int))
    total = 0
    for number, line in enumerate(open(violations), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            fail(f"{violations}:{number}: a marker line is not understood")
        try:
            box = tuple(float(w) for w in words[1:])
        except ValueError:
            fail(f"{violations}:{number}: a marker box is not understood")
        layers = set(re.findall(r"\b(M\d|V\d|LIG|LISD|GATE|SDT)\b", words[0].replace(".", " ")))
        if not layers:
            fail(f"{violations}:{number}: rule {words[0]} names no known layer")
        if layers <= cell_layers:
            kind = "cell" if touches(tables["cell"], box) else "routing"
        else:
            cuts = set()
            for layer in layers - cell_layers:
                n = int(layer[1])
                cuts |= {n} if layer[0] == "V" else {n - 1, n}
            if any(touches(tables[f"V{c}"], box) for c in cuts if f"V{c}" in tables):
                kind = "supply via"
            elif touches(tables["macro"], box):
                kind = "macro"
            else:
                kind = "routing"
        counts[words[0]][kind] += 1
        total += 1
    if total == 0:
        fail(f"{violations}: no marker read")
    columns = ["supply via", "macro", "cell", "routing"]
    print(f"{total} markers in {len(counts)} rules; shapes read: "
          + ", ".join(f"{len(found)} {kind}" for kind, found in sorted(boxes.items())))
    print(f"{'rule':<16}" + "".join(f"{c:>12}" for c in columns) + f"{'all':>10}")
    for rule in sorted(counts, key=lambda r: -sum(counts[r].values())):
        print(f"{rule:<16}" + "".join(f"{counts[rule][c]:>12,}" for c in columns)
              + f"{sum(counts[rule].values()):>10,}")
    print(f"{'all':<16}" + "".join(f"{sum(counts[r][c] for r in counts):>12,}" for c in columns) + f"{total:>10,}")


if __name__ == "__main__":
    main()
