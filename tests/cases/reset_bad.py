#!/usr/bin/env python3
# ===========================================================================
# reset_bad.py : a netlist copy with one flop cut from its reset
# ===========================================================================

import re
import sys

# The flop takes its own output as its next state, so the reset term of
# its D logic no longer reaches it and it keeps its unknown start. The
# default is res_valid; u_regs.response_data[0] makes every register read
# unknown in bit 0.


def main():
    netlist_in, netlist_out = sys.argv[1:3]
    name = sys.argv[3] if len(sys.argv) > 3 else "u_result.res_valid"
    flop = re.compile(r"(^\s*SDFH\w+\s+\\%s\$\S*\s+\()(.*?)(\);)" % re.escape(name), re.S | re.M)
    text = open(netlist_in).read()
    found = flop.search(text)
    if not found:
        sys.exit("reset_bad: no %s flop in %s" % (name, netlist_in))
    body = found.group(2)
    output = re.search(r"\.QN\(([^()]*)\)", body).group(1)
    body = re.sub(r"\.D\([^()]*\)", ".D(%s)" % output, body)
    text = text[:found.start(2)] + body + text[found.end(2):]
    open(netlist_out, "w").write(text)
    print("reset_bad: %s flop D tied to its own QN (%s)" % (name, output.strip()))


if __name__ == "__main__":
    main()
