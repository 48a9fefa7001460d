#!/usr/bin/env python3
# ===========================================================================
# check_reset_sim.py : control outputs through reset from X
# ===========================================================================

import re
import sys

RESULT = re.compile(r"^RESET output (\w+) reset_samples (\d+) reset_bad (\d+) after_samples (\d+) "
                    r"after_unknown (\d+) first_unknown_ns (\S+) last (\S+)$")
DONE = re.compile(r"^RESET done reset (\d+) settle (\d+) checked (\d+) clk cycles$")
REGISTER = re.compile(r"^RESET register ([0-9a-f]{3}) done (\S) data (\S{8}) error (\S)$")

# Registers read over APB after the check, which must read known
REGISTERS = ["038", "03c"]

CONTROLS = ["desc_ready", "res_valid", "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready",
            "m_axi_arvalid", "m_axi_rready", "apb_pready", "apb_pslverr",
            "test_bist_done", "test_bist_fail"]

# Held low during reset, as the interface specification's section on
# resets requires
HANDSHAKES = CONTROLS[:8]


def fail(message):
    print("FAIL reset_sim %s" % message)
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: check_reset_sim.py SIM_LOG")
    try:
        log = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        fail("cannot read %s" % error.filename)

    results = {}
    registers = {}
    done = None
    for line in log:
        found = RESULT.match(line)
        register = REGISTER.match(line)
        if found:
            results[found.group(1)] = found.groups()[1:]
        elif register:
            registers[register.group(1)] = register.groups()[1:]
        elif line.startswith("RESET "):
            done = DONE.match(line)
            if not done:
                fail("unparsed line: %r" % line)
    if done is None:
        fail("the simulation did not finish, see %s" % sys.argv[1])
    reset_cycles, settle, checked = (int(value) for value in done.groups())

    faults = []
    print("%-16s %8s %10s %8s %9s %12s %5s" % ("output", "in reset", "not low", "after",
                                              "unknown", "first X ns", "last"))
    for name in CONTROLS:
        if name not in results:
            faults.append("%s not sampled" % name)
            continue
        reset_samples, reset_bad, after_samples, unknown, first, last = results[name]
        print("%-16s %8s %10s %8s %9s %12s %5s" % (name, reset_samples, reset_bad, after_samples,
                                                  unknown, first if int(unknown) else "-", last))
        if name in HANDSHAKES and (int(reset_samples) == 0 or int(reset_bad)):
            faults.append("%s not low on %s of %s samples in reset" % (name, reset_bad, reset_samples))
        if int(after_samples) != checked or int(unknown):
            faults.append("%s unknown on %s of %s samples after reset" % (name, unknown, after_samples))

    for address in REGISTERS:
        if address not in registers:
            faults.append("register %s not read" % address)
            continue
        finished, data, error = registers[address]
        print("register %s: data %s, error %s" % (address, data, error))
        if finished != "1":
            faults.append("register %s read did not complete" % address)
        elif not re.fullmatch(r"[0-9a-f]{8}", data) or error not in "01":
            faults.append("register %s reads %s with error %s after reset" % (address, data, error))

    if faults:
        fail("%d faults: %s" % (len(faults), "; ".join(faults[:4])))
    print("PASS reset_sim %d control outputs known on all %d cycles from %d cycles after release, "
          "%d handshakes low in reset, registers %s read known" % (len(CONTROLS), checked, settle, len(HANDSHAKES),
                                                                    " and ".join(REGISTERS)))


if __name__ == "__main__":
    main()
