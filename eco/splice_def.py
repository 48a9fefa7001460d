"""Put the touched nets' new wiring into the edited DEF.

splice_def.py EDITED ROUTED NETS OUT

EDITED is the DEF with the change and without the touched nets' wires,
ROUTED the scratch DEF in which only those nets were routed, NETS their
names one a line. Every other line of EDITED is kept as it is.
"""

import re
import sys

PIN = re.compile(r"\( (\S+) (\S+) \)")


def net_entries(lines):
    """Map each regular net's name to its lines, and give the section's span."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    name = None
    for i in range(start + 1, end):
        stripped = lines[i].strip()
        if stripped.startswith("- ") and name is None:
            name = stripped.split()[1]
            first = i
        if name is not None and stripped.endswith(";"):
            entries[name] = (first, i + 1)
            name = None
    if name is not None:
        raise SystemExit(f"splice: net {name} is not closed")
    return entries, start, end


def main():
    edited_path, routed_path, nets_path, out_path = sys.argv[1:5]
    edited = open(edited_path).read().splitlines(keepends=True)
    routed = open(routed_path).read().splitlines(keepends=True)
    touched = [line.strip() for line in open(nets_path) if line.strip()]

    edited_nets, _, _ = net_entries(edited)
    routed_nets, _, _ = net_entries(routed)

    replacements = {}
    for name in touched:
        if name not in edited_nets:
            raise SystemExit(f"splice: net {name} is not in {edited_path}")
        if name not in routed_nets:
            raise SystemExit(f"splice: net {name} is not routed in {routed_path}")
        first, last = routed_nets[name]
        entry = routed[first:last]
        if not any("ROUTED" in line for line in entry):
            raise SystemExit(f"splice: net {name} has no wires in {routed_path}")
        old_first, old_last = edited_nets[name]
        old_pins = set(PIN.findall(edited[old_first].split("+")[0]))
        new_pins = set(PIN.findall(entry[0].split("+")[0]))
        if old_pins != new_pins:
            raise SystemExit(f"splice: net {name} joins other pins in {routed_path}")
        replacements[old_first] = (old_last, entry)

    out = []
    i = 0
    while i < len(edited):
        if i in replacements:
            last, entry = replacements[i]
            out.extend(entry)
            i = last
        else:
            out.append(edited[i])
            i += 1

    with open(out_path, "w") as handle:
        handle.writelines(out)
    print(f"splice: {len(replacements)} nets rewired into {out_path}")


if __name__ == "__main__":
    main()
