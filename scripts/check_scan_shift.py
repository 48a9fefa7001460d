#!/usr/bin/env python3
# ===========================================================================
# check_scan_shift.py : scan shift results against the stitched chains
# ===========================================================================

import re
import sys

REPORT = re.compile(r"^chain\s+(\d+)\s+(\d+) flops\s")
RESULT = re.compile(r"^SCAN chain (\d+) length (\d+) inverted (\d+) compared (\d+) "
                    r"mismatches (\d+) unknown (\d+)$")
DONE = re.compile(r"^SCAN done (\d+) cycles$")

# Fewer bits than this past the chain's end would say little of its data.
LEAST_COMPARED = 256


def fail(message):
    print("FAIL scan_shift %s" % message)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: check_scan_shift.py SIM_LOG CHAIN_REPORT")
    log_name, report_name = sys.argv[1:]
    try:
        report = open(report_name).read().splitlines()
        log = open(log_name).read().splitlines()
    except OSError as error:
        fail("cannot read %s" % error.filename)

    # Stitched lengths
    stitched = {}
    for line in report:
        found = REPORT.match(line)
        if not found:
            fail("unparsed line in %s: %r" % (report_name, line))
        stitched[int(found.group(1))] = int(found.group(2))
    if not stitched or sorted(stitched) != list(range(len(stitched))):
        fail("%s lists chains %s" % (report_name, sorted(stitched)))

    # Measured chains
    measured = {}
    cycles = None
    for line in log:
        found = RESULT.match(line)
        if found:
            values = [int(value) for value in found.groups()]
            measured[values[0]] = values[1:]
        elif line.startswith("SCAN "):
            done = DONE.match(line)
            if not done:
                fail("unparsed line in %s: %r" % (log_name, line))
            cycles = int(done.group(1))
    if cycles is None:
        fail("the simulation did not finish, see %s" % log_name)

    # Each chain as long as stitched, inverting when its length is odd
    # (every SDFH flop passes its scan input on inverted at QN), with
    # every shifted bit returned.
    faults = []
    compared_bits = 0
    print("%-6s %8s %8s %9s %9s %11s %8s" % ("chain", "stitched", "length", "inverted",
                                             "compared", "mismatches", "unknown"))
    for chain in sorted(stitched):
        if chain not in measured:
            faults.append("chain %d not simulated" % chain)
            continue
        length, inverted, compared, mismatches, unknown = measured[chain]
        print("%-6d %8d %8d %9d %9d %11d %8d" % (chain, stitched[chain], length, inverted,
                                                compared, mismatches, unknown))
        compared_bits += compared
        if length >= cycles:
            faults.append("chain %d stayed unknown for all %d cycles" % (chain, cycles))
            continue
        if length != stitched[chain]:
            faults.append("chain %d length %d, stitched %d" % (chain, length, stitched[chain]))
        elif inverted != length % 2:
            faults.append("chain %d inverted %d at length %d" % (chain, inverted, length))
        if mismatches or unknown:
            faults.append("chain %d %d wrong and %d unknown bits" % (chain, mismatches, unknown))
        elif compared < LEAST_COMPARED:
            faults.append("chain %d only %d bits compared" % (chain, compared))
    extra = sorted(set(measured) - set(stitched))
    if extra:
        faults.append("chains %s not in the stitch report" % extra)

    lengths = sorted(stitched.values())
    if faults:
        fail("%d faults: %s" % (len(faults), "; ".join(faults[:4])))
    print("PASS scan_shift %d chains of %d to %d flops, %d bits shifted through and compared over %d cycles"
          % (len(stitched), lengths[0], lengths[-1], compared_bits, cycles))


if __name__ == "__main__":
    main()
