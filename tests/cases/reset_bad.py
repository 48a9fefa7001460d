#!/usr/bin/env python3
# ===========================================================================
# reset_bad.py : a netlist copy with res_valid cut from its reset
# ===========================================================================

import re
import sys

# The res_valid flop takes its own output as its next state, so the reset
# term of its D logic no longer reaches it and it keeps its unknown start.
FLOP = re.compile(r"(^\s*SDFH\w+\s+\\u_result\.res_valid\$\S*\s+\()(.*?)(\);)", re.S | re.M)


def main():
    netlist_in, netlist_out = sys.argv[1:3]
    text = open(netlist_in).read()
    found = FLOP.search(text)
    if not found:
        sys.exit("reset_bad: no res_valid flop in %s" % netlist_in)
    body = found.group(2)
    output = re.search(r"\.QN\(([^()]*)\)", body).group(1)
    body = re.sub(r"\.D\([^()]*\)", ".D(%s)" % output, body)
    text = text[:found.start(2)] + body + text[found.end(2):]
    open(netlist_out, "w").write(text)
    print("reset_bad: res_valid flop D tied to its own QN (%s)" % output.strip())


if __name__ == "__main__":
    main()
