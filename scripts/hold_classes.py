#!/usr/bin/env python3
# ===========================================================================
# hold_classes.py : hold endpoints at FF by class and mode
# ===========================================================================
# Usage: hold_classes.py LIST

import re
import sys

MODES = ["func", "shift", "mbist", "capture"]
MARGIN_PS = 5.0

MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32")
SYNC_FIRST = re.compile(r"_sync[./]stage1\b|_sync[./]stage1[$\[]")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
SLACK = re.compile(r"^-?\d+\.\d+$")


def fail(text):
    print(f"FAIL hold_classes {text}")
    sys.exit(1)


def instance(pin):
    return pin.rsplit("/", 1)[0]


# Each endpoint goes to the first class whose test it meets, so a class of
# the endpoint's own kind wins over the port that starts its path.
# scan_in[n] into a flop's SI is therefore a scan link.
CLASSES = [
    ("paths to output ports",
     lambda e: e["end_cell"] == "port" and e["end_pin"] == "output"),
    ("scan links",
     lambda e: (e["end_cell"].startswith("SDF") and e["end_pin"] == "SI")
     or (e["end_cell"].startswith("DLL") and e["end_pin"] == "D"
         and instance(e["endpoint"]).startswith("scan_lockup_"))),
    ("macro inputs",
     lambda e: e["end_cell"] in MACROS),
    ("synchronizer first stages",
     lambda e: bool(SYNC_FIRST.search(instance(e["endpoint"])))
     and REGISTER.match(e["end_cell"]) is not None and e["end_pin"] in ("D", "RESETN")),
    ("clock gate enables",
     lambda e: e["end_cell"].startswith("ICG") and e["end_pin"] in ("ENA", "SE")),
    ("port inputs",
     lambda e: e["start_cell"] == "port" and e["start_pin"] == "input"),
    ("functional register to register",
     lambda e: REGISTER.match(e["end_cell"]) is not None and e["end_pin"] == "D"
     and REGISTER.match(e["start_cell"]) is not None and e["start_pin"] in ("Q", "QN")),
]

FIELDS = ["mode", "scene", "slack_ps", "endpoint", "end_cell", "end_pin",
          "startpoint", "start_cell", "start_pin"]


def read_list(path):
    declared = {}
    endpoints = {}
    total = None
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for number, line in enumerate(text, 1):
        where = f"{path}:{number}"
        if line.startswith("# paths "):
            words = line.split()
            if len(words) != 5 or not words[4].isdigit():
                fail(f"{where}: a count line is not understood")
            declared[words[2]] = int(words[4])
            endpoints.setdefault(words[2], {})
            continue
        if line.startswith("# end "):
            words = line.split()
            if len(words) != 3 or not words[2].isdigit():
                fail(f"{where}: the closing line is not understood")
            total = int(words[2])
            continue
        if line.startswith("# mode "):
            continue
        values = line.split("\t")
        if len(values) != len(FIELDS):
            fail(f"{where}: an endpoint line is not understood")
        entry = dict(zip(FIELDS, values))
        if not SLACK.match(entry["slack_ps"]):
            fail(f"{where}: the slack is not a number")
        entry["slack_ps"] = float(entry["slack_ps"])
        mode = entry["mode"]
        if mode not in declared:
            fail(f"{where}: mode {mode} has no count line ahead of it")
        if entry["endpoint"] in endpoints[mode]:
            fail(f"{where}: {entry['endpoint']} is listed twice in {mode}")
        endpoints[mode][entry["endpoint"]] = entry
    if total is None:
        fail(f"{path}: no closing line, the list is cut short")
    for mode in MODES:
        if mode not in declared:
            fail(f"{path}: mode {mode} is missing")
        if declared[mode] == 0:
            fail(f"{path}: mode {mode} lists no endpoint")
        if len(endpoints[mode]) != declared[mode]:
            fail(f"{path}: {mode} lists {len(endpoints[mode])} endpoints of {declared[mode]}")
    if sum(len(found) for found in endpoints.values()) != total:
        fail(f"{path}: the closing line gives {total} endpoints")
    return endpoints


def classify(entry):
    for name, test in CLASSES:
        if test(entry):
            return name
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: hold_classes.py LIST")
    endpoints = read_list(sys.argv[1])

    tables = {}
    for mode in MODES:
        rows = {name: {"count": 0, "under": 0, "worst": None} for name, _ in CLASSES}
        for entry in endpoints[mode].values():
            name = classify(entry)
            if name is None:
                fail(f"{mode}: {entry['endpoint']} ({entry['end_cell']} {entry['end_pin']}, "
                     f"from {entry['startpoint']}) matches no class")
            row = rows[name]
            row["count"] += 1
            if entry["slack_ps"] < MARGIN_PS:
                row["under"] += 1
            if row["worst"] is None or entry["slack_ps"] < row["worst"][0]:
                row["worst"] = (entry["slack_ps"], entry["endpoint"])
        tables[mode] = rows

    rule = "=" * 8 + "  " + "=" * 33 + "  " + "=" * 9 + "  " + "=" * 9 + "  " + "=" * 7 + "  " + "=" * 60
    print(rule)
    print(f"{'Mode':<8}  {'Class':<33}  {'Endpoints':>9}  {'Worst ps':>9}  {'< 5 ps':>7}  Worst endpoint")
    print(rule)
    for mode in MODES:
        for name, _ in CLASSES:
            row = tables[mode][name]
            if row["worst"] is None:
                print(f"{mode:<8}  {name:<33}  {0:>9}  {'-':>9}  {0:>7}  -")
                continue
            slack, endpoint = row["worst"]
            print(f"{mode:<8}  {name:<33}  {row['count']:>9,}  {slack:>9.2f}  {row['under']:>7}  {endpoint}")
    print(rule)
    counted = sum(row["count"] for rows in tables.values() for row in rows.values())
    print(f"hold_classes: {counted:,} endpoints in {len(MODES)} modes, each in one class")


if __name__ == "__main__":
    main()
