#!/usr/bin/env python3
# ===========================================================================
# hold_trace.py : tables of the hold repair traced to its causes
# ===========================================================================

import json
import random
import statistics
import sys
from pathlib import Path

HOLD_MARGIN = 10.0
UNCERTAINTY = 8.0
EARLY, LATE = 0.95, 1.05
FAST = ("FF", "shift_FF")
SLOW = ("SS", "shift_SS")
PS = 1e12


def fail(message):
    sys.exit(f"hold trace: {message}")


def read_reports(path):
    """Concatenated JSON reports, one per endpoint, in endpoint order."""
    if not path.exists():
        fail(f"no report {path}")
    text = path.read_text()
    decoder = json.JSONDecoder()
    reports, index = [], 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            return reports
        try:
            report, index = decoder.raw_decode(text, index)
        except json.JSONDecodeError as error:
            fail(f"{path}: unparsed text at {index}: {error}")
        if "checks" not in report:
            fail(f"{path}: a report without checks")
        reports.append(report["checks"])


def short(pin):
    instance, _, port = pin.rpartition("/")
    instance = instance.split("$_")[0]
    return f"{instance}/{port}" if instance else pin


# ---------------------------------------------------------------------------
# One hold check taken apart
# ---------------------------------------------------------------------------
def clock_points(points):
    return [(point["pin"], point["arrival"] * PS) for point in points]


def first_level(points, common):
    """Arrival at the output of the first cell below the common pin."""
    for pin, arrival in points[common + 1:]:
        if not pin.endswith("/A") and not pin.endswith("/CLK"):
            return arrival
    return points[-1][1]


def analyse(check):
    launch = clock_points(check.get("source_clock_path", []))
    capture = clock_points(check.get("target_clock_path", []))
    data = check["source_path"]
    if not capture:
        fail(f"no capture clock path at {check['endpoint']}")
    row = {
        "endpoint": check["endpoint"],
        "slack": check["slack"] * PS,
        "hold": -check["margin"] * PS,
        "crpr": -check["crpr"] * PS,
        "capture_pin": capture[-1][0],
        "capture": capture[-1][1],
        "capture_leaf": capture[-2][0].rpartition("/")[0] if len(capture) > 1 else "-",
    }
    row["uncertainty"] = (check["required_time"] * PS - row["capture"] + row["crpr"] - row["hold"])
    if abs(row["uncertainty"] - UNCERTAINTY) > 0.3:
        fail(f"{check['endpoint']}: required time does not add up ({row['uncertainty']:.2f} ps)")
    if not launch or "/" not in check["startpoint"]:
        # An input port is launched at the clock's mean arrival, if at all
        reference = launch[-1][1] if launch else 0.0
        row.update(launch_pin="port " + data[0]["pin"], launch=reference, common="-", shared=0,
                   launch_levels=0, capture_levels=0, pessimism=0.0, one_level=0.0)
        row["data"] = check["data_arrival_time"] * PS - reference
        row["skew"] = row["capture"] - reference
        return row
    row["launch_pin"] = launch[-1][0]
    row["launch"] = launch[-1][1]
    row["data"] = check["data_arrival_time"] * PS - row["launch"]
    row["skew"] = row["capture"] - row["launch"]

    common = 0
    while (common + 1 < min(len(launch), len(capture))
           and launch[common + 1][0] == capture[common + 1][0]):
        common += 1
    cells = lambda points: {pin.rpartition("/")[0] for pin, _ in points if "/" in pin}
    row["common"] = launch[common][0]
    row["shared"] = len(cells(launch[:common + 1]))
    row["launch_levels"] = len(cells(launch[common + 1:-1]))
    row["capture_levels"] = len(cells(capture[common + 1:-1]))

    # Derated delay below the common pin, less the same delay at nominal
    late = row["capture"] - capture[common][1]
    early = row["launch"] - launch[common][1]
    row["pessimism"] = late * (1 - 1 / LATE) + early * (1 / EARLY - 1)
    late_first = first_level(capture, common) - capture[common][1]
    early_first = first_level(launch, common) - launch[common][1]
    row["one_level"] = late_first * (1 - 1 / LATE) + early_first * (1 / EARLY - 1)
    return row


def worst_rows(folder, label, endpoints, scenes=FAST):
    """Worst hold check per endpoint over the hold scenes, None if untimed."""
    best = [None] * len(endpoints)
    missing = folder / f"missing_{label}.txt"
    if not missing.exists():
        fail(f"no list {missing}")
    absent = {line.split()[1] for line in missing.read_text().split("\n") if line.strip()}
    for scene in scenes:
        reports = read_reports(folder / f"{label}_{scene}.json")
        present = [name for name in endpoints if name not in absent]
        if len(reports) != len(present):
            fail(f"{label}_{scene}: {len(reports)} reports for {len(present)} endpoints")
        positions = [index for index, name in enumerate(endpoints) if name not in absent]
        for index, checks in zip(positions, reports):
            for check in checks:
                row = analyse(check)
                row["scene"] = scene
                if best[index] is None or row["slack"] < best[index]["slack"]:
                    best[index] = row
    return best


# ---------------------------------------------------------------------------
# Endpoints and the stage of their hold cells
# ---------------------------------------------------------------------------
folder = Path(sys.argv[1])
lines = (folder / "endpoints.txt").read_text().split("\n") if (folder / "endpoints.txt").exists() else fail("no endpoint list")
tree_file = folder / "tree_cells.txt"
if not tree_file.exists():
    fail(f"no list {tree_file}")
tree_cells = set(tree_file.read_text().split())

endpoints, kinds, chains = [], [], []
for line in lines:
    if not line.strip():
        continue
    fields = line.split()
    if len(fields) not in (2, 3) or fields[1] not in ("macro", "scan", "register", "logic"):
        fail(f"unparsed endpoint line: {line}")
    endpoints.append(fields[0])
    kinds.append({"logic": "register"}.get(fields[1], fields[1]))
    chains.append(fields[2].split(",") if len(fields) == 3 else [])

views = {label: worst_rows(folder, label, endpoints)
         for label in ("tree_place", "route_place", "route_global",
                       "final_place", "final_global", "final_spef")}
slow = {"tree": worst_rows(folder, "tree_place", endpoints, SLOW),
        "route": worst_rows(folder, "route_global", endpoints, SLOW)}
before = {"tree": views["tree_place"], "route": views["route_global"]}

# One repair event per endpoint and stage that put cells on it
events = []
for index, chain in enumerate(chains):
    for stage in ("tree", "route"):
        cells = [cell for cell in chain if (cell in tree_cells) == (stage == "tree")]
        if cells:
            events.append({"index": index, "stage": stage, "kind": kinds[index],
                           "cells": len(cells), "row": before[stage][index],
                           "slow": slow[stage][index]})

out = []
emit = out.append
KIND_NAMES = {"scan": "scan links", "macro": "macro inputs", "register": "registers and logic"}


def table(header, rows, widths):
    rule = "  ".join("=" * width for width in widths)
    emit(rule)
    emit("  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)))
    emit(rule)
    for row in rows:
        emit("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)))
    emit(rule)
    emit("")


def spread(values):
    if not values:
        return "-", "-", "-", "-"
    deviation = statistics.pstdev(values) if len(values) > 1 else 0.0
    return (f"{statistics.mean(values):.1f}", f"{deviation:.1f}", f"{min(values):.1f}", f"{max(values):.1f}")


# ---------------------------------------------------------------------------
# Sample paths
# ---------------------------------------------------------------------------
# In each kind and stage: the three endpoints with the most cells of that
# stage and two more drawn at random (seed 1).
emit("Sample paths before repair (ps, FF, worst of func and shift)")
emit("")
generator = random.Random(1)
sample_rows = []
for kind in ("scan", "macro", "register"):
    for stage in ("tree", "route"):
        pool = [event for event in events if event["kind"] == kind and event["stage"] == stage and event["row"]]
        pool.sort(key=lambda event: (-event["cells"], endpoints[event["index"]]))
        chosen = pool[:3]
        rest = pool[3:]
        chosen += generator.sample(rest, min(2, len(rest)))
        for event in chosen:
            row = event["row"]
            sample_rows.append([
                kind, stage, short(row["endpoint"]), short(row["launch_pin"]), short(row["common"]),
                f"{row['shared']}/{row['launch_levels']}/{row['capture_levels']}",
                f"{row['skew']:.1f}", f"{row['crpr']:.1f}", f"{row['pessimism']:.1f}",
                f"{row['data']:.1f}", f"{row['hold']:.1f}", f"{row['slack']:.1f}",
                f"{HOLD_MARGIN - row['slack']:.1f}", str(event["cells"])])
table(["kind", "stage", "endpoint", "launch clock pin", "common point", "levels", "skew", "CRPR",
       "OCV", "data", "hold", "slack", "deficit", "cells"], sample_rows,
      [8, 5, 58, 52, 26, 7, 6, 5, 5, 6, 5, 6, 7, 5])

# ---------------------------------------------------------------------------
# 1. Margin
# ---------------------------------------------------------------------------
emit("1. Pre-repair FF hold slack of the repaired endpoints")
emit("")
bands = [("below -10", -1e9, -10), ("-10 to 0", -10, 0), ("0 to 10", 0, 10), ("10 and above", 10, 1e9)]
rows = []
for stage in ("tree", "route"):
    for name, low, high in bands:
        chosen = [event for event in events if event["stage"] == stage and event["row"]
                  and low <= event["row"]["slack"] < high]
        slow_only = [event for event in chosen if event["slow"] and event["slow"]["slack"] < HOLD_MARGIN]
        ports = [event for event in chosen if event["row"]["common"] == "-"]
        rows.append([stage, name, str(len(chosen)), str(sum(event["cells"] for event in chosen)),
                     str(len(slow_only)), str(len(ports))])
    untimed = [event for event in events if event["stage"] == stage and not event["row"]]
    rows.append([stage, "untimed", str(len(untimed)), str(sum(event["cells"] for event in untimed)), "-", "-"])
table(["stage", "slack band", "endpoints", "cells", "SS below 10", "from a port"], rows, [5, 12, 9, 6, 11, 11])

# ---------------------------------------------------------------------------
# 2. Estimated against extracted
# ---------------------------------------------------------------------------
emit("2a. FF hold slack on 6_final, shift against the final SPEF")
emit("")
rows = []
for kind in ("scan", "macro", "register", "all"):
    for label in ("final_place", "final_global"):
        shifts = [views["final_spef"][index]["slack"] - views[label][index]["slack"]
                  for index in range(len(endpoints))
                  if (kind == "all" or kinds[index] == kind)
                  and views[label][index] and views["final_spef"][index]]
        rows.append([kind, label.split("_")[1], str(len(shifts)), *spread(shifts)])
table(["kind", "estimate", "endpoints", "mean", "sigma", "min", "max"], rows, [8, 8, 9, 6, 6, 6, 6])

emit("2b. Route-stage endpoints on 4_cts, global route less placement estimate")
emit("")
rows = []
route_events = [event for event in events if event["stage"] == "route"]
for kind in ("scan", "macro", "register", "all"):
    pairs = [(views["route_place"][event["index"]], views["route_global"][event["index"]])
             for event in route_events if kind in ("all", event["kind"])
             and views["route_place"][event["index"]] and views["route_global"][event["index"]]]
    for quantity in ("launch", "capture", "skew", "data", "slack"):
        rows.append([kind, quantity, str(len(pairs)),
                     *spread([after[quantity] - before_[quantity] for before_, after in pairs])])
table(["kind", "quantity", "endpoints", "mean", "sigma", "min", "max"], rows, [8, 8, 9, 6, 6, 6, 6])

cells_route = sum(event["cells"] for event in route_events)
emit(f"Route stage: {len(route_events)} endpoints, {cells_route} cells, "
     f"{cells_route / max(1, len(route_events)):.1f} cells an endpoint.")
emit("")

# ---------------------------------------------------------------------------
# 3. Macro inputs
# ---------------------------------------------------------------------------
emit("3a. Macro inputs before repair, by macro clock buffer")
emit("")
pairs = {}
for event in events:
    if event["kind"] != "macro" or not event["row"]:
        continue
    pairs.setdefault(event["row"]["capture_leaf"], []).append(event)
rows = []
for pair, chosen in sorted(pairs.items()):
    rows.append([pair, str(len(chosen)), str(sum(event["cells"] for event in chosen)),
                 f"{statistics.mean(event['row']['capture'] for event in chosen):.1f}",
                 f"{statistics.mean(event['row']['launch'] for event in chosen):.1f}",
                 f"{statistics.mean(event['row']['skew'] for event in chosen):.1f}",
                 f"{statistics.mean(event['row']['hold'] for event in chosen):.1f}",
                 f"{statistics.mean(HOLD_MARGIN - event['row']['slack'] for event in chosen):.1f}"])
table(["clock buffer", "ends", "cells", "clock", "launch", "skew", "hold", "deficit"], rows,
      [24, 5, 5, 6, 6, 6, 5, 7])

macro_events = [event for event in events if event["kind"] == "macro" and event["row"]]
rows = []
for advance in (10, 20, 30, 40, 50, 60):
    chosen = [event for event in macro_events if HOLD_MARGIN - event["row"]["slack"] <= advance]
    rows.append([str(advance), str(len(chosen)), str(sum(event["cells"] for event in chosen))])
emit("3b. Macro clock advanced: repair events with no deficit left, and their cells")
emit("")
table(["advance", "endpoints", "cells"], rows, [7, 9, 6])

setups = []
for checks in read_reports(folder / "final_spef_macro_setup_SS.json"):
    for check in checks:
        setups.append((check["slack"] * PS, check["endpoint"]))
if not setups:
    fail("no macro setup paths")
setups.sort()
emit(f"3c. SS setup slack into the macros on 6_final with its SPEF: {len(setups)} macros, worst "
     f"{setups[0][0]:.1f} ps at {short(setups[0][1])}, median {statistics.median(s for s, _ in setups):.1f} ps")
emit("")

# ---------------------------------------------------------------------------
# 4. and 5. Common point and OCV
# ---------------------------------------------------------------------------
emit("4-5. Common point and OCV below it, before repair")
emit("")
rows = []
for kind in ("register", "scan", "macro"):
    for stage in ("tree", "route"):
        chosen = [event for event in events if event["kind"] == kind and event["stage"] == stage
                  and event["row"] and event["row"]["common"] != "-"]
        if not chosen:
            continue
        deficits = [HOLD_MARGIN - event["row"]["slack"] for event in chosen]
        pessimism = [event["row"]["pessimism"] for event in chosen]
        short_of = [(event["row"]["pessimism"], HOLD_MARGIN - event["row"]["slack"]) for event in chosen
                    if event["row"]["slack"] < HOLD_MARGIN]
        share = (f"{100 * sum(p for p, _ in short_of) / sum(d for _, d in short_of):.0f}%"
                 if short_of else "-")
        vanish = [event for event in chosen if event["row"]["one_level"] >= HOLD_MARGIN - event["row"]["slack"]]
        vanish_zero = [event for event in chosen if event["row"]["slack"] < 0
                       and event["row"]["one_level"] >= -event["row"]["slack"]]
        rows.append([kind, stage, str(len(chosen)),
                     f"{statistics.mean(event['row']['shared'] for event in chosen):.1f}",
                     f"{statistics.mean(event['row']['launch_levels'] + event['row']['capture_levels'] for event in chosen) / 2:.1f}",
                     f"{statistics.mean(pessimism):.1f}", f"{statistics.mean(deficits):.1f}",
                     share,
                     f"{statistics.mean(event['row']['one_level'] for event in chosen):.1f}",
                     f"{len(vanish)}/{sum(event['cells'] for event in vanish)}",
                     str(len(vanish_zero))])
table(["kind", "stage", "ends", "shared", "below", "OCV", "deficit", "share", "level",
       "vanish/cells", "negative gone"], rows, [8, 5, 5, 6, 5, 5, 7, 5, 5, 12, 13])

emit("5. Scan links before repair by leaf and launch-to-capture skew")
emit("")
rows = []
scan_events = [event for event in events if event["kind"] == "scan" and event["row"]
               and event["row"]["common"] != "-"]
for name, low, high in [("below 0", -1e9, 0), ("0 to 10", 0, 10), ("10 to 20", 10, 20),
                        ("20 to 30", 20, 30), ("30 and above", 30, 1e9)]:
    for same in (True, False):
        chosen = [event for event in scan_events if low <= event["row"]["skew"] < high
                  and (event["row"]["launch_levels"] == 0 and event["row"]["capture_levels"] == 0) == same]
        if chosen:
            rows.append([name, "same leaf" if same else "two leaves", str(len(chosen)),
                         str(sum(event["cells"] for event in chosen)),
                         f"{statistics.mean(HOLD_MARGIN - event['row']['slack'] for event in chosen):.1f}"])
table(["skew", "leaves", "ends", "cells", "deficit"], rows, [12, 10, 5, 5, 7])

emit(f"Endpoints {len(endpoints)}, repair events {len(events)}, "
     f"cells on the events {sum(event['cells'] for event in events)}.")
print("\n".join(out))
