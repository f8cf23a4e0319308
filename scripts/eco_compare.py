#!/usr/bin/env python3
"""Before-and-after table of two sign-off runs, as reStructuredText.

Reads the report.json that `signoff run` wrote for release 1.1 (before) and
for revision 2 (after) and prints worst setup and hold slack for every mode
and corner, and the layout, power and frozen figures. A figure missing from
either report is an error, so an incomplete run is never printed as a table.

With --previous, a third report of an earlier run of the same revision
(release 1.2's run P, say) adds a column for each figure where it differs
from AFTER, and a dash where it is equal.

Usage: eco_compare.py BEFORE/report.json AFTER/report.json
                      [--previous EARLIER/report.json] [-o FILE]
"""

import argparse
import json
import sys

MODES = ["func", "shift", "bist"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

# (label, figure, format, scale); figures that only the ECO's run has are
# marked after_only.
ROWS = [
    ("Wire length (m)", "wire_length_um", "{:.3f}", 1e-6),
    ("Metal5 wire length (m)", "wire_length_Metal5_um", "{:.4f}", 1e-6),
    ("Vias", "vias", "{:.0f}", 1),
    ("Router violations", "router_violations", "{:.0f}", 1),
    ("DRC markers", "drc_violations", "{:.0f}", 1),
    ("Utilization (%)", "utilisation_pct", "{:.2f}", 1),
    ("Registers", "registers", "{:.0f}", 1),
    ("Power, workload (mW)", "power_mw", "{:.2f}", 1),
    ("Leakage, typical (uW)", "leakage_power_mw", "{:.2f}", 1e3),
    ("IR drop, workload (%)", "ir_drop_pct", "{:.3f}", 1),
    ("Clock skew (ns)", "clock_skew_ns", "{:.3f}", 1),
]
FROZEN = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]


def load(path):
    with open(path) as handle:
        report = json.load(handle)
    return report["name"], report["verdict"], report["figures"]


def frozen_items(path):
    """The frozen check's items of a report: name -> text"""
    with open(path) as handle:
        report = json.load(handle)
    checks = report["checks"]
    check = checks.get("frozen") if isinstance(checks, dict) else \
        next((c for c in checks if c.get("name") == "frozen"), None)
    if check is None or not check.get("items"):
        sys.exit(f"eco_compare: {path} has no frozen items")
    return {item["name"]: item["text"].split(":")[0] for item in check["items"]}


def figure(figures, name, path):
    if name not in figures:
        sys.exit(f"eco_compare: {path} has no figure {name}")
    return figures[name]


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    line = "+" + "+".join("-" * (w + 2) for w in widths) + "+"
    head = "+" + "+".join("=" * (w + 2) for w in widths) + "+"
    out = [line, "| " + " | ".join(h.ljust(w) for h, w in zip(header, widths)) + " |", head]
    for row in rows:
        out.append("| " + " | ".join(str(c).ljust(w) for c, w in zip(row, widths)) + " |")
        out.append(line)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--previous")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    previous = None
    if args.previous:
        previous_name, previous_verdict, previous = load(args.previous)

    def earlier(name, value, fmt, scale=1):
        """The previous run's figure where it differs from AFTER's"""
        old = figure(previous, name, args.previous) * scale
        return "-" if fmt.format(old) == fmt.format(value) else fmt.format(old)

    before_name, before_verdict, before = load(args.before)
    after_name, after_verdict, after = load(args.after)

    slack_rows = []
    for mode in MODES:
        for corner in CORNERS:
            cells = [mode, corner]
            for kind in ("setup", "hold"):
                name = f"{kind}_slack_{mode}_{corner}_ns"
                b = figure(before, name, args.before)
                a = figure(after, name, args.after)
                cells += [f"{b:+.3f}"]
                if previous is not None:
                    cells.append(earlier(name, a, "{:+.3f}"))
                cells.append(f"{a:+.3f}")
            slack_rows.append(cells)

    other_rows = []
    for label, name, fmt, scale in ROWS:
        b = figure(before, name, args.before) * scale
        a = figure(after, name, args.after) * scale
        row = [label, fmt.format(b)]
        if previous is not None:
            row.append(earlier(name, a, fmt, scale))
        other_rows.append(row + [fmt.format(a)])
    for name in FROZEN:
        a = figure(after, name, args.after)
        row = [name, ""]
        if previous is not None:
            row.append(earlier(name, a, "{:.0f}"))
        other_rows.append(row + [f"{a:.0f}"])

    after_items = frozen_items(args.after)
    previous_items = frozen_items(args.previous) if previous is not None else {}
    for name, text in after_items.items():
        row = [f"frozen {name}", ""]
        if previous is not None:
            old = previous_items.get(name, "not run")
            row.append("-" if old == text else old)
        other_rows.append(row + [text])

    slack_header = ["Mode", "Corner", "Setup before", "Setup after", "Hold before", "Hold after"]
    figure_header = ["Figure", before_name, after_name]
    source = [f".. Generated by scripts/eco_compare.py from {args.before} ({before_name})",
              f".. and {args.after} ({after_name}); do not edit."]
    if previous is not None:
        slack_header = ["Mode", "Corner", "Setup before", "Setup earlier", "Setup after",
                        "Hold before", "Hold earlier", "Hold after"]
        figure_header = ["Figure", before_name, f"{previous_name} earlier", after_name]
        source.append(f".. The earlier column is {args.previous} ({previous_name}), shown where it differs.")
    text = "\n".join(source + [
        "",
        f"Worst slack in ns, {before_name} before and {after_name} after:",
        "",
        table(slack_rows, slack_header),
        "",
        table(other_rows, figure_header),
        "",
    ])
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
