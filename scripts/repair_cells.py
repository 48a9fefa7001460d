#!/usr/bin/env python3
# ===========================================================================
# repair_cells.py : count, area and power of the repair cells
# ===========================================================================
"""Usage: repair_cells.py DEF SIGNOFF_OUT LEF... > table.rst

DEF is a final layout, SIGNOFF_OUT the sign-off output folder whose power
check timed that layout, and the LEFs give the cell sizes.
"""

import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_count import classify  # noqa: E402

STANDARD = re.compile(r"_ASAP7_75t_[A-Z]+$")
GROUPS = ["setup", "slew and load", "hold", "other standard cells"]
TOLERANCE_UM2 = 0.01


def fail(text):
    sys.exit(f"repair_cells: {text}")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            handle = open(path)
        except OSError as error:
            fail(f"{path}: {error}")
        with handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    if not sizes:
        fail("no cell sizes in the LEFs")
    return sizes


def read_components(path):
    components = {}
    section = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif section and words[:1] == ["-"]:
                if len(words) < 3:
                    fail(f"{path}:{number}: unparsed component line")
                components[words[1].replace("\\", "")] = words[2]
    if not components:
        fail(f"{path}: no components")
    return components


def read_power(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                power[fields[0]] = (fields[1], [float(field) * 1e3 for field in fields[2:]])
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not power:
        fail(f"{path}: no instances")
    return power


def read_figures(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    figures = report.get("figures", {})
    for name in ("placed_cells", "cell_area_um2", "power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path}: figure {name} missing")
    return report.get("name"), figures


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, folder = sys.argv[1], sys.argv[2]
    sizes = read_sizes(sys.argv[3:])
    components = read_components(def_path)
    power = read_power(folder)
    name, figures = read_figures(folder)

    # Group the standard cells
    totals = {group: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    for instance, master in components.items():
        if instance not in power:
            fail(f"{instance} has no row in the power table")
        if power[instance][0] != master:
            fail(f"{instance} is {master} in the DEF and {power[instance][0]} in the power table")
        if not STANDARD.search(master):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
        label = classify(instance, master, "-")
        if label == "physical":
            continue
        group = "hold" if label.startswith("hold") else label
        if group not in totals:
            group = "other standard cells"
        entry = totals[group]
        entry[0] += 1
        entry[1] += sizes[master]
        for index, value in enumerate(power[instance][1]):
            entry[2 + index] += value
    extra = len(power) - len(components)
    if extra:
        fail(f"the power table has {extra} instances that the DEF does not")

    # Cross-check against the sign-off figures
    count = sum(entry[0] for entry in totals.values())
    area = sum(entry[1] for entry in totals.values())
    if count != figures["placed_cells"]:
        fail(f"{count} standard cells against placed_cells {figures['placed_cells']}")
    if abs(area - figures["cell_area_um2"]) > TOLERANCE_UM2:
        fail(f"{area:.4f} um2 of cells against cell_area_um2 {figures['cell_area_um2']}")

    print(f"Read from ``{def_path}`` and ``{os.path.normpath(folder)}``, the sign-off output of {name}")
    print(f"(power_mw {figures['power_mw']:.3f}).")
    print()
    widths = (22, 8, 10, 10, 10, 10, 10)
    rule = "  ".join("=" * width for width in widths)
    head = ("Group", "Cells", "Area um2", "Internal", "Switching", "Leakage", "Total mW")
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip())
    print(rule)
    rows = [(group, *totals[group]) for group in GROUPS]
    rows.append(("standard cells", count, area,
                 *[sum(entry[index] for entry in totals.values()) for index in range(2, 6)]))
    for index, (group, cells, cell_area, *values) in enumerate(rows):
        if index == len(rows) - 1:
            print(rule)
        texts = [group, f"{cells:,}", f"{cell_area:,.1f}"] + [f"{value:.3f}" for value in values]
        print("  ".join(text.ljust(width) for text, width in zip(texts, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
