#!/usr/bin/env python3
# ===========================================================================
# check_timing_model.py : timing models against flat timing, per port group
# ===========================================================================
"""Compare the port slacks of the timing models with flat timing.

Usage: check_timing_model.py TABLE_DIR

TABLE_DIR holds MODE_CORNER_flat.txt and MODE_CORNER_model.txt for func
and shift at SS (setup) and FF (hold), as check_timing_model.tcl writes
them. Each port's slack with the model must lie within the tolerance of
its slack in flat timing, within the bounds below.
"""
import re
import sys

RUNS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]

# A model that shows more slack than the block has hides a fault at the
# NIC, so that side is held to half the clock uncertainty of the check
# (35 ps for setup, 8 ps for hold). Less slack only costs margin, and hold
# buffers that the NIC adds for it delay the same path, so that side is
# held to the setup uncertainty at both corners.
OPTIMISTIC_PS = {"SS": 17.5, "FF": 4.0}
PESSIMISTIC_PS = 35.0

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
        if len(fields) != 4 or fields[1] not in ("input", "output", "inout"):
            fail(f"{path} line {number} is not a port slack: {line}")
        name, direction, _, slack = fields
        if slack == "none":
            slacks[name] = None
        else:
            try:
                slacks[name] = float(slack)
            except ValueError:
                fail(f"{path} line {number} has no slack: {line}")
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
    print(f"{'mode':6} {'corner':6} {'group':11} {'ports':>5} {'timed':>5} "
          f"{'least':>9} {'at':18} {'most':>9} {'at':18} {'bounds':>13}")
    for mode, corner in RUNS:
        flat = read_table(f"{folder}/{mode}_{corner}_flat.txt")
        model = read_table(f"{folder}/{mode}_{corner}_model.txt")
        bounds = (-PESSIMISTIC_PS, OPTIMISTIC_PS[corner])
        judged = {name: [] for name, _, modes in GROUPS if mode in modes}
        for port in sorted(set(flat) | set(model)):
            group, modes = group_of(port)
            if group is None:
                failures.append(f"{port} belongs to no port group")
                continue
            if mode not in modes:
                continue
            if port not in flat or port not in model:
                failures.append(f"{port} is missing on one side at {mode} {corner}")
                continue
            judged[group].append((port, flat[port], model[port]))
        for group, ports in judged.items():
            timed = [(port, a, b) for port, a, b in ports if a is not None and b is not None]
            one_sided = [port for port, a, b in ports if (a is None) != (b is None)]
            for port in one_sided:
                failures.append(f"{port} has an arc on one side only at {mode} {corner}")
            if not timed:
                failures.append(f"{group} has no timed port at {mode} {corner}")
                print(f"{mode:6} {corner:6} {group:11} {len(ports):5d} {0:5d} {'none':>9}")
                continue
            diffs = sorted((model_slack - flat_slack, port) for port, flat_slack, model_slack in timed)
            (low, low_port), (high, high_port) = diffs[0], diffs[-1]
            print(f"{mode:6} {corner:6} {group:11} {len(ports):5d} {len(timed):5d} "
                  f"{low:+9.2f} {low_port:18} {high:+9.2f} {high_port:18} {bounds[0]:+6.1f} {bounds[1]:+6.1f}")
            if low < bounds[0]:
                failures.append(f"{group} at {mode} {corner}: {low_port} has {low:+.2f} ps")
            if high > bounds[1]:
                failures.append(f"{group} at {mode} {corner}: {high_port} has {high:+.2f} ps")
    print("least and most: the model's slack less the flat slack in ps, setup at SS and hold at FF")
    for failure in failures:
        print(f"fault {failure}")
    if failures:
        shown = "; ".join(failures[:6])
        more = f" and {len(failures) - 6} more" if len(failures) > 6 else ""
        fail(f"{len(failures)} faults: {shown}{more}")
    print(f"PASS timing_model every port within {OPTIMISTIC_PS['SS']} ps more setup slack, "
          f"{OPTIMISTIC_PS['FF']} ps more hold slack and {PESSIMISTIC_PS} ps less slack than flat timing")


main()
