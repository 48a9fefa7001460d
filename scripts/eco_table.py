#!/usr/bin/env python3
# ===========================================================================
# eco_table.py : sign-off figures of a level beside its ECO
# ===========================================================================
"""Prints an RST table of the main sign-off figures of released levels and
their ECOs, from the report.json files of whole sign-off runs, given as
LABEL=FILE in column order. A figure missing from a report fails."""

import json
import sys

ROWS = [
    ("Setup, func SS (ps)", "setup_slack_func_SS_ns", 1000, "{:+.1f}"),
    ("Setup, func TT (ps)", "setup_slack_func_TT_ns", 1000, "{:+.1f}"),
    ("Setup, func FF (ps)", "setup_slack_func_FF_ns", 1000, "{:+.1f}"),
    ("Setup, mbist SS (ps)", "setup_slack_mbist_SS_ns", 1000, "{:+.1f}"),
    ("Setup, shift SS (ps)", "setup_slack_shift_SS_ns", 1000, "{:+.1f}"),
    ("Setup, capture SS (ps)", "setup_slack_capture_SS_ns", 1000, "{:+.1f}"),
    ("Hold, func FF (ps)", "hold_slack_func_FF_ns", 1000, "{:+.2f}"),
    ("Hold, func SS (ps)", "hold_slack_func_SS_ns", 1000, "{:+.2f}"),
    ("Hold, shift FF (ps)", "hold_slack_shift_FF_ns", 1000, "{:+.2f}"),
    ("Hold, mbist FF (ps)", "hold_slack_mbist_FF_ns", 1000, "{:+.2f}"),
    ("Hold, capture FF (ps)", "hold_slack_capture_FF_ns", 1000, "{:+.2f}"),
    ("Clock skew (ps)", "clock_skew_ns", 1000, "{:.1f}"),
    ("Port skew (ps)", "port_skew_ns", 1000, "{:.1f}"),
    ("Clock slew at TT (ps)", "clock_slew_ps", 1, "{:.1f}"),
    ("Power at the workload (mW)", "power_mw", 1, "{:.2f}"),
    ("Cell energy (pJ)", "cell_energy_pj", 1, "{:.2f}"),
    ("Cell area (um2)", "cell_area_um2", 1, "{:,.1f}"),
    ("Placed cells", "placed_cells", 1, "{:,.0f}"),
    ("Registers", "registers", 1, "{:,.0f}"),
    ("Static drop (%)", "ir_drop_pct", 1, "{:.2f}"),
    ("Wire length (um)", "wire_length_um", 1, "{:,.0f}"),
    ("Router and DRC violations", None, 1, None),
    ("Cells added", "cells_added", 1, "{:,.0f}"),
    ("Cells moved", "cells_moved", 1, "{:,.0f}"),
    ("Cells resized", "cells_resized", 1, "{:,.0f}"),
    ("Nets routed again", "nets_rerouted", 1, "{:,.0f}"),
]


def cell(figures, key, scale, form):
    if key is None:
        for need in ("router_violations", "drc_violations"):
            if need not in figures:
                raise KeyError(need)
        return f"{figures['router_violations']:.0f} and {figures['drc_violations']:.0f}"
    if key not in figures:
        return None
    return form.format(figures[key] * scale)


def main(args):
    if not args:
        sys.exit("usage: eco_table.py LABEL=REPORT.json ...")
    columns = []
    for arg in args:
        label, _, path = arg.partition("=")
        report = json.load(open(path))
        columns.append((label, report["figures"], report.get("name", "")))

    # An ECO figure is missing from a released run, which has no [frozen]
    # table; any other missing figure fails.
    table = []
    for title, key, scale, form in ROWS:
        row = [title]
        for label, figures, name in columns:
            value = cell(figures, key, scale, form)
            if value is None:
                if key in ("cells_added", "cells_moved", "cells_resized", "nets_rerouted") and not name.endswith("eco"):
                    value = "."
                else:
                    sys.exit(f"eco_table: {path} has no figure {key}")
            row.append(value)
        table.append(row)

    header = ["Figure"] + [label for label, _, _ in columns]
    widths = [max(len(r[i]) for r in table + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for row in table:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main(sys.argv[1:])
