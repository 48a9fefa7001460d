#!/usr/bin/env python3
# ===========================================================================
# macro_gate_bad.py : a netlist copy with one macro gate's test enable low
# ===========================================================================
# macro_gate_bad.py NETLIST_IN NETLIST_OUT COLLAR
#
# The SE pin of the clock gate in front of COLLAR's macro (for example
# u_mem_array.u_stag_tag1) is tied to 1'b0, so that scan shift no longer
# opens that gate.

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: macro_gate_bad.py NETLIST_IN NETLIST_OUT COLLAR")
    netlist_in, netlist_out, collar = sys.argv[1:4]
    text = open(netlist_in).read()
    gate = re.compile(r"(^\s*ICG\w+\s+\\%s\.u_macro_gate\.u_icg\s+\()(.*?)(\);)" % re.escape(collar),
                      re.S | re.M)
    found = list(gate.finditer(text))
    if len(found) != 1:
        sys.exit("macro_gate_bad: %d macro gates of %s in %s" % (len(found), collar, netlist_in))
    body = found[0].group(2)
    pin = re.search(r"\.SE\(([^()]*)\)", body)
    if not pin or pin.group(1).strip() in ("1'b0", "1'h0"):
        sys.exit("macro_gate_bad: the gate of %s has no SE pin to tie low" % collar)
    body = body[:pin.start()] + ".SE(1'b0)" + body[pin.end():]
    text = text[:found[0].start(2)] + body + text[found[0].end(2):]
    open(netlist_out, "w").write(text)
    print("macro_gate_bad: SE of %s.u_macro_gate.u_icg tied to 1'b0 (was %s)" % (collar, pin.group(1).strip()))


if __name__ == "__main__":
    main()
