#!/usr/bin/env python3
# ===========================================================================
# wire_split.py : routed wire length by net class and layer
# ===========================================================================
"""Usage: wire_split.py FINAL.def [LABEL=FINAL.def ...] > table.txt

Each DEF is read once. With one DEF the table lists its classes; with
several, one column each, and the differences from the first.
"""

import collections
import re
import sys

# The driving cell's name classes a signal net, with the names of
# scripts/cell_count.py.
DRIVER_CLASSES = [
    ("spare",            r"^spare_"),
    ("port buffer",      r"^(input\d+|output\d+|test_mode_buffer\d*)$"),
    ("scan_en tree",     r"^scan_en_buffer_"),
    ("scan lockup",      r"^scan_lockup_"),
    ("hold repair",      r"^hold\d+"),
    ("slew and load",    r"^(load_slew|wire|max_cap|max_length|fanout)\d+"),
    ("setup repair",     r"^(rebuffer|split|clone|remap|gate_clone|place)\d+"),
]

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
LAYERS = [f"M{n}" for n in range(1, 10)]


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = section(text, "COMPONENTS")
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M))
    places = {name: (int(x) / units, int(y) / units) for name, x, y in
              re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", components, re.M)}
    inputs = set()
    for pin in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", pin, re.S)
        if match and match.group(2) == "INPUT":
            inputs.add(match.group(1))
    nets = {}
    for statement in section(text, "NETS").split(";"):
        words = tokens(statement)
        if len(words) < 2 or words[0] != "-":
            continue
        name, pins, lengths = words[1], [], collections.Counter()
        position = 2
        while position < len(words) and words[position] == "(":
            pins.append((words[position + 1], words[position + 2]))
            position += 4
        layer, last = None, None
        while position < len(words):
            word = words[position]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer, last = words[position + 1], None
                position += 2
                continue
            if word == "(":
                x, y = words[position + 1], words[position + 2]
                end = words.index(")", position)
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if last is not None and layer in LAYERS:
                    lengths[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
                position = end + 1
                continue
            if word == "RECT":
                position = words.index(")", position + 1) + 1
                continue
            if word == "VIRTUAL":
                last = None
            position += 1
        nets[name] = (pins, {layer: value / units for layer, value in lengths.items()})
    return masters, places, inputs, nets


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def driver_of(pins, masters, inputs):
    for inst, pin in pins:
        if inst == "PIN":
            if pin in inputs:
                return ("PIN", pin)
        elif pin in OUTPUT_PINS or pin.startswith("rd_out"):
            return (inst, pin)
    return (None, None)


def classify(masters, inputs, nets):
    driver = {name: driver_of(pins, masters, inputs) for name, (pins, _) in nets.items()}
    net_of_output = {value: name for name, value in driver.items() if value[0] not in (None, "PIN")}

    # Clock nets, from the clock ports through buffers and gates
    clock = {}
    frontier = [(name, "clock: free tree") for name, (pins, _) in nets.items()
                if ("PIN", "clk") in pins or ("PIN", "pclk") in pins]
    while frontier:
        name, label = frontier.pop()
        if name in clock:
            continue
        clock[name] = label
        for inst, pin in nets[name][0]:
            if inst == "PIN" or (inst, pin) == driver[name]:
                continue
            master = masters.get(inst, "")
            if master.startswith("ICG") and pin == "CLK":
                if ".u_same_gate." in inst:
                    below = "clock: same-flag gates"
                elif ".u_macro_gate." in inst:
                    below = "clock: macro gates"
                else:
                    below = "clock: other gates" if label == "clock: free tree" else label
                output = (inst, "GCLK")
            elif SEQUENTIAL.match(master) or master.startswith("fakeram") or pin not in ("A", "B1", "B2", "A1", "A2"):
                continue
            else:
                below = label
                output = (inst, "Y")
            if output in net_of_output:
                frontier.append((net_of_output[output], below))

    labels = {}
    for name, (pins, _) in nets.items():
        inst = driver[name][0]
        if name in clock:
            labels[name] = clock[name]
            continue
        if name == "scan_en" or inst == "PIN" and driver[name][1] == "scan_en":
            labels[name] = "scan_en tree"
            continue
        label = None
        if inst not in (None, "PIN"):
            for candidate, pattern in DRIVER_CLASSES:
                if re.match(pattern, inst):
                    label = candidate
                    break
            if label is None and masters.get(inst, "").startswith("TIE"):
                label = "tie cell"
        if label is None and (inst == "PIN" or any(one == "PIN" for one, _ in pins)):
            label = "port net"
        if label is None:
            loads = [pin for one, pin in pins if (one, pin) != driver[name]]
            scan_loads = sum(1 for pin in loads if pin == "SI")
            if scan_loads and scan_loads == len(loads):
                label = "scan link"
            elif scan_loads:
                label = "signal with a scan link"
            else:
                label = "other signal"
        labels[name] = label
    return labels


def scan_distance(masters, places, inputs, nets):
    """Links and their summed distance, launching cell to SI, through hold cells."""
    driver = {name: driver_of(pins, masters, inputs) for name, (pins, _) in nets.items()}
    input_net = {}
    for name, (pins, _) in nets.items():
        for inst, pin in pins:
            if inst != "PIN" and pin == "A":
                input_net[inst] = name
    links, distance = 0, 0.0
    for name, (pins, _) in nets.items():
        for inst, pin in pins:
            if pin != "SI" or inst == "PIN":
                continue
            source = driver[name][0]
            while source and re.match(r"^hold\d+", source) and source in input_net:
                source = driver[input_net[source]][0]
            if source in places and inst in places:
                links += 1
                distance += abs(places[source][0] - places[inst][0]) + abs(places[source][1] - places[inst][1])
    return links, distance


def totals(path):
    masters, places, inputs, nets = read_def(path)
    labels = classify(masters, inputs, nets)
    links, distance = scan_distance(masters, places, inputs, nets)
    by_class = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    for name, (_, lengths) in nets.items():
        entry = by_class[labels[name]]
        entry[0] += 1
        entry[1] += sum(lengths.values())
        entry[2].update(lengths)
    by_class["scan link distance"] = [links, distance, collections.Counter()]
    return by_class


ORDER = ["clock: free tree", "clock: other gates", "clock: same-flag gates", "clock: macro gates",
         "scan link", "signal with a scan link", "scan_en tree", "scan lockup", "hold repair",
         "setup repair", "slew and load", "port buffer", "port net", "tie cell", "spare", "other signal"]


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    runs = []
    for argument in sys.argv[1:]:
        label, _, path = argument.rpartition("=")
        runs.append((label or path, totals(path)))

    rule = "=" * 24 + "  " + "  ".join("=" * 9 + "  " + "=" * 11 for _ in runs)
    if len(runs) > 1:
        rule += "  " + "=" * 11 + "  " + "=" * 7
    head = f"{'Net class':<24}  " + "  ".join(f"{'nets':>9}  {label + ' um':>11}" for label, _ in runs)
    if len(runs) > 1:
        head += f"  {'change um':>11}  {'share':>7}"
    print(rule)
    print(head)
    print(rule)
    distances = [data.pop("scan link distance") for _, data in runs]
    grand = [sum(entry[1] for entry in data.values()) for _, data in runs]
    change_total = grand[-1] - grand[0]
    for label in ORDER + sorted(set().union(*(data.keys() for _, data in runs)) - set(ORDER)):
        if not any(label in data for _, data in runs):
            continue
        line = f"{label:<24}  " + "  ".join(f"{data[label][0]:>9,}  {data[label][1]:>11,.0f}" for _, data in runs)
        if len(runs) > 1:
            change = runs[-1][1][label][1] - runs[0][1][label][1]
            line += f"  {change:>+11,.0f}  {100 * change / change_total if change_total else 0:>+6.1f}%"
        print(line)
    print(rule)
    line = f"{'all signal nets':<24}  " + "  ".join(
        f"{sum(entry[0] for entry in data.values()):>9,}  {total:>11,.0f}" for (_, data), total in zip(runs, grand))
    if len(runs) > 1:
        line += f"  {change_total:>+11,.0f}  {100.0 if change_total else 0:>+6.1f}%"
    print(line)
    print(rule)
    print()
    print("Scan links, launching cell to SI through hold cells, placement distance: " +
          ", ".join(f"{label} {links:,} links {distance:,.0f} um" for (label, _), (links, distance, _) in zip(runs, distances)))
    print()

    print(rule.split("  ")[0] + "  " + "  ".join("=" * 11 for _ in runs))
    print(f"{'Layer':<24}  " + "  ".join(f"{label + ' um':>11}" for label, _ in runs))
    print(rule.split("  ")[0] + "  " + "  ".join("=" * 11 for _ in runs))
    for layer in LAYERS:
        values = [sum(entry[2][layer] for entry in data.values()) for _, data in runs]
        if any(values):
            print(f"{layer:<24}  " + "  ".join(f"{value:>11,.0f}" for value in values))
    print(rule.split("  ")[0] + "  " + "  ".join("=" * 11 for _ in runs))


if __name__ == "__main__":
    main()
