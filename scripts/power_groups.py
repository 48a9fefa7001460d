#!/usr/bin/env python3
# ===========================================================================
# power_groups.py : power of a sign-off run by cell group
# ===========================================================================
"""Usage: power_groups.py SIGNOFF_OUT [TOP] > table.rst

SIGNOFF_OUT is the output folder of a sign-off run that made the power
check. Its report.json gives the figures, power/instances.tsv the power of
each instance and layout/final.v the clock path of each register. TOP is
the number of register groups listed (15).
"""

import json
import os
import re
import sys
from collections import defaultdict

PHYSICAL   = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD   = re.compile(r"_ASAP7_75t_[A-Z]+$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE       = re.compile(r"^ICG")
BUFFER     = re.compile(r"^(BUF|INV|HB|CKINV)")
HOLD       = re.compile(r"^hold\d+$")
OUTPUTS    = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PINS = {"CLK", "clk"}
TOLERANCE  = 0.01


def fail(text):
    sys.exit(f"power_groups: {text}")


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    checks = report.get("checks", {})
    if "power" not in checks:
        fail(f"{path}: no power check")
    power = checks["power"]
    names = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
             "combinational_power_mw", "internal_power_mw", "switching_power_mw",
             "leakage_power_mw", "workload_ns"]
    figures = {}
    for name in names:
        value = power.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)):
            fail(f"{path}: power figure {name} missing")
        figures[name] = float(value)
    items = {item["name"]: item for item in power.get("items", [])}
    if "total" not in items:
        fail(f"{path}: power item 'total' missing")
    drops = {}
    for item in checks.get("ir", {}).get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"([0-9.]+) %", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = (float(value.group(1)), item["status"], item["text"])
        elif match:
            fail(f"{path}: unparsed ir item: {item.get('text')}")
    clocks = [name[len("period/"):] for name in items if name.startswith("period/")]
    if not clocks:
        fail(f"{path}: no period items in the power check")
    return {"name": report.get("name"), "power": power, "figures": figures,
            "run": items["total"]["text"], "drops": drops, "clocks": clocks}


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    rows = []
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{path}: unexpected header {header}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    if len(fields) != 6:
                        raise ValueError
                    values = [float(field) * 1e3 for field in fields[2:]]
                except ValueError:
                    fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
                rows.append((fields[0], fields[1], *values))
    except OSError as error:
        fail(f"{path}: {error}")
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_netlist(folder):
    path = os.path.join(folder, "layout", "final.v")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path}: {error}")
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path}: no module")
    ports = set(re.findall(r"\b(?:input|output|inout)\b[^;]*?(\\?\S+)\s*;", module.group(2)))
    cells = {}
    driver = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", module.group(2), re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            pins[pin] = net.lstrip("\\").strip()
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS or (not STANDARD.search(cell) and pin.startswith("rd_out")):
                driver[net] = name
    if not cells:
        fail(f"{path}: no instances")
    return cells, driver, {port.lstrip("\\") for port in ports}


# ---------------------------------------------------------------------------
# Clock paths
# ---------------------------------------------------------------------------
def trace_clocks(cells, driver, clocks):
    """Clock network instances, and the nearest clock gate of each clocked cell."""
    network = set()
    memo = {}

    def source(net, depth):
        # Returns (reaches a clock port, nearest gate or None)
        if net in clocks:
            return True, None
        if net in memo:
            return memo[net]
        memo[net] = (False, None)
        name = driver.get(net)
        if name is None or depth > 200:
            return memo[net]
        cell, pins = cells[name]
        result = (False, None)
        if GATE.match(cell):
            reached, _ = source(pins.get("CLK", ""), depth + 1)
            result = (reached, name if reached else None)
        elif BUFFER.match(cell):
            result = source(pins.get("A", ""), depth + 1)
        elif STANDARD.search(cell) and not SEQUENTIAL.match(cell):
            for pin, other in pins.items():
                if pin in OUTPUTS:
                    continue
                reached, gate = source(other, depth + 1)
                if reached:
                    result = (True, gate)
                    break
        if result[0]:
            network.add(name)
        memo[net] = result
        return result

    gates = {}
    for name, (cell, pins) in cells.items():
        clock_pin = next((pin for pin in pins if pin in CLOCK_PINS), None)
        if clock_pin is None or GATE.match(cell):
            continue
        reached, gate = source(pins[clock_pin], 0)
        if reached:
            gates[name] = gate
    return network, gates


# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------
def register_group(name):
    base = name.split("$", 1)[0]
    base = re.sub(r"\[\d+\]$", "", base)
    base = re.sub(r"\[\d+\](?=[./])", "[*]", base)
    if "$" not in name:
        base = re.sub(r"\d+", "N", base)
    return base


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    folder = sys.argv[1]
    top = int(sys.argv[2]) if len(sys.argv) == 3 else 15
    report = read_report(folder)
    rows = read_instances(folder)
    cells, driver, ports = read_netlist(folder)
    clocks = [clock for clock in report["clocks"] if clock in ports]
    if not clocks:
        fail(f"none of the clocks {report['clocks']} is a port of the netlist")
    network, gates = trace_clocks(cells, driver, set(clocks))

    order = ["clock network", "sequential", "combinational", "hold-repair cells",
             "physical (tap, fill, decap)", "macro views"]
    totals = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in order}
    registers = defaultdict(lambda: [0, 0.0, set()])
    missing = 0
    for name, cell, internal, switching, leakage, total in rows:
        if not STANDARD.search(cell):
            group = "macro views"
        elif PHYSICAL.match(cell):
            group = "physical (tap, fill, decap)"
        elif name in network or GATE.match(cell):
            group = "clock network"
        elif SEQUENTIAL.match(cell):
            group = "sequential"
            if name not in cells:
                missing += 1
            key = register_group(name)
            registers[key][0] += 1
            registers[key][1] += total
            gate = gates.get(name)
            registers[key][2].add("free-running" if gate is None and name in gates
                                  else "gated" if gate else "unclocked")
        elif HOLD.match(name.replace("/", ".").rsplit(".", 1)[-1]):
            group = "hold-repair cells"
        else:
            group = "combinational"
        entry = totals[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
    if missing:
        fail(f"{missing} registers of instances.tsv are not in layout/final.v")

    figures = report["figures"]
    instance_sum = sum(entry[4] for entry in totals.values())
    added = figures["power_mw"] - instance_sum
    added_from_macros = figures["macro_power_mw"] - totals["macro views"][4]
    if abs(added - added_from_macros) > TOLERANCE:
        fail(f"macro figures added: {added:.3f} mW from power_mw, "
             f"{added_from_macros:.3f} mW from macro_power_mw")
    cell_power = figures["power_mw"] - figures["macro_power_mw"]

    # Group table
    print(f"Read from ``{os.path.normpath(folder)}``, the sign-off output of {report['name']},")
    print(f"whose power check reads: {report['run']}.")
    print()
    print(".. table:: Power by group")
    print()
    widths = (40, 9, 12, 12, 12, 12)
    rule = "   " + "  ".join("=" * width for width in widths)
    head = ("Group", "Cells", "Internal", "Switching", "Leakage", "Total mW")
    print(rule)
    print("   " + "  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip())
    print(rule)

    def line(label, count, values):
        cells_text = f"{count:,}" if count is not None else ""
        texts = [label, cells_text] + [f"{value:.3f}" if value is not None else "" for value in values]
        print("   " + "  ".join(text.ljust(width) for text, width in zip(texts, widths)).rstrip())

    for group in order:
        count, internal, switching, leakage, total = totals[group]
        line(group, count, [internal, switching, leakage, total])
    line("macro figures added by the configuration", None, [None, None, None, added])
    line("total (power_mw)", None, [None, None, None, figures["power_mw"]])
    line("macros (macro_power_mw)", None, [None, None, None, figures["macro_power_mw"]])
    line("cell power (power_mw - macro_power_mw)", None, [None, None, None, cell_power])
    print(rule)
    print()
    print("The sign-off figures of the same run are clock_power_mw "
          f"{figures['clock_power_mw']:.3f}, sequential_power_mw {figures['sequential_power_mw']:.3f} "
          f"and combinational_power_mw {figures['combinational_power_mw']:.3f}.")
    if report["drops"]:
        texts = [f"{net} {value:.2f}% ({status})" for net, (value, status, _) in sorted(report["drops"].items())]
        print(f"Static drop at this power: {', '.join(texts)}.")
    print()

    # Register groups
    ranked = sorted(registers.items(), key=lambda item: -item[1][1])[:top]
    clocking = defaultdict(lambda: [0, 0.0])
    for bits, total, kinds in registers.values():
        kind = next(iter(kinds)) if len(kinds) == 1 else "mixed"
        clocking[kind][0] += bits
        clocking[kind][1] += total
    print("Registers are grouped by their RTL name, with generate indices folded to")
    print("``[*]``. A register is gated when a clock gate stands between it and the")
    print("clock port. In all, " + ", ".join(
        f"{bits:,} {kind} registers take {total:.3f} mW" for kind, (bits, total) in sorted(clocking.items())) + ".")
    print()
    print(f".. table:: The {len(ranked)} register groups of most power")
    print()
    widths = (56, 6, 14, 10)
    rule = "   " + "  ".join("=" * width for width in widths)
    print(rule)
    head = ("Register group", "Bits", "Clock", "mW")
    print("   " + "  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip())
    print(rule)
    for key, (bits, total, kinds) in ranked:
        texts = [f"``{key}``", f"{bits:,}", ", ".join(sorted(kinds)), f"{total:.3f}"]
        print("   " + "  ".join(text.ljust(width) for text, width in zip(texts, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
