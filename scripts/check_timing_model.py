#!/usr/bin/env python3
# ===========================================================================
# check_timing_model.py : timing models against flat timing, per port group
# ===========================================================================
"""Compare the port slacks of the timing models with flat timing.

Usage: check_timing_model.py TABLE_DIR

TABLE_DIR holds MODE_CORNER_flat.txt and MODE_CORNER_model.txt for func
and shift at SS (setup), TT (setup and hold) and FF (hold), as
check_timing_model.tcl writes them. Each port's slack with the model must
lie within the bounds below of its slack in flat timing.
"""
import re
import sys

CHECK_NAMES = {"max": "setup", "min": "hold"}
RUNS = [
    ("func", "SS", "max"),
    ("func", "TT", "max"),
    ("func", "TT", "min"),
    ("func", "FF", "min"),
    ("shift", "SS", "max"),
    ("shift", "TT", "max"),
    ("shift", "TT", "min"),
    ("shift", "FF", "min"),
]

# A model that shows more slack than the block has hides a fault at the
# NIC, so that side is held to half the clock uncertainty of the check
# (35 ps for setup, 8 ps for hold). Less slack only costs margin, and hold
# buffers that the NIC adds for it delay the same path, so that side is
# held to the setup uncertainty in every run.
#
# TT has no variation corner of its own, since sign-off applies its
# derates of 0.95 and 1.05 and the same clock uncertainties at every
# corner. A TT model must therefore match derated flat timing in its late
# arcs as at SS and in its early arcs as at FF, and takes the bounds of
# those two checks. The SS and FF models differ from flat timing by at most
# -6.02 ps in setup and -0.28 ps in hold, and by +0.01 ps on the optimistic
# side (run r13), far inside these bounds, so the TT entries repeat the
# SS setup and FF hold bounds.
OPTIMISTIC_PS = {
    ("SS", "max"): 17.5,
    ("TT", "max"): 17.5,
    ("TT", "min"): 4.0,
    ("FF", "min"): 4.0,
}
PESSIMISTIC_PS = {
    ("SS", "max"): 35.0,
    ("TT", "max"): 35.0,
    ("TT", "min"): 35.0,
    ("FF", "min"): 35.0,
}

# Port groups, each judged in the modes named. The scan pins carry data
# only in shift. The resets are bounded in func by a maximum delay without
# clock latency, which a model does not hold, and are plain clk ports in
# shift.
GROUPS = [
    ("descriptor", r"desc_", ("func", "shift")),
    ("result", r"res_", ("func", "shift")),
    ("axi_aw", r"m_axi_aw", ("func", "shift")),
    ("axi_w", r"m_axi_w", ("func", "shift")),
    ("axi_b", r"m_axi_b", ("func", "shift")),
    ("axi_ar", r"m_axi_ar", ("func", "shift")),
    ("axi_r", r"m_axi_r", ("func", "shift")),
    ("apb", r"apb_", ("func", "shift")),
    ("test", r"test_", ("func", "shift")),
    ("scan", r"scan_", ("shift",)),
    ("resets", r"(rst_n|presetn)$", ("shift",)),
]


def fail(message):
    print(f"FAIL timing_model {message}")
    sys.exit(1)


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(f"{path} is missing")
    slacks = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output", "inout") or fields[2] not in CHECK_NAMES:
            fail(f"{path} line {number} is not a port slack: {line}")
        name, direction, check, slack = fields
        if slack == "none":
            value = None
        else:
            try:
                value = float(slack)
            except ValueError:
                fail(f"{path} line {number} has no slack: {line}")
        slacks.setdefault(check, {})[name] = value
    if not slacks:
        fail(f"{path} holds no port")
    return slacks


def group_of(port):
    for name, pattern, modes in GROUPS:
        if re.match(pattern, port):
            return name, modes
    return None, ()


def main():
    if len(sys.argv) != 2:
        fail("usage: check_timing_model.py TABLE_DIR")
    folder = sys.argv[1]
    failures = []
    print(f"{'mode':6} {'corner':6} {'check':6} {'group':11} {'ports':>5} {'timed':>5} "
          f"{'least':>9} {'at':18} {'most':>9} {'at':18} {'bounds':>13}")
    tables = {}
    for mode, corner, check in RUNS:
        run = f"{mode} {corner} {CHECK_NAMES[check]}"
        for side in ("flat", "model"):
            path = f"{folder}/{mode}_{corner}_{side}.txt"
            if path not in tables:
                tables[path] = read_table(path)
            if check not in tables[path]:
                fail(f"{path} holds no {CHECK_NAMES[check]} slack")
        flat = tables[f"{folder}/{mode}_{corner}_flat.txt"][check]
        model = tables[f"{folder}/{mode}_{corner}_model.txt"][check]
        bounds = (-PESSIMISTIC_PS[(corner, check)], OPTIMISTIC_PS[(corner, check)])
        judged = {name: [] for name, _, modes in GROUPS if mode in modes}
        for port in sorted(set(flat) | set(model)):
            group, modes = group_of(port)
            if group is None:
                failures.append(f"{port} belongs to no port group")
                continue
            if mode not in modes:
                continue
            if port not in flat or port not in model:
                failures.append(f"{port} is missing on one side at {run}")
                continue
            judged[group].append((port, flat[port], model[port]))
        for group, ports in judged.items():
            timed = [(port, a, b) for port, a, b in ports if a is not None and b is not None]
            one_sided = [port for port, a, b in ports if (a is None) != (b is None)]
            for port in one_sided:
                failures.append(f"{port} has an arc on one side only at {run}")
            if not timed:
                failures.append(f"{group} has no timed port at {run}")
                print(f"{mode:6} {corner:6} {CHECK_NAMES[check]:6} {group:11} {len(ports):5d} {0:5d} {'none':>9}")
                continue
            diffs = sorted((model_slack - flat_slack, port) for port, flat_slack, model_slack in timed)
            (low, low_port), (high, high_port) = diffs[0], diffs[-1]
            print(f"{mode:6} {corner:6} {CHECK_NAMES[check]:6} {group:11} {len(ports):5d} {len(timed):5d} "
                  f"{low:+9.2f} {low_port:18} {high:+9.2f} {high_port:18} {bounds[0]:+6.1f} {bounds[1]:+6.1f}")
            if low < bounds[0]:
                failures.append(f"{group} at {run}: {low_port} has {low:+.2f} ps")
            if high > bounds[1]:
                failures.append(f"{group} at {run}: {high_port} has {high:+.2f} ps")
    print("least and most: the model's slack less the flat slack in ps")
    for failure in failures:
        print(f"fault {failure}")
    if failures:
        shown = "; ".join(failures[:6])
        more = f" and {len(failures) - 6} more" if len(failures) > 6 else ""
        fail(f"{len(failures)} faults: {shown}{more}")
    bounds = ", ".join(f"{CHECK_NAMES[check]} at {corner} -{PESSIMISTIC_PS[(corner, check)]}/+{optimistic}"
                       for (corner, check), optimistic in OPTIMISTIC_PS.items())
    print(f"PASS timing_model every port within the bounds of flat timing in ps: {bounds}")

main()
