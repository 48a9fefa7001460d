#!/usr/bin/env python3
# ===========================================================================
# check_macro_gate.py : macro clock edges of the gate simulation, judged
# ===========================================================================
# check_macro_gate.py SIM_LOG NETLIST
#
# The netlist names the macro instances, and the log of the macro gate
# bench must hold one line for each of them in each phase. In shift every
# macro clock pin rises in every cycle; in capture, func and mbist it rises
# in exactly the cycles whose edge finds the macro's ce_in at 1.

import re
import sys

MACRO_MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")
INSTANCE = re.compile(r"^\s*(%s)\s+(\\\S+|\w+)\s*\(" % "|".join(MACRO_MASTERS), re.M)

PHASES = ("shift", "capture", "func", "mbist")
GATED = ("capture", "func", "mbist")
FIELDS = ("cycles", "ce_high", "edges", "missing", "extra", "unknown", "first_fault")
RESULT = re.compile(r"^MACRO phase (\w+) macro (\S+) " +
                    " ".join(r"%s (-?\d+)" % field for field in FIELDS) + r"$")
BIST = re.compile(r"^MACRO bist done ([01]) fail ([01]) after (\d+) cycles window (\d+)$")
DONE = re.compile(r"^MACRO done (\d+) phases (\d+) macros$")

# Fewest judged cycles of each phase. Shift must outlast the longest chain
# of the final netlist (1,228 flops), so that capture starts from a state
# loaded through the chains, and the BIST phase must reach March C- of every
# group after the flush walk.
LEAST_CYCLES = {"shift": 1500, "capture": 500, "func": 300, "mbist": 1000}
# Fewest shift cycles with ce_in at 0 on each macro: in the others an open
# gate and one that follows the chip enable give the same edges.
LEAST_SHIFT_IDLE = 100


def fail(message):
    print("FAIL check_macro_gate %s" % message)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: check_macro_gate.py SIM_LOG NETLIST")
    log_name, netlist_name = sys.argv[1:]
    try:
        log = open(log_name).read().splitlines()
        netlist = open(netlist_name).read()
    except OSError as error:
        fail("cannot read %s" % error.filename)

    # Macro instances of the netlist: 18, or 14 where a 256x128 macro
    # holds each way's context data
    found = INSTANCE.findall(netlist)
    macros = [name.lstrip("\\") for _, name in found]
    expected = 14 if any(master == "fakeram_256x128" for master, _ in found) else 18
    if len(macros) != expected or len(set(macros)) != expected:
        fail("%s holds %d macro instances (%s), not %d" % (netlist_name, len(macros),
                                                           " ".join(sorted(set(MACRO_MASTERS))), expected))

    # Bench results
    results = {}
    bist = None
    done = None
    for number, line in enumerate(log, 1):
        if not line.startswith("MACRO "):
            continue
        found = RESULT.match(line)
        if found:
            phase, macro = found.group(1), found.group(2)
            if (phase, macro) in results:
                fail("%s:%d: a second line for %s in %s" % (log_name, number, macro, phase))
            results[(phase, macro)] = dict(zip(FIELDS, (int(value) for value in found.groups()[2:])))
            continue
        found = BIST.match(line)
        if found:
            bist = [int(value) for value in found.groups()]
            continue
        found = DONE.match(line)
        if found:
            done = (int(found.group(1)), int(found.group(2)))
            continue
        fail("%s:%d: unparsed line %r" % (log_name, number, line))
    if done is None or bist is None:
        fail("the simulation did not finish, see %s" % log_name)
    if done != (len(PHASES), expected):
        fail("the bench reports %d phases and %d macros, not %d and %d"
             % (done[0], done[1], len(PHASES), expected))

    # Completeness
    extra_lines = sorted("%s %s" % key for key in results
                         if key[0] not in PHASES or key[1] not in macros)
    if extra_lines:
        fail("the log names macros or phases that the netlist does not have: %s"
             % "; ".join(extra_lines[:4]))
    absent = ["%s %s" % (phase, macro) for phase in PHASES for macro in macros
              if (phase, macro) not in results]
    if absent:
        fail("%d macro lines missing, first %s" % (len(absent), "; ".join(absent[:4])))
    for phase in PHASES:
        counts = set(results[(phase, macro)]["cycles"] for macro in macros)
        if len(counts) != 1:
            fail("%s: macros judged over different cycle counts %s" % (phase, sorted(counts)))
        if counts.pop() < LEAST_CYCLES[phase]:
            fail("%s: only %d cycles judged, at least %d needed"
                 % (phase, results[(phase, macros[0])]["cycles"], LEAST_CYCLES[phase]))

    # Edges against the chip enable
    faults = []
    for macro in macros:
        for phase in PHASES:
            result = results[(phase, macro)]
            expected = result["cycles"] if phase == "shift" else result["ce_high"]
            wrong = ["%d %s" % (result[kind], kind) for kind in ("missing", "extra", "unknown")
                     if result[kind]]
            if wrong:
                faults.append("%s %s: %s edges, first in cycle %d"
                              % (phase, macro, " and ".join(wrong), result["first_fault"]))
            elif result["edges"] != expected:
                faults.append("%s %s: %d edges against %d expected"
                              % (phase, macro, result["edges"], expected))
        # What each phase can tell apart
        shift = results[("shift", macro)]
        if shift["cycles"] - shift["ce_high"] < LEAST_SHIFT_IDLE:
            faults.append("shift %s: only %d cycles with ce_in at 0"
                          % (macro, shift["cycles"] - shift["ce_high"]))
        gated_high = sum(results[(phase, macro)]["ce_high"] for phase in GATED)
        gated_cycles = sum(results[(phase, macro)]["cycles"] for phase in GATED)
        if gated_high == 0 or gated_high == gated_cycles:
            faults.append("capture, func and mbist %s: ce_in at %d in every cycle"
                          % (macro, gated_high > 0))
        if results[("mbist", macro)]["ce_high"] == 0:
            faults.append("mbist %s: no BIST access" % macro)

    bist_done, bist_fail, bist_cycles, window = bist
    if window == 0 and not bist_done:
        faults.append("mbist: test_bist_done did not rise within %d cycles" % bist_cycles)
    elif window == 0 and bist_fail:
        faults.append("mbist: test_bist_fail after BIST of every group")

    # Table
    print("%-50s %s" % ("macro", " ".join("%21s" % phase for phase in PHASES)))
    print("%-50s %s" % ("", " ".join("%21s" % "edges/ce_high/faults" for _ in PHASES)))
    for macro in macros:
        cells = []
        for phase in PHASES:
            result = results[(phase, macro)]
            cells.append("%21s" % ("%d/%d/%d" % (result["edges"], result["ce_high"],
                                                 result["missing"] + result["extra"] + result["unknown"])))
        print("%-50s %s" % (macro, " ".join(cells)))
    print("cycles %s" % ", ".join("%s %d" % (phase, results[(phase, macros[0])]["cycles"])
                                  for phase in PHASES))
    if window:
        print("BIST judged for its first %d cycles, not to test_bist_done" % window)
    else:
        print("BIST of every group done after %d cycles, test_bist_fail %d" % (bist_cycles, bist_fail))

    if faults:
        fail("%d faults: %s" % (len(faults), "; ".join(faults[:6])))
    judged = sum(results[(phase, macro)]["cycles"] for phase in PHASES for macro in macros)
    print("PASS check_macro_gate %d macros: an edge in each of %d shift cycles, and edges exactly "
          "on ce_in in %d capture, %d func and %d mbist cycles (%d pin cycles judged)"
          % (len(macros), results[("shift", macros[0])]["cycles"],
             results[("capture", macros[0])]["cycles"], results[("func", macros[0])]["cycles"],
             results[("mbist", macros[0])]["cycles"], judged))


if __name__ == "__main__":
    main()
