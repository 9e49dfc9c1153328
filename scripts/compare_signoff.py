#!/usr/bin/env python3
"""Side-by-side figures of sign-off runs of one level, from each run's report.json.

Usage: compare_signoff.py LABEL=REPORT_JSON[,FINAL_DEF] ...
With a DEF, the hold buffers (instances named hold*) are counted in it.
"""
import json
import re
import sys

ROWS = [
    ("hold buffers", None, "{:,.0f}"),
    ("placed cells", "placed_cells", "{:,.0f}"),
    ("cell area, um2", "cell_area_um2", "{:,.1f}"),
    ("power, mW", "power_mw", "{:.2f}"),
    ("clock power, mW", "clock_power_mw", "{:.2f}"),
    ("wire length, um", "wire_length_um", "{:,.0f}"),
    ("vias", "vias", "{:,.0f}"),
]
for mode in ("func", "shift"):
    for check in ("setup", "hold"):
        for corner in ("SS", "TT", "FF"):
            ROWS.append((f"{check} {mode} {corner}, ps", f"{check}_slack_{mode}_{corner}_ns", "{:+.1f}"))
ROWS += [
    ("clock latency, ps", "clock_latency_ns", "{:.1f}"),
    ("clock skew, ps", "clock_skew_ns", "{:.1f}"),
    ("port skew, ps", "port_skew_ns", "{:.1f}"),
]


def hold_buffers(def_path):
    count = 0
    with open(def_path) as handle:
        for line in handle:
            if re.match(r"\s*-\s+hold\d+\s", line):
                count += 1
    return count


def main(arguments):
    if not arguments:
        print(__doc__.strip())
        return 1
    columns = []
    for argument in arguments:
        if "=" not in argument:
            print(f"FAIL {argument}: expected LABEL=REPORT_JSON[,FINAL_DEF]")
            return 1
        label, paths = argument.split("=", 1)
        report_path, _, def_path = paths.partition(",")
        try:
            with open(report_path) as handle:
                figures = json.load(handle)["figures"]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {report_path}: {error}")
            return 1
        values = {}
        for name, key, _ in ROWS:
            if key is None:
                values[name] = hold_buffers(def_path) if def_path else None
            elif key not in figures:
                print(f"FAIL {report_path} has no figure {key}")
                return 1
            else:
                scale = 1000.0 if key.endswith("_ns") else 1.0
                values[name] = figures[key] * scale
        columns.append((label, values))
    width = max(len(name) for name, _, _ in ROWS)
    print(f"{'figure':<{width}}  " + "  ".join(f"{label:>14}" for label, _ in columns))
    for name, _, form in ROWS:
        cells = []
        for _, values in columns:
            value = values[name]
            cells.append(f"{'-' if value is None else form.format(value):>14}")
        print(f"{name:<{width}}  " + "  ".join(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
