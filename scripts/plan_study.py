#!/usr/bin/env python3
# ===========================================================================
# plan_study.py : figures of trial floorplans side by side
# ===========================================================================
"""Prints one table of the trial floorplans of a level, each given as
LABEL=BUILD, where BUILD holds the stages through 6_final with the
reports of make check-floorplan, check-macro-slack and port-timing.

    scripts/plan_study.py north_block=build/ccc_m14 south_row=build/m14_south_row
"""
import os
import re
import sys


def fail(message):
    sys.exit("plan_study: " + message)


def read(path):
    try:
        return open(path).read()
    except OSError:
        fail("cannot read " + path)


def summary_slack(path, scene, column):
    for line in read(path).splitlines():
        fields = line.split()
        if fields and fields[0] == scene:
            return float(fields[column])
    fail("no %s line in %s" % (scene, path))


def macro_orientations(def_path):
    text = read(def_path)
    found = re.findall(r"- (\S+u_macro) (fakeram\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not found:
        fail("no macros in " + def_path)
    # DEF names the orientations N, S, FN and FS; the flow names them so
    names = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
    counts = {}
    for _, master, _, _, orient in found:
        orient = names.get(orient, orient)
        counts[orient] = counts.get(orient, 0) + 1
    return ", ".join("%d %s" % (count, orient) for orient, count in sorted(counts.items()))


def channels(log_path):
    widths = [float(value) for value in re.findall(r"^PASS pin_channel .* ([\d.]+) um clear$", read(log_path), re.M)]
    if not widths:
        fail("no pin_channel verdicts in " + log_path)
    return min(widths)


def wire_length(log_path):
    found = re.findall(r"^Total wire length = (\d+) um", read(log_path), re.M)
    if not found:
        fail("no wire length in " + log_path)
    return int(found[-1])


def router_faults(log_path):
    found = re.findall(r"(\d+) violations are left after", read(log_path))
    return int(found[-1]) if found else 0


def overflow(report_path):
    return read(report_path).count("violation type:")


def macro_groups(log_path):
    groups = {}
    for group, slack in re.findall(r"^(\w+)\s+worst\s+(-?[\d.]+) ps", read(log_path), re.M):
        groups[group] = float(slack)
    if not groups:
        fail("no pin group lines in " + log_path)
    return groups


def axi_paths(log_path):
    found = {}
    for direction, check, slack in re.findall(r"^axi\s+(input|output)\s+(setup|hold)\s+(-?[\d.]+)", read(log_path), re.M):
        found[(direction, check)] = float(slack)
    if len(found) != 4:
        fail("AXI lines missing in " + log_path)
    return found


def main(arguments):
    if not arguments:
        fail(__doc__)
    plans = []
    for argument in arguments:
        if "=" not in argument:
            fail("argument %s is not LABEL=BUILD" % argument)
        label, build = argument.split("=", 1)
        reports, logs = os.path.join(build, "reports"), os.path.join(build, "logs")
        groups = macro_groups(os.path.join(logs, "check_macro_slack.log"))
        axi = axi_paths(os.path.join(logs, "port_timing.log"))
        plans.append((label, [
            ("macro orientations", macro_orientations(os.path.join(build, "6_final.def"))),
            ("narrowest pin channel (um)", "%.2f" % channels(os.path.join(logs, "check_floorplan.log"))),
            ("placed setup, SS (ps)", "%+.1f" % summary_slack(os.path.join(reports, "3_place_summary.txt"), "SS", 1)),
            ("setup after the tree, SS (ps)", "%+.1f" % summary_slack(os.path.join(reports, "4_cts_summary.txt"), "SS", 1)),
            ("routed setup, SS (ps)", "%+.1f" % summary_slack(os.path.join(reports, "5_route_summary.txt"), "SS", 1)),
            ("routed hold, FF (ps)", "%+.1f" % summary_slack(os.path.join(reports, "5_route_summary.txt"), "FF", 3)),
            ("macro enables, ce_in (ps)", "%+.1f" % groups["ce_in"]),
            ("macro write enables, we_in (ps)", "%+.1f" % groups["we_in"]),
            ("macro clock gate enables (ps)", "%+.1f" % groups["gate_en"]),
            ("macro addresses, addr_in (ps)", "%+.1f" % groups["addr_in"]),
            ("macro write data, wd_in (ps)", "%+.1f" % groups["wd_in"]),
            ("macro read data, rd_out (ps)", "%+.1f" % groups["rd_out"]),
            ("AXI4 inputs, setup (ps)", "%+.1f" % axi[("input", "setup")]),
            ("AXI4 outputs, setup (ps)", "%+.1f" % axi[("output", "setup")]),
            ("overflow (gcell edges)", "%d" % overflow(os.path.join(reports, "route_congestion_repair.rpt"))),
            ("router faults left", "%d" % router_faults(os.path.join(logs, "5_route.log"))),
            ("routed wire (um)", "{:,}".format(wire_length(os.path.join(logs, "5_route.log")))),
        ]))
    rows = [name for name, _ in plans[0][1]]
    width = max(len(row) for row in rows)
    columns = [max(len(label), max(len(value) for _, value in figures)) for label, figures in plans]
    rule = " ".join(["=" * width] + ["=" * column for column in columns])
    print(rule)
    print(" ".join(["Figure".ljust(width)] + [label.ljust(column) for (label, _), column in zip(plans, columns)]))
    print(rule)
    for index, row in enumerate(rows):
        print(" ".join([row.ljust(width)] + [figures[index][1].ljust(column)
                                             for (_, figures), column in zip(plans, columns)]))
    print(rule)


if __name__ == "__main__":
    main(sys.argv[1:])
