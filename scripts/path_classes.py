#!/usr/bin/env python3
"""Sort the setup endpoints that path_classes.tcl wrote into path classes.

usage: path_classes.py DIR [SCENE ...]

DIR holds SCENE_paths.json (one worst path per endpoint under the bound)
and summary.txt. For each class the table gives the count of endpoints,
the worst slack, the logic depth of the worst path and the largest depth
in the class, and the share of the worst path's data delay that is wire
(the delay from a driver's output to the next cell's input). An endpoint
that matches no class is counted as 'other' with its unit, so nothing is
left out. A report that can't be read fails.
"""
import json
import re
import sys
from collections import OrderedDict

MACRO = r"u_mem_array\.u_(ctx_tag|ctx_data|stag_tag|stag_data)\d+\.g_macro\.u_sram\.u_macro/"
GATE = r"u_mem_array\.u_(ctx_tag|ctx_data|stag_tag|stag_data)\d+\.u_macro_gate\.u_icg/ENA"

# (class, test on startpoint and endpoint); the first that matches wins.
CLASSES = [
    ("tag read, compare and hit-way select into macro enables and gates",
     lambda s, e: re.match(MACRO + r"(ce_in|we_in)", e) or re.match(GATE, e)),
    ("macro address and data inputs",
     lambda s, e: re.match(MACRO + r"(addr_in|wd_in)", e)),
    ("BIST compare and control",
     lambda s, e: re.search(r"(mbist|bist_)", e) or re.search(r"(mbist|bist_)", s)),
    ("descriptor port paths",
     lambda s, e: s.startswith("desc_") or e.startswith("desc_")),
    ("result port paths (res_ready into the credit counter included)",
     lambda s, e: s.startswith("res_") or e.startswith("res_")),
    ("AXI4 port paths",
     lambda s, e: s.startswith("m_axi_") or e.startswith("m_axi_")),
    ("credit counter",
     lambda s, e: "credits" in e),
    ("same-flag gate enables",
     lambda s, e: "u_same_gate" in e),
    ("other clock gate enables",
     lambda s, e: e.endswith("u_icg/ENA")),
    ("marker and FPDU arithmetic",
     lambda s, e: e.startswith("u_fpdu.") or s.startswith("u_fpdu.")),
    ("miss unit address arithmetic (evict and fill address)",
     lambda s, e: re.match(r"u_miss\.(g_evict\[\d+\]\.addr_q|araddr_q|awaddr_q)", e)),
    ("in-flight table update and candidate select",
     lambda s, e: e.startswith("u_inflight.")),
]


def point_delays(path):
    """Cell delay, wire delay and logic depth of the data part of a path."""
    points = path["source_path"]
    cell = wire = 0.0
    depth = 0
    for prev, cur in zip(points, points[1:]):
        d = cur["arrival"] - prev["arrival"]
        if cur.get("instance") and cur.get("instance") == prev.get("instance"):
            cell += d
            depth += 1
        else:
            wire += d
    return cell, wire, depth


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    unit = end.split("/")[0].split(".")[0]
    return "other: " + unit


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    scenes = sys.argv[2:] or ["SS", "mbist_SS"]
    summary = open(f"{folder}/summary.txt").read()
    bound = re.search(r"^bound_ps (\S+)", summary, re.M)
    if not bound:
        sys.exit("path_classes: summary.txt gives no bound")
    print(summary.strip())
    for scene in scenes:
        data = json.load(open(f"{folder}/{scene}_paths.json"))
        checks = data.get("checks")
        if checks is None:
            sys.exit(f"path_classes: {scene}_paths.json holds no checks")
        table = OrderedDict()
        for path in checks:
            start = path["startpoint"]
            end = path["endpoint"]
            slack = path["slack"] * 1e12
            cell, wire, depth = point_delays(path)
            name = classify(start, end)
            row = table.setdefault(name, {"count": 0, "worst": None, "depth_max": 0})
            row["count"] += 1
            row["depth_max"] = max(row["depth_max"], depth)
            if row["worst"] is None or slack < row["worst"][0]:
                share = wire / (cell + wire) if cell + wire > 0 else 0.0
                row["worst"] = (slack, depth, share, start, end)
        print(f"\n== {scene}: {len(checks)} endpoints below {bound.group(1)} ps")
        print(f"{'class':<68} {'count':>5} {'worst ps':>9} {'depth':>5} {'max':>4} {'wire':>5}  worst path")
        for name, row in sorted(table.items(), key=lambda kv: kv[1]["worst"][0]):
            slack, depth, share, start, end = row["worst"]
            print(f"{name:<68} {row['count']:>5} {slack:>9.1f} {depth:>5} {row['depth_max']:>4} "
                  f"{100 * share:>4.0f}%  {start} -> {end}")


if __name__ == "__main__":
    main()
